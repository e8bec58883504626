#!/usr/bin/env python3
# Stricter antenna check

import os
import queue
import re
import signal
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LIMIT = 200.0
HIGH = 220.0
GATE_GAP_UM = 3.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
}
VIA_CUMULATIVE = {
    "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2", "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4",
    "Ant.d_TopVia1": "sum_v1_tv1", "Ant.d_TopVia2": "sum_v1_tv2",
}
LAYER_RATIOS = ["m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio", "v4_ratio",
                "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio"]

flow_build = os.environ.get("FLOW_BUILD", "build/flow")
gds = Path(os.environ.get("CHECK_GDS", f"{flow_build}/finish/simrx_top.gds"))
top = os.environ.get("CHECK_TOP", "simrx_top")
out = Path(os.environ.get("CHECK_OUT", "build/physchk/antenna"))
threads = int(os.environ.get("CHECK_THREADS", "4"))
timeout_min = float(os.environ.get("CHECK_TIMEOUT_MIN", "120"))
definition = Path(os.environ.get("CHECK_DEF", gds.parent / f"{top}.def"))
deck_dir = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


# Make the stricter copy of the kit's deck
# The first edit stops the deck from counting a net as protected by diffusion that joins it on any layer,
# and the next two zero a layer's ratio only where diffusion joins the net through that layer or below.
# script_dir is pointed at the kit because the deck reads its rule values from files beside itself.
def make_deck(path):
    kit_deck = deck_dir / "antenna.drc"
    if not kit_deck.is_file():
        fail(f"no kit antenna deck {kit_deck}")
    edits = [
        "s/area(d) > 0.16 ? 1 : 0/0/",
        's/{ var =>/{ "d" => diode, var =>/',
        "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
    ]
    command = ["sed"] + [part for edit in edits for part in ("-e", edit)]
    command += ["-e", f"s|^ *script_dir = .*|script_dir = '{deck_dir}'|", str(kit_deck)]
    with open(path, "w") as deck:
        result = subprocess.run(command, stdout=deck)
    if result.returncode != 0:
        fail(f"sed ended with code {result.returncode} on {kit_deck}")
    text = path.read_text()
    expected = [
        "put('has_diode', 0)",
        '{ "d" => diode, var => eval(layer.to_s) }',
        "area(d) > 0.16 ? 0 : area(#{var}) / area",
        f"script_dir = '{deck_dir}'",
    ]
    missing = [pattern for pattern in expected if pattern not in text]
    lax = [pattern for pattern in ["area(d) > 0.16 ? 1 : 0", "File.dirname(__FILE__)"] if pattern in text]
    if missing or lax:
        fail(f"the kit deck has changed, so the stricter copy {path} is not trusted "
             f"(edits missing: {missing or 'none'}; lax text left: {lax or 'none'})")
    print(f"wrote the stricter deck {path}, all four edits applied")


# Run the deck and echo its steps
# KLayout takes a relative report path from the layout's folder, so every path is given in full.
def run_deck(deck, report, log_path):
    command = ["klayout", "-b", "-r", str(deck.resolve()), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={top}",
               "-rd", f"report={report.resolve()}", "-rd", f"threads={threads}"]
    print(f"running klayout on {threads} threads, log {log_path}")
    start = time.monotonic()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        fail(f"klayout could not be started: {error}")
    lines = queue.Queue()
    errors = []

    def read():
        for line in process.stdout:
            lines.put(line)
        lines.put(None)

    threading.Thread(target=read, daemon=True).start()
    last_note = start
    with open(log_path, "w") as log:
        while True:
            try:
                line = lines.get(timeout=30)
            except queue.Empty:
                line = ""
            minutes = (time.monotonic() - start) / 60
            if line is None:
                break
            if line:
                log.write(line)
                log.flush()
                step = line.rstrip().split(" : ", 1)[-1]
                if line.startswith("ERROR"):
                    errors.append(line.strip())
                if re.match(r"(Starting|Executing|Evaluating|Total no|KLayout will use)", step) or "rror" in line:
                    print(f"{minutes:6.1f} min  {step}", flush=True)
                    last_note = time.monotonic()
            if time.monotonic() - last_note > 300:
                print(f"{minutes:6.1f} min  still running", flush=True)
                last_note = time.monotonic()
            if minutes > timeout_min:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                fail(f"klayout still ran after {timeout_min:g} minutes and was stopped, see {log_path}")
    code = process.wait()
    minutes = (time.monotonic() - start) / 60
    if code != 0:
        fail(f"klayout ended with code {code} after {minutes:.1f} minutes, see {log_path}")

    # Fail on a script error too, because KLayout can report one and still end with code 0
    if errors:
        fail(f"klayout reported {len(errors)} errors after {minutes:.1f} minutes ({errors[0]}), see {log_path}")
    print(f"klayout finished in {minutes:.1f} minutes")
    return minutes


# Read every marker of the report
def read_report(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {report}: {error}")
    if root.tag != "report-database" or root.findtext("top-cell") != top:
        fail(f"{report} is no report of top cell {top}")
    categories = {element.findtext("name"): element.findtext("description") or "" for element in root.iter("category")}
    missing = [f"Ant.b_{metal}" for metal in METALS if f"Ant.b_{metal}" not in categories]
    if missing:
        fail(f"{report} lacks the categories {', '.join(missing)}")
    for metal in METALS:
        match = re.search(r"= ([0-9.]+)\.$", categories[f"Ant.b_{metal}"])
        if not match or float(match.group(1)) != LIMIT:
            fail(f"{report}: Ant.b_{metal} is not judged at {LIMIT:.0f} ({categories[f'Ant.b_{metal}']})")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no item list")
    markers = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        if category not in categories:
            fail(f"{report}: marker in unknown category '{category}'")
        boxes = []
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = re.fullmatch(r"(polygon|box): \((.*)\)", text)
            if not match:
                fail(f"{report}: unparsed value '{text}' in {category}")
            points = [tuple(float(number) for number in point.split(",")) for point in match.group(2).split(";")]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
        if len(boxes) != 1:
            fail(f"{report}: a marker in {category} has {len(boxes)} shapes")
        markers.append({"category": category, "box": boxes[0], "values": values})
    return markers


# Gather the markers into gates
# The deck marks every gate polygon of a net, and a cell input has one polygon under each of its two
# transistors. Polygons of one net within a few microns of each other are therefore one gate.
def gather_gates(markers):
    gates = []
    for marker in markers:
        if marker["category"] not in CUMULATIVE:
            continue
        ratio_name = CUMULATIVE[marker["category"]]
        if ratio_name not in marker["values"] or any(name not in marker["values"] for name in LAYER_RATIOS):
            fail(f"a marker in {marker['category']} lacks its ratios")
        if marker["values"][ratio_name] < LIMIT:
            fail(f"a marker in {marker['category']} has the ratio {marker['values'][ratio_name]}, under the limit")
        net = tuple(marker["values"][name] for name in LAYER_RATIOS)
        x1, y1, x2, y2 = marker["box"]
        for gate in gates:
            gx1, gy1, gx2, gy2 = gate["box"]
            near = x1 - GATE_GAP_UM <= gx2 and gx1 - GATE_GAP_UM <= x2 and y1 - GATE_GAP_UM <= gy2 and gy1 - GATE_GAP_UM <= y2
            if gate["net"] == net and near:
                gate["box"] = (min(x1, gx1), min(y1, gy1), max(x2, gx2), max(y2, gy2))
                break
        else:
            gate = {"net": net, "box": marker["box"], "ratio": 0.0, "categories": []}
            gates.append(gate)
        gate["ratio"] = max(gate["ratio"], marker["values"][ratio_name])
        if marker["category"] not in gate["categories"]:
            gate["categories"].append(marker["category"])
    return gates


# Read the sizes of the kit's cells and macros
def macro_sizes():
    sizes = {}
    for lef in sorted(Path(os.environ.get("PDK_ROOT", "/nonexistent")).glob("ihp-sg13g2/libs.ref/*/lef/*.lef")):
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif len(fields) >= 4 and fields[0] == "SIZE" and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


# Name the instance under each gate from the DEF beside the GDS
def name_instances(gates):
    if not definition.is_file():
        print(f"note: no DEF {definition}, so the gates are given by location only")
        return
    sizes = macro_sizes()
    scale = None
    instances = []
    in_components = False
    with open(definition, errors="replace") as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes and scale:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(match.group(3)) / scale
                    y = int(match.group(4)) / scale
                    instances.append((match.group(1).replace("\\", ""), x, y, x + width, y + height))
    print(f"read {len(instances)} placed instances from {definition}")
    for gate in gates:
        x1, y1, x2, y2 = gate["box"]
        x = (x1 + x2) / 2
        y = (y1 + y2) / 2
        under = [inst for inst in instances if inst[1] <= x <= inst[3] and inst[2] <= y <= inst[4]]
        under.sort(key=lambda inst: (inst[3] - inst[1]) * (inst[4] - inst[2]))
        gate["instance"] = under[0][0] if under else "no instance"


print(f"checking {gds} (top cell {top}) with the stricter antenna deck")
if not gds.is_file():
    fail(f"no GDS {gds}")
if threads < 1 or threads > 4:
    fail(f"CHECK_THREADS is {threads}, outside 1 to 4")
out.mkdir(parents=True, exist_ok=True)
deck = out / "antenna_strict.drc"
report = out / "antenna_strict.lyrdb"
log_path = out / "klayout.log"
make_deck(deck)

# Run the deck on a fresh report
report.unlink(missing_ok=True)
minutes = run_deck(deck, report, log_path)
if not report.is_file():
    fail(f"klayout wrote no report {report}")
markers = read_report(report)
gates = gather_gates(markers)
others = [marker for marker in markers if marker["category"] not in CUMULATIVE]
print(f"read {len(markers)} markers from {report}: {len(gates)} gates with a ratio, {len(others)} other markers")
name_instances(gates)

# List the gates, worst first
gates.sort(key=lambda gate: -gate["ratio"])
for gate in gates:
    x1, y1, x2, y2 = gate["box"]
    first, last = gate["categories"][0], gate["categories"][-1]
    span = first if first == last else f"{first} to {last}"
    print(f"  ratio {gate['ratio']:7.1f}  {span}  at ({(x1 + x2) / 2:.2f}, {(y1 + y2) / 2:.2f}) um"
          f"  {gate.get('instance', '')}".rstrip())
for marker in others:
    x1, y1, x2, y2 = marker["box"]
    ratio = marker["values"].get(VIA_CUMULATIVE.get(marker["category"], ""))
    text = f"ratio {ratio:7.1f}  " if ratio is not None else ""
    print(f"  {text}{marker['category']}  at ({(x1 + x2) / 2:.2f}, {(y1 + y2) / 2:.2f}) um")

# Judge
over_limit = [gate for gate in gates if gate["ratio"] >= LIMIT]
over_high = [gate for gate in gates if gate["ratio"] > HIGH]
worst = gates[0]["ratio"] if gates else 0.0
print(f"FIGURE antenna_gates_over_200 {len(over_limit)}")
print(f"FIGURE antenna_gates_over_220 {len(over_high)}")
if gates:
    print(f"FIGURE antenna_worst_ratio {worst:.1f}")
print(f"klayout run time {minutes:.1f} minutes on {threads} threads")
if gates or others:
    place = gates[0].get("instance", "") if gates else ""
    at = f" at {place}" if place else ""
    fail(f"{len(over_limit)} gates over {LIMIT:.0f} ({len(over_high)} over {HIGH:.0f}), worst {worst:.1f}{at}, "
         f"{len(others)} other markers, in {gds}")
print(f"pass antenna_strict: no gate over {LIMIT:.0f} and no other marker in the stricter deck on {gds}")
