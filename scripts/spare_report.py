#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef, read_settings  # noqa: E402
from unit_image import UNITS  # noqa: E402

KINDS = [
    ("inv", "sg13g2_inv_"),
    ("nand2", "sg13g2_nand2_"),
    ("nor2", "sg13g2_nor2_"),
    ("aoi", "sg13g2_a21oi_"),
    ("oai", "sg13g2_o21ai_"),
    ("xor2", "sg13g2_xor2_"),
    ("mux2", "sg13g2_mux2_"),
    ("buf", "sg13g2_buf_"),
    ("flop", "sg13g2_sdfrbpq_"),
]
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
SPARE_NAME = re.compile(r"^spare_([mb])(\d+)_([\w\[\]]+)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|tap)")
REGISTER = re.compile(r"^sg13g2_s?df")
SETTINGS = ("spare_bin", "spare_unit_share", "spare_reach", "spare_register_bits")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Room bands of the worst layer in a tile, as a share of its tracks after the layer adjustments
FULL_USE = 0.85
ROOMY_USE = 0.60
BLOCKED_SHARE = 0.10                      # a layer with less of its tracks free than this counts as covered
LEAST_ROOM_TILES = 10


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failed = []

    def add(self, text=""):
        self.lines.append(text)

    def check(self, name, faults, summary):
        if faults:
            self.failed.append(name)
            self.add(f"FAIL {name}: {summary}")
            for fault in faults[:20]:
                self.add(f"     {fault}")
            if len(faults) > 20:
                self.add(f"     ... {len(faults) - 20} more")
        else:
            self.add(f"PASS {name}: {summary}")


# DEF READING
def unescape(name):
    return name.replace("\\", "")


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no {name} section")
    items = [item.strip() for item in match.group(2).split(";")]
    items = [item for item in items if item]
    if len(items) != int(match.group(1)):
        raise InputError(f"{path}: {name} declares {match.group(1)} items and holds {len(items)}")
    return items


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA(.*?);", text, re.M | re.S)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA, not a DEF")
    scale = float(units.group(1))
    outline = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(outline) < 4:
        raise InputError(f"{path}: DIEAREA is not an outline")

    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s", text, re.M)
    if not rows:
        raise InputError(f"{path}: no ROW statements")
    core_corner = (min(int(x) for x, _ in rows) / scale, min(int(y) for _, y in rows) / scale)

    components = {}
    for item in section(text, "COMPONENTS", path):
        match = re.match(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         item, re.S)
        if not match:
            raise InputError(f"{path}: component not read or not placed: {item[:100]}")
        name, master, x, y, orient = match.groups()
        components[unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)

    nets = {}
    for item in section(text, "NETS", path):
        head, plus, rest = item.partition(" +")
        match = re.match(r"^-\s+(\S+)(.*)$", head, re.S)
        if not match:
            raise InputError(f"{path}: net not read: {item[:100]}")
        pins = [(unescape(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        use = re.search(r"\+\s+USE\s+(\w+)", plus + rest)
        nets[unescape(match.group(1))] = (pins, use.group(1) if use else "SIGNAL")
    return {"outline": outline, "core_corner": core_corner, "components": components, "nets": nets}


# ROUTING ROOM READING
def read_route_room(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    room = {"layers": {}, "cells": defaultdict(dict), "released": []}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) == 2 and words[0] == "dbu":
            room["dbu"] = float(words[1])
        elif len(words) > 1 and words[0] in ("x", "y") and all(re.fullmatch(r"-?\d+", word) for word in words[1:]):
            room[words[0]] = [int(word) for word in words[1:]]
        elif len(words) == 3 and words[0] == "layer" and words[1] in SIGNAL_LAYERS:
            room["layers"][words[1]] = words[2]
        elif len(words) == 6 and words[0] in room["layers"] and all(word.isdigit() for word in words[1:]):
            column, row, capacity, blocked, used = (int(word) for word in words[1:])
            if blocked > capacity or used > 2 * capacity:
                raise InputError(f"{path}:{number}: {blocked} blocked and {used} used of {capacity} tracks")
            if used < blocked:
                room["released"].append((words[0], blocked - used))
            room["cells"][words[0]][(column, row)] = (capacity, capacity - blocked, max(used - blocked, 0))
        else:
            raise InputError(f"{path}:{number}: line not read: {line[:80]}")
    missing = [key for key in ("dbu", "x", "y") if key not in room]
    missing += [layer for layer in SIGNAL_LAYERS if layer not in room["layers"]]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    return room


# CELLS
def spare_kind(master):
    if master in TIE_MASTERS:
        return "tie"
    for kind, prefix in KINDS:
        if master.startswith(prefix):
            return kind
    return None


def centre(component, cells):
    master, x, y, orient = component
    width, height = cells[master]["width"], cells[master]["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def area(master, cells):
    return cells[master]["width"] * cells[master]["height"]


def unit_regions(design, cells, spares, bin_of, share):
    """Bins in which at least a share of the logic registers belong to a unit, by the unit's instance name."""
    bin_registers = defaultdict(int)
    unit_registers = defaultdict(int)
    logic = 0
    assigned = 0
    for name, component in design["components"].items():
        if name in spares or not REGISTER.match(component[0]):
            continue
        logic += 1
        place = bin_of(centre(component, cells))
        bin_registers[place] += 1
        unit = next((unit for unit in UNITS if name.startswith(unit + ".")), None)
        if unit:
            unit_registers[(unit, place)] += 1
            assigned += 1
    regions = {unit: set() for unit in UNITS}
    for (unit, place), count in unit_registers.items():
        if count >= share * bin_registers[place]:
            regions[unit].add(place)
    return regions, assigned, logic


# CHECKS
def module_of(name):
    match = SPARE_NAME.match(name)
    return f"spare_{match.group(1)}{match.group(2)}" if match else name


def check_spare_cells(report, design, cells, eco):
    """The spares by kind, the used ones with their pins, the idle tie cells, and the faults in naming and wiring."""
    components = design["components"]
    spares, faults = {}, []
    for name, (master, *_) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        kind = spare_kind(master)
        if not match:
            faults.append(f"{name} ({master}) is named neither spare_m<NN>_<kind>_<i> nor spare_b<NN>_<kind>_<i>")
        elif kind is None:
            faults.append(f"{name} is a {master}, which is no spare kind")
        elif match.group(1) == "b" and kind not in ("flop", "tie"):
            faults.append(f"{name} is a {master} in a flop bank")
        elif (kind == "tie") != match.group(3).startswith("tie"):
            faults.append(f"{name} is a {master}, against its name")
        spares[name] = kind or "unknown"

    net_of = {}
    for net, (pins, _) in design["nets"].items():
        for owner, pin in pins:
            if owner in spares:
                net_of[(owner, pin)] = net
    tie_nets = {net for (owner, _), net in net_of.items() if spares[owner] == "tie"}

    def others(name, net):
        members = [member for member in design["nets"][net][0] if member[0] != name] if net else []
        return [f"port {port}" if owner == "PIN" else owner for owner, port in members]

    def driven(net):
        return any(owner == "PIN" or cells[components[owner][0]]["pins"].get(pin) in ("OUTPUT", "INOUT")
                   for owner, pin in design["nets"][net][0] if owner == "PIN" or owner in components)

    # USE
    # A spare is used once an input leaves the spare tie nets or its output reaches a cell that is no spare.
    pins_of, used = {}, {}
    for name, kind in sorted(spares.items()):
        master = components[name][0]
        pins_of[name] = [(pin, direction, net_of.get((name, pin))) for pin, direction in
                         sorted(cells[master]["pins"].items()) if direction in ("INPUT", "OUTPUT")]
        if kind == "tie":
            continue
        moved = any(direction == "INPUT" and net and net not in tie_nets for _, direction, net in pins_of[name])
        driving = any(direction == "OUTPUT" and any(other not in spares for other in others(name, net))
                      for _, direction, net in pins_of[name])
        if moved or driving:
            used[name] = ", ".join(f"{pin} {net or 'open'}" for pin, _, net in pins_of[name])
    used_modules = {module_of(name) for name in used}

    # WIRING
    idle_ties = []
    for name, kind in sorted(spares.items()):
        for pin, direction, net in pins_of[name]:
            loads = others(name, net)
            if direction == "OUTPUT" and kind == "tie":
                strangers = [other for other in loads if other not in spares]
                if strangers:
                    faults.append(f"{name} ties {strangers[0]}, which is no spare")
                elif loads:
                    continue
                elif eco:
                    idle_ties.append(name)
                    if module_of(name) not in used_modules:
                        faults.append(f"{name} ties nothing, and no spare of {module_of(name)} is used")
                else:
                    faults.append(f"{name} ties nothing")
            elif direction == "OUTPUT" and loads and not (eco and name in used):
                faults.append(f"{name} {pin} drives {loads[0]}, where it must stay open")
            elif direction == "INPUT" and eco:
                if not net:
                    faults.append(f"{name} {pin} is open")
                elif net not in tie_nets and not driven(net):
                    faults.append(f"{name} {pin} is on {net}, which nothing drives")
            elif direction == "INPUT":
                ties = [owner for owner in loads if components.get(owner, ("",))[0] in TIE_MASTERS]
                if not ties:
                    faults.append(f"{name} {pin} is not tied" + (f" (net {net})" if net else ""))
    if eco:
        summary = (f"{len(spares)} cells named spare_, {len(used)} used by the metal ECO, the others with inputs "
                   "tied and outputs open")
    else:
        summary = f"{len(spares)} cells named spare_, inputs tied and outputs open"
    report.check("spare cells", faults, summary)
    if used and not eco:
        report.add("Spares are wired into the logic here. A layout after a metal ECO is checked with --eco.")
    return spares, used, idle_ties


def report_use(report, design, cells, spares, used, idle_ties, eco):
    components = design["components"]
    report.add("USED SPARES")
    if used:
        width = max(len(name) for name in used) + 2
        report.add(f"{'instance':<{width}}{'kind':<7}{'at um':<20}pins")
        for name, pins in sorted(used.items()):
            x, y = centre(components[name], cells)
            report.add(f"{name:<{width}}{spares[name]:<7}{f'({x:.1f}, {y:.1f})':<20}{pins}")
    else:
        report.add("No spare is used. Every input is on a spare tie net and no output drives a cell that is no spare.")
    report.add()
    if not eco:
        return

    report.add("SPARE TIE CELLS THAT TIE NOTHING")
    if idle_ties:
        modules = defaultdict(int)
        for name in used:
            modules[module_of(name)] += 1
        width = max(len(name) for name in idle_ties) + 2
        report.add("A tie cell whose every load the metal ECO took is left in place. It is a fault only where no spare "
                   "of its own module is used.")
        report.add(f"{'instance':<{width}}{'at um':<20}spares of its module used")
        for name in idle_ties:
            x, y = centre(components[name], cells)
            report.add(f"{name:<{width}}{f'({x:.1f}, {y:.1f})':<20}{modules[module_of(name)]}")
    else:
        report.add("Every spare tie cell ties at least one spare input.")
    report.add()


def report_kinds(report, design, cells, spares, used, regions, bin_of):
    components = design["components"]
    standard_area = sum(area(master, cells) for master, *_ in components.values()
                        if not cells[master]["block"] and not PHYSICAL.match(master))
    spare_area = sum(area(components[name][0], cells) for name in spares)

    kinds = [kind for kind, _ in KINDS] + ["tie"]
    rows = []
    for kind in kinds:
        names = [name for name, spare in spares.items() if spare == kind]
        masters = ", ".join(sorted({components[name][0] for name in names})) or "none"
        taken = sum(1 for name in names if name in used)
        rows.append((kind, masters, len(names), taken, sum(area(components[name][0], cells) for name in names)))
    width = max(len(row[1]) for row in rows) + 2
    report.add("SPARES BY KIND")
    report.add(f"{'kind':<8}{'master':<{width}}{'placed':>7}{'used':>6}{'left':>6}{'area um2':>11}")
    for kind, masters, count, taken, total in rows:
        report.add(f"{kind:<8}{masters:<{width}}{count:>7}{taken:>6}{count - taken:>6}{total:>11.1f}")
    share = 100 * spare_area / standard_area if standard_area else 0.0
    report.add(f"{'total':<{8 + width}}{len(spares):>7}{len(used):>6}{len(spares) - len(used):>6}{spare_area:>11.1f}")
    report.add(f"The spares, tie cells included, take {spare_area:.1f} um2, {share:.2f}% of the {standard_area:.0f} um2 of "
               "standard cells (fill, decap and tap cells left out). Tie cells are never counted as used.")
    report.add()

    report.add("SPARES LEFT BY UNIT REGION")
    report.add("Spares left and placed in each unit's region. A bin in the regions of two units counts for both.")
    report.add(f"{'unit':<13}{'bins':>5}" + "".join(f"{kind:>9}" for kind in kinds))
    placed = defaultdict(lambda: defaultdict(int))
    left = defaultdict(lambda: defaultdict(int))
    for name, kind in spares.items():
        place = bin_of(centre(components[name], cells))
        inside = [unit for unit in UNITS if place in regions[unit]]
        for unit in inside or ["none"]:
            placed[unit][kind] += 1
            left[unit][kind] += name not in used
    for unit in UNITS + ["none"]:
        label = "no region" if unit == "none" else unit
        bins = "" if unit == "none" else str(len(regions[unit]))
        report.add(f"{label:<13}{bins:>5}" + "".join(f"{f'{left[unit][kind]}/{placed[unit][kind]}':>9}"
                                                      for kind in kinds))
    report.add()


def check_reach(report, design, cells, spares, used, reach):
    components = design["components"]
    registers = sorted(name for name, (master, *_) in components.items() if REGISTER.match(master) and name not in spares)
    places = np.array([centre(components[name], cells) for name in registers]).reshape(-1, 2)
    report.add("REACH")
    report.add(f"The logic register farthest from the nearest spare left of each kind, straight from cell centre to "
               f"centre, over {len(registers)} logic registers.")
    report.add(f"{'kind':<7}{'distance':>9}  {'at um':<20}{'nearest spare':<22}register")
    faults = []
    for kind, _ in KINDS:
        names = sorted(name for name, spare in spares.items() if spare == kind and name not in used)
        if not names:
            report.add(f"{kind:<7}{'':>9}  no spare of this kind left")
            faults.append(f"no spare {kind} left")
            continue
        if not registers:
            continue
        spots = np.array([centre(components[name], cells) for name in names])
        nearest = np.full(len(registers), np.inf)
        which = np.zeros(len(registers), dtype=int)
        for index, spot in enumerate(spots):
            distance = np.hypot(places[:, 0] - spot[0], places[:, 1] - spot[1])
            closer = distance < nearest
            nearest[closer] = distance[closer]
            which[closer] = index
        worst = int(np.argmax(nearest))
        x, y = places[worst]
        report.add(f"{kind:<7}{nearest[worst]:>9.1f}  {f'({x:.1f}, {y:.1f})':<20}{names[which[worst]]:<22}"
                   f"{registers[worst]}")
        beyond = int(np.sum(nearest > reach))
        if beyond:
            faults.append(f"{beyond} logic registers lie beyond {reach:g} um of every spare {kind}"
                          f"{' left' if used else ''}, the farthest {registers[worst]} at {nearest[worst]:.1f} um")
    if not registers:
        faults.append("no logic register found")
    summary = f"every logic register within {reach:g} um of a spare of each kind"
    if used:
        unchecked(report, "reach", faults, summary, len(used))
    else:
        report.check("reach", faults, summary)
    report.add()


def check_region_flops(report, design, cells, spares, used, regions, bin_of, bits):
    components = design["components"]
    report.add("SPARE FLOPS BY UNIT REGION")
    flops = [bin_of(centre(components[name], cells)) for name, kind in spares.items()
             if kind == "flop" and name not in used]
    faults = []
    report.add(f"{'unit':<13}{'bins':>5}{'flops':>7}")
    for unit in UNITS:
        count = sum(1 for place in flops if place in regions[unit])
        report.add(f"{unit:<13}{len(regions[unit]):>5}{count:>7}")
        if not regions[unit]:
            faults.append(f"{unit} has no region")
        elif count < bits:
            faults.append(f"{unit} region holds {count} spare flops{' left' if used else ''}, under {bits}")
    summary = f"at least {bits} spare flops inside each unit's region"
    if used:
        unchecked(report, "region flops", faults, summary, len(used))
    else:
        report.check("region flops", faults, summary)
    report.add()


def unchecked(report, name, faults, summary, count):
    report.add(f"NOT CHECKED {name}: {summary}, {'missed' if faults else 'met'} over the spares left")
    report.add(f"The bound applies to the base layers alone. {count} spares are used here, so it is reported and "
               "not failed.")
    for fault in faults[:20]:
        report.add(f"     {fault}")
    if len(faults) > 20:
        report.add(f"     ... {len(faults) - 20} more")


# ROUTING ROOM
def inside(point, outline):
    x, y = point
    crossings = 0
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def use_text(demand, available):
    return f"{100 * demand / available:.0f}%" if available else "-"


def report_room(report, room, outline, tile, regions, bin_of, bin_box):
    dbu = room["dbu"]
    xs = [x / dbu for x in room["x"]]
    ys = [y / dbu for y in room["y"]]
    right = max(x for x, _ in outline)
    top = max(y for _, y in outline)
    left = min(x for x, _ in outline)
    bottom = min(y for _, y in outline)
    edges_x = xs + [right]
    edges_y = ys + [top]

    def gcell_centre(column, row):
        return (edges_x[column] + edges_x[column + 1]) / 2, (edges_y[row] + edges_y[row + 1]) / 2

    report.add("ROUTING ROOM")
    report.add("A fresh global route of the routed database in a scratch session, with the flow's routing layers and "
               "layer adjustments. Tracks are those left after macros, the power grid and the adjustments, summed over "
               f"gcells of {(edges_x[1] - edges_x[0]):g} um.")
    report.add(f"{'layer':<8}{'direction':<12}{'tracks':>9}{'used':>9}{'use':>6}{'most':>7}  gcells over")
    over = []
    for layer in SIGNAL_LAYERS:
        cells = room["cells"][layer]
        available = sum(value[1] for value in cells.values())
        demand = sum(value[2] for value in cells.values())
        most = max((value[2] / value[1] for value in cells.values() if value[1]), default=0.0)
        crowded = [(key, value) for key, value in cells.items() if value[2] > value[1]]
        over += [(layer, key, value) for key, value in crowded]
        if not available:
            report.add(f"{layer:<8}{room['layers'][layer].lower():<12}{'no signal routing':>31}")
            continue
        report.add(f"{layer:<8}{room['layers'][layer].lower():<12}{available:>9}{demand:>9}"
                   f"{use_text(demand, available):>6}{100 * most:>6.0f}%  {len(crowded)}")
    if over:
        report.add(f"Gcells where the route needs more tracks than the adjustments leave ({len(over)}):")
        for layer, (column, row), (_, available, demand) in sorted(over, key=lambda item: item[2][1] - item[2][2])[:10]:
            x, y = gcell_centre(column, row)
            report.add(f"  {layer} at ({x:.1f}, {y:.1f}): {demand} tracks on {available}")
    else:
        report.add("No gcell needs more tracks than the adjustments leave.")
    if room["released"]:
        layers = sorted({layer for layer, _ in room["released"]})
        report.add(f"In {len(room['released'])} gcells on {', '.join(layers)} the route left up to "
                   f"{max(tracks for _, tracks in room['released'])} tracks fewer taken than the route of no net did. "
                   "They count as free.")
    routed = [layer for layer in SIGNAL_LAYERS if any(value[1] for value in room["cells"][layer].values())]
    report.add()

    # TILES
    columns = math.ceil((right - left) / tile)
    rows = math.ceil((top - bottom) / tile)
    sums = defaultdict(lambda: [0, 0, 0, 0])
    for layer in SIGNAL_LAYERS:
        for (column, row), (capacity, available, demand) in room["cells"][layer].items():
            x, y = gcell_centre(column, row)
            key = (int((x - left) // tile), int((y - bottom) // tile), layer)
            total = sums[key]
            total[0] += capacity
            total[1] += available
            total[2] += demand
            total[3] += demand > available

    tiles = {}
    for column in range(columns):
        for row in range(rows):
            box = (left + column * tile, bottom + row * tile, min(left + (column + 1) * tile, right),
                   min(bottom + (row + 1) * tile, top))
            if not inside(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), outline):
                continue
            uses = {}
            overflow = 0
            covered = False
            for layer in SIGNAL_LAYERS:
                capacity, available, demand, crowded = sums.get((column, row, layer), (0, 0, 0, 0))
                overflow += crowded
                if capacity and available >= BLOCKED_SHARE * capacity:
                    uses[layer] = demand / available
                elif capacity:
                    covered = True
            tiles[(column, row)] = (box, uses, overflow, covered)

    report.add(f"Use of the fullest layer in each {tile:g} um tile from the die's corner, in percent of its free tracks, "
               f"north at the top. A star marks a tile where macros or keep-outs take {100 * (1 - BLOCKED_SHARE):.0f}% or "
               "more of some layer, which is then left out, and ## one where they take every layer.")
    report.add(" " * 7 + "".join(f"{left + column * tile:>8.0f}" for column in range(columns)))
    for row in reversed(range(rows)):
        line = f"{bottom + row * tile:>7.0f}"
        for column in range(columns):
            if (column, row) not in tiles:
                line += " " * 8
                continue
            _, uses, _, covered = tiles[(column, row)]
            if not uses:
                line += f"{'##':>7} "
                continue
            layer = max(uses, key=uses.get)
            line += f"{100 * uses[layer]:>5.0f} M{layer[-1]}{'*' if covered else ' '}"
        report.add(line.rstrip())
    report.add()

    ranked = sorted(((max(uses.values()), key) for key, (_, uses, _, _) in tiles.items() if uses), reverse=True)
    report.add("Tiles with the least room, fullest first (use of each layer, gcells over, unit regions):")
    for worst, key in ranked[:LEAST_ROOM_TILES]:
        box, uses, overflow, _ = tiles[key]
        layers = " ".join(f"M{layer[-1]} {100 * uses[layer]:.0f}%" if layer in uses else f"M{layer[-1]} ##"
                          for layer in routed)
        units = [unit for unit in UNITS if any(overlaps(box, bin_box(place)) for place in regions[unit])]
        report.add(f"  {tile_name(box)}: {layers}, {overflow} over, {', '.join(units) if units else 'no region'}")
    report.add()

    full = [key for use, key in ranked if use >= FULL_USE]
    tight = [key for use, key in ranked if ROOMY_USE <= use < FULL_USE]
    roomy = [key for use, key in ranked if use < ROOMY_USE]
    covered = [key for key, (_, uses, _, _) in tiles.items() if not uses]
    report.add(f"Of {len(tiles)} tiles inside the die:")
    report.add(f"- no room, a layer at {100 * FULL_USE:.0f}% or more, in {len(full)}"
               + (": " + "; ".join(tile_name(tiles[key][0]) for key in full) if full else ""))
    report.add(f"- little room, a layer at {100 * ROOMY_USE:.0f} to {100 * FULL_USE:.0f}%, in {len(tight)}"
               + (": " + "; ".join(tile_name(tiles[key][0]) for key in tight) if tight else ""))
    report.add(f"- room, every layer under {100 * ROOMY_USE:.0f}%, in the other {len(roomy)}")
    if covered:
        report.add(f"- every layer covered in {len(covered)}")
    report.add()

    report.add("Room by unit region, each layer's use over the region's bins:")
    report.add(f"{'unit':<13}" + "".join(f"{'M' + layer[-1]:>6}" for layer in routed) + "  gcells over")
    bin_sums = defaultdict(lambda: [0, 0, 0])
    for layer in routed:
        for (column, row), (_, available, demand) in room["cells"][layer].items():
            total = bin_sums[(bin_of(gcell_centre(column, row)), layer)]
            total[0] += available
            total[1] += demand
            total[2] += demand > available
    for unit in UNITS:
        line = f"{unit:<13}"
        crowded = 0
        for layer in routed:
            available = sum(bin_sums[(place, layer)][0] for place in regions[unit])
            demand = sum(bin_sums[(place, layer)][1] for place in regions[unit])
            crowded += sum(bin_sums[(place, layer)][2] for place in regions[unit])
            line += f"{use_text(demand, available):>6}"
        report.add(f"{line}  {crowded}" if regions[unit] else f"{unit:<13}  no region")
    report.add()


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def tile_name(box):
    return f"x {box[0]:.0f}-{box[2]:.0f}, y {box[1]:.0f}-{box[3]:.0f}"


# SETTINGS
def spare_settings(path, fallbacks):
    try:
        settings = read_settings(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    values, given = {}, []
    for name in SETTINGS:
        text = settings.get(name, fallbacks.get(name))
        if text is None:
            raise InputError(f"{path} sets no {name}; give it with --fallback {name}=VALUE")
        if name not in settings:
            given.append(name)
        try:
            values[name] = float(text)
        except ValueError:
            raise InputError(f"{name} = {text} is not a number")
    return values, given


def main():
    parser = argparse.ArgumentParser(description="Reports the spare cells and the routing room of a routed revision.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--route-room", required=True, help="gcell table of the scratch global route")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--fallback", action="append", default=[], metavar="NAME=VALUE",
                        help="a spare setting that the settings file lacks")
    parser.add_argument("--revision", default="A")
    parser.add_argument("--eco", action="store_true",
                        help="a layout after a metal ECO, whose spares may be wired into the logic")
    parser.add_argument("--tile", type=float, default=200.0, help="tile of the room map in um")
    parser.add_argument("--lef", action="append", help="LEF files; the kit's cells and SRAMs by default")
    parser.add_argument("-o", "--output", help="report file, also printed")
    parser.add_argument("--known-miss", action="append", default=[], metavar="CHECK",
                        help="a listed miss: its failure is reported and does not fail the run, and its pass does")
    arguments = parser.parse_args()

    report = Report()
    try:
        fallbacks = dict(item.split("=", 1) for item in arguments.fallback if "=" in item)
        if len(fallbacks) != len(arguments.fallback):
            raise InputError("--fallback takes NAME=VALUE")
        values, given = spare_settings(arguments.settings, fallbacks)
        lefs = arguments.lef
        if not lefs:
            if "PDK_ROOT" not in os.environ:
                raise InputError("PDK_ROOT is not set and no --lef was given")
            kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
            lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
            lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
                     for size in ("512x64", "512x32", "64x64")]
        try:
            cells, _ = read_lef(lefs)
        except (OSError, AttributeError) as error:
            raise InputError(f"cannot read the LEF: {error}")
        design = read_def(arguments.def_file)
        unknown = sorted({master for master, *_ in design["components"].values()} - set(cells))
        if unknown:
            raise InputError(f"no LEF for {', '.join(unknown[:5])}")
        room = read_route_room(arguments.route_room)
    except InputError as error:
        print(f"SPARE REPORT CANNOT RUN: {error}")
        return 2

    bin_size = values["spare_bin"]
    reach = values["spare_reach"]
    share = values["spare_unit_share"]
    bits = int(values["spare_register_bits"])
    core_x, core_y = design["core_corner"]

    def bin_of(point):
        return (int((point[0] - core_x) // bin_size), int((point[1] - core_y) // bin_size))

    def bin_box(place):
        return (core_x + place[0] * bin_size, core_y + place[1] * bin_size, core_x + (place[0] + 1) * bin_size,
                core_y + (place[1] + 1) * bin_size)

    report.add(f"Spare cells and routing room of revision {arguments.revision}")
    report.add(f"Layout {arguments.def_file}, gcell table {arguments.route_room}.")
    report.add(f"spare_bin {bin_size:g} um, spare_unit_share {share:g}, spare_reach {reach:g} um, "
               f"spare_register_bits {bits}.")
    if given:
        report.add(f"{arguments.settings} does not set {', '.join(given)}, so the command line gave "
                   f"{'it' if len(given) == 1 else 'them'}. The rest are read from it.")
    else:
        report.add(f"All four are read from {arguments.settings}.")
    if arguments.eco:
        report.add("The layout follows a metal ECO, so its spares may be wired into the logic.")
    report.add()

    spares, used, idle_ties = check_spare_cells(report, design, cells, arguments.eco)
    report.add()
    report_use(report, design, cells, spares, used, idle_ties, arguments.eco)

    regions, assigned, logic = unit_regions(design, cells, spares, bin_of, share)
    report.add(f"A unit's region is each {bin_size:g} um bin from the core's corner at ({core_x:g}, {core_y:g}) in which "
               f"at least {share:g} of the logic registers are the unit's, by instance name, as flow/spares.tcl places "
               f"them. {assigned} of the {logic} logic registers belong to a unit.")
    report.add()

    report_kinds(report, design, cells, spares, used, regions, bin_of)

    # Without --eco a used spare is a fault, and the bounds are still checked over every spare.
    taken = used if arguments.eco else {}
    check_reach(report, design, cells, spares, taken, reach)
    check_region_flops(report, design, cells, spares, taken, regions, bin_of, bits)
    report_room(report, room, design["outline"], arguments.tile, regions, bin_of, bin_box)

    # A listed miss that passes has been cured, and the list must lose it.
    unexpected = [name for name in report.failed if name not in arguments.known_miss]
    cured = [name for name in arguments.known_miss if name not in report.failed]
    if unexpected:
        report.add(f"SPARE REPORT FAIL: {', '.join(unexpected)}")
    elif cured:
        report.add(f"SPARE REPORT FAIL: listed as a known miss, but passed or never checked: {', '.join(cured)}")
    elif report.failed:
        report.add(f"SPARE REPORT PASS but for the listed misses: {', '.join(report.failed)}")
    else:
        report.add("SPARE REPORT PASS")
    text = "\n".join(report.lines) + "\n"
    if arguments.output:
        try:
            with open(arguments.output, "w") as handle:
                handle.write(text)
        except OSError as error:
            print(text, end="")
            print(f"SPARE REPORT CANNOT RUN: cannot write {arguments.output}: {error}")
            return 2
    print(text, end="")
    return 1 if unexpected or cured else 0


if __name__ == "__main__":
    sys.exit(main())
