# Ibisbill-SIMRX

Ibisbill-SIMRX is the receive baseband chip of a free-space optical link modem. It takes a 10-bit
ADC stream at 100 MSps carrying one bit stream as BPSK at 2 MBd on several subcarriers, mixes each
subcarrier to baseband, recovers carrier and symbol timing for each in one shared loop engine, aligns
the subcarriers in SRAM and combines them, weighted by SNR, into one 4-bit soft-decision stream at
2 Mb/s. It also drives the gain code of the external amplifier. The chip is built in IHP SG13G2 at a
140 MHz core clock as one flat level, `simrx` (top module `simrx_top`, core `simrx_core`), with five
subcarriers, six SRAMs and a pad ring in the previous part's pinout.

![Plan view of the final layout without fill: SRAM rows, standard-cell area, TopMetal1 and TopMetal2 straps, pad ring (run flow-6, whose layout flow-7 repeats)](runs/simrx_plan.png)

The sign-off command passes on the last flow. Run flow-7, `make signoff` from a fresh clone of
commit d77dcb1 with the locked limits beside it, builds the full-size chip from RTL through scan,
clock trees, routing, two ECO sessions, fill and a GDS with pad ring and seal ring, then runs the
whole sign-off command, the own checks and the view check. Its sign-off command gives `SIGNOFF PASS
simrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and every own check and
the view check pass. The release run on flow-7's files passes as well, so d77dcb1 is release 1.1.
Commits after d77dcb1 change only run records and documents.

RTL freeze: die 3,428.64 x 1,814.40 um, core 2,688.48 x 1,073.52 um at (370.08, 370.44) um in the
die, from the first synthesis's area at 52% starting utilization (Ibisbill-SIMRX specification,
section RTL freeze). Two RTL changes followed freeze, each for a reason that a check gave: the loop
engine's state rows now take their reset values while a subcarrier is inactive (a failing bench
comparison, record `r11_bench_closure.rst`), and the combiner keeps its own BIST flag and subtracts
the alignment search's counts a cycle later (the longest setup path, record `r10_setup_margin.rst`).

## Targets and results

Every figure below is from run flow-7, `make signoff` from a fresh clone of commit d77dcb1, and
its sign-off command (record `r14_final_run_and_antenna_trials.rst`). Flow-7 repeats run flow-6
(record `r13_clock_and_shift_closure.rst`) exactly: its final DEF and netlist are byte for byte
flow-6's, and so are its figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Soft-decision throughput (`bench_min_soft_kbps`) | at least 1,990 per ms | 2,000 | flow-7 |
| Bench runs, RTL and gate level | every run passes | 12 of 12 on the RTL, 24 of 24 on the netlists | flow-7 |
| Line and branch coverage | 90% each | 98.3% lines, 97.1% branches | flow-7 |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30, 16 of 20 | flow-7 |
| Setup, slow corner, every mode | no negative slack | +0.156 ns, a register path (front end 0's NCO `phase[22]` into `cosine[8]`) | flow-7 |
| Recovery and removal | no negative slack | recovery +0.829 ns, removal +0.986 ns | flow-7 |
| Hold, both corners, every mode | no negative slack | +0.052 ns at fast, +0.068 ns at slow (func, bist and shift) | flow-7 |
| Slew and capacitance | Liberty limits | pass in every mode and corner; the 19 pad pins that face the board are judged by their delay tables' range | flow-7 |
| Clock-pin slew at typical, port skew | at most 150 ps, 0.5 ns | 146.3 ps at worst on 9,166 clock pins; core_clk port skew 0.311 ns | flow-7 |
| Slew at every clock tree pin at typical, every mode | 150 ps at register and SRAM clock pins, clock gate, buffer, inverter and mux inputs, the divided clock's source buffer and the out_clk pad input (specification, section Tree pin slew) | fails: 84 pins over, worst 0.398 ns at the fade logger's record gate input | own clock-slew check of a later commit on flow-7's files |
| Carrier loop latency in operation | at most 12 core cycles | 10 cycles | own checks of flow-7 |
| Static IR drop at 1.25 times peak, both workloads | 2% per rail | BIST is the peak (92.8 mW against 69.8 mW functional, pads left out); at 1.25 times it VDD 0.730% and VSS 0.751%, functional 0.790% | own checks of flow-7 |
| Supply EM at 1.25 times peak, both workloads | 60% of the LEF DC limit | worst 81.3% of the derated limit (functional workload scaled to 1.25 times the BIST peak, VSS Metal1 rail); BIST 54.4% | own checks of flow-7 on the sign-off command's currents |
| Clock root and first-level trunks | twice minimum width | pass: 46 segments on 5 nets, all at 2.00 times minimum width or more, pin-access tapers widened | own checks of flow-7 |
| Signal routing layers | Metal1 to Metal5 | pass: every wire and via of 83,465 signal and clock nets (the bond pad terminals on TopMetal2 set aside as pad pins) | own checks of flow-7 |
| BIST and scan shift on the final netlist | pass in simulation | BIST done 18,447.7 ns after bist_en, fail 0 with the kit's model and 1 with the faulty model; scan shift through chains of 2,290 and 3 x 2,291 flops, 9,164 cycles | own checks of flow-7 on flow-7's netlist |
| No unknown control output after reset (four-state) | none | none in 3,202 checks | own checks of flow-7 |
| Pinout against the previous part | equal | all 63 pads in order and cell | own checks of flow-7 |
| Utilization | 52% start, at most 62% | 57.61% | own checks of flow-7 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | closest pair 5.00 um apart | own checks of flow-7 |
| Antenna ratio on the final GDS in the kit's deck made stricter (diffusion protects a gate only on the layers through which it already joins the net) | no gate at 200 or over | not yet run on a layout after release 1.1; on release 1.1's final GDS the check fails with 7 gates over 200, 3 of them over 220, worst 257.5 at `u_core.u_fade_log.u_macro` | `make check-antenna-strict-bad` on flow-7's final GDS (23.2 minutes on 4 threads) |
| Die area (outline fixed at RTL freeze) | at most 6,221,000 um2 | 6,220,924 um2 (3,428.64 x 1,814.40 um) | flow-7 |
| DRC with density, LVS | clean | DRC counts no marker (811 Pad.fR markers inside the pad cells noted, not counted); LVS clean | flow-7 |
| Power, functional workload (slow corner) | input to IR and EM | 73.8 mW (69.8 mW without pads) | flow-7 |
| Hand-off views read back | every pin and port agrees, every port constrained | pass: 47 pins agree between the abstract, 3 models and the netlists, every port constrained in func | `make check-views` inside flow-7 |
| Cell count | about 32,000 (sign-off bar 96,000) | 72,442 at synthesis; 67,514 as sign-off counts them, buffers and ties aside | flow-7 |

## Closing runs

Flow-7 is `make signoff` from a fresh clone of d77dcb1 in a folder with the locked limits beside
it, with no file of the clone changed during the run (181 minutes on 8 threads, 78 of them to the
filled GDS and the views, record `r14_final_run_and_antenna_trials.rst`).

| Run | Verdict |
|---|---|
| The sign-off command inside flow-7 (`-j 8 --record`) | `SIGNOFF PASS simrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` (80 minutes; it wrote a `runs/signoff.csv` equal to the committed one) |
| Own checks and the view check of flow-7 | all pass: scan shift, BIST (kit and faulty model), four-state, pinout, utilization, clock trunks, routing layers, clock slew (then with no figure to judge), TopMetal2 spacing, static IR, supply EM, loop latency, views |

Flow-7 repeats flow-6, the run of 179b1ed that held the fixes of record
`r13_clock_and_shift_closure.rst` (scan chains start on a flop of the ungated core clock, the ECO
repairs clock-pin slew in rounds and gives extra hold margin behind the clock nets it splits, and
the shift hold stage buffers delay cells that head long nets). Flow-6's own sign-off run
(signoff-full7) failed only on the two pending rows that its clone carried from flow-5, and the
sign-off command with those rows removed (signoff-final, on flow-6's files) passed. The commits
from 179b1ed to d77dcb1 change no input of the flow.

Weaknesses found and not failing:

- Mutants that survive the all draw (6, 12 and 29) change no output in any traced run; 12 is
  logically equivalent.
- The stricter copy of the kit's antenna deck (see the antenna row of the targets) finds 7 gates
  over the ratio of 200 (200.1 to 257.5) in flow-6's GDS, which flow-7 repeats, three of them over
  220. Six are SRAM input gates in the lower SRAM row (the fade log's and those of alignment buffers
  2, 3 and 4), whose nets the router's antenna check passes because it judges them by the gate area
  in the SRAM abstracts. One is a logic gate at 200.1. In trial antenna-1 a diode beside every SRAM
  input and every gate that an SRAM drives cleared all seven, but the diodes are not in the flow
  (record `r14_final_run_and_antenna_trials.rst`). The kit's own deck, in the sign-off command,
  passes. The own check `make check-antenna-strict`, added after release 1.1, fails on these gates.
- The ECO judges an upsized clock leaf driver on the wire that it had before, and then routes the
  net again. Trial antenna-1 (6 threads, with the diodes) left 11 clock pins at 186.1 ps at typical
  that way, on the same leaf net that flow-5 missed. Flow-6 and flow-7 split that net, and pass, but
  a change upstream can undo that. Trial antenna-2 added a session after the ECO that repeats the
  slew rounds on the ECO's own extraction; it is not in the flow.
- Setup margin is +0.156 ns at the slow corner and hold +0.052 ns at the fast corner, and the ECO's
  results move by tens of picoseconds with thread count and edit order. Supply EM is 81.3% of the
  derated limit, and the EM check leaves the links inside cell, macro and bond pad pins unjudged.
- DRC notes 811 markers of the recommended rule Pad.fR inside the kit's pad cells, not counted.
- Four `sg13g2_tielo` cells drive nothing (nets `net`, `net1`, `net2`, `net3`).
- The timing models in the views cover functional mode only.

Flow-7's clock-slew own check had no figure to judge. The check now holds every clock gate, buffer,
inverter and mux input to the 150 ps of the register clock pins, in every mode, and fails on
flow-7's files with 84 pins over, the worst being the fade logger's record gate input at 0.398 ns
at typical. The clock tree must be rebuilt to pass it.

## Release 1.1

Release 1.1 is commit d77dcb1. It is supported by run flow-7 (section Closing runs) and by run
release-7, the sign-off command's release run on flow-7's files from a second fresh clone of d77dcb1
with the locked limits beside it. Its record item compares the figures with the committed
`runs/signoff.csv` (record `r14_final_run_and_antenna_trials.rst`).

| Run | Verdict |
|---|---|
| release-7, `signoff run signoff/simrx.toml --release -j 6` on flow-7's files | `SIGNOFF PASS simrx: 30 passed; not applicable: frozen, rebuilt, levels, faults` |

## Release 1.0

Release 1.0 is commit c1493de. It is supported by run flow-5: `make signoff` from a fresh clone of
c1493de in a folder with the locked limits beside it, with no file of the clone changed during the
run (record `runs/r12_closing_run.rst`). The commits after it add the run records, documents and
`signoff/pending`, and two fixes of the project's own checks that the run found (the scan shift
bench and the view check), which the release commit does not hold. The draft records that c1493de
carries were completed after the run.

| Run | Verdict |
|---|---|
| signoff-full6, the sign-off command inside flow-5 (`-j 8 --record`) | `SIGNOFF FAIL simrx (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record` |
| signoff-release, `signoff run signoff/simrx.toml --release -j 6` on flow-5's files, started beside signoff-full6 | `SIGNOFF FAIL simrx (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults` |
| Own checks and the view check of flow-5 | scan shift failed on a bench fault (fixed after the run, then passed on flow-5's netlist); BIST (kit and faulty model), four-state, pinout, utilization, clock trunks, routing layers, clock-pin slew, TopMetal2 spacing, static IR, supply EM and loop latency pass; the view check failed on the reset exceptions inside the block, and passes with the fix of `scripts/check_views.tcl` made after the run |

The release run's record item compared the figures with the `runs/signoff.csv` of c1493de, which
signoff-full5 had written, since signoff-full6 had not yet written its own. Its three failing items
are the figures that the new reset constraints move (22 exceptions against 19, 1,560 excepted
endpoints against 1,520, 83,968 timed endpoints against 92,711). `runs/signoff.csv` is now
signoff-full6's.

Flow-5 left two rows in `signoff/pending` (`simrx:clocks`, clock-pin slew 157.7 ps at typical and
port skew 0.5136 ns; `simrx:electrical`, 303.6 fF on one delay cell in shift). Both were traced and
fixed, and flow-6 passes them (section Closing runs).

## Hand-off views

`make signoff` builds the views from the final database (the finish stage's) and reads them back
with `make check-views`. `make views` builds them alone.

| View | Where `make` puts it | Read back by |
|---|---|---|
| GDS with seal ring and fill | `build/flow/views/simrx_top.gds` (also `build/flow/finish/`) | the sign-off command's DRC and LVS |
| Abstract LEF | `build/flow/views/simrx_top.lef` | `scripts/check_views.tcl` into OpenROAD with the kit's LEFs |
| Netlist, and netlist with supplies | `build/flow/views/simrx_top.v`, `simrx_top_pg.v` | `scripts/check_views.tcl` (pins against the LEF and Liberty) |
| SPEF per corner | `build/flow/views/simrx_top_CORNER.spef` | written and read back by `flow/views_corner.tcl` |
| Liberty timing model per corner | `build/flow/views/simrx_top_CORNER.lib` | `scripts/check_views.tcl` into OpenSTA in a one-instance top with the port budgets |
| SDC per mode | `build/flow/views/simrx_top_MODE.sdc` | `scripts/check_views.tcl` (functional mode) |

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the modes func, shift and
bist. The timing models cover functional mode only. The integration notes (doc/integration.rst) give
the pinout, clocks, port budgets, resets and test procedures for the board and chip integrator.

## Running it

The flow needs the installed tools `signoff` (the project's sign-off; only `SIGNOFF PASS` is signed
off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the ihp-sg13g2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages it needs.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 15 minutes here): model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | The bench under sign-off |
| `make timing` | Synthesis to detailed placement, then setup reports in every mode |
| `make signoff` | The flow to the filled GDS and the views, the whole sign-off command (`signoff run -j 8 --record`, which writes `runs/signoff.csv`), the own checks (`make own-checks`) and the view check (`make check-views`); 78 minutes to the GDS and the views, 181 minutes in all here on 8 threads (run flow-7) |
| `make own-checks` | The project's own scripts on the last sign-off run's netlist, parasitics and currents, with the stricter antenna check on the final GDS (`make check-antenna-strict`, about 23 minutes) in the background beside them |
| `make views`, `make check-views` | The hand-off views, and reading them back |
| `make picture`, `make density-map` | The layout pictures in `runs/`, and a placement density map |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make model-test` | The reference model's own tests |

`build/` holds every result and is rebuilt from the committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench |
| `tests/` | Unit tests, netlist benches, the case generator and the generated cases |
| `model/` | Python reference model at the RTL's word widths |
| `constraints/` | One SDC per mode, with shared clock and interface files |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings by stage |
| `scripts/` | CI steps, the project's own checks, the view check and the pictures |
| `signoff/` | Sign-off configuration and the locked limits; `signoff/pending` lists what is not met, and is absent while nothing is |
| `doc/` | Specification, interface, integration notes, own checks and design review |
| `runs/` | Run table and run records |
