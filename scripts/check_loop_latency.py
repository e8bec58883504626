#!/usr/bin/env python3
# Carrier loop latency check

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_CYCLES = 12
BUILD = Path(os.environ.get("CHECK_OUT", ROOT / "build" / "physchk" / "latency"))
TESTS = os.environ.get("LATENCY_TESTS", "workload ppm").split()
PERIOD_NS = "7.1428"


def fail(message):
    print(f"FAIL loop_latency: {message}")
    sys.exit(1)


def sources():
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    rtl_dir = Path(os.environ.get("CHECK_RTL", ROOT / "rtl"))
    rtl = sorted(rtl_dir.glob("*.sv"))
    package = rtl_dir / "simrx_pkg.sv"
    files = [package] + [path for path in rtl if path != package]
    files += sorted((ROOT / "tb").glob("*.sv"))
    files += sorted((ROOT / "tests" / "latency").glob("*.sv"))
    files += [kit / "RM_IHPSG13_1P_256x32_c2_bm_bist.v", kit / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
              kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for path in files:
        if not path.exists():
            fail(f"missing source {path}")
    return files


# Build the bench with the monitor on top
def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / "obj" / "Vsimrx_latency_tb"
    files = sources()
    if binary.exists() and all(path.stat().st_mtime < binary.stat().st_mtime for path in files):
        print(f"bench is up to date: {binary}")
        return binary
    print("building the latency bench with Verilator")
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "simrx_latency_tb", "-Mdir", str(BUILD / "obj"), "-DFUNCTIONAL"]
    command += [str(path) for path in files]
    with open(BUILD / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        fail(f"Verilator build failed, see {BUILD / 'build.log'}")
    return binary


# Read the monitor's summary lines from one run
def parse(log_path):
    text = log_path.read_text()
    summary = {"first": {"bins": {}}, "second": {"bins": {}}, "contended": None}
    header = None
    for line in text.splitlines():
        if not line.startswith("LATENCY "):
            continue
        fields = line.split()
        match = re.fullmatch(r"LATENCY subcarriers (\d+) samples (\d+) cycles (\d+) unmatched (\d+)", line)
        if match:
            header = [int(value) for value in match.groups()]
            continue
        match = re.fullmatch(r"LATENCY (first|second) count (\d+) max (\d+)", line)
        if match:
            summary[match.group(1)]["count"] = int(match.group(2))
            summary[match.group(1)]["max"] = int(match.group(3))
            continue
        match = re.fullmatch(r"LATENCY (first|second) bin (\d+) (\d+)", line)
        if match:
            summary[match.group(1)]["bins"][int(match.group(2))] = int(match.group(3))
            continue
        match = re.fullmatch(r"LATENCY contended count (\d+) lost (\d+) raw (\d+)", line)
        if match:
            summary["contended"] = [int(value) for value in match.groups()]
            continue
        fail(f"{log_path.name}: unparsed line: {' '.join(fields)}")
    if header is None or summary["contended"] is None or "count" not in summary["first"] or "count" not in summary["second"]:
        fail(f"{log_path.name}: the monitor's summary is missing")
    for kind in ("first", "second"):
        if sum(summary[kind]["bins"].values()) != summary[kind]["count"]:
            fail(f"{log_path.name}: the {kind} distribution does not add up to its count")
    return header, summary, "BENCH PASS" in text


def distribution(bins):
    return ", ".join(f"{cycles} cycles: {count}" for cycles, count in sorted(bins.items())) or "none"


binary = build()
failures = []
worst_first = 0
worst_second = 0
second_total = 0
for test in TESTS:
    case = ROOT / "tests" / "cases" / test
    if not case.is_dir():
        fail(f"no case {case}")
    print(f"running +test={test}")
    log_path = BUILD / f"{test}.log"
    with open(log_path, "w") as log:
        result = subprocess.run([str(binary), f"+test={test}", f"+period_ns={PERIOD_NS}"], cwd=ROOT,
                                stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        fail(f"{test}: the simulation ended with code {result.returncode}, see {log_path}")
    header, summary, bench_passed = parse(log_path)
    if not bench_passed:
        failures.append(f"{test}: the bench did not pass, so its workload is not trusted")
    subcarriers, samples, cycles, unmatched = header
    first = summary["first"]
    second = summary["second"]
    contended, lost, raw = summary["contended"]
    if first["count"] == 0:
        fail(f"{test}: no NCO update from a first interpolant was seen")
    if unmatched:
        fail(f"{test}: {unmatched} NCO updates came before any sample of their front end")
    print(f"{test}: {subcarriers} subcarriers, {samples} decimated samples in {cycles} core cycles")
    print(f"{test}: first interpolants, {first['count']} updates, max {first['max']} cycles ({distribution(first['bins'])})")
    print(f"{test}: second interpolants, {second['count']} updates, max {second['max']} cycles ({distribution(second['bins'])})")
    print(f"{test}: {contended} updates waited behind other entries, at most {lost} cycles, {raw} cycles before they were taken off")
    worst_first = max(worst_first, first["max"])
    worst_second = max(worst_second, second["max"])
    second_total += second["count"]

# Judge every update, second interpolants included
worst = max(worst_first, worst_second)
print(f"worst first interpolant {worst_first} cycles, worst second interpolant {worst_second} cycles")
print(f"FIGURE loop_latency_cycles {worst}")
if second_total == 0:
    failures.append("no NCO update from a second interpolant was seen, so the runs do not cover them")
if worst_first > LIMIT_CYCLES:
    failures.append(f"{worst_first} cycles from a decimated sample to the NCO update of its first interpolant, over {LIMIT_CYCLES}")
if worst_second > LIMIT_CYCLES:
    failures.append(f"{worst_second} cycles from a decimated sample to the NCO update of its second interpolant, over {LIMIT_CYCLES}")
if failures:
    fail("; ".join(failures))
print(f"pass loop_latency: every NCO update within {worst} cycles of its decimated sample, limit {LIMIT_CYCLES}")
