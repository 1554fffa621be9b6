#!/usr/bin/env python3
import os

UNITS = ["u_capture", "u_wipeoff", "u_fft", "u_detector", "u_sequencer", "u_solver", "u_regs", "u_axi_slave"]
GATES = [
    ("inv", "sg13g2_inv_2", ["A"]),
    ("nand2", "sg13g2_nand2_1", ["A", "B"]),
    ("nor2", "sg13g2_nor2_1", ["A", "B"]),
    ("a21oi", "sg13g2_a21oi_1", ["A1", "A2", "B1"]),
    ("o21ai", "sg13g2_o21ai_1", ["A1", "A2", "B1"]),
    ("xor2", "sg13g2_xor2_1", ["A", "B"]),
    ("mux2", "sg13g2_mux2_1", ["A0", "A1", "S"]),
    ("buf", "sg13g2_buf_2", ["A"]),
]
FLOP = "sg13g2_sdfrbpq_1"
FLOP_LOW_PINS = ["D", "SCD", "SCE", "CLK"]
TIE_FANOUT = 8
CORE_X, CORE_Y = 7.68, 7.56
ROW_HEIGHT = 3.78
ROWS = 26
SITES = 1667
BIN = 100.0
REGISTERS_PER_UNIT = 6
REGION_FLOPS = 4
MODULE_BINS = [0, 2, 4, 6, 7]
HERE = os.path.dirname(os.path.abspath(__file__))
NOTE = "Written by make_case.py beside it. Edit the script, not this file."

components, nets = [], {}


def dbu(value):
    return round(value * 1000)


def add_ties(prefix, pins, master, output, suffix, x, y):
    for first in range(0, len(pins), TIE_FANOUT):
        name = f"{prefix}_tie_{suffix}{first // TIE_FANOUT}"
        components.append((name, master, x, y))
        nets[f"{prefix}_{suffix}{first // TIE_FANOUT}"] = [(name, output)] + pins[first:first + TIE_FANOUT]
        x += 2.0


def add_spares(prefix, x, y, gates, flops):
    low, high = [], []
    for index, (kind, master, inputs) in enumerate(gates):
        name = f"{prefix}_{kind}_{index}"
        components.append((name, master, x + 4.8 * index, y))
        low += [(name, pin) for pin in inputs]
    for index in range(flops):
        name = f"{prefix}_flop_{index}"
        components.append((name, FLOP, x + 12.0 * index, y - ROW_HEIGHT))
        low += [(name, pin) for pin in FLOP_LOW_PINS]
        high.append((name, "RESET_B"))
    add_ties(prefix, low, "sg13g2_tielo", "L_LO", "lo", x, y - 2 * ROW_HEIGHT)
    if high:
        add_ties(prefix, high, "sg13g2_tiehi", "L_HI", "hi", x + 20.0, y - 2 * ROW_HEIGHT)


def disconnect(instance, pin):
    for members in nets.values():
        if (instance, pin) in members:
            members.remove((instance, pin))


def connect(instance, pin, net):
    disconnect(instance, pin)
    nets.setdefault(net, []).append((instance, pin))


# LOGIC
# Each unit's registers, with a gate of no unit's name that its nets assign to it.
gate_number = 100
for column, unit in enumerate(UNITS):
    left = CORE_X + column * BIN
    for index in range(REGISTERS_PER_UNIT):
        register = f"{unit}.state_reg\\[{index}\\]$_DFF_P_"
        components.append((register, FLOP, left + 30.0 + 8.0 * index, CORE_Y + ROW_HEIGHT * (8 + 2 * (index % 2))))
        if index < 2:
            gate = f"_{gate_number}_"
            components.append((gate, "sg13g2_nand2_1", left + 20.0 + 24.0 * index, CORE_Y + ROW_HEIGHT * 4))
            nets[gate] = [(gate, "Y"), (register, "D")]
            gate_number += 1

# SPARES
# Flop banks fill every unit's region, so that only the planted fault fails.
for module, column in enumerate(MODULE_BINS):
    add_spares(f"spare_m{module:02d}", CORE_X + column * BIN + 45.0, CORE_Y + ROW_HEIGHT * 14, GATES, 1)
for bank, column in enumerate(range(len(UNITS))):
    flops = REGION_FLOPS - (1 if column in MODULE_BINS else 0)
    add_spares(f"spare_b{bank:02d}", CORE_X + column * BIN + 40.0, CORE_Y + ROW_HEIGHT * 20, [], flops)

# METAL ECO
# Module spare_m01 in the region of u_fft takes the inverter, NAND2, NOR2 and AOI21 off their tie cell, which then
# ties nothing. The NOR2's second input is disconnected and never connected again, which is the planted fault.
connect("spare_m01_inv_0", "A", "u_fft_state_0")
connect("u_fft.state_reg\\[0\\]$_DFF_P_", "Q", "u_fft_state_0")
connect("spare_m01_nand2_1", "A", "u_fft_state_0")
connect("spare_m01_nand2_1", "B", "u_fft_state_1")
connect("u_fft.state_reg\\[1\\]$_DFF_P_", "Q", "u_fft_state_1")
connect("spare_m01_inv_0", "Y", "eco_state_0_n")
connect("spare_m01_nor2_2", "A", "eco_state_0_n")
connect("spare_m01_a21oi_3", "A1", "u_fft_state_1")
connect("spare_m01_nand2_1", "Y", "eco_both")
connect("spare_m01_a21oi_3", "A2", "eco_both")
connect("spare_m01_nor2_2", "Y", "eco_neither")
connect("spare_m01_a21oi_3", "B1", "eco_neither")
connect("spare_m01_a21oi_3", "Y", "eco_fix")
connect("_104_", "A", "eco_fix")
disconnect("spare_m01_nor2_2", "B")

# DEF
die_width = 2 * CORE_X + SITES * 0.48
die_height = 2 * CORE_Y + ROWS * ROW_HEIGHT
lines = [
    f"# {NOTE}",
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN gnss_engine ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    f"DIEAREA ( 0 0 ) ( {dbu(die_width)} {dbu(die_height)} ) ;",
]
for row in range(ROWS):
    orient = "FS" if row % 2 else "N"
    lines.append(f"ROW ROW_{row} CoreSite {dbu(CORE_X)} {dbu(CORE_Y + row * ROW_HEIGHT)} {orient} DO {SITES} BY 1 "
                 "STEP 480 0 ;")
lines.append(f"COMPONENTS {len(components)} ;")
for name, master, x, y in components:
    lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
lines.append("END COMPONENTS")
lines.append(f"NETS {len(nets)} ;")
for name, pins in nets.items():
    lines.append(f"    - {name} " + " ".join(f"( {owner} {pin} )" for owner, pin in pins) + " + USE SIGNAL ;")
lines += ["END NETS", "END DESIGN"]
with open(os.path.join(HERE, "bad.def"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

# GCELL TABLE
# A plain route: a third of each layer taken by the grid and the adjustments, and a tenth by wires.
columns = int(die_width // BIN) + 1
rows = int(die_height // BIN) + 1
tracks = {"Metal2": ("VERTICAL", 0.48), "Metal3": ("HORIZONTAL", 0.42), "Metal4": ("VERTICAL", 0.48),
          "Metal5": ("HORIZONTAL", 0.42)}
lines = [
    f"# {NOTE}",
    "dbu 1000",
    "x " + " ".join(str(dbu(column * BIN)) for column in range(columns)),
    "y " + " ".join(str(dbu(row * BIN)) for row in range(rows)),
    "layer Metal1 HORIZONTAL",
]
for layer, (direction, pitch) in tracks.items():
    lines.append(f"layer {layer} {direction}")
    capacity = int(BIN / pitch)
    for column in range(columns):
        for row in range(rows):
            lines.append(f"{layer} {column} {row} {capacity} {capacity // 3} {capacity // 3 + capacity // 10}")
with open(os.path.join(HERE, "route_room.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

# SETTINGS
with open(os.path.join(HERE, "settings.tcl"), "w") as handle:
    handle.write(f"# {NOTE}\n")
    handle.write(f"set spare_bin {BIN}\nset spare_unit_share 0.25\nset spare_reach 150.0\n"
                 f"set spare_register_bits {REGION_FLOPS}\n")
