"""Writes FOLDER/drc/window0.gds: a die of 166.32 x 133.92 um whose M3 wires
lie in two windows at once (columns 1 and 5), which drc_windows.py must refuse."""

import os
import sys

import klayout.db as db

folder = sys.argv[1]
os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("conwy_bpu")
boundary = layout.layer(235, 0)
top.shapes(boundary).insert(db.DBox(0, 0, 166.32, 133.92))
m2 = layout.layer(20, 0)
m3 = layout.layer(30, 0)
top.shapes(m2).insert(db.DBox(2.16, 71.7, 164.16, 71.718))
for x in (14.6, 53.8):
    top.shapes(m3).insert(db.DBox(x, 67.0, x + 0.018, 76.0))
layout.write(os.path.join(folder, "drc", "window0.gds"))
