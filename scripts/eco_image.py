#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_image import cell_box, read_sizes  # noqa: E402

METALS = {
    "Metal1": "#1f4fd8",
    "Metal2": "#d62728",
    "Metal3": "#2ca02c",
    "Metal4": "#17becf",
    "Metal5": "#9467bd",
    "TopMetal1": "#8c564b",
}
STYLES = {                                # fill, frame, dither pattern (0 solid, 1 hollow), line width
    "macro": ("#f4f4f4", "#808080", 0, 1),
    "filler": ("#ffffff", "#e4e4e4", 1, 1),
    "cell": ("#ffffff", "#b4b4b4", 1, 1),
    "spare": ("#ffffff", "#ff00ff", 1, 2),
    "logic": ("#ffffff", "#ff7f0e", 1, 2),
    "used": ("#ffd200", "#000000", 0, 2),
    "tie": ("#ffd200", "#000000", 0, 2),
    "old_route": ("#b0b0b0", "#909090", 0, 1),
    "via": ("#202020", "#202020", 0, 1),
    "leader": ("#000000", "#000000", 0, 1),
    "panel": ("#ffffff", "#808080", 1, 1),
    "legend_back": ("#ffffff", "#808080", 0, 1),
    "label_back": ("#ffffff", "#ffffff", 0, 1),
    "label": ("#000000", "#000000", 0, 0),
}
STYLES.update({metal: (colour, colour, 0, 1) for metal, colour in METALS.items()})

# Legend text, in the order of the legend
LEGEND = {
    "used": "used spare cell",
    "tie": "tie cell of bit 0",
    "spare": "unused spare, same group",
    "logic": "logic cell on a new net",
    "cell": "standard cell",
    "filler": "filler, decap, antenna",
    "macro": "SRAM macro",
}
LEGEND.update({metal: metal for metal in METALS})
LEGEND.update({"via": "via", "old_route": "route before the ECO"})

# Drawing order, from the bottom up. The text layer has no frame width, which would add a dot at each origin.
KEYED = ["macro", "filler", "cell", "spare", "logic", "used", "tie", "old_route"] + list(METALS) + ["via"]
LAYERS = KEYED + ["leader", "panel", "legend_back"] + ["key_" + name for name in KEYED] + ["label_back", "label"]
CLIPPED = set(KEYED)

TIE_CELLS = ["u_regs.u_metal_revision.u_bit0_drive", "u_regs.u_metal_revision.u_bit0_spare"]
PHYSICAL_MASTER = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
SPARE_GROUP = re.compile(r"^(spare_[a-z]\d+)_")
PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TOKEN = re.compile(r"\(|\)|[^\s()]+")

# Fixed font of the layout view, in pixels
CHARACTER_WIDTH = 8
TEXT_HEIGHT = 12
PANEL_GAP = 12

# Wires and vias are drawn at least this many pixels wide, so that a 0.2 um wire stays visible in a
# window of a few hundred um.
WIRE_PIXELS = 2
VIA_PIXELS = 4

# Cells of the tie net further apart than this are drawn in panels of their own.
PANEL_REACH = 60.0


def fail(message):
    sys.exit(f"eco_image: {message}")


# REPORT, LEF AND DEF READING
def read_report(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")

    revision = re.search(r"^patch \S+ on (\S+)", text, re.M)
    rerouted = re.search(r"^nets routed again: \d+\n((?:  \S.*\n)*)", text, re.M)
    used = re.search(r"^spare cells used: \d+\n((?:  \S.*\n)*)", text, re.M)
    if not rerouted or not used:
        fail(f"{path}: no list of nets routed again or of spare cells used")
    nets = [line.split()[0] for line in rerouted.group(1).splitlines()]
    spares = [line.split()[0] for line in used.group(1).splitlines()]
    return (revision.group(1) if revision else ""), nets, spares


def read_widths(path):
    with open(path) as handle:
        text = handle.read()
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if re.search(r"TYPE\s+ROUTING", body) and width:
            widths[name] = float(width.group(1))
    return widths


def def_section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        fail(f"{path}: no {name} section")
    return match.group(1)


def read_def(path, wanted):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS, not a DEF")
    scale = float(units.group(1))

    components = {}
    for name, master, x, y, orient in PLACEMENT.findall(def_section(text, "COMPONENTS", path)):
        components[name] = (master, int(x) / scale, int(y) / scale, orient)

    nets = {}
    for statement in def_section(text, "NETS", path).split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-" or words[1] not in wanted:
            continue
        head, _, rest = statement.partition("+")
        owners = [owner for owner, _ in CONNECTION.findall(head) if owner != "PIN"]
        nets[words[1]] = (owners, read_routes(rest, scale))
    return (design.group(1) if design else ""), components, nets


def read_routes(text, scale):
    wires, patches, vias = [], [], []
    routed = re.search(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD)\b(.*?)(?=\+\s*[A-Z]|$)", text, re.S)
    if not routed:
        return wires, patches, vias

    for segment in re.split(r"\bNEW\b", routed.group(1)):
        tokens = TOKEN.findall(segment)
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                if len(values) == 4 and points:
                    x, y = points[-1]
                    left, bottom, right, top = (int(value) / scale for value in values)
                    patches.append((layer, db.DBox(x + left, y + bottom, x + right, y + top)))
                    continue
                x = points[-1][0] if values[0] == "*" else int(values[0]) / scale
                y = points[-1][1] if values[1] == "*" else int(values[1]) / scale
                points.append((x, y))
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in ("RECT", "TAPER", "VIRTUAL"):
                index += 1
            else:
                if points:
                    vias.append(points[-1])
                index += 1
        for start, end in zip(points, points[1:]):
            wires.append((layer, start, end))
    return wires, patches, vias


# LABEL PLACEMENT
def place_labels(labels, boxes, window, pixel):
    # Each label goes on the first free line above or below its cell, with a leader from the cell.
    # Cells are taken from the right, so that a leader to a cell further left passes to the left of
    # the labels already placed. A label reaches left of its cell only where no line to the right is free.
    height = (TEXT_HEIGHT + 4) * pixel
    step = (TEXT_HEIGHT + 6) * pixel
    taken = [boxes[name] for name in labels]
    placed = []
    for name in sorted(labels, key=lambda name: -boxes[name].center().x):
        cell = boxes[name]
        middle = cell.center().x
        width = (len(labels[name]) * CHARACTER_WIDTH + 6) * pixel
        candidates = []
        for left in (middle - 2 * pixel, middle + 2 * pixel - width):
            for line in range(60):
                for above in (True, False):
                    if above:
                        bottom = cell.top + line * step + 4 * pixel
                        leader = db.DBox(middle - pixel / 2, cell.top, middle + pixel / 2, bottom)
                    else:
                        bottom = cell.bottom - line * step - 4 * pixel - height
                        leader = db.DBox(middle - pixel / 2, bottom + height, middle + pixel / 2, cell.bottom)
                    candidates.append((db.DBox(left, bottom, left + width, bottom + height), leader))
        for box, leader in candidates:
            if box.inside(window) and not any(box.overlaps(other) or leader.overlaps(other) for other in taken):
                break
        else:
            fail(f"no room for the label {labels[name]}")
        taken += [box, leader]
        placed.append((labels[name], box, leader))
    return placed


# DRAWING
class Picture:
    def __init__(self, windows, width):
        self.width = width
        self.pixel = sum(window.width() for window in windows) / (width - PANEL_GAP * (len(windows) - 1))
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("metal_eco")
        self.layers = {name: self.layout.layer(index + 1, 0, name) for index, name in enumerate(LAYERS)}
        self.shown = set()

        # Panels sit side by side with their tops aligned at y = 0.
        self.panels = []
        x = 0.0
        for window in windows:
            self.panels.append((window, db.DTrans(db.DVector(x - window.left, -window.top))))
            x += window.width() + PANEL_GAP * self.pixel
        self.extent = db.DBox(0, -max(window.height() for window in windows), x - PANEL_GAP * self.pixel, 0)

    def insert(self, name, shape, panel=None):
        shapes = self.top.shapes(self.layers[name])
        if panel is None:
            shapes.insert(shape)
            return
        window, shift = self.panels[panel]
        shape = shape.transformed(shift)
        if name not in CLIPPED:
            shapes.insert(shape)
            return
        window = window.transformed(shift)
        if isinstance(shape, db.DBox):
            if not shape.overlaps(window):
                return
            shapes.insert(shape & window)
        else:
            dbu = self.layout.dbu
            clipped = db.Region(shape.polygon().to_itype(dbu)) & db.Region(window.to_itype(dbu))
            if clipped.is_empty():
                return
            shapes.insert(clipped)
        self.shown.add(name)

    def text(self, string, x, y, panel=None):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignBottom
        self.insert("label", text, panel)

    def save(self, path, target):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.max_hier()
        iterator = view.begin_layers()
        while not iterator.at_end():
            properties = iterator.current().dup()
            name = LAYERS[properties.source_layer - 1].replace("key_", "")
            fill, frame, pattern, line = STYLES[name]
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = pattern
            properties.width = line
            view.set_layer_properties(iterator, properties)
            iterator.next()

        height = round(self.width * target.height() / target.width())
        view.zoom_box(target)
        view.save_image_with_options(path, self.width, height, 1, 1, 0, target, False)
        return height


def draw_panel(picture, panel, layout, roles, labels, routes, old_routes):
    components, sizes, macros, widths = layout
    window, _ = picture.panels[panel]
    pixel = picture.pixel

    # CELLS
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            continue
        box = cell_box(x, y, orient, *sizes[master])
        if not box.overlaps(window):
            continue
        boxes[name] = box
        if master in macros:
            role = "macro"
        else:
            role = roles.get(name) or ("filler" if PHYSICAL_MASTER.match(master) else "cell")
        picture.insert(role, box, panel)

    # WIRES
    def path(metal, start, end):
        wire = max(widths.get(metal, 0.2), WIRE_PIXELS * pixel)
        return db.DPath([db.DPoint(*start), db.DPoint(*end)], wire, wire / 2, wire / 2)

    for wires, _, _ in old_routes:
        for metal, start, end in wires:
            picture.insert("old_route", path(metal, start, end), panel)

    via = VIA_PIXELS * pixel / 2
    for wires, patches, vias in routes:
        for metal, start, end in wires:
            if metal not in METALS:
                fail(f"routing on {metal}, which has no colour")
            picture.insert(metal, path(metal, start, end), panel)
        for metal, box in patches:
            picture.insert(metal, box, panel)
        for x, y in vias:
            picture.insert("via", db.DBox(x - via, y - via, x + via, y + via), panel)

    # LABELS
    inside = {name: text for name, text in labels.items() if name in boxes and boxes[name].inside(window)}
    for text, box, leader in place_labels(inside, boxes, window, pixel):
        middle = leader.center().x
        picture.insert("leader", db.DPath([db.DPoint(middle, leader.bottom), db.DPoint(middle, leader.top)], 0), panel)
        picture.insert("label_back", box, panel)
        picture.text(text, box.left + 3 * pixel, box.bottom + 2 * pixel, panel)


def draw(output, windows, width, layout, roles, labels, routes, title, legend, old_routes=()):
    picture = Picture(windows, width)
    pixel = picture.pixel
    for panel, (window, _) in enumerate(picture.panels):
        draw_panel(picture, panel, layout, roles, labels, routes, old_routes)
        if len(windows) > 1:
            picture.insert("panel", window, panel)
            caption = f"x {window.center().x:.0f} um, y {window.center().y:.0f} um"
            box = db.DBox(window.left, window.top - (TEXT_HEIGHT + 10) * pixel,
                          window.left + (len(caption) * CHARACTER_WIDTH + 8) * pixel, window.top)
            picture.insert("label_back", box, panel)
            picture.text(caption, box.left + 4 * pixel, box.bottom + 4 * pixel, panel)

    # LEGEND
    # The legend is a strip below the panels, the title on its first line and the keys after it.
    extent = picture.extent
    entries = [entry for entry in legend if entry in picture.shown or entry in ("cell", "filler")]
    length = next(length for length in (100, 50, 20, 10, 5, 2, 1) if length <= 150 * pixel)
    row = (TEXT_HEIGHT + 10) * pixel
    left = extent.left + 10 * pixel
    keys = []
    x, line = left, 1
    for entry in entries + ["scale"]:
        text = f"{length} um" if entry == "scale" else legend[entry]
        key = length if entry == "scale" else TEXT_HEIGHT * pixel
        span = key + (len(text) * CHARACTER_WIDTH + 30) * pixel
        if x + span > extent.right:
            x, line = left, line + 1
        keys.append((entry, text, key, x, extent.bottom - (line + 1) * row))
        x += span
    strip = db.DBox(extent.left, extent.bottom - (line + 1) * row - 8 * pixel, extent.right, extent.bottom)
    picture.insert("legend_back", strip)

    picture.text(title, left, extent.bottom - row)
    for entry, text, key, x, y in keys:
        if entry == "scale":
            picture.insert("label", db.DBox(x, y + 4 * pixel, x + key, y + 7 * pixel))
        else:
            picture.insert("key_" + entry, db.DBox(x, y, x + key, y + key))
        picture.text(text, x + key + 6 * pixel, y)

    return picture.save(output, extent + strip)


def window_of(names, components, sizes, margin):
    window = db.DBox()
    for name in names:
        master, x, y, orient = components[name]
        window += cell_box(x, y, orient, *sizes[master])
    window = window.enlarged(margin, margin)

    # A flat window is made taller to leave room for the labels.
    if window.height() < 0.5 * window.width():
        window = window.enlarged(0, (0.5 * window.width() - window.height()) / 2)
    return window


def groups_of(names, components, reach):
    groups = []
    for name in names:
        point = db.DPoint(*components[name][1:3])
        near = [group for group in groups if any(point.distance(db.DPoint(*components[other][1:3])) < reach
                                                 for other in group)]
        merged = [name] + [other for group in near for other in group]
        groups = [group for group in groups if group not in near] + [merged]
    return sorted(groups, key=lambda group: min(components[name][1] for name in group))


def unescaped(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Draws the area of a metal ECO: spare cells used, the nets "
                                     "routed again and the cells that the new nets reach.")
    parser.add_argument("def_file", help="routed DEF after the ECO")
    parser.add_argument("report", help="report of the metal ECO stage")
    parser.add_argument("-o", "--output", required=True, help="PNG of the spare cells and new nets")
    parser.add_argument("--ties", help="second PNG, of the tie cells of METAL_REVISION bit 0 and their net")
    parser.add_argument("--base", help="routed DEF before the ECO, whose route of the tie net goes into --ties")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--margin", type=float, default=20.0, help="margin around the changed cells in um")
    parser.add_argument("--tie-margin", type=float, default=8.0, help="margin around the tie cells in um")
    arguments = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
    try:
        sizes, macros = read_sizes(lefs)
        widths = read_widths(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    except OSError as error:
        fail(f"cannot read LEF: {error}")

    revision, rerouted, used = read_report(arguments.report)
    design, components, nets = read_def(arguments.def_file, set(rerouted))
    missing = [name for name in used if name not in components] + [name for name in rerouted if name not in nets]
    if arguments.ties:
        missing += [name for name in TIE_CELLS if name not in components]
    if missing:
        fail(f"{arguments.def_file}: not found: {', '.join(missing)}")
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    if unknown:
        fail(f"no LEF for {', '.join(unknown[:5])}")
    layout = (components, sizes, macros, widths)
    heading = f"{design} revision {revision}".strip()

    # SPARE CELLS AND NEW NETS
    new_nets = [name for name in rerouted if name.startswith("eco_")]
    reached = sorted({owner for name in new_nets for owner in nets[name][0]})
    unconnected = [name for name in used if name not in reached]
    if unconnected:
        fail(f"{arguments.def_file}: spare cells on no new net: {', '.join(unconnected)}")
    groups = sorted({SPARE_GROUP.match(name).group(1) for name in used if SPARE_GROUP.match(name)})
    roles = {name: "spare" for name in components
             if SPARE_GROUP.match(name) and SPARE_GROUP.match(name).group(1) in groups}
    roles.update({name: "logic" for name in reached if name not in roles})
    roles.update({name: "used" for name in used})
    labels = {name: name for name in used}
    labels.update({name: name for name in reached if roles[name] == "logic"})

    window = window_of(used + reached, components, sizes, arguments.margin)
    routes = [nets[name][1] for name in rerouted]
    title = f"{heading}, metal ECO with {', '.join(groups)}"
    height = draw(arguments.output, [window], arguments.width, layout, roles, labels, routes, title, LEGEND)
    print(f"wrote {arguments.output} ({arguments.width} x {height} px, {window.width():.1f} x "
          f"{window.height():.1f} um): {len(used)} spare cells used, {len(new_nets)} new nets, "
          f"{len(rerouted)} nets routed again")

    # TIE CELLS OF BIT 0
    if not arguments.ties:
        return
    tie_nets = [name for name in rerouted if set(nets[name][0]) & set(TIE_CELLS)]
    reached = sorted({owner for name in tie_nets for owner in nets[name][0]} - set(TIE_CELLS))
    roles = {name: "logic" for name in reached}
    roles.update({name: "tie" for name in TIE_CELLS})
    labels = {name: name for name in reached}
    labels.update({name: f"{name.split('.')[-1]} ({components[name][0].replace('sg13g2_', '')})"
                   for name in TIE_CELLS})

    old_routes = []
    if arguments.base:
        _, _, old_nets = read_def(arguments.base, set(tie_nets))
        old_routes = [old_nets[name][1] for name in tie_nets if name in old_nets]

    windows = [window_of(group, components, sizes, arguments.tie_margin)
               for group in groups_of(TIE_CELLS + reached, components, PANEL_REACH)]
    routes = [nets[name][1] for name in tie_nets]
    title = f"{heading}, METAL_REVISION bit 0 on {', '.join(unescaped(name) for name in tie_nets)}"
    legend = dict(LEGEND, logic="logic cell on the net")
    height = draw(arguments.ties, windows, arguments.width, layout, roles, labels, routes, title, legend, old_routes)
    panels = "one panel" if len(windows) == 1 else f"{len(windows)} panels"
    print(f"wrote {arguments.ties} ({arguments.width} x {height} px, {panels}): "
          f"tie net {', '.join(tie_nets)}")


if __name__ == "__main__":
    main()
