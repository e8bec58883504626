#!/usr/bin/env python3
# A copy of the final GDS with two TopVia2 cuts of the wrong size and spacing inside the first vdd pad
#
# The cuts sit on the pad's TopMetal1 vdd rail, where a flow via once broke TV2.a and TV2.b. The pad DRC check must
# count them. Run it with $PYTHON_EXE, which has the klayout module.

import os
import sys
from pathlib import Path

import klayout.db as db

TOPVIA2 = (133, 0)
RAIL_POINT_UM = (40.0, 149.0)

source = Path(os.environ["CHECK_GDS"])
target = Path(os.environ["CHECK_BAD_GDS"])
top_name = os.environ.get("CHECK_TOP", "simrx_top")
layout = db.Layout()
layout.read(str(source))
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{source} has no cell {top_name}")
pads = [instance for instance in top.each_inst() if instance.cell.name == "sg13g2_IOPadVdd"]
if not pads:
    sys.exit(f"{source} has no sg13g2_IOPadVdd in {top_name}")
pad = pads[0]
center = pad.dcplx_trans * db.DPoint(*RAIL_POINT_UM)
layer = layout.layer(*TOPVIA2)

# A 0.6 um cut (TV2.a wants 0.9) and a 0.9 um cut 0.5 um beside it (TV2.b wants 1.06)
small = db.DBox(center.x - 0.3, center.y - 0.3, center.x + 0.3, center.y + 0.3)
full = db.DBox(small.right + 0.5, center.y - 0.45, small.right + 1.4, center.y + 0.45)
top.shapes(layer).insert(small)
top.shapes(layer).insert(full)
options = db.SaveLayoutOptions()
options.write_context_info = False
target.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(target), options)
print(f"wrote {target}: TopVia2 cuts {small} and {full} um in {pad.cell.name} at {pad.dcplx_trans}")
