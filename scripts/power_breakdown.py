#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WINDOWS = ("setup", "capture", "search", "solve")
LIMIT_PERCENT = 2.0
CORNER = "typ_1p20V_25C"

# The workload's windows start at the first trigger, at the start of the search and at its end. Each start but
# the first has a run of its own that counts from there to the end of the workload.
STARTS = {"capture": "trigger", "search": "search_start", "solve": "search_end"}

SPARE_NAME = re.compile(r"^spare_[mb]\d+_")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp")
APART_CELLS = (("decap", re.compile(r"^sg13g2_decap")), ("fill", re.compile(r"^sg13g2_fill")),
               ("antenna", re.compile(r"^sg13g2_antenna")), ("tie", re.compile(r"^sg13g2_tie(hi|lo)")))
APART = ("decap", "fill", "antenna", "tie", "spare")
REGISTER_SUFFIX = re.compile(r"(\[\d+\])*(\$_[A-Z0-9_]+)?$")
NUMBER = re.compile(r"^-?(\d+(\.\d*)?|\.\d+)([eE][-+]?\d+)?$|^-?nan$|^-?inf$", re.I)


class PowerError(Exception):
    pass


# BENCH LOGS
def read_log(path, pass_line):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (-?[0-9.]+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = re.match(r"^POWER trigger_ns (-?[0-9.]+) end_ns ([0-9.]+)$", line)
        if match:
            figures["trigger_ns"] = float(match.group(1))
            figures["end_ns"] = float(match.group(2))
    if pass_line not in lines:
        raise PowerError(f"{path} has no line {pass_line}: the run did not pass")
    return figures


def workload_windows(path):
    figures = read_log(path, "BENCH PASS")
    bounds = {"start": 0.0}
    for name, figure in (("trigger", "trigger_ns"), ("search_start", "search_start_ns"),
                         ("search_end", "search_end_ns"), ("end", "end_ns")):
        if figure not in figures:
            raise PowerError(f"{path}: no {'POWER' if figure in ('trigger_ns', 'end_ns') else 'FIGURE'} "
                             f"{figure}, so a window has no bound")
        bounds[name] = figures[figure]
    if bounds["trigger"] < 0:
        raise PowerError(f"{path}: the trigger never rose, so the capture window has no start")
    order = ["start", "trigger", "search_start", "search_end", "end"]
    for earlier, later in zip(order, order[1:]):
        if not bounds[earlier] < bounds[later]:
            raise PowerError(f"{path}: {earlier} at {bounds[earlier]} ns is not before {later} at {bounds[later]} ns")
    windows = {}
    for name, (begin, end) in zip(WINDOWS, zip(order, order[1:])):
        windows[name] = (bounds[begin], bounds[end])
    return windows, figures


def ticks(nanoseconds, tick_seconds):
    return int(round(nanoseconds * 1e-9 / tick_seconds))


# ACTIVITY FILES
class Activity:
    def __init__(self, path, duration, tick_seconds, records):
        self.path = path
        self.duration = duration
        self.tick_seconds = tick_seconds
        self.records = records

    def seconds(self):
        return self.duration * self.tick_seconds


SAIF_HEADER = re.compile(r'^\((SAIFILE|SAIFVERSION "[^"]*"\)|DIRECTION "[^"]*"\)|DESIGN [^()]*\)|'
                         r'PROGRAM_NAME "[^"]*"\)|DIVIDER \S+ \)|VENDOR "[^"]*"\)|VERSION "[^"]*"\)|DATE "[^"]*"\))$')
SAIF_RECORD = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    """Records keyed by (instance below the scope, net), with the scope's own nets under the instance ''."""
    try:
        handle = open(path)
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")
    records = {}
    stack = []
    in_net = False
    duration = None
    tick_seconds = None
    depth = len(scope)
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = SAIF_RECORD.match(line)
            if match and in_net:
                if stack[:depth] == scope:
                    instance = stack[depth] if len(stack) > depth else ""
                    records[instance, unescape(match.group(1))] = tuple(int(match.group(index))
                                                                        for index in range(2, 6))
                continue
            if line.startswith("(INSTANCE "):
                stack.append(unescape(line[len("(INSTANCE "):].strip()))
                if len(stack) > depth + 1 and stack[:depth] == scope:
                    raise PowerError(f"{path}:{number}: instances below {'.'.join(scope)} are nested deeper than one "
                                     "level, which a flat netlist does not have")
                continue
            if line == "(NET":
                in_net = True
                continue
            if line == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
                continue
            match = re.match(r"^\(TIMESCALE (\d+) ?(\w+)\)$", line)
            if match and match.group(2) in TIME_UNITS:
                tick_seconds = int(match.group(1)) * TIME_UNITS[match.group(2)]
                continue
            match = re.match(r"^\(DURATION (\d+)\)$", line)
            if match:
                duration = int(match.group(1))
                continue
            if SAIF_HEADER.match(line):
                continue
            raise PowerError(f"{path}:{number}: cannot read '{line[:80]}'")
    if duration is None or tick_seconds is None:
        raise PowerError(f"{path}: no DURATION or TIMESCALE")
    if not any(instance for instance, _ in records):
        raise PowerError(f"{path}: no instance of {'.'.join(scope)} holds activity")
    return Activity(path, duration, tick_seconds, records)


def subtract(later, earlier, name):
    """The activity of [earlier start, later start) from two runs that both count to the end."""
    if later.tick_seconds != earlier.tick_seconds:
        raise PowerError(f"{later.path} and {earlier.path} use different time units")
    if set(later.records) != set(earlier.records):
        missing = sorted(set(later.records) ^ set(earlier.records))
        raise PowerError(f"{later.path} and {earlier.path} hold different nets, the first {missing[0]}")
    records = {}
    for key, values in earlier.records.items():
        difference = tuple(first - second for first, second in zip(values, later.records[key]))
        if min(difference) < 0:
            raise PowerError(f"window {name}: {'/'.join(key)} toggles less from the earlier start than from the later "
                             "one, so the two runs differ")
        records[key] = difference
    return Activity(f"{earlier.path} less {later.path}", earlier.duration - later.duration, earlier.tick_seconds,
                    records)


def write_window(activity, folder, name):
    path = os.path.join(folder, f"{name}.saif")
    instances = defaultdict(list)
    for (instance, net), values in activity.records.items():
        instances[instance].append((net, values))
    # The timer does not undo the escapes of instance names in SAIF, so names go out plain. The netlist's names
    # hold only characters that a SAIF name may carry as they are.
    with open(path, "w") as handle:
        handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                     f"(TIMESCALE 1 ps)\n(DURATION {int(round(activity.seconds() / 1e-12))})\n"
                     "(INSTANCE bench\n(INSTANCE dut\n")
        scale = activity.tick_seconds / 1e-12
        for instance in sorted(instances):
            if instance:
                handle.write(f"(INSTANCE {instance}\n")
            handle.write("(NET\n")
            for net, (low, high, unknown, toggles) in sorted(instances[instance]):
                handle.write(f"({net} (T0 {int(low * scale)}) (T1 {int(high * scale)}) (TX {int(unknown * scale)}) "
                             f"(TC {toggles}))\n")
            handle.write(")\n")
            if instance:
                handle.write(")\n")
        handle.write(")\n)\n)\n")
    seconds = activity.seconds()
    with open(os.path.join(folder, f"{name}.nets.tsv"), "w") as handle:
        for (instance, net), (low, high, unknown, toggles) in sorted(activity.records.items()):
            if not instance:
                handle.write(f"{net}\t{toggles / seconds:.9g}\t{high / activity.duration:.9g}\n")


# POWER SESSION
def run_session(layout, signoff, session, windows, threads):
    files = {"def": os.path.join(layout, "final.def"),
             "spef": os.path.join(signoff, "parasitics", f"{CORNER}.spef")}
    for kind, path in files.items():
        if not os.path.isfile(path):
            raise PowerError(f"the {kind} {path} is missing")
    environment = dict(os.environ, POWER_WORK=os.path.abspath(session), POWER_WINDOWS=" ".join(windows),
                       POWER_DEF=os.path.abspath(files["def"]), POWER_SPEF=os.path.abspath(files["spef"]))
    log = os.path.join(session, "openroad.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit",
                                 "scripts/power_breakdown.tcl"], cwd=ROOT, env=environment, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    if status != 0 or "POWER done" not in text:
        last = [line for line in text.splitlines() if line.startswith(("POWER", "Error", "[ERROR"))][-3:]
        raise PowerError(f"the power session ended with {status}, see {log}: {' | '.join(last)}")
    if not re.search(r"^POWER parasitics: \d+ drivers without them drive no load$", text, re.M):
        raise PowerError(f"{log}: no line on the parasitics' cover")
    for window in windows:
        match = re.search(rf"^POWER {window}: (\d+) SRAM pins from their nets, (\d+) pins unannotated$", text, re.M)
        if not match:
            raise PowerError(f"{log}: no annotation line for the window {window}")
        if int(match.group(1)) == 0 or int(match.group(2)) != 0:
            raise PowerError(f"window {window}: {match.group(1)} SRAM pins annotated and {match.group(2)} pins "
                             "without activity")
    return seconds


def read_table(path, columns):
    rows = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != columns:
                    raise PowerError(f"{path}:{number}: {len(fields)} fields, expected {columns}")
                rows.append(fields)
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")
    return rows


def read_power(path):
    power = {}
    for fields in read_table(path, 6):
        values = fields[2:]
        if not all(NUMBER.match(value) for value in values):
            raise PowerError(f"{path}: cannot read the power of {fields[0]}: {' '.join(values)}")
        numbers = [float(value) * 1e3 for value in values]
        if any(number != number for number in numbers):
            raise PowerError(f"{path}: the power of {fields[0]} is not a number")
        power[fields[0]] = (fields[1], numbers)
    if not power:
        raise PowerError(f"{path} is empty")
    return power


class Netlist:
    def __init__(self, session):
        self.pins = defaultdict(list)
        self.loads = defaultdict(list)
        for pin, direction, net in read_table(os.path.join(session, "pins.tsv"), 3):
            instance, _, name = pin.rpartition("/")
            if not instance:
                raise PowerError(f"pins.tsv: {pin} names no instance")
            self.pins[instance].append((name, direction, net))
            if direction == "input":
                self.loads[net].append(instance)
        self.clock_cells = {fields[0] for fields in read_table(os.path.join(session, "clock_cells.txt"), 1)}
        self.register_clocks = {}
        for instance, clock_pins in read_table(os.path.join(session, "registers.tsv"), 2):
            if not clock_pins:
                raise PowerError(f"registers.tsv: {instance} has no clock pin")
            self.register_clocks[instance] = clock_pins.split(",")

    def net_of(self, instance, pin):
        for name, _, net in self.pins.get(instance, []):
            if name == pin:
                return net
        return None


# CLASSES AND UNITS
def classify(name, cell, netlist):
    if SPARE_NAME.match(name):
        return "spare"
    if cell.startswith("RM_"):
        return "sram"
    for kind, pattern in APART_CELLS:
        if pattern.match(cell):
            return kind
    if name in netlist.clock_cells:
        return "clock gate" if CLOCK_GATE_CELL.match(cell) else "clock tree"
    if name in netlist.register_clocks:
        return "register"
    return "combinational"


def named_unit(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") and "." in name else None


def assign_units(cells, classes, netlist):
    """Each cell's unit: its own top-level instance, or else the units of the cells it drives."""
    clock_kinds = ("clock tree", "clock gate")

    def final_vote(name):
        unit = named_unit(name)
        if unit and classes.get(name) not in clock_kinds:
            return {unit: 1.0}
        if classes.get(name) in ("register", "sram", "spare"):
            return {"other": 1.0}
        return None

    def loads_of(name):
        return [load for _, direction, net in netlist.pins.get(name, []) if direction == "output"
                for load in netlist.loads.get(net, [])]

    # Each load of a cell's outputs gets an equal share of its vote. A load without a unit of its own passes the
    # share on to its loads, and a loop through such cells is cut where it closes.
    shares = {}
    expanded = set()

    def share_of(name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in shares:
                stack.pop()
                continue
            loads = loads_of(current)
            if current not in expanded:
                expanded.add(current)
                waiting = [load for load in loads if final_vote(load) is None and load not in expanded]
                if waiting:
                    stack.extend(waiting)
                    continue
            votes = defaultdict(float)
            for load in loads:
                for unit, weight in (final_vote(load) or shares.get(load, {})).items():
                    votes[unit] += weight / len(loads)
            shares[current] = dict(votes)
            stack.pop()
        return shares[name]

    units = {}
    for name in cells:
        kind = classes[name]
        unit = named_unit(name)
        if kind in clock_kinds:
            share = share_of(name)
            units[name] = next(iter(share)) if len(share) == 1 else "clock tree"
        elif unit:
            units[name] = unit
        elif kind in ("decap", "fill", "antenna", "spare"):
            units[name] = "other"
        else:
            share = share_of(name)
            units[name] = max(sorted(share), key=share.get) if share else "other"
    return units


# REPORT
FIGURE_TEXT = re.compile(r"^([-+]?[\d,]*\.?\d+( of [\d,]+)?|not recorded|)$")


def table(title, headings, rows, note=None):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    numeric = [column > 0 and all(FIGURE_TEXT.match(str(row[column])) for row in rows)
               for column in range(len(headings))]
    lines = [title, "-" * len(title)]
    if note:
        lines += [note, ""]
    for index, row in enumerate([headings] + rows):
        cells = [str(value).rjust(widths[column]) if numeric[column] else str(value).ljust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def milliwatts(value):
    return f"{value + 0.0:.3f}" if abs(value) >= 0.0005 else "0.000"


class Breakdown:
    def __init__(self, netlist, power, clock_part):
        self.netlist = netlist
        self.power = power
        self.clock_part = clock_part
        whole = next(iter(power.values()))
        self.cells = {name: cell for name, (cell, _) in whole.items()}
        for window, table_rows in power.items():
            if set(table_rows) != set(self.cells):
                raise PowerError(f"the instance table of window {window} holds other instances")
        self.classes = {name: classify(name, cell, netlist) for name, cell in self.cells.items()}
        missing = [name for name, kind in self.classes.items() if kind == "register" and name not in
                   next(iter(clock_part.values()))]
        if missing:
            raise PowerError(f"the clock part table has no row for the register {missing[0]}")
        self.units = assign_units(self.cells, self.classes, netlist)

    def parts(self, window, name):
        """Internal, switching and leakage of the cell, with a register's clock part apart."""
        internal, switching, leakage, _ = self.power[window][name][1]
        if self.classes[name] != "register":
            return (internal, switching, leakage), None
        clock_internal, clock_switching, _, _ = self.clock_part[window][name][1]
        return (internal - clock_internal, switching - clock_switching, leakage), (clock_internal, clock_switching)

    def class_rows(self, window):
        rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name in self.cells:
            kind = self.classes[name]
            (internal, switching, leakage), clock = self.parts(window, name)
            label = f"SRAM {name.replace('.u_macro', '')}" if kind == "sram" else kind
            row = rows[label]
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage
            if clock:
                row = rows["register clock pins"]
                row[0] += 1
                row[1] += clock[0]
                row[2] += clock[1]
        return rows

    def unit_rows(self, window):
        rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name in self.cells:
            (internal, switching, leakage), clock = self.parts(window, name)
            row = rows[self.units[name]]
            row[0] += 1
            row[1] += internal + (clock[0] if clock else 0.0)
            row[2] += switching + (clock[1] if clock else 0.0)
            row[3] += leakage
            if clock:
                row[4] += sum(clock)
            elif self.classes[name] in ("clock tree", "clock gate"):
                row[4] += internal + switching
        return rows

    def total(self, window):
        return sum(values[3] for _, values in self.power[window].values())


def class_table(breakdown, window, title):
    rows = breakdown.class_rows(window)
    total = breakdown.total(window)
    lines = []

    def add(label, key=None, apart=False):
        count, internal, switching, leakage = rows.get(key or label, [0, 0.0, 0.0, 0.0])
        value = internal + switching + (leakage if apart else 0.0)
        lines.append([label, f"{count:,}", milliwatts(internal), milliwatts(switching),
                      milliwatts(leakage) if apart else "", milliwatts(value), f"{100 * value / total:.1f}"])
        return value

    def subtotal(label, values):
        lines.append([label, "", "", "", "", milliwatts(sum(values)), f"{100 * sum(values) / total:.1f}"])

    clock = [add("clock tree buffers and inverters", "clock tree"), add("clock gates", "clock gate"),
             add("register clock pins")]
    subtotal("clock network", clock)
    add("registers, without clock pins", "register")
    add("combinational logic", "combinational")
    srams = [add(label) for label in sorted(key for key in rows if key.startswith("SRAM "))]
    subtotal("SRAMs", srams)
    leakage = sum(row[3] for key, row in rows.items() if key not in APART)
    lines.append(["leakage of the cells above", "", "", "", milliwatts(leakage), milliwatts(leakage),
                  f"{100 * leakage / total:.1f}"])
    for kind in APART:
        add(f"{kind} cells", kind, apart=True)
    lines.append(["total", f"{len(breakdown.cells):,}", "", "", "", milliwatts(total), "100.0"])
    return table(title, ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"],
                 lines, "Rows above the leakage row hold dynamic power. A register's clock pins are its power with "
                 "the clock\ntoggling and every other pin held at its level.")


def unit_table(breakdown, window, title):
    rows = breakdown.unit_rows(window)
    total = breakdown.total(window)
    order = sorted(rows, key=lambda unit: (unit in ("clock tree", "other"), -sum(rows[unit][1:4])))
    lines = []
    for unit in order:
        count, internal, switching, leakage, clock = rows[unit]
        value = internal + switching + leakage
        lines.append([unit, f"{count:,}", milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                      milliwatts(value), f"{100 * value / total:.1f}", milliwatts(clock)])
    return table(title, ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %",
                         "clock part mW"], lines,
                 "Clock tree cells and gates go to the unit whose registers and SRAMs they clock when that is one "
                 "unit,\nelse to 'clock tree'. Cells without a unit in their name go to the unit that most of their "
                 "loads\nlead to, else to 'other'. The clock part holds the unit's register clock pins and its "
                 "clock cells.")


def phase_tables(breakdown, windows, whole_total):
    lines = []
    energy_sum = 0.0
    for name in WINDOWS:
        begin, end = windows[name]
        microseconds = (end - begin) / 1e3
        value = breakdown.total(name)
        energy_sum += value * microseconds
        lines.append([name, f"{begin / 1e3:.3f}", f"{end / 1e3:.3f}", f"{microseconds:.3f}", milliwatts(value),
                      f"{value * microseconds:.1f}"])
    begin, end = windows["setup"][0], windows["solve"][1]
    microseconds = (end - begin) / 1e3
    lines.append(["whole run", f"{begin / 1e3:.3f}", f"{end / 1e3:.3f}", f"{microseconds:.3f}",
                  milliwatts(whole_total), f"{whole_total * microseconds:.1f}"])
    text = table("By phase", ["window", "from us", "to us", "length us", "power mW", "energy nJ"], lines,
                 f"The four windows' energies add up to {energy_sum:.1f} nJ, "
                 f"{100 * (energy_sum / (whole_total * microseconds) - 1):+.2f}% of the whole run's.")

    columns = list(WINDOWS) + ["whole"]
    lengths = {name: windows[name][1] - windows[name][0] for name in WINDOWS}
    groups = [("clock network", ("clock tree", "clock gate", "register clock pins")),
              ("registers, without clock pins", ("register",)), ("combinational logic", ("combinational",)),
              ("SRAMs", None), ("leakage", "leakage"), ("decap, fill, antenna, tie, spare", APART)]
    class_rows = {window: breakdown.class_rows(window) for window in columns}
    lines = []
    for label, keys in groups:
        row = [label]
        for window in columns:
            rows = class_rows[window]
            if keys is None:
                value = sum(values[1] + values[2] for key, values in rows.items() if key.startswith("SRAM "))
            elif keys == "leakage":
                value = sum(values[3] for key, values in rows.items() if key not in APART)
            elif keys is APART:
                value = sum(sum(rows[key][1:4]) for key in APART if key in rows)
            else:
                value = sum(rows[key][1] + rows[key][2] for key in keys if key in rows)
            row.append(value)
        row.append(sum(row[1 + index] * lengths[name] for index, name in enumerate(WINDOWS)) /
                   sum(lengths.values()))
        lines.append(row)
    lines.append(["total"] + [sum(row[column] for row in lines) for column in range(1, len(columns) + 2)])
    lines = [[row[0]] + [milliwatts(value) for value in row[1:]] for row in lines]
    text += "\n" + table("By phase and class (mW)", ["class"] + columns + ["mean of windows"], lines,
                          "The mean of the windows weighs each by its length. Where it exceeds the whole run, "
                          "a cell's power\ndepends on pins that are high together in one phase, such as an "
                          "SRAM's enables in the search,\nwhich the whole run's average levels understate.")

    unit_rows = {window: breakdown.unit_rows(window) for window in columns}
    order = sorted(unit_rows["whole"], key=lambda unit: (unit in ("clock tree", "other"),
                                                         -sum(unit_rows["whole"][unit][1:4])))
    lines = [[unit] + [milliwatts(sum(unit_rows[window].get(unit, [0, 0, 0, 0, 0])[1:4])) for window in columns]
             for unit in order]
    text += "\n" + table("By phase and unit (mW)", ["unit"] + columns, lines)
    return text


def largest_table(breakdown, window, count):
    rows = sorted(((values[3], name, cell) for name, (cell, values) in breakdown.power[window].items()),
                  reverse=True)[:count]
    lines = [[name, cell, breakdown.classes[name], breakdown.units[name], milliwatts(value)]
             for value, name, cell in rows]
    return table(f"Largest {count} instances", ["instance", "cell", "class", "unit", "total mW"], lines)


def write_instances(breakdown, windows, path):
    with open(path, "w") as handle:
        handle.write("\t".join(["instance", "cell", "class", "unit"] + [f"{window}_mw" for window in windows]) + "\n")
        for name in sorted(breakdown.cells):
            values = [f"{breakdown.power[window][name][1][3]:.6g}" for window in windows]
            handle.write("\t".join([name, breakdown.cells[name], breakdown.classes[name], breakdown.units[name]] +
                                   values) + "\n")


def signoff_power(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return float(figures["power_mw"]), figures
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")
    except (KeyError, TypeError, ValueError, json.JSONDecodeError):
        raise PowerError(f"{path} has no figure power_mw")


def timer_groups(breakdown, figures):
    groups = defaultdict(float)
    for name, (_, values) in breakdown.power["whole"].items():
        kind = breakdown.classes[name]
        group = {"clock tree": "clock", "clock gate": "clock", "register": "sequential", "sram": "macro"}.get(
            kind, "combinational")
        groups[group] += values[3]
    lines = []
    for group in ("clock", "sequential", "combinational", "macro"):
        theirs = figures.get(f"{group}_power_mw")
        lines.append([group, milliwatts(groups[group]),
                      milliwatts(float(theirs)) if isinstance(theirs, (int, float)) else "not given"])
    return table("Whole run in the timer's groups", ["group", "breakdown mW", "sign-off mW"], lines,
                 "Registers here hold their clock pins, and decap, fill, antenna, tie and spare cells count as "
                 "combinational.")


# IDLE CLOCK LOADS
def idle_clock_loads(breakdown, activity):
    netlist = breakdown.netlist
    toggling = defaultdict(lambda: defaultdict(int))
    totals = defaultdict(lambda: defaultdict(int))
    groups = defaultdict(lambda: defaultdict(int))
    listing = []
    for name, kind in sorted(breakdown.classes.items()):
        if kind == "register":
            pins = netlist.register_clocks[name]
            toggles = sum(activity.records.get((name, pin), (0, 0, 0, 0))[3] for pin in pins)
            label = "register clock pins"
        elif kind == "sram":
            net = netlist.net_of(name, "A_CLK")
            if net is None or ("", net) not in activity.records:
                raise PowerError(f"the idle activity has no clock net for the SRAM {name}")
            toggles = activity.records["", net][3]
            label = "SRAM clock pins"
        elif kind == "clock gate":
            if (name, "CLK") not in activity.records:
                raise PowerError(f"the idle activity has no clock pin for the clock gate {name}")
            toggles = activity.records[name, "CLK"][3]
            label = "clock gates"
        else:
            continue
        unit = breakdown.units[name]
        totals[unit][label] += 1
        if toggles:
            toggling[unit][label] += 1
            group = REGISTER_SUFFIX.sub("", name) if kind == "register" else name
            groups[unit][group] += 1
            listing.append((unit, label, name, toggles))
    labels = ("register clock pins", "SRAM clock pins", "clock gates")
    lines = []
    for unit in sorted(totals, key=lambda unit: -sum(toggling[unit].values())):
        lines.append([unit] + [f"{toggling[unit][label]} of {totals[unit][label]}" for label in labels])
    lines.append(["all"] + [f"{sum(toggling[unit][label] for unit in totals)} of "
                            f"{sum(totals[unit][label] for unit in totals)}" for label in labels])
    text = table("Clock loads that toggle in idle", ["unit"] + list(labels), lines,
                 "A load toggles when its clock pin changes at least once in the window. A register's clock pin "
                 "is\nits CLK, or GATE_N for a scan lockup latch.")
    group_lines = []
    for unit in sorted(groups):
        for group, count in sorted(groups[unit].items()):
            group_lines.append([unit, group, str(count)])
    text += "\n" + table("Toggling clock loads by register", ["unit", "register or cell", "loads"], group_lines)
    return text, listing


# MAIN
def prepare_workload(activity_folder, session):
    windows, figures = workload_windows(os.path.join(activity_folder, "whole.log"))
    runs = {"whole": read_saif(os.path.join(activity_folder, "whole.saif"), ["gnss_engine_tb", "dut"])}
    expected = int(round(figures["end_ns"] * 1e-9 / runs["whole"].tick_seconds))
    if abs(runs["whole"].duration - expected) > 1:
        raise PowerError(f"whole.saif lasts {runs['whole'].duration} ticks, the run ended at {figures['end_ns']} ns")
    for window, start in STARTS.items():
        log = os.path.join(activity_folder, f"from_{window}.log")
        other = read_log(log, "BENCH PASS")
        for figure in ("bin_cycles", "search_start_ns", "search_end_ns", "trigger_ns", "end_ns"):
            if other.get(figure) != figures.get(figure):
                raise PowerError(f"{log}: {figure} is {other.get(figure)}, the whole run gave {figures.get(figure)}")
        runs[window] = read_saif(os.path.join(activity_folder, f"from_{window}.saif"), ["gnss_engine_tb", "dut"])
        offset = runs["whole"].duration - runs[window].duration
        if abs(offset - ticks(windows[window][0], runs["whole"].tick_seconds)) > 1:
            raise PowerError(f"from_{window}.saif starts at tick {offset}, the window starts at {windows[window][0]} ns")
    activities = {"whole": runs["whole"], "solve": runs["solve"]}
    for window, later in (("setup", "capture"), ("capture", "search"), ("search", "solve")):
        earlier = runs["whole"] if window == "setup" else runs[window]
        activities[window] = subtract(runs[later], earlier, window)
    for name, activity in activities.items():
        write_window(activity, session, name)
    return windows, figures, activities


def prepare_idle(activity_folder, session):
    log = os.path.join(activity_folder, "idle.log")
    figures = read_log(log, "IDLE PASS")
    for figure in ("idle_start_ns", "idle_end_ns"):
        if figure not in figures:
            raise PowerError(f"{log}: no FIGURE {figure}, so the idle window has no bound")
    activity = read_saif(os.path.join(activity_folder, "idle.saif"), ["gnss_idle_tb", "dut"])
    length = figures["idle_end_ns"] - figures["idle_start_ns"]
    if length <= 0 or abs(activity.duration - ticks(length, activity.tick_seconds)) > 1:
        raise PowerError(f"idle.saif lasts {activity.duration} ticks, the idle window {length} ns")
    write_window(activity, session, "idle")
    return {"idle": (figures["idle_start_ns"], figures["idle_end_ns"])}, activity


def wall_times(activity_folder, names):
    lines = []
    for name in names:
        path = os.path.join(activity_folder, f"{name}.wall")
        try:
            with open(path) as handle:
                seconds = float(handle.read().split()[0])
            lines.append([f"simulation {name}", f"{seconds / 60:.1f}"])
        except (OSError, ValueError, IndexError):
            lines.append([f"simulation {name}", "not recorded"])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power of the routed block by class, unit and phase, from the "
                                     "simulator's activity and sign-off's parasitics at the typical corner.")
    parser.add_argument("mode", choices=("windows", "workload", "idle"),
                        help="windows: the start of each run after the first, from the whole run's log; workload "
                        "and idle: the breakdown")
    parser.add_argument("--activity", required=True, help="folder of the simulator's logs and activity files")
    parser.add_argument("--layout", help="folder of the routed layout (final.def)")
    parser.add_argument("--signoff", help="sign-off's run folder (report.json, parasitics/)")
    parser.add_argument("--out", help="folder of the report and the session's tables")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--explain", help="why a difference to sign-off over the limit is accepted")
    arguments = parser.parse_args()

    try:
        if arguments.mode == "windows":
            windows, _ = workload_windows(os.path.join(arguments.activity, "whole.log"))
            for window, start in STARTS.items():
                print(window, ticks(windows[window][0], 1e-12))
            return 0
        for option in ("layout", "signoff", "out"):
            if not getattr(arguments, option):
                raise PowerError(f"--{option} is needed for the {arguments.mode} breakdown")
        session = os.path.join(arguments.out, "session")
        os.makedirs(session, exist_ok=True)
        steps = []

        start = time.time()
        if arguments.mode == "workload":
            windows, figures, activities = prepare_workload(arguments.activity, session)
            names = ["whole"] + list(WINDOWS)
            reference, signoff_figures = signoff_power(arguments.signoff)
        else:
            windows, idle_activity = prepare_idle(arguments.activity, session)
            names = ["idle"]
        steps.append(["activity files read and windows written", f"{(time.time() - start) / 60:.1f}"])

        seconds = run_session(arguments.layout, arguments.signoff, session, names, arguments.threads)
        steps.append(["power session", f"{seconds / 60:.1f}"])

        start = time.time()
        netlist = Netlist(session)
        power = {name: read_power(os.path.join(session, f"{name}.instances.tsv")) for name in names}
        clock_part = {name: read_power(os.path.join(session, f"{name}.clock_part.tsv")) for name in names}
        breakdown = Breakdown(netlist, power, clock_part)
        write_instances(breakdown, names, os.path.join(arguments.out, "instances.tsv"))

        sources = (f"Layout: {os.path.abspath(arguments.layout)}\n"
                   f"Sign-off run: {os.path.abspath(arguments.signoff)} (parasitics/{CORNER}.spef)\n"
                   f"Activity: {os.path.abspath(arguments.activity)}\n"
                   f"Corner: {CORNER}, cell and SRAM Liberty of the kit\n")
        if arguments.mode == "workload":
            whole = breakdown.total("whole")
            difference = 100 * (whole / reference - 1)
            text = (f"Power breakdown of the workload\n===============================\n\n{sources}\n"
                    f"Whole run: {whole:.3f} mW over {(windows['solve'][1]) / 1e3:.3f} us. Sign-off's power_mw: "
                    f"{reference:.3f} mW. Difference: {difference:+.2f}%.\n\n")
            text += class_table(breakdown, "whole", "By class, whole run") + "\n"
            text += unit_table(breakdown, "whole", "By unit, whole run") + "\n"
            text += phase_tables(breakdown, windows, whole) + "\n"
            text += timer_groups(breakdown, signoff_figures) + "\n"
            text += largest_table(breakdown, "whole", 20) + "\n"
        else:
            begin, end = windows["idle"]
            idle = breakdown.total("idle")
            text = (f"Idle power\n==========\n\n{sources}\nIdle window {begin / 1e3:.3f} to {end / 1e3:.3f} us: "
                    f"{idle:.3f} mW, {idle * (end - begin) / 1e3:.1f} nJ.\n\n")
            text += class_table(breakdown, "idle", "By class, idle") + "\n"
            text += unit_table(breakdown, "idle", "By unit, idle") + "\n"
            loads, listing = idle_clock_loads(breakdown, idle_activity)
            text += loads + "\n"
            with open(os.path.join(arguments.out, "idle_clock_loads.tsv"), "w") as handle:
                handle.write("unit\tload\tinstance\ttoggles\n")
                for row in listing:
                    handle.write("\t".join(str(value) for value in row) + "\n")
        steps.append(["grouping and report", f"{(time.time() - start) / 60:.1f}"])
        text += table("Run time", ["step", "minutes"], wall_times(arguments.activity, ["whole"] + [
            f"from_{window}" for window in STARTS] if arguments.mode == "workload" else ["idle"]) + steps)
        report = os.path.join(arguments.out, "breakdown.txt")
        with open(report, "w") as handle:
            handle.write(text)
    except PowerError as error:
        print(f"power_breakdown: {error}")
        return 1
    except OSError as error:
        print(f"power_breakdown: {error}")
        return 1

    if arguments.mode == "idle":
        print(f"idle power {idle:.3f} mW, report {report}")
        return 0
    print(f"whole run {whole:.3f} mW, sign-off power_mw {reference:.3f} mW, difference {difference:+.2f}%, "
          f"report {report}")
    if abs(difference) > LIMIT_PERCENT:
        if arguments.explain:
            print(f"over the limit of {LIMIT_PERCENT}%, accepted: {arguments.explain}")
            return 0
        print(f"FAIL: the breakdown differs from sign-off by more than {LIMIT_PERCENT}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
