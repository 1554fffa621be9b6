#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict, deque

# TARGETS
ASPECT = 1.6
NOTCH_WIDTH_SHARE = 0.40
NOTCH_HEIGHT_SHARE = 0.45
SHARE_TOLERANCE = 0.01
UTILIZATION_ROUTED = 50.0
# From placement to the routed design the cells grew by 4.5% in the trial box 2,420 um wide and by 4.1% in the
# frozen one: 2.1 to 2.8% with the clock tree and its repair, 1.6 to 1.9% with routing repair and hold buffers.
# From r09 on the reset trees are built in placement, and from r10 the spares and the shared tie cells too (3.6%,
# 48.22% to 49.93%). Release 2.0's flow leaves placement's own repair out while the multiplier is fenced, and with
# the RTL clock gates the cells grew by 4.2% (r12's A: 684,379 to 713,219 um2, 48.06% to 50.08%). The routed
# design may lie within one point of its target, so a placed design over 48.9% would land over 51%.
UTILIZATION_PLACED = 48.9
PIN_CHANNEL = 80.0
ROW_HEIGHT = 3.78
# No macro under the north edge, so that revision B moves none: its strip and seven rows (release 2.0; 110 um
# before, when the solver channel under u_capture_ram3 was too low for the fenced multiplier).
NORTH_BAND = 84.5
# Revision B gives up the top 15 rows, and a macro whose pins face the north edge must still face 80 um of
# rows there.
STRIP_ROWS = 15
UTILIZATION_ROUTED_B = 55.0
# The routed design lies within one point of its target, as release 2.0 asks (half a point up to release 1.3).
UTILIZATION_ROUNDING = 1.0
# Revision B's outline is revision A's less the strip, so its shares are those of A's box and its bands are A's
# less the strip. Set from --revision.
STRIP = 0.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
SUPPLY_PIN_LAYERS = {"TopMetal1"}
FORBIDDEN_LAYERS = {"TopMetal2", "TopVia2"}
ORIENTATIONS = {"N": "R0", "FS": "MX"}
SCAN_CHAINS = 8
EDGE_SLACK = 1.0
SUPPLY_NETS = {"VDD", "VSS"}

EDGE_OF_PORT = [
    (re.compile(r"^(clk|rst_n|axi_\w+)(\[\d+\])?$"), "north"),
    (re.compile(r"^(trigger|timestamp|irq)(\[\d+\])?$"), "east"),
    (re.compile(r"^fe_\w+(\[\d+\])?$"), "notch"),
    (re.compile(r"^scan_\w+(\[\d+\])?$"), "south"),
]

FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LATCH = re.compile(r"^sg13g2_dl[lh]")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
FILL = re.compile(r"^sg13g2_(fill|decap)")


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, faults, summary=""):
        if faults:
            self.failed.append(name)
            print(f"FAIL {name}: {summary}".rstrip(": "))
            for fault in faults[:20]:
                print(f"     {fault}")
            if len(faults) > 20:
                print(f"     ... {len(faults) - 20} more")
        else:
            print(f"PASS {name}{': ' + summary if summary else ''}")


# LEF
def read_lef(paths):
    cells, sites = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            cells[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": bool(kind) and kind.group(1) == "BLOCK",
                "pins": pins,
            }
    return cells, sites


# DEF
def statements(text, section):
    match = re.search(rf"^{section}\b[^;]*;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"scale": scale}

    points = re.search(r"^DIEAREA(.*?);", text, re.M | re.S).group(1)
    design["die"] = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]

    design["rows"] = []
    for site, x, y, count_x, count_y in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M):
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x) * int(count_y)))

    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        head = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        design["components"][unescape(head[1])] = {
            "master": head[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for statement in statements(text, "PINS"):
        name = unescape(statement.split()[1])
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement or re.search(r"USE\s+(POWER|GROUND)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "net": unescape(net.group(1)) if net else name,
            "layers": sorted({layer[0] for layer in layers}),
            "places": [(int(x) / scale, int(y) / scale) for x, y in places],
            "shapes": sorted((layer, int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale)
                             for layer, x1, y1, x2, y2 in layers),
            "supply": bool(special),
        }

    design["special"] = parse_wiring(statements(text, "SPECIALNETS"), scale, True)
    design["wires"] = parse_wiring(statements(text, "NETS"), scale, False)
    design["vias"] = {}
    for statement in statements(text, "VIAS"):
        name = statement.split()[1]
        design["vias"][name] = set(re.findall(r"\b(Metal\d|TopMetal\d|Via\d|TopVia\d)\b", statement))

    design["nets"] = {}
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        head = statement.split("+")[0]
        design["nets"][name] = [(unescape(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return design


def unescape(name):
    return name.replace("\\", "")


def parse_wiring(items, scale, special):
    """Segments of wire as (net, layer, box) and vias as (net, name), from SPECIALNETS or NETS."""
    segments, vias = [], []
    for statement in items:
        net = unescape(statement.split()[1])
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        while index < len(tokens):
            if tokens[index] not in ("ROUTED", "NEW", "FIXED", "COVER") or index + 1 >= len(tokens):
                index += 1
                continue
            layer = tokens[index + 1]
            index += 2
            width = 0.0
            if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index]) / scale
                index += 1
            last = None
            while index < len(tokens) and tokens[index] not in ("NEW", ";") and not (
                    tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT")):
                # A patch is a rectangle around the last point, and a virtual point starts a piece without a wire.
                if tokens[index] == "RECT" and last is not None and index + 6 < len(tokens) and tokens[index + 1] == "(":
                    left, low, right, high = (int(value) / scale for value in tokens[index + 2:index + 6])
                    segments.append((net, layer, (last[0] + left, last[1] + low, last[0] + right, last[1] + high)))
                    index = tokens.index(")", index) + 1
                    continue
                if tokens[index] == "VIRTUAL" and index + 3 < len(tokens) and tokens[index + 1] == "(":
                    last = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale)
                    index = tokens.index(")", index) + 1
                    continue
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = last[0] if x == "*" and last else int(x) / scale
                    y = last[1] if y == "*" and last else int(y) / scale
                    if last is not None:
                        # Special wires end at their points and spread by half their width across the path.
                        across_x = width / 2 if last[0] == x else 0.0
                        across_y = width / 2 if last[1] == y else 0.0
                        box = (min(last[0], x) - across_x, min(last[1], y) - across_y,
                               max(last[0], x) + across_x, max(last[1], y) + across_y)
                        segments.append((net, layer, box))
                    last = (x, y)
                    close = tokens.index(")", index)
                    index = close + 1
                    continue
                if tokens[index] not in ("+", "SHAPE", "STYLE", "MASK", "RECT") and last is not None and not re.fullmatch(
                        r"-?\d+|[A-Z]+", tokens[index]):
                    vias.append((net, tokens[index]))
                elif tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] == "SHAPE":
                    index += 1
                index += 1
    return {"segments": segments, "vias": vias}


# GEOMETRY
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def box_of(component, cells):
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def outline(die):
    xs, ys = [point[0] for point in die], [point[1] for point in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    corners = {(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])}
    missing = [corner for corner in corners if corner not in set(die)]
    inner = [point for point in die if point not in corners and box[0] < point[0] < box[2] and box[1] < point[1] < box[3]]
    if len(missing) != 1 or len(inner) != 1:
        return box, None
    corner, point = missing[0], inner[0]
    notch = (min(corner[0], point[0]), min(corner[1], point[1]), max(corner[0], point[0]), max(corner[1], point[1]))
    return box, notch


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+([^\s;#]+)", text, re.M):
        settings[name] = value
    return settings


# CHECKS
def check_outline(report, box, notch):
    faults = []
    width, height = box[2] - box[0], box[3] - box[1] + STRIP
    if abs(width / height - ASPECT) > ASPECT * SHARE_TOLERANCE:
        faults.append(f"bounding box {width:.2f} x {height:.2f} um is {width / height:.3f}:1, not {ASPECT}:1")
    if notch is None:
        faults.append("the die is not an L with one notch")
    else:
        if (notch[0], notch[1]) != (box[0], box[1]):
            faults.append("the notch is not in the south-west corner")
        for what, value, share in (("width", (notch[2] - notch[0]) / width, NOTCH_WIDTH_SHARE),
                                   ("height", (notch[3] - notch[1]) / height, NOTCH_HEIGHT_SHARE)):
            if abs(value - share) > SHARE_TOLERANCE:
                faults.append(f"notch {what} is {100 * value:.1f}% of the box, not {100 * share:.0f}%")
    summary = f"{width:.2f} x {box[3] - box[1]:.2f} um"
    if STRIP:
        summary += f", revision A's box less a strip of {STRIP:.2f} um"
    if notch:
        summary += f", notch {notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f} um"
    report.check("outline", faults, summary)


def check_utilization(report, design, cells, sites, stage):
    row_area = sum(count * sites[site][0] * sites[site][1] for site, _, _, count in design["rows"])
    cell_area = sum(cells[c["master"]]["width"] * cells[c["master"]]["height"] for c in design["components"].values()
                    if not cells[c["master"]]["block"] and not FILL.match(c["master"]))
    routed = UTILIZATION_ROUTED_B if STRIP else UTILIZATION_ROUTED
    utilization = 100 * cell_area / row_area if row_area else float("inf")
    if stage == "routed":
        low, bound = routed - UTILIZATION_ROUNDING, routed + UTILIZATION_ROUNDING
    else:
        low, bound = 0.0, UTILIZATION_PLACED * routed / UTILIZATION_ROUTED
    faults = []
    if utilization > bound:
        faults.append(f"{utilization:.1f}% is over the {stage} bound of {bound:g}%")
    if utilization < low:
        faults.append(f"{utilization:.1f}% is under the routed target of {routed:g}%, so the outline is too large")
    report.check("utilization", faults,
                 f"{cell_area:.0f} um2 of cells over {row_area:.0f} um2 of rows, {utilization:.1f}% (bound {bound:g}% {stage})")
    if stage == "routed" and not STRIP:
        print_outline_at(design, cell_area, row_area, UTILIZATION_ROUTED)
    return utilization


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def print_outline_at(design, cell_area, row_area, target):
    """The outline at which these cells fill the target share of the rows. What the L holds beyond its rows (macros,
    halos, margins and cut row ends) is taken as fixed, and the L keeps its shape and aspect ratio."""
    die = design["die"]
    l_area = polygon_area(die)
    xs, ys = [point[0] for point in die], [point[1] for point in die]
    box_area = (max(xs) - min(xs)) * (max(ys) - min(ys))
    rows_needed = 100 * cell_area / target
    l_needed = rows_needed + (l_area - row_area)
    box_needed = l_needed * box_area / l_area
    width = (box_needed * ASPECT) ** 0.5
    print(f"NOTE outline at {target:.0f}%: {rows_needed:.0f} um2 of rows, an L of {l_needed:.0f} um2 in a box of "
          f"{width:.1f} x {width / ASPECT:.1f} um ({box_needed / 1e6:.3f} mm2), against {max(xs) - min(xs):.1f} x "
          f"{max(ys) - min(ys):.1f} um now")


def check_notch(report, design, cells, notch):
    if notch is None:
        report.check("notch", ["no notch to check"])
        return
    faults = []
    for name, component in design["components"].items():
        if component["x"] is not None and overlaps(box_of(component, cells), notch):
            faults.append(f"cell {name} lies in the notch")
    for site, x, y, count in design["rows"]:
        if overlaps((x, y, x + count * 0.001, y + 0.001), notch):
            faults.append(f"a row starts in the notch at {x:.2f} {y:.2f}")
    for kind in ("special", "wires"):
        for net, layer, box in design[kind]["segments"]:
            if overlaps(box, notch):
                faults.append(f"{'grid' if kind == 'special' else 'wire'} of {net} on {layer} crosses the notch")
    report.check("notch", faults, "no cell, row, wire or grid inside")


def check_macros(report, design, cells, box, notch, settings):
    macros = {name: c for name, c in design["components"].items() if cells[c["master"]]["block"]}
    halo = float(settings.get("macro_halo", "nan"))
    faults = []
    if not halo >= 0:
        faults.append("flow settings give no macro_halo")
        halo = 0.0
    for name, component in macros.items():
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{name} is not fixed")
        if component["orient"] not in ORIENTATIONS:
            faults.append(f"{name} is turned {component['orient']}, only R0 or MX may stand")
    report.check("macro orientation", faults, f"{len(macros)} macros, R0 or MX, fixed")

    faults = []
    boxes = {name: box_of(component, cells) for name, component in macros.items()}
    for name, component in design["components"].items():
        if name in macros or component["x"] is None:
            continue
        cell_box = box_of(component, cells)
        for macro, macro_box in boxes.items():
            if overlaps(cell_box, grow(macro_box, halo)):
                faults.append(f"cell {name} lies within {halo} um of {macro}")
    report.check("keep-outs", faults, f"no cell within {halo} um of a macro")

    faults = []
    core_top = box[3] - float(settings.get("core_margin_y", "nan"))
    if not core_top <= box[3]:
        faults.append("flow settings give no core_margin_y")
        core_top = box[3]
    band = NORTH_BAND - STRIP
    limit = core_top - band
    if float(settings.get("north_band", 0)) < NORTH_BAND - 1e-6:
        faults.append(f"flow settings give a north band of {settings.get('north_band')} um")
    if int(settings.get("strip_rows", 0)) != STRIP_ROWS:
        faults.append(f"flow settings give a revision B strip of {settings.get('strip_rows')} rows")
    for name, macro_box in boxes.items():
        if macro_box[3] > limit + 1e-6:
            faults.append(f"{name} reaches {macro_box[3] - limit:.2f} um into the north band")
    report.check("north band", faults, f"no macro above y = {limit:.2f} um, {band:.1f} um under the core's top")

    # The pins that face the north edge with no macro between keep the channel in revision B too.
    faults = []
    strip_top = core_top - (0.0 if STRIP else STRIP_ROWS * ROW_HEIGHT)
    narrowest = float("inf")
    for name, macro_box in boxes.items():
        if macros[name]["orient"] != "FS":
            continue
        if any(other != name and other_box[1] >= macro_box[3] and other_box[0] < macro_box[2] and macro_box[0] < other_box[2]
               for other, other_box in boxes.items()):
            continue
        channel = strip_top - macro_box[3]
        narrowest = min(narrowest, channel)
        if channel < PIN_CHANNEL - 1e-6:
            faults.append(f"{name} would face {channel:.2f} um of rows with its pins in revision B")
    report.check("revision B channels", faults, f"narrowest {narrowest:.2f} um under a strip of {STRIP_ROWS} rows")

    faults = []
    if float(settings.get("pin_channel", 0)) < PIN_CHANNEL:
        faults.append(f"flow settings give a pin channel of {settings.get('pin_channel')} um")
    narrowest = float("inf")
    for name, macro_box in boxes.items():
        facing_up = macros[name]["orient"] == "FS"
        edge = macro_box[3] if facing_up else macro_box[1]
        wall = box[3] if facing_up else box[1]
        if not facing_up and notch and macro_box[0] < notch[2] and edge >= notch[3]:
            wall = notch[3]
        for other, other_box in boxes.items():
            if other == name or not (other_box[0] < macro_box[2] and macro_box[0] < other_box[2]):
                continue
            if facing_up and other_box[1] >= edge:
                wall = min(wall, other_box[1])
            if not facing_up and other_box[3] <= edge:
                wall = max(wall, other_box[3])
        channel = abs(wall - edge)
        narrowest = min(narrowest, channel)
        if channel < PIN_CHANNEL - 1e-6:
            faults.append(f"{name} faces a channel of {channel:.2f} um with its pins")
    report.check("pin channels", faults, f"narrowest {narrowest:.2f} um, least {PIN_CHANNEL:.0f} um")


def edge_of(place, box, notch):
    x, y = place
    if y >= box[3] - EDGE_SLACK:
        return "north"
    if x >= box[2] - EDGE_SLACK:
        return "east"
    if y <= box[1] + EDGE_SLACK:
        return "south"
    if x <= box[0] + EDGE_SLACK:
        return "west"
    if notch and (abs(y - notch[3]) <= EDGE_SLACK and x <= notch[2] or abs(x - notch[2]) <= EDGE_SLACK and y <= notch[3]):
        return "notch"
    return "inside"


def check_pins(report, design, box, notch):
    faults = []
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["supply"] or name in SUPPLY_NETS:
            bad = [layer for layer in pin["layers"] if layer not in SUPPLY_PIN_LAYERS]
            if bad:
                faults.append(f"supply pin {name} on {', '.join(bad)}")
            continue
        if not pin["places"]:
            faults.append(f"{name} has no place")
            continue
        wanted = next((edge for pattern, edge in EDGE_OF_PORT if pattern.match(name)), None)
        for place in pin["places"]:
            edge = edge_of(place, box, notch)
            counts[edge] += 1
            if wanted is None:
                faults.append(f"{name} is no port of the plan")
            elif edge != wanted:
                where = "inside the die" if edge == "inside" else f"on the {edge} edge"
                faults.append(f"{name} lies {where} at {place[0]:.2f} {place[1]:.2f}, not on the {wanted} edge")
            elif wanted == "east" and place[1] > box[3] - NORTH_BAND + STRIP:
                faults.append(f"{name} lies within the north band, where revision B gives up a strip")
        bad = [layer for layer in pin["layers"] if layer not in SIGNAL_LAYERS]
        if bad:
            faults.append(f"{name} on {', '.join(bad)}")
    report.check("pin edges", faults, ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


def layer_range(text):
    match = re.fullmatch(r"(\w+)-(\w+)", text or "")
    if not match or match.group(1) not in SIGNAL_LAYERS or match.group(2) not in SIGNAL_LAYERS:
        return None
    return match.group(1), match.group(2)


def check_layers(report, design, settings):
    faults = []
    for setting in ("signal_layers", "clock_layers"):
        if layer_range(settings.get(setting)) is None:
            faults.append(f"flow setting {setting} = {settings.get(setting)} is not within Metal1 to Metal5")
    grid = defaultdict(int)
    for net, layer, _ in design["special"]["segments"]:
        grid[layer] += 1
        if layer not in GRID_LAYERS:
            faults.append(f"grid shape of {net} on {layer}")
    for layer in sorted(GRID_LAYERS - set(grid)):
        faults.append(f"no grid on {layer}")
    for kind in ("special", "wires"):
        for net, via in design[kind]["vias"]:
            layers = design["vias"].get(via, set()) | set(re.findall(r"TopMetal2|TopVia2", via))
            if layers & FORBIDDEN_LAYERS:
                faults.append(f"via {via} of {net} reaches TopMetal2")
    signals = defaultdict(int)
    for net, layer, _ in design["wires"]["segments"]:
        signals[layer] += 1
        if layer not in SIGNAL_LAYERS:
            faults.append(f"signal {net} routed on {layer}")
    summary = "grid on " + ", ".join(sorted(grid))
    summary += "; signals on " + (", ".join(sorted(signals)) if signals else "nothing yet (not routed)")
    report.check("routing layers", sorted(set(faults)), summary)


# SCAN CHAINS
def scan_graph(design, cells):
    drivers, loads = {}, defaultdict(list)
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction", "INPUT") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = design["components"].get(owner, {}).get("master")
            direction = cells.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net
    return drivers, loads, net_of


def check_chains(report, design, cells, required, first_stage):
    master = {name: c["master"] for name, c in design["components"].items()}
    flops = {name for name, m in master.items() if FLOP.match(m)}
    plain = [name for name, m in master.items() if PLAIN_FLOP.match(m)]
    drivers, loads, net_of = scan_graph(design, cells)

    # Spare flops wait for a metal change with their clock tied, off the chains.
    def tied(owner, pin):
        driver = drivers.get(net_of.get((owner, pin)))
        return driver is not None and driver[0] != "PIN" and master.get(driver[0], "").startswith("sg13g2_tie")
    spares = {name for name in flops if name.startswith("spare_") and tied(name, "CLK")}
    flops -= spares

    def onward(net, depth=0):
        """Scan pins, latch inputs and ports that a net reaches through buffers and inverters."""
        found = []
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                continue
            if owner in flops and pin == "SCD":
                found.append((owner, pin))
            elif LATCH.match(master.get(owner, "")) and pin == "D":
                found.append((owner, pin))
            elif depth < 8 and PASS_THROUGH.match(master.get(owner, "")):
                output = next((p for p, d in cells[master[owner]]["pins"].items() if d == "OUTPUT"), None)
                if output and (owner, output) in net_of:
                    found += onward(net_of[(owner, output)], depth + 1)
        return found

    def last_flop(net, depth=0):
        """The flop behind a net, back through buffers, inverters and one gate such as the scan_mode gate."""
        owner, _ = drivers.get(net, (None, None))
        if owner is None or owner == "PIN" or depth > 8:
            return None
        cell = master.get(owner, "")
        if owner in flops or LATCH.match(cell):
            return owner
        inputs = [pin for pin, direction in cells.get(cell, {}).get("pins", {}).items()
                  if direction == "INPUT" and (owner, pin) in net_of]
        if not PASS_THROUGH.match(cell) and depth > 4:
            return None
        for pin in inputs:
            found = last_flop(net_of[(owner, pin)], depth + 1)
            if found:
                return found
        return None

    def clock_root(name, depth=0):
        net = net_of.get((name, "CLK")) or net_of.get((name, "GATE_N"))
        while net and depth < 64:
            owner, pin = drivers.get(net, (None, None))
            if owner == "PIN":
                return pin
            cell = master.get(owner, "")
            if PASS_THROUGH.match(cell):
                net = net_of.get((owner, "A"))
            elif CLOCK_GATE.match(cell):
                net = net_of.get((owner, "CLK"))
            else:
                return None
            depth += 1
        return None

    heads = {}
    for net, (owner, pin) in drivers.items():
        match = re.fullmatch(r"scan_in\[(\d+)\]", pin) if owner == "PIN" else None
        if match:
            heads[int(match.group(1))] = net
    stitched = any(owner != "PIN" for net in heads.values() for owner, _ in onward(net))
    if not stitched:
        if required:
            report.check("scan chains", ["chains were asked for, but no scan_in reaches a scan flop"])
        else:
            print("NOTE scan chains: not stitched yet, so chains are not checked")
        return

    tails = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin) if owner == "PIN" else None
            if match:
                tails[int(match.group(1))] = last_flop(net)

    faults, lengths, seen = [], [], set()
    for index in range(SCAN_CHAINS):
        if index not in heads:
            faults.append(f"scan_in[{index}] drives nothing")
            continue
        chain, net, domain, latched, end = [], heads[index], None, False, None
        while net is not None:
            stops = onward(net)
            if len(stops) > 1:
                faults.append(f"chain {index} forks after {chain[-1] if chain else 'scan_in'}")
                break
            if not stops:
                ending = [port for port, tail in tails.items() if tail and chain and tail == chain[-1]]
                if ending:
                    end = f"scan_out[{ending[0]}]"
                else:
                    faults.append(f"chain {index} ends at {chain[-1] if chain else 'scan_in'} without reaching scan_out")
                break
            owner = stops[0][0]
            if owner in seen:
                faults.append(f"chain {index} meets {owner} a second time")
                break
            seen.add(owner)
            if LATCH.match(master[owner]):
                latched = True
                net = net_of.get((owner, "Q"))
                continue
            root = clock_root(owner)
            if domain is not None and root != domain and not latched:
                faults.append(f"chain {index} goes from {domain} to {root} at {owner} without a lockup latch")
            domain, latched = root, False
            chain.append(owner)
            net = net_of.get((owner, "Q")) or net_of.get((owner, "Q_N"))
        if end is None:
            continue
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        if chain and re.search(first_stage, chain[-1]):
            faults.append(f"chain {index} ends on a synchronizer's first stage, {chain[-1]}")
        lengths.append(len(chain))
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if plain:
        faults.append(f"{len(plain)} flops were never swapped, such as {plain[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains are not balanced within one flop: {lengths}")
    report.check("scan chains", faults, f"{len(lengths)} chains of {lengths} flops")


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", help="LEF files; the kit's cells and macros by default")
    parser.add_argument("--chains", action="store_true", help="fail unless the scan chains are stitched and right")
    parser.add_argument("--first-stage", default=r"\.stage1\b", help="names of synchronizers' first flops")
    parser.add_argument("--revision", choices=("A", "B"), default="A", help="B: the north strip given up")
    parser.add_argument("--known-miss", action="append", default=[], metavar="CHECK",
                        help="a listed miss: its failure is reported and does not fail the run, and its pass does")
    arguments = parser.parse_args()
    global STRIP
    STRIP = STRIP_ROWS * ROW_HEIGHT if arguments.revision == "B" else 0.0

    lefs = arguments.lef
    if not lefs:
        if "PDK_ROOT" not in os.environ:
            print("FAIL cannot run: PDK_ROOT is not set and no --lef was given")
            return 2
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
        lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
                 for size in ("512x64", "512x32", "64x64")]
    try:
        cells, sites = read_lef(lefs)
        design = read_def(arguments.def_file)
        settings = read_settings(arguments.settings)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        return 2
    unknown = sorted({c["master"] for c in design["components"].values()} - set(cells))
    if unknown:
        print(f"FAIL cannot run: no LEF for {', '.join(unknown[:5])}")
        return 2

    report = Report()
    box, notch = outline(design["die"])
    check_outline(report, box, notch)
    check_utilization(report, design, cells, sites, arguments.stage)
    check_notch(report, design, cells, notch)
    check_macros(report, design, cells, box, notch, settings)
    check_pins(report, design, box, notch)
    check_layers(report, design, settings)
    check_chains(report, design, cells, arguments.chains, arguments.first_stage)

    # A listed miss that passes has been cured, and the list must lose it.
    unexpected = [name for name in report.failed if name not in arguments.known_miss]
    cured = [name for name in arguments.known_miss if name not in report.failed]
    if unexpected:
        print(f"FLOORPLAN FAIL: {', '.join(unexpected)}")
        return 1
    if cured:
        print(f"FLOORPLAN FAIL: listed as a known miss, but passed or never checked: {', '.join(cured)}")
        return 1
    if report.failed:
        print(f"FLOORPLAN PASS but for the listed misses: {', '.join(report.failed)}")
        return 0
    print("FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
