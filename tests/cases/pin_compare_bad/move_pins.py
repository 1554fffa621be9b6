#!/usr/bin/env python3
"""Writes a copy of a revision's routed DEF with the east pin irq 0.48 um higher and the north pin clk 0.42 um
lower, two faults that the pin comparison must report."""
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
moves = {"irq": (0, 480), "clk": (0, -420)}
for name, (dx, dy) in moves.items():
    pattern = re.compile(r"(\n\s*- " + re.escape(name) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.S)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}{m.group(4)}", text, 1)
    if count != 1:
        sys.exit(f"no placed pin {name} in {source}")
with open(target, "w") as handle:
    handle.write(text)
