#!/usr/bin/env python3
import argparse
import re
import sys

DESIGN = "gnss_engine"
SIGNAL_PIN_LAYERS = {"Metal3", "Metal4"}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_PIN_LAYERS = {"TopMetal1"}
OBSTRUCTION_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
# TopMetal1 holds only the supply straps, and the chip may not route over the block below TopMetal2.
OPTIONAL_OBSTRUCTION_LAYERS = {"TopMetal1"}
OUTLINE_LAYER = "OVERLAP"
EDGE_TOLERANCE = 0.001
CONSTRAINT_TYPES = ("setup_", "hold_", "recovery_", "removal_")
CLOCK_TO_OUTPUT_TYPES = ("rising_edge", "falling_edge")
TIE_CELL = re.compile(r"^sg13g2_tie")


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


def bits(name, high, low):
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(high, low - step, -step)]


# NETLIST
def netlist_ports(path):
    text = re.sub(r"//.*", "", open(path).read())
    module = re.search(rf"\bmodule\s+{DESIGN}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"{path} has no module {DESIGN}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              module[1], re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in bits(name, high, low):
                    ports[bit] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path} declares no ports")

    # Ports that no cell reads, and outputs driven by a tie cell alone, can have no timing arc.
    read, tied = set(), set()
    for cell, connections in re.findall(r"^\s*(\w+)\s+\S+\s*\((.*?)\);", module[1], re.M | re.S):
        nets = set(re.findall(r"\.\w+\s*\(\s*([^()\s]+)\s*\)", connections))
        (tied if TIE_CELL.match(cell) else read).update(nets)
    idle = {name for name, direction in ports.items()
            if direction == "input" and name not in read or direction == "output" and name in tied and name not in read}
    return ports, idle


# CONSTRAINTS
def clocked_ports(path):
    clocks, inputs, outputs = set(), set(), set()
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        command = line.split()[0] if line.split() else ""
        found = set()
        for braced, plain in re.findall(r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]", line):
            found.update((braced or plain).split())
        if command == "create_clock":
            clocks |= found
        elif command == "set_input_delay":
            inputs |= found
        elif command == "set_output_delay":
            outputs |= found
    return clocks, inputs - clocks, outputs


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    tokens = liberty_tokens(open(path).read())
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            if len(stack) == 0:
                raise ValueError(f"{path}: unbalanced braces")
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position + 2)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position + 2)
            args = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                position = close + 1
        else:
            raise ValueError(f"{path}: cannot read the Liberty near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def liberty_pins(library):
    cells = [cell for cell in library.children("cell") if cell.args == [DESIGN]]
    if len(cells) != 1:
        raise ValueError(f"the library holds {len(cells)} cells named {DESIGN}")
    cell = cells[0]
    bus_types = {group.args[0]: group.attributes for group in library.children("type")}
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.children("bus"):
        members = bus.children("pin")
        if not members:
            shape = bus_types.get(bus.attributes.get("bus_type"), {})
            for bit in bits(bus.args[0], int(shape.get("bit_from", -1)), int(shape.get("bit_to", -1))):
                member = Group("pin", [bit])
                member.attributes = dict(bus.attributes)
                members.append(member)
        for member in members:
            member.attributes.setdefault("direction", bus.attributes.get("direction", ""))
            pins[member.args[0]] = member
    return pins


def check_liberty(report, path, ports, idle, clocks, inputs, outputs):
    label = path.rsplit("/", 1)[-1]
    libraries = parse_liberty(path).children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries")
    pins = liberty_pins(libraries[0])
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    report.check(f"{label} ports", [f"missing {name}" for name in missing] + [f"not in the netlist {name}" for name in extra],
                 f"{len(pins)} pins, {len(ports)} netlist ports")

    wrong = [f"{name}: {pin.attributes.get('direction')} in the model, {ports[name]} in the netlist"
             for name, pin in sorted(pins.items()) if name in ports and pin.attributes.get("direction") != ports[name]]
    report.check(f"{label} directions", wrong)

    arcs = {name: [(timing.attributes.get("timing_type", "combinational"), timing.attributes.get("related_pin", ""))
                   for timing in pin.children("timing")] for name, pin in pins.items()}
    faults = [f"{name} is not marked as a clock" for name in sorted(clocks) if name in pins
              and pins[name].attributes.get("clock") != "true"]
    for name in sorted(inputs - idle):
        if name in pins and not any(kind.startswith(CONSTRAINT_TYPES) and related in clocks for kind, related in arcs[name]):
            faults.append(f"input {name} has no setup, hold, recovery or removal check against a clock")
    for name in sorted(outputs - idle):
        if name in pins and not any(kind in CLOCK_TO_OUTPUT_TYPES and related in clocks for kind, related in arcs[name]):
            faults.append(f"output {name} has no clock-to-output arc")
    for name, found in sorted(arcs.items()):
        faults += [f"{name} has an arc from unknown pin {related}" for kind, related in found
                   if related and any(part not in pins for part in related.split())]
    constraints = sum(kind.startswith(CONSTRAINT_TYPES) for found in arcs.values() for kind, _ in found)
    delays = sum(kind in CLOCK_TO_OUTPUT_TYPES for found in arcs.values() for kind, _ in found)
    report.check(f"{label} clocked ports", faults,
                 f"{len(inputs)} clocked inputs, {len(outputs)} clocked outputs, {constraints} checks, {delays} clock-to-output arcs")


# LEF
def parse_lef(path):
    text = re.sub(r"#.*", "", open(path).read())
    macro = re.search(rf"^\s*MACRO\s+{DESIGN}\s*$(.*?)^\s*END\s+{DESIGN}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no macro {DESIGN}")
    body = macro[1]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: {DESIGN} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        pins[name] = {"direction": direction[1].lower() if direction else "", "use": use[1] if use else "SIGNAL",
                      "shapes": shapes("".join(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S)))}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    return tuple(map(float, size.groups())), pins, shapes(obstruction[1] if obstruction else "")


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)", line)
        if named:
            layer = named[1]
            continue
        rect = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if rect:
            x0, y0, x1, y1 = map(float, rect.groups())
            found.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif re.match(r"\s*POLYGON\b", line):
            numbers = list(map(float, re.findall(r"[-\d.]+", line)))
            xs, ys = numbers[0::2], numbers[1::2]
            found.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return found


def near(a, b):
    return abs(a - b) <= EDGE_TOLERANCE


def check_lef(report, path, ports):
    (width, height), pins, obstructions = parse_lef(path)
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    report.check("lef ports", [f"missing {name}" for name in missing] + [f"not in the netlist {name}" for name in extra],
                 f"{len(signal)} signal pins, {len(ports)} netlist ports, {width:g} x {height:g} um")

    faults = [f"{name} has no shape" for name, pin in sorted(pins.items()) if not pin["shapes"]]
    faults += [f"{name}: {pin['direction']} in the abstract, {ports[name]} in the netlist"
               for name, pin in sorted(signal.items()) if name in ports and pin["direction"] != ports[name]]
    report.check("lef pin shapes", faults)

    # The notch is the part of the bounding box that the outline shapes leave out, at the south-west corner.
    outline = [shape for shape in obstructions if shape[0] == OUTLINE_LAYER]
    notch_right = min((x0 for _, x0, y0, _, _ in outline if near(y0, 0) and x0 > EDGE_TOLERANCE), default=0.0)
    notch_top = min((y0 for _, x0, y0, _, _ in outline if near(x0, 0) and y0 > EDGE_TOLERANCE), default=0.0)
    faults = [] if outline else [f"no {OUTLINE_LAYER} shape gives the outline"]
    for name, pin in sorted(signal.items()):
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer not in SIGNAL_PIN_LAYERS:
                faults.append(f"{name} lies on {layer}")
            on_box = near(x0, 0) or near(y0, 0) or near(x1, width) or near(y1, height)
            on_notch = (near(x0, notch_right) and y1 <= notch_top + EDGE_TOLERANCE) or \
                       (near(y0, notch_top) and x1 <= notch_right + EDGE_TOLERANCE)
            if not (on_box or on_notch):
                faults.append(f"{name} at ({x0:g} {y0:g}) is on no edge of the outline")
    for name, use in SUPPLY_PINS.items():
        if name not in pins or pins[name]["use"] != use:
            faults.append(f"no {use.lower()} pin {name}")
            continue
        faults += [f"{name} has a shape on {layer}" for layer, *_ in pins[name]["shapes"] if layer not in SUPPLY_PIN_LAYERS]
    report.check("lef pin edges and layers", faults,
                 f"signal pins on {', '.join(sorted(SIGNAL_PIN_LAYERS))}, supply pins on {', '.join(sorted(SUPPLY_PIN_LAYERS))}, "
                 f"notch {notch_right:g} x {notch_top:g} um")

    layers = {shape[0] for shape in obstructions} - {OUTLINE_LAYER}
    faults = [f"obstruction on {layer}" for layer in sorted(layers - OBSTRUCTION_LAYERS - OPTIONAL_OBSTRUCTION_LAYERS)]
    faults += [f"no obstruction on {layer}" for layer in sorted(OBSTRUCTION_LAYERS - layers)]
    faults += [f"{layer} obstruction ({x0:g} {y0:g} {x1:g} {y1:g}) reaches into the notch"
               for layer, x0, y0, x1, y1 in obstructions if layer != OUTLINE_LAYER
               and x0 < notch_right - EDGE_TOLERANCE and y0 < notch_top - EDGE_TOLERANCE]
    report.check("lef obstructions", faults, f"{len(obstructions) - len(outline)} shapes on {', '.join(sorted(layers))}")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="the signed-off constraints, for the clocks and clocked ports")
    parser.add_argument("--lef", required=True)
    parser.add_argument("liberty", nargs="*", help="timing models, whose arcs must match the constraints")
    arguments = parser.parse_args()

    report = Report()
    try:
        ports, idle = netlist_ports(arguments.netlist)
        clocks, inputs, outputs = clocked_ports(arguments.sdc)
        faults = [f"{name} is no port of the netlist" for name in sorted(clocks | inputs | outputs) if name not in ports]
        if not clocks:
            faults.append(f"{arguments.sdc} creates no clock on a port")
        report.check("constraints", faults, f"{len(clocks)} clock ports, {len(inputs)} clocked inputs, {len(outputs)} clocked outputs")
        if idle & (inputs | outputs):
            print(f"NOTE no arc is asked of clocked ports that no cell reads or that a tie cell drives: {' '.join(sorted(idle & (inputs | outputs)))}")
        check_lef(report, arguments.lef, ports)
        for path in arguments.liberty:
            check_liberty(report, path, ports, idle, clocks, inputs, outputs)
    except (OSError, ValueError) as error:
        report.check("views readable", [str(error)])

    print("VIEWS FAIL" if report.failed else "VIEWS PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
