#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import edge_of, outline, read_def  # noqa: E402


def pins_by_edge(design):
    box, notch = outline(design["die"])
    found = {}
    for name, pin in design["pins"].items():
        if pin["supply"] or not pin["places"]:
            continue
        place = pin["places"][0]
        found[name] = (edge_of(place, box, notch), place, tuple(pin["layers"]))
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Compares the pins of two revisions' DEFs: kept edges identical, north pins in the same order and x.")
    parser.add_argument("base", help="DEF of revision A")
    parser.add_argument("other", help="DEF of revision B")
    arguments = parser.parse_args()
    try:
        base = pins_by_edge(read_def(arguments.base))
        other = pins_by_edge(read_def(arguments.other))
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        return 2

    faults = []
    for name in sorted(set(base) ^ set(other)):
        faults.append(f"{name} is in only one of the two")
    for name in sorted(set(base) & set(other)):
        (edge, place, layers), (other_edge, other_place, other_layers) = base[name], other[name]
        if edge != other_edge:
            faults.append(f"{name} moved from the {edge} edge to the {other_edge} edge")
        elif edge == "north":
            if abs(place[0] - other_place[0]) > 1e-6 or layers != other_layers:
                faults.append(f"{name} moved along the north edge from x {place[0]:.3f} to {other_place[0]:.3f}")
        elif place != other_place or layers != other_layers:
            faults.append(f"{name} moved on the {edge} edge from {place} to {other_place}")
    order = [name for name in sorted(base, key=lambda name: base[name][1][0]) if base[name][0] == "north"]
    other_order = [name for name in sorted(other, key=lambda name: other[name][1][0]) if other[name][0] == "north"]
    if order != other_order:
        faults.append("the north pins are not in the same order")

    kept = sum(1 for name in base if base[name][0] != "north")
    north = sum(1 for name in base if base[name][0] == "north")
    for fault in faults[:40]:
        print(f"     {fault}")
    if faults:
        print(f"PINS FAIL: {len(faults)} differences")
        return 1
    print(f"PINS PASS: {kept} pins on the kept edges identical, {north} north pins in the same order and x")
    return 0


if __name__ == "__main__":
    sys.exit(main())
