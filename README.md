# Ibisbill-SIMRX

Ibisbill-SIMRX is the receive baseband chip of a free-space optical link modem. It takes a 10-bit
ADC stream at 100 MSps carrying one bit stream as BPSK at 2 MBd on several subcarriers, mixes each
subcarrier to baseband, recovers carrier and symbol timing for each in one shared loop engine, aligns
the subcarriers in SRAM and combines them, weighted by SNR, into one 4-bit soft-decision stream at
2 Mb/s. It also drives the gain code of the external amplifier. The chip is built in IHP SG13G2 at a
140 MHz core clock as one flat level, `simrx` (top module `simrx_top`, core `simrx_core`), with five
subcarriers, six SRAMs and a pad ring in the previous part's pinout.

![Filled GDS with pad ring and seal ring (run flow-3)](runs/simrx_layout.png)

The design is **not signed off**. The first full pass is complete: `make signoff` from a clean clone
(run flow-3, flow of commit 5ae8022) runs the full-size chip from RTL through scan, clock trees,
routing, two ECO sessions, fill and a GDS with pad ring and seal ring, then the whole sign-off command
and the project's own scripts, in 2 h 49 min. Timing and electrical limits are met in every mode and
corner. What still fails stands in `signoff/pending` with its figure: mutants (24 of 30 against 26),
the limits' top routing layer, which counts the bond pad terminals, and the project's own clock trunk
width check. RTL freeze is declared at commit 66dc501 with the outline below.

RTL freeze: die 3,428.64 x 1,814.40 um, core 2,688.48 x 1,073.52 um at (370.08, 370.44) um in the
die, from the first synthesis's area at 52% starting utilization (Ibisbill-SIMRX specification,
section RTL freeze).

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Soft-decision throughput (`bench_min_soft_kbps`) | at least 1,990 per ms | 2,000 in both runs that measure it | signoff-full4 (flow-3, 5ae8022) |
| Bench runs, RTL and gate level | every run passes | 12 of 12 on the RTL, 24 of 24 on the netlists | signoff-full4 (flow-3, 5ae8022) |
| Line and branch coverage | 90% each | 98.3% lines, 97.1% branches | signoff-full4 (flow-3, 5ae8022); CI clone of the last commit |
| Mutants | 26 of 30 and 14 of 20 caught | 24 of 30 (open), 16 of 20 | signoff-full4 (flow-3, 5ae8022) |
| Setup, slow corner, every mode | no negative slack | +0.059 ns (rst_n into the ring reset synchronizer against its functional bound), +0.146 ns on register paths | signoff-full4 (flow-3, 5ae8022) |
| Recovery and removal | no negative slack | recovery +0.675 ns; removal in shift +0.118 ns at fast (rst_n into the ADC reset synchronizer) | signoff-full4 (flow-3, 5ae8022) |
| Hold, both corners, every mode | no negative slack | +0.046 ns in func and bist, +0.015 ns in shift (scan_en into combiner history registers), both at fast | signoff-full4 (flow-3, 5ae8022) |
| Slew and capacitance | Liberty limits | met (the 19 pad pins that face the board are judged by their delay tables' range) | signoff-full4 (flow-3, 5ae8022) |
| Clock-pin slew at typical | at most 150 ps | met | signoff-full4 (flow-3, 5ae8022) |
| Carrier loop latency in operation | at most 12 core cycles | 10 cycles | own checks of flow-3 (5ae8022) |
| Static IR drop at 1.25 times peak (BIST is the peak) | 2% per rail | BIST 92.6 mW against 69.6 mW functional (pads left out); at 1.25 times the BIST power VDD 0.841%, VSS 0.738%, functional 0.753% (sign-off's own figure 0.453% at the functional power) | signoff-full4 and the own checks of flow-3 (5ae8022) |
| Supply EM at 1.25 times peak, both workloads | 60% of the LEF DC limit | worst 88.8% of the derated limit (functional workload scaled to 1.25 times the BIST peak, VSS); BIST 46.8% | own checks of flow-3 (5ae8022) on signoff-full4's currents |
| Clock root and first-level trunks | twice minimum width | 3 segments of one first-level net (229 um) and 7 pin tapers of 1.3 to 2.1 um at minimum width (open) | own checks of flow-3 (5ae8022) |
| BIST and scan shift on the final netlist | pass in simulation | pass: 4 chains of 2,286 flops; BIST done after 2,583 cycles, faulty SRAM flagged | own checks of flow-3 (5ae8022) on signoff-full4's netlist |
| No unknown control output after reset (four-state) | none | none in 3,202 checks | own checks of flow-3 (5ae8022) |
| Pinout against the previous part | equal | all 63 pads in order | own checks of flow-3 (5ae8022) |
| Utilization | 52% start, at most 62% | 57.17% | own checks of flow-3 (5ae8022) |
| DRC with density, LVS | clean | DRC counts no marker (811 Pad.fR markers noted inside the pad cells, not counted); LVS clean | signoff-full4 (flow-3, 5ae8022) |
| Routing layers | signals on Metal1 to Metal5 | every routed signal wire on Metal2 to Metal5; the 43 bond pad terminals on TopMetal2 fail the limit (open) | signoff-full4 (flow-3, 5ae8022) |
| Power, functional workload (slow corner) | input to IR and EM | 73.6 mW (69.6 mW without pads) | signoff-full4 (flow-3, 5ae8022) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written: GDS, abstract LEF, netlists with and without supplies, SDC per mode, SPEF and Liberty per corner | the commands of `make views` on flow-3's database, at commit df76674 |
| Cell count | about 32,000 (sign-off bar 96,000) | 71,405 at synthesis; 66,562 as sign-off counts them, buffers and ties aside | signoff-full4 (flow-3, 5ae8022) |

## What is closed and what is open

Closed in the last whole run (signoff-full4 inside `make signoff`, and signoff-full5 on the same files):

- Setup, hold, recovery and removal in func, bist and shift at the slow, typical and fast corners,
  slew, capacitance and fanout, clock-pin slew and port skew.
- Bench (12 runs), coverage, equivalence to the RTL and the synthesized netlist, structure,
  crossings, gate-level simulation, placement, macros, power grid, antennas, DRC, LVS, parasitics,
  corners, constraints and exceptions, IR.
- The project's own scripts on the final netlist and layout: scan shift through all four chains,
  BIST with the kit's model and a faulty SRAM model, the four-state run, pinout, utilization,
  TopMetal2 spacing, static IR and supply EM for both workloads, carrier loop latency.

Open (each with its figure in `signoff/pending`):

- Mutants: 24 of 30 in the all draw against 26. The survivors are argued in `signoff/pending`.
- The limits' top routing layer (Metal5) counts the bond pad terminals of the 43 signal pads on
  TopMetal2. The hand-off sheet's Metal1 to Metal5 concerns signal routing, which keeps to Metal2 to
  Metal5, so this limit misstates the requirement for a padded chip and stays listed.
- Clock trunk width (own check): one first-level net (229 um of Metal5) has no double-width rule,
  because the tree stage ends the rule at the register tree's head when it adds no balance buffer, and
  7 pin-access tapers of 1.3 to 2.1 um are at minimum width.
Not failing, but listed as weaknesses:

- DRC counts no marker, but it notes 811 markers of the recommended rule Pad.fR (7 um metal exit
  from a bond pad) where the kit's I/O cells meet their abutting bond pads, inside the pad cells.
- Margins are thin: setup +0.059 ns on rst_n into the ring reset synchronizer, whose functional
  bound and shift removal leave a window of about 0.2 ns at the fast corner; shift hold +0.015 ns;
  supply EM at 88.8% of the derated limit. The supply EM check leaves the links inside cell, macro
  and bond pad pins unjudged. The kit's stricter antenna deck for SRAM edges has not been run.

## Running it

The flow needs the installed tools `signoff` (the project's sign-off; only `SIGNOFF PASS` is signed
off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the ihp-sg13g2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages it needs.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 15 minutes here): model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | The bench under sign-off |
| `make timing` | Synthesis to detailed placement, then setup reports in every mode |
| `make signoff` | The flow to the filled GDS, the whole sign-off command (`signoff run -j 8 --record`, which writes `runs/signoff.csv`), then the own checks (`make own-checks`); 2 h 49 min here on 8 threads (run flow-3) |
| `make own-checks` | The project's own scripts on the last sign-off run's netlist, parasitics and currents |
| `make views` | The hand-off views in `build/flow/views/`: GDS, abstract LEF, netlists, one SDC per mode, SPEF and a Liberty model for each corner |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make model-test` | The reference model's own tests |

`build/` holds every result and is rebuilt from the committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench |
| `tests/` | Unit tests, the case generator and the generated cases |
| `model/` | Python reference model at the RTL's word widths |
| `constraints/` | One SDC per mode, with shared clock and interface files |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings by stage |
| `scripts/` | CI steps, the floorplan check and the layout picture |
| `signoff/` | Sign-off configuration, the locked limits and `signoff/pending` |
| `doc/` | Specification, interface and design review |
| `runs/` | Run table and run records |
