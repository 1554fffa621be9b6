#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import edge_of, outline, read_def  # noqa: E402

STRIP = 15 * 3.78
TOLERANCE = 0.0005


def pins_of_def(path):
    design = read_def(path)
    box, notch = outline(design["die"])
    found = {}
    for name, pin in design["pins"].items():
        if pin["supply"] or not pin["places"]:
            continue
        place = pin["places"][0]
        shapes = tuple((layer, x1 + place[0], y1 + place[1], x2 + place[0], y2 + place[1])
                       for layer, x1, y1, x2, y2 in pin["shapes"])
        found[name] = (edge_of(place, box, notch), shapes)
    return found, box, notch


# The abstract gives each port's shapes in the die's coordinates, and its L on the OVERLAP layer.
def pins_of_lef(path, box, notch):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        name = name.replace("\\[", "[").replace("\\]", "]")
        centre = ((shapes[0][1] + shapes[0][3]) / 2, (shapes[0][2] + shapes[0][4]) / 2)
        found[name] = (edge_of(centre, box, notch), tuple(sorted(shapes)))
    if not found:
        raise ValueError(f"{path}: no signal pins")
    return found


def moved(shapes, dy):
    return tuple((layer, x1, y1 + dy, x2, y2 + dy) for layer, x1, y1, x2, y2 in shapes)


def same(first, second):
    return len(first) == len(second) and all(
        a[0] == b[0] and all(abs(p - q) <= TOLERANCE for p, q in zip(a[1:], b[1:])) for a, b in zip(first, second))


def compare(base, other, strip, what):
    faults = []
    for name in sorted(set(base) ^ set(other)):
        faults.append(f"{what}: {name} is in only one of the two")
    for name in sorted(set(base) & set(other)):
        (edge, shapes), (other_edge, other_shapes) = base[name], other[name]
        if edge != other_edge:
            faults.append(f"{what}: {name} moved from the {edge} edge to the {other_edge} edge")
        elif edge == "north":
            if not same(moved(shapes, -strip), other_shapes):
                faults.append(f"{what}: {name} is not its north pin moved down by {strip:.2f} um: {shapes} against {other_shapes}")
        elif not same(shapes, other_shapes):
            faults.append(f"{what}: {name} moved on the {edge} edge from {shapes} to {other_shapes}")
    for edge in ("north", "east", "south", "notch"):
        horizontal = edge in ("north", "south", "notch")
        order = [n for n in sorted(base, key=lambda n: base[n][1][0][1 if horizontal else 2]) if base[n][0] == edge]
        other_order = [n for n in sorted(other, key=lambda n: other[n][1][0][1 if horizontal else 2]) if other[n][0] == edge]
        if order != other_order:
            faults.append(f"{what}: the pins of the {edge} edge are not in the same order")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Compares two layouts' pins and outlines: kept edges identical, north pins the same but moved down "
                    "by the strip. With --strip 0 the two must be identical, as a revision against its earlier release.")
    parser.add_argument("base", help="DEF of revision A, or of the earlier release")
    parser.add_argument("other", help="DEF of revision B, or of the new layout")
    parser.add_argument("--lef", nargs=2, metavar=("BASE", "OTHER"), help="abstracts of the two")
    parser.add_argument("--strip", type=float, default=STRIP, help="how far the north edge moves down, in um")
    arguments = parser.parse_args()
    try:
        base, box, notch = pins_of_def(arguments.base)
        other, other_box, other_notch = pins_of_def(arguments.other)
        faults = compare(base, other, arguments.strip, "DEF")
        if abs((box[3] - other_box[3]) - arguments.strip) > TOLERANCE:
            faults.append(f"DEF: the north edge moved by {box[3] - other_box[3]:.3f} um, not {arguments.strip:.2f} um")
        if not same([("die",) + box[:3]], [("die",) + other_box[:3]]) or not notch or not other_notch \
                or not same([("notch",) + notch], [("notch",) + other_notch]):
            faults.append(f"DEF: the outline is not the same but for the north edge: box {box} and notch {notch} "
                          f"against {other_box} and {other_notch}")
        if arguments.lef:
            faults += compare(pins_of_lef(arguments.lef[0], box, notch),
                              pins_of_lef(arguments.lef[1], other_box, other_notch), arguments.strip, "LEF")
    except (OSError, AttributeError, ValueError, IndexError) as error:
        print(f"FAIL cannot run: {error}")
        return 2

    counts = {}
    for edge, _ in base.values():
        counts[edge] = counts.get(edge, 0) + 1
    for fault in faults[:40]:
        print(f"     {fault}")
    if faults:
        print(f"PINS FAIL: {len(faults)} differences")
        return 1
    kept = sum(count for edge, count in counts.items() if edge != "north")
    sources = "DEF and LEF" if arguments.lef else "DEF"
    print(f"PINS PASS ({sources}): {kept} pins on the east, south and notch edges identical "
          f"({', '.join(f'{edge} {count}' for edge, count in sorted(counts.items()) if edge != 'north')}), "
          f"{counts.get('north', 0)} north pins in the same order, x, layer and shape, {arguments.strip:.2f} um lower, "
          f"outline the same but for the north edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
