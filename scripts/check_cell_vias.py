#!/usr/bin/env python3
# Flow vias against the via cuts inside the SRAMs and pad ring cells of the final GDS
#
# The sign-off command reads the kit's SRAMs and pads as black boxes and no via cut inside them. Where a flow via (a
# router or power grid via cell, or a cut in the top cell) lands on or beside a cut of the same layer inside such a
# cell, the merged cut can take a width that the kit forbids or stand closer than its space rule. This check collects
# each via layer's cuts twice, those of the flow and those inside the SRAMs and pad ring cells, over the whole chip,
# and counts flow cuts that overlap, touch or stand closer than the layer's least space to a cell's cut. Any such cut
# fails the check. Run it with $PYTHON_EXE, which has the klayout module.

import os
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# Via layers of the kit (GDS layer, datatype) and their least space in um (rules V1.b to V4.b, TV1.b, TV2.b)
VIA_LAYERS = {
    "Via1": ((19, 0), 0.22),
    "Via2": ((29, 0), 0.22),
    "Via3": ((49, 0), 0.22),
    "Via4": ((66, 0), 0.22),
    "TopVia1": ((125, 0), 0.42),
    "TopVia2": ((133, 0), 1.06),
}
CELL_PATTERN = re.compile(r"^(RM_IHPSG13_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)")
FLOW_VIA_PATTERN = re.compile(r"^VIA_")
LISTED = 20


def fail(message):
    print(f"FAIL cell_vias: {message}")
    sys.exit(1)


gds = Path(os.environ.get("CHECK_GDS", "build/flow/finish/simrx_top.gds"))
top_name = os.environ.get("CHECK_TOP", "simrx_top")
if not gds.is_file():
    fail(f"no GDS at {gds}")
started = time.time()
layout = db.Layout()
layout.read(str(gds))
top = layout.cell(top_name)
if top is None:
    fail(f"{gds} has no cell {top_name}")
dbu = layout.dbu

# The children of the top cell: flow via cells, and the SRAMs and pad ring cells whose cuts are their own
children = {layout.cell(index).name: index for index in top.each_child_cell()}
flow_cells = [index for name, index in children.items() if FLOW_VIA_PATTERN.match(name)]
own_cells = [index for name, index in children.items() if CELL_PATTERN.match(name)]
own_names = sorted(name for name in children if CELL_PATTERN.match(name))
if not flow_cells:
    fail(f"no flow via cell (VIA_*) under {top_name}")
if not any(name.startswith("RM_IHPSG13_") for name in own_names) or not any(name.startswith("sg13g2_IOPad") for name in own_names):
    fail(f"no SRAM or no I/O pad under {top_name}: {own_names}")
print(f"checking flow vias of {gds} against the cuts of {len(own_names)} SRAM and pad ring cells: {', '.join(own_names)}")


def cuts(layer_index, cells, with_top):
    """The cuts of one layer inside the given children of the top cell, in top coordinates, with the top's own."""
    iterator = top.begin_shapes_rec(layer_index)
    iterator.unselect_all_cells()
    iterator.select_cells(cells)
    region = db.Region(iterator)
    if with_top:
        region.insert(top.shapes(layer_index))
    return region


found = {}
for name, ((layer, datatype), space_um) in VIA_LAYERS.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"{gds} has no layer {layer}/{datatype} ({name})")
    flow = cuts(index, flow_cells, True)
    own = cuts(index, own_cells, False)
    space = int(round(space_um / dbu))
    # A flow cut that overlaps or touches a cell's cut, or stands closer than the least space to one
    near = flow.interacting(own.sized(space - 1))
    places = [polygon.bbox() for polygon in near.each()]
    found[name] = places
    print(f"  {name}: {flow.count()} flow cuts, {own.count()} cuts inside the cells, {len(places)} flow cuts within "
          f"{space_um} um of a cell's cut")
    for box in places[:LISTED]:
        print(f"    at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um, {box.width() * dbu:.3f} x "
              f"{box.height() * dbu:.3f} um")
    if len(places) > LISTED:
        print(f"    and {len(places) - LISTED} more")

minutes = (time.time() - started) / 60
total = sum(len(places) for places in found.values())
print(f"FIGURE cell_via_conflicts {total}")
print(f"FIGURE cell_via_minutes {minutes:.1f}")
if total:
    fail(f"{total} flow cuts on or beside a cut inside an SRAM or pad ring cell "
         f"({', '.join(f'{name} {len(places)}' for name, places in found.items() if places)})")
print(f"pass cell_vias: no flow cut of {', '.join(VIA_LAYERS)} within its least space of a cut inside the SRAMs and pad "
      f"ring cells of {gds}")
