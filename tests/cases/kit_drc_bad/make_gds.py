#!/usr/bin/env python3
"""Write a small stream with one Metal1 square, and for the bad case a second one too close."""

import sys

import klayout.db as db

path, topcell, kind = sys.argv[1:4]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(topcell)
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(0, 0, 2000, 2000))

# Leave 0.1 um to the second square, under the Metal1 spacing
if kind == "bad":
    top.shapes(metal1).insert(db.Box(2100, 0, 4100, 2000))
layout.write(path)
