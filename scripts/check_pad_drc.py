#!/usr/bin/env python3
# The kit's DRC decks on the pad ring, cut out of the final GDS
#
# The sign-off command's drc reads no via cut inside a pad cell, and a release (signoff run --release) of over
# 10,000 cells leaves out the kit's extra rules. Flow shapes do reach into the pads: the supply links, their vias
# and the signal wires to the pad pins. This check cuts every pad, corner, pad filler and bond pad out of the GDS
# with a margin of MARGIN_UM around it, and runs the kit's runner on the cut: the main rules and the extra rules
# (sg13g2_maximal), recommended rules included, without density, which a cut cannot judge. It runs the same on a cut
# of the pad ring's cells alone, in the same places. A marker that the cells alone give too is theirs and is listed,
# not counted. A marker within EDGE_UM of the cut's border can come from the cut itself and is listed, not counted.
# Every other marker fails the check. Run it with $PYTHON_EXE, which has the klayout module.

import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

MARGIN_UM = 10.0
EDGE_UM = 1.0
MATCH_NM = 5
PAD_CELLS = re.compile(r"^(sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+)$")

flow_build = os.environ.get("FLOW_BUILD", "build/flow")
gds = Path(os.environ.get("CHECK_GDS", f"{flow_build}/finish/simrx_top.gds"))
top_name = os.environ.get("CHECK_TOP", "simrx_top")
out = Path(os.environ.get("CHECK_OUT", "build/physchk/pad_drc"))
threads = int(os.environ.get("CHECK_THREADS", "4"))
timeout_min = float(os.environ.get("CHECK_TIMEOUT_MIN", "60"))
drc_dir = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
runner = drc_dir / "run_drc.py"


def fail(message):
    print(f"FAIL pad_drc: {message}", flush=True)
    sys.exit(1)


print(f"checking the pad ring of {gds} (top cell {top_name}) with the kit's main and extra rules")
if not gds.is_file():
    fail(f"no GDS {gds}")
if not runner.is_file():
    fail(f"no kit DRC runner {runner}")
if threads < 2 or threads > 8:
    fail(f"CHECK_THREADS is {threads}, outside 2 to 8")
out.mkdir(parents=True, exist_ok=True)

# Find the pad ring's cells in the top cell, and copy them alone into a second top cell
layout = db.Layout()
layout.read(str(gds))
top = layout.cell(top_name)
if top is None:
    fail(f"{gds} has no cell {top_name}")
dbu = layout.dbu
alone = layout.create_cell("pad_ring_alone")
ring = db.Region()
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    if not PAD_CELLS.match(name):
        continue
    kind = re.sub(r"\d+$", "", name) if name.startswith("sg13g2_Filler") else name
    counts[kind] = counts.get(kind, 0) + instance.size()
    ring.insert(instance.bbox())
    alone.insert(instance.cell_inst)
io_pads = sum(count for kind, count in counts.items() if kind.startswith("sg13g2_IOPad"))
bond_pads = sum(count for kind, count in counts.items() if kind.startswith("bondpad_"))
print("pad ring cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
if io_pads == 0 or bond_pads != io_pads:
    fail(f"{io_pads} I/O pads and {bond_pads} bond pads in {top_name}; each I/O pad needs one bond pad")

# The cut: the ring with its margin, as rectangles that keep their place
window = ring.merged().sized(int(round(MARGIN_UM / dbu)))
window = window & db.Region(top.bbox())
boxes = [polygon.bbox() for polygon in window.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each()]
for box in boxes:
    if not (db.Region(box) - window).is_empty():
        fail(f"the cut's part {box} is not a rectangle inside the cut")
if not (db.Region(boxes).merged() ^ window).is_empty():
    fail("the cut's rectangles do not cover the cut exactly")
inner = window.sized(-int(round(EDGE_UM / dbu)))
cut_mm2 = window.area() * dbu * dbu / 1e6
print(f"cut: {len(boxes)} rectangles, {cut_mm2:.3f} mm2, margin {MARGIN_UM:g} um")


def write_cut(source, name):
    clips = layout.multi_clip(source.cell_index(), boxes)
    cut_top = layout.create_cell(name)
    for clip in clips:
        cut_top.insert(db.CellInstArray(clip, db.Trans()))
    path = out / f"{name}.gds"
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.add_cell(cut_top.cell_index())
    layout.write(str(path), options)
    print(f"wrote {path}")
    return path


cuts = {"layout": write_cut(top, "pad_ring_cut"), "cells alone": write_cut(alone, "pad_ring_alone_cut")}


# Every placement of every cell below a cut's top, in database units, by cell name
# The decks run in deep mode and report a marker once in the cell where it holds for every instance, or once in a
# variant of the cell where it holds for every instance of one orientation (r0, m45, ...). The report names only one
# instance of such a cell, so its markers are laid out here on every placement of that cell, or of that orientation.
def placements_of(cut_name):
    found = {}
    iterator = db.RecursiveInstanceIterator(layout, layout.cell(cut_name))
    while not iterator.at_end():
        trans = iterator.trans() * iterator.current_inst_element().specific_cplx_trans()
        found.setdefault(iterator.inst_cell().name, []).append(trans)
        iterator.next()
    return found


placements = {label: placements_of(path.stem) for label, path in cuts.items()}


# A placement's orientation as the report names its variants: r0, r90, m45, ...
def orientation(trans):
    return str(trans.s_trans()).split()[0]


# Run the kit's runner on one cut: main rules in parts, and the extra rules, without density
# Both cuts run at once, each in threads / 2 processes of one thread (the runner's --density_thr sets every deck's).
def run(label, path, results):
    topcell = path.stem
    run_dir = out / f"drc_{topcell}"
    subprocess.run(["rm", "-rf", str(run_dir)], check=True)
    command = [sys.executable, str(runner), f"--path={path.resolve()}", f"--topcell={topcell}",
               f"--run_dir={run_dir.resolve()}", f"--mp={threads // 2}", "--density_thr=1", "--no_density"]
    log_path = out / f"run_drc_{topcell}.log"
    print(f"running the kit's runner on the {label}: {' '.join(command)}, log {log_path}", flush=True)
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout_min * 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            results[label] = f"still ran after {timeout_min:g} minutes and was stopped, see {log_path}"
            return
    results[label] = (code, (time.monotonic() - start) / 60, run_dir, log_path)


results = {}
workers = [threading.Thread(target=run, args=(label, path, results)) for label, path in cuts.items()]
for worker in workers:
    worker.start()
for worker in workers:
    worker.join()


# Check that every deck ran to its end, the extra rules too, and read the merged report's markers in top coordinates
def read_markers(label):
    if not isinstance(results.get(label), tuple):
        fail(f"the kit's runner on the {label}: {results.get(label, 'no result')}")
    code, minutes, run_dir, log_path = results[label]
    print(f"the kit's runner on the {label} ended with code {code} after {minutes:.1f} minutes")
    text = log_path.read_text(errors="replace")
    errors = [line for line in text.splitlines()
              if re.search(r"Traceback|exception|Skipping|did not generate|does not exist", line)]
    if code not in (0, 1) or errors:
        fail(f"the kit's runner on the {label} ended with code {code}"
             f"{' and reported ' + errors[0] if errors else ''}, see {log_path}")
    deck_logs = sorted(run_dir.glob("*.log"))
    deck_logs = [path for path in deck_logs if not path.name.startswith("drc_run_")]
    if not any(path.name.endswith("_sg13g2_maximal.log") for path in deck_logs):
        fail(f"no log of the extra rules (sg13g2_maximal) in {run_dir}, see {log_path}")
    unfinished = [path.name for path in deck_logs if "completed in" not in path.read_text(errors="replace")]
    if len(deck_logs) < 2 or unfinished:
        fail(f"{len(deck_logs)} deck logs in {run_dir}, unfinished: {unfinished or 'none'}, see {log_path}")
    reports = sorted(run_dir.glob("*.lyrdb"))
    if len(reports) != 1:
        fail(f"{len(reports)} reports in {run_dir}, not one merged report, see {log_path}")
    report = reports[0]
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        fail(f"cannot read the report {report}: {error}")
    categories = {category.rdb_id(): category.name() for category in database.each_category()}
    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    cut_name = cuts[label].stem
    placed_cache = {}

    # The placements that a marker of one report cell stands for, checked against the instance that the report names
    def placed(cell_id):
        if cell_id in placed_cache:
            return placed_cache[cell_id]
        cell = cells.get(cell_id)
        if cell is None:
            fail(f"{report}: a marker in an unknown cell")
        if cell.name() == cut_name:
            result = [db.ICplxTrans()]
        else:
            every = placements[label].get(cell.name())
            if not every:
                fail(f"{report}: cell {cell.name()} is not placed under {cut_name}")
            variant = cell.variant()
            result = [trans for trans in every if not variant or orientation(trans) == variant]
            if not result:
                fail(f"{report}: no placement of {cell.name()} in orientation {variant}")
            named = [db.ICplxTrans(reference.trans, dbu) for reference in cell.each_reference()]
            if cell.num_items() and not named:
                fail(f"{report}: cell {cell.name()} has markers and names no instance")
            for trans in named:
                if not any(trans.disp == other.disp and orientation(trans) == orientation(other) for other in every):
                    fail(f"{report}: the instance of {cell.name()} that the report names ({trans}) is not placed "
                         f"so under {cut_name}")
        placed_cache[cell_id] = result
        return result

    markers = []
    for item in database.each_item():
        category = categories.get(item.category_id())
        if category is None:
            fail(f"{report}: a marker in an unknown category")
        shapes = []
        for value in item.each_value():
            if value.is_box():
                shapes.append(value.box())
            elif value.is_polygon():
                shapes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                shapes.append(value.edge_pair().bbox())
            elif value.is_edge():
                shapes.append(value.edge().bbox())
            elif value.is_path():
                shapes.append(value.path().bbox())
            elif not (value.is_string() or value.is_float() or value.is_text()):
                fail(f"{report}: unread value '{value}' in {category}")
        if not shapes:
            fail(f"{report}: a marker in {category} has no shape")
        for local in shapes:
            box = db.Box(int(round(local.left / dbu)), int(round(local.bottom / dbu)),
                         int(round(local.right / dbu)), int(round(local.top / dbu)))
            for trans in placed(item.cell_id()):
                markers.append((category, trans * box))
    print(f"read {len(markers)} markers of {len(categories)} rules from {report}")
    return markers, minutes


layout_markers, layout_minutes = read_markers("layout")
alone_markers, alone_minutes = read_markers("cells alone")


# Sort the layout's markers: the cells' own, at the cut's border, or counted
def key(marker):
    category, box = marker
    return (category, round(box.left / MATCH_NM), round(box.bottom / MATCH_NM), round(box.right / MATCH_NM),
            round(box.top / MATCH_NM))


own_keys = {key(marker) for marker in alone_markers}
counted, at_edge, own = [], [], []
for marker in layout_markers:
    if key(marker) in own_keys:
        own.append(marker)
    elif (db.Region(marker[1].enlarged(1, 1)) - inner).is_empty():
        counted.append(marker)
    else:
        at_edge.append(marker)
print(f"{len(counted)} markers counted, {len(own)} that the pad ring's cells give alone, {len(at_edge)} within "
      f"{EDGE_UM:g} um of the cut's border")


def listing(markers):
    rules = {}
    for category, box in markers:
        rules.setdefault(category, []).append(box)
    for category, found in sorted(rules.items()):
        places = "; ".join(f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f})" for box in found[:4])
        more = f" and {len(found) - 4} more" if len(found) > 4 else ""
        print(f"  {category}: {len(found)} at {places}{more} um")


if counted:
    print("counted markers by rule:")
    listing(counted)
if own:
    print("markers that the pad ring's cells give alone, not counted:")
    listing(own)
if at_edge:
    print("markers at the cut's border, not counted:")
    listing(at_edge)
marker_file = out / "markers.csv"
with open(marker_file, "w") as table:
    table.write("kind,rule,x1_um,y1_um,x2_um,y2_um\n")
    for kind, markers in (("counted", counted), ("cells", own), ("border", at_edge)):
        for category, box in markers:
            table.write(f"{kind},{category},{box.left * dbu:.3f},{box.bottom * dbu:.3f},{box.right * dbu:.3f},"
                        f"{box.top * dbu:.3f}\n")
print(f"wrote every marker to {marker_file}")
print(f"FIGURE pad_drc_markers {len(counted)}")
print(f"FIGURE pad_drc_cell_markers {len(own)}")
print(f"FIGURE pad_drc_cut_mm2 {cut_mm2:.3f}")
print(f"FIGURE pad_drc_minutes {max(layout_minutes, alone_minutes):.1f}")
if counted:
    fail(f"{len(counted)} markers of {len({marker[0] for marker in counted})} rules in the pad ring of {gds}")
print(f"pass pad_drc: no marker of the kit's main or extra rules in the pad ring of {gds} beyond the "
      f"{len(own)} that its cells give alone, {len(at_edge)} at the cut's border")
