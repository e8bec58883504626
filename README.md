# Ibisbill-SIMRX

Ibisbill-SIMRX is the receive baseband chip of a free-space optical link modem. It takes a 10-bit
ADC stream at 100 MSps carrying one bit stream as BPSK at 2 MBd on several subcarriers, mixes each
subcarrier to baseband, recovers carrier and symbol timing for each in one shared loop engine, aligns
the subcarriers in SRAM and combines them, weighted by SNR, into one 4-bit soft-decision stream at
2 Mb/s. It also drives the gain code of the external amplifier. The chip is built in IHP SG13G2 at a
140 MHz core clock as one flat level, `simrx` (top module `simrx_top`, core `simrx_core`), with five
subcarriers, six SRAMs and a pad ring in the previous part's pinout.

![Plan view of the final layout without fill: SRAM rows, standard-cell area, TopMetal1 and TopMetal2 straps, pad ring (run flow-9)](runs/simrx_plan.png)

Release 1.1, commit d77dcb1, is the signed-off release: its closing run flow-7 gives `SIGNOFF PASS
simrx: 29 passed` and every own check passes (section Release 1.1). Since then three reception
faults of the RTL have been fixed (a timing-loop windup that slipped symbols, a rejected search that
took a clean subcarrier's alignment while the reference faded, and SC_STATUS of absent subcarriers
read through the core), every NCO update has been brought within the 12-cycle carrier loop target,
and the flow has gained antenna diodes at the SRAM inputs, spare cell groups, a clock tree built to
a slew figure at every tree pin, repair passes on the ECO's routed wires, and the fixes of flow-8's
routing faults and its antenna gate (records `r15_release_1_2_hardening.rst` and
`r16_reception_fixes_and_release_1_2.rst`). Their closing run flow-9, `make signoff` from a fresh
clone of commit d3c582a with the locked limits beside it, builds the full-size chip from RTL through
scan, clock trees, routing, the ECO sessions, fill and a GDS with pad ring and seal ring, then runs
the whole sign-off command. It does not sign off. Its sign-off command had not ended at the stop (27 groups had ended, slack
failing and the other 26 passing, with drc still running). Three core_clk-to-core_div4 hold
paths into the output registers miss by up to 0.41 ns, because the ECO's setup repair sped them up
after their hold was repaired (section Closing runs). Every other group that had ended passes, and
so do the project's own checks that ran on flow-9's files. Release 1.2 is therefore not
made. Commits after d3c582a change only `signoff/pending`, run records and documents.

RTL freeze: die 3,428.64 x 1,814.40 um, core 2,688.48 x 1,073.52 um at (370.08, 370.44) um in the
die, from the first synthesis's area at 52% starting utilization (Ibisbill-SIMRX specification,
section RTL freeze). The RTL changes after freeze each have a reason that a check or a simulation
gave: the loop engine's state rows take their reset values while a subcarrier is inactive (a failing
bench comparison, record `r11_bench_closure.rst`), the combiner keeps its own BIST flag and subtracts
the alignment search's counts a cycle later (the longest setup path, record `r10_setup_margin.rst`),
and record `r16_reception_fixes_and_release_1_2.rst` gives four more: the timing integrator is
limited to the stated plus or minus 1,000 ppm tolerance and both loop integrators hold on limited
samples, a rejected alignment search keeps the alignment, the ring answers SC_STATUS of absent
subcarriers itself, and a strobe that follows a midpoint is issued behind it.

## Targets and results

Every figure below is from run flow-9, `make signoff` from a fresh clone of commit d3c582a, and its
sign-off command (record `r16_reception_fixes_and_release_1_2.rst`), unless the row names another
run. The own checks marked "beside flow-9" are the project's scripts run on flow-9's final database,
GDS, netlist, parasitics and currents from a second clone of the same commit while flow-9's sign-off
command ran, because flow-9's own `make own-checks` had not ended when this was written. The figures
of flow-8 are in record `r15_release_1_2_hardening.rst`, and those of release 1.1 in record
`r14_final_run_and_antenna_trials.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Soft-decision throughput (`bench_min_soft_kbps`) | at least 1,990 per ms | 2,000 (CI on d3c582a; flow-9's bench group passes) | flow-9 |
| Bench runs, RTL and gate level | every run passes | 12 of 12 on the RTL, with the fade-and-takeover and search-against-a-fading-reference cases judged against the transmitted bits and the ring run reading all 128 addresses; 24 of 24 on the netlists | flow-9 |
| Line and branch coverage | 90% each | 98.5% lines, 97.3% branches (CI on d3c582a; flow-9's coverage group passes) | flow-9 |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30, 16 of 20 (CI on d3c582a; flow-9's mutants group passes) | flow-9 |
| Setup, slow corner, every mode | no negative slack | +0.175 ns, a register path (combiner `release_tag[4]` into `sum[16]`) | flow-9 |
| Recovery and removal | no negative slack | recovery +0.595 ns, removal +0.331 ns (worst paths in the sign-off command's reports) | flow-9 |
| Hold, every corner, every mode | no negative slack | **fails**: -0.4115 ns at slow, -0.28177 ns at typical, -0.19335 ns at fast in func and bist, 3 of 18,951 endpoints (AGC gain registers into the core_div4 output registers, pending); shift passes (+0.051 ns at fast) | flow-9 |
| Slew and capacitance | Liberty limits | pass in every mode and corner; the 19 pad pins that face the board are judged by their delay tables' range | flow-9 |
| Clock-pin slew at typical, port skew | at most 150 ps, 0.5 ns | pass (flow-9's clocks group, 33 of 33 items); its figures were not read before the stop | flow-9 |
| Slew at every clock tree pin at typical, every mode (specification, section Tree pin slew) | 150 ps at register and SRAM clock pins, clock gate and mux inputs, the divided clock's source buffer and the out_clk pad input; 300 ps at buffer inputs | pass: register 0.129 ns, SRAM 0.040, clock gate input 0.047, mux input 0.064, divider buffer input 0.066, out_clk pad input 0.053, buffer input 0.230 | own checks beside flow-9 |
| Parasitics of every loaded net | extracted and connected | pass at every corner | flow-9 |
| Routing rules | no violation | pass: no short, violation or open | flow-9 |
| Antenna ratio on the final GDS in the kit's deck made stricter (diffusion protects a gate only on the layers through which it already joins the net) | no gate at 200 or over | pass: no gate over 200 (flow-8 had 1 at 201.1, release 1.1 7 up to 257.5) | own checks beside flow-9 |
| Carrier loop latency without contention, every NCO update | at most 12 core cycles | 11 cycles, second interpolants included (13 of them in test=ppm); a strobe waits up to 3 cycles more behind another front end's sample | own checks beside flow-9 |
| Static IR drop at 1.25 times peak, both workloads | 2% per rail | not run on flow-9, because the script reads the sign-off command's report, which had not been written; the sign-off command's own IR group passes | flow-9 |
| Supply EM at 1.25 times peak, both workloads | 60% of the LEF DC limit | not run on flow-9 (it reads the IR check's files) | none |
| Clock root and first-level trunks | twice minimum width | pass: 78 segments on 8 nets at 2.00 times minimum width or more, pin-access tapers widened except the one at the core_clk pad's pin | own checks beside flow-9 |
| Signal routing layers | Metal1 to Metal5 | pass: every wire and via of 84,051 signal and clock nets (the bond pad terminals on TopMetal2 set aside as pad pins) | own checks beside flow-9 |
| BIST and scan shift on the final netlist | pass in simulation | BIST done 18,447.7 ns after bist_en, fail 0 with the kit's model and 1 with the faulty model; scan shift through chains of 2,294 and 3 x 2,295 flops, 9,180 cycles | own checks beside flow-9 on flow-9's netlist |
| No unknown control output after reset (four-state) | none | none in 3,202 checks | own checks beside flow-9 |
| Pinout against the previous part | equal | all 63 pads in order and cell | own checks beside flow-9 |
| Utilization | 52% start, at most 62% | 58.99% | own checks beside flow-9 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | pass | own checks beside flow-9 |
| Spare cells within reach of every row | 220 um Manhattan (specification, section Spare cells) | 98 groups; farthest row point 219.4 um away in the final database | floorplan check (`scripts/check_floorplan.tcl`) on flow-9's final database |
| Die area (outline fixed at RTL freeze) | at most 6,221,000 um2 | 6,220,924 um2 (3,428.64 x 1,814.40 um) | flow-9 |
| DRC with density, LVS | clean | DRC had not ended at the stop; LVS clean | flow-9 |
| Power, functional workload (slow corner) | input to IR and EM | the power group passes; its figure was not read before the stop | flow-9 |
| Hand-off views read back | every pin and port agrees, every port constrained | not run on flow-9 (its `make check-views` comes after the own checks); passed on flow-8 | flow-8 |
| Cell count | about 32,000 (sign-off bar 96,000) | the size group passes; its count was not read before the stop | flow-9 |

## Closing runs

Flow-9 is `make signoff` from a fresh clone of d3c582a in a folder with the locked limits beside it
(8 threads). Before its sign-off step the clone was fast-forwarded to 7bf3c9a, which only drops two
`signoff/pending` rows that trial-10 had shown to pass, so no flow, RTL, constraint or test file
changed during the run (record `r16_reception_fixes_and_release_1_2.rst`).

| Run | Verdict |
|---|---|
| The sign-off command inside flow-9 (`-j 8 --record`) | Not ended at the stop: 27 groups had ended, slack failing and the other 26 passing, with drc still running; no verdict line was written before the stop, and `runs/signoff.csv` is still flow-8's |
| Own checks beside flow-9, on its files | scan shift, BIST (kit and faulty model), four-state, pinout, utilization, clock trunks, routing layers, clock slew, TopMetal2 spacing, loop latency and the stricter antenna deck pass; static IR and supply EM were not run |
| Own checks and the view check inside flow-9 | not ended when this was written |

What flow-9 misses, the one row of `signoff/pending`:

- `simrx:slack`: hold from the AGC gain registers (core_clk) into the output registers on core_div4
  misses by 0.4115 ns at slow, 0.28177 ns at typical and 0.19335 ns at fast, on 3 endpoints in func
  and bist. The tree stage had met this hold with delay cells. The ECO then buffered the gain
  registers' outputs among 239 slow or weak drivers for setup, which took about 0.5 ns off these
  paths, and every later hold repair leaves core_div4 out because a two-corner session mixes its
  latency. The fix, a divided-clock hold repair after the driver repairs of the ECO and in each
  routed session, is not in the flow yet.

Flow-8's four misses (two Metal2 shorts at the core_clk pad, a balance net extracted in two pieces,
the clock-slew check stopping on that net, and one gate at 201.1 in the stricter antenna deck) pass
in flow-9.

Weaknesses found and not failing:

- The timing limit bounds the acquisition windup but does not remove it, and the carrier frequency
  integrator keeps its full range with only the hold on limited samples, because the specification
  states no carrier-offset tolerance. The hold also fires on noise peaks at low SNR.
- A subcarrier whose alignment is wrong and whose own decisions fail stays aligned until it unlocks
  or a later search accepts.
- The bench cases of the two reception faults were tuned to the RTL before the fixes, and the bench
  does not check that the fault scenario is reached once the fixes change the loop's timing. The
  reported stall at N = 8 and the N = 8 takeover runs are not in the bench.
- The spare groups reach every row within 219.4 um in the final database, against the stated 220
  um, because legalization spreads a group by up to about 90 um.
- Mutants that survive the all draw (6, 12 and 29) change no output in any traced run, and 12 is
  logically equivalent. Control mutant 99, new with the combiner change, writes a first tag that is
  read only after a later write, which argues it equivalent without a proof.
- Setup and hold margins move by tens of picoseconds with thread count and edit order, and the
  ECO's setup repairs can undo hold that only a one-corner analysis judges (the miss above).
- Buffer inputs inside the clock tree are held to 300 ps at typical, not the 150 ps of the other
  tree pins, because the routed repairs split slow leaves behind buffers whose input wires are
  judged only once routed.
- DRC notes the recommended rule Pad.fR inside the kit's pad cells, not counted.
- The timing models in the views cover functional mode only.

## Release 1.2

Release 1.2 is not made. Its closing run flow-9 (commit d3c582a) does not sign off, so no release
run was made on flow-9's files.

## Release 1.1

Release 1.1 is commit d77dcb1, and it is the signed-off release. It is supported by run flow-7,
`make signoff` from a fresh clone of d77dcb1 in a folder with the locked limits beside it (181
minutes on 8 threads), and by run release-7, the sign-off command's release run on flow-7's files
from a second fresh clone of d77dcb1 with the locked limits beside it. Its record item compares the
figures with the `runs/signoff.csv` committed at d77dcb1 (record
`r14_final_run_and_antenna_trials.rst`). `make signoff` of a checkout of d77dcb1 builds it again.

| Run | Verdict |
|---|---|
| The sign-off command inside flow-7 (`-j 8 --record`) | `SIGNOFF PASS simrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` |
| Own checks and the view check of flow-7 | all pass: scan shift, BIST (kit and faulty model), four-state, pinout, utilization, clock trunks, routing layers, clock slew (then with no figure to judge), TopMetal2 spacing, static IR, supply EM, loop latency, views |
| release-7, `signoff run signoff/simrx.toml --release -j 6` on flow-7's files | `SIGNOFF PASS simrx: 30 passed; not applicable: frozen, rebuilt, levels, faults` |

Its layout, checked later with the project's newer own checks, fails two of them: the stricter
antenna deck finds 7 gates over 200 (3 over 220, worst 257.5 at an SRAM input), and the clock-slew
check finds 16 tree pins over their figure (worst 0.398 ns at the fade logger's record gate input).
Four `sg13g2_tielo` cells in it drive nothing, and its register map gave the reset values of a
six-subcarrier build.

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
| `make ci` | The test command (about 10 minutes here): model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | The bench under sign-off |
| `make timing` | Synthesis to detailed placement, then setup reports in every mode |
| `make signoff` | The flow to the filled GDS and the views, the whole sign-off command (`signoff run -j 8 --record`, which writes `runs/signoff.csv`), the own checks (`make own-checks`) and the view check (`make check-views`); 90 minutes to the GDS and the views, about 200 minutes in all here on 8 threads (run flow-8) |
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
