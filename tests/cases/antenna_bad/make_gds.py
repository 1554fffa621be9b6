#!/usr/bin/env python3
"""Write a small GDS with a 0.2 um2 gate under a 1,000 x 100 um Metal1 plate and no diode.

The strict antenna check must report it.
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gnss_engine")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))


box(1, 0.0, 0.0, 2.0, 1.0)          # Activ
box(5, 0.9, -0.5, 1.1, 3.0)         # GatPoly across it
box(6, 0.9, 2.2, 1.1, 2.4)          # Cont on the poly
box(8, 0.5, 2.0, 1000.5, 102.0)     # Metal1 plate on the gate alone
layout.write(sys.argv[1])
