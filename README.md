# Ibisbill-SIMRX

Ibisbill-SIMRX is the receive baseband chip of a free-space optical link modem. It takes a 10-bit
ADC stream at 100 MSps carrying one bit stream as BPSK at 2 MBd on several subcarriers, mixes each
subcarrier to baseband, recovers carrier and symbol timing for each in one shared loop engine, aligns
the subcarriers in SRAM and combines them, weighted by SNR, into one 4-bit soft-decision stream at
2 Mb/s. It also drives the gain code of the external amplifier. The chip is built in IHP SG13G2 at a
140 MHz core clock as one flat level, `simrx` (top module `simrx_top`, core `simrx_core`), with five
subcarriers, six SRAMs and a pad ring in the previous part's pinout.

![Plan view of the final layout without fill: SRAM rows, standard-cell area, TopMetal1 and TopMetal2 straps, pad ring (run flow-10)](runs/simrx_plan.png)

Release 1.2, commit 2b6ef7a, is the signed-off release. Its closing run flow-10, `make signoff`
from a fresh clone of commit db27341, builds the full-size chip from RTL through scan, clock trees,
routing, the ECO sessions, fill and a GDS with pad ring and seal ring, then runs the whole sign-off
command, which gives `SIGNOFF PASS simrx: 28 passed; not applicable: lock, frozen, rebuilt, levels,
faults, record` (no locked limits lay beside that clone). Every own check passes on flow-10's files
(section Closing runs), and release run release-10, with the locked limits beside its clone, gives
`SIGNOFF PASS simrx: 30 passed; not applicable: frozen, rebuilt, levels, faults` (section Release
1.2).

After release 1.2 the timing loop's acquisition and lock rules changed in the RTL (specification,
sections Loop engine and Loop gains): the loop locks only with its strobes near the symbol centres,
acquires at a quarter of the integral gain, moves strobes that sit on the transitions by half a
symbol, and holds both integrators on detector inputs above 1.5 times the normalized amplitude. That
RTL has no closing run yet, so the layout figures below are still those of release 1.2's RTL.

Since release 1.1 (commit d77dcb1, run flow-7), three reception faults of the RTL have been fixed (a
timing-loop windup that slipped symbols, a rejected search that took a clean subcarrier's alignment
while the reference faded, and SC_STATUS of absent subcarriers read through the core), every NCO
update has been brought within the 12-cycle carrier loop target, and the flow has gained antenna
diodes at the SRAM inputs, spare cell groups, a clock tree built to a slew figure at every tree pin,
repair passes on the ECO's routed wires, the fixes of flow-8's routing faults and its antenna gate,
and a divided-clock hold repair after the ECO's driver repairs, which closes flow-9's hold miss
(records `r15_release_1_2_hardening.rst`, `r16_reception_fixes_and_release_1_2.rst` and
`r17_closing_run_flow10.rst`).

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

Every figure below is from run flow-10, `make signoff` from a fresh clone of commit db27341, and its
sign-off command (record `r17_closing_run_flow10.rst`), unless the row names another run. The own
checks marked "beside flow-10" are the project's scripts run on flow-10's final database, GDS,
netlist, parasitics and currents from a second clone of the same commit while flow-10's sign-off
command ran; flow-10's own `make own-checks` and `make check-views` ran after it. The figures of
flow-9 are in record `r16_reception_fixes_and_release_1_2.rst`, and those of release 1.1 in record
`r14_final_run_and_antenna_trials.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Soft-decision throughput (`bench_min_soft_kbps`) | at least 1,990 per ms | 2,000 (flow-10's bench group passes) | flow-10 |
| Bench runs, RTL and gate level | every run passes | 12 of 12 on the RTL (bench 17 of 17 items), with the fade-and-takeover and search-against-a-fading-reference cases judged against the transmitted bits and the ring run reading all 128 addresses; 24 of 24 on the netlists | flow-10 |
| Line and branch coverage | 90% each | 98.5% lines, 97.3% branches | flow-10 |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30, 16 of 20 (survivors 6, 12, 29 and 99, 100, 105, 109) | flow-10 |
| Setup, slow corner, every mode | no negative slack | +0.159 ns, a register path (`u_reg_ring.u_core_side.config_loaded` into the loop engine's `stage_early`) | flow-10 |
| Recovery and removal | no negative slack | recovery +0.589 ns at slow, removal +0.330 ns at fast | flow-10 |
| Hold, every corner, every mode | no negative slack | +0.051 ns at fast in func, bist and shift (a scan link into the loop engine's state row); the AGC gain paths into the core_div4 output registers, which failed flow-9, read +0.289 ns at slow | flow-10 |
| Slew and capacitance | Liberty limits | pass in every mode and corner (electrical 28 of 28 items); the 19 pad pins that face the board are judged by their delay tables' range | flow-10 |
| Clock-pin slew at typical, port skew | at most 150 ps, 0.5 ns | pass (clocks group, 33 of 33 items): clock-pin slew 129.6 ps at typical; port skew at most 0.137 ns in func and bist (ring_clk, limit 1.5 ns; core_clk 0.123 ns, limit 0.5 ns) and 0.734 ns in shift (limit 1.2 ns) | flow-10 |
| Slew at every clock tree pin at typical, every mode (specification, section Tree pin slew) | 150 ps at register and SRAM clock pins, clock gate and mux inputs, the divided clock's source buffer and the out_clk pad input; 300 ps at buffer inputs | pass: register 0.130 ns, SRAM 0.040, clock gate input 0.047, mux input 0.063, divider buffer input 0.066, out_clk pad input 0.053, buffer input 0.233 | own checks beside flow-10 |
| Parasitics of every loaded net | extracted and connected | pass at every corner | flow-10 |
| Routing rules | no violation | pass: no short, violation or open | flow-10 |
| Antenna ratio on the final GDS in the kit's deck made stricter (diffusion protects a gate only on the layers through which it already joins the net) | no gate at 200 or over | pass: no gate over 200 (release 1.1 had 7, up to 257.5) | own checks beside flow-10 |
| Carrier loop latency without contention, every NCO update | at most 12 core cycles | 11 cycles, second interpolants included; a strobe waits up to 3 cycles more behind another front end's sample | own checks beside flow-10 |
| Static IR drop at 1.25 times peak, both workloads | 2% per rail | pass: functional 0.778%, BIST VDD 0.831% and VSS 0.841% (power 73.28 mW functional, 96.22 mW BIST, at 1.25 times peak) | flow-10 |
| Supply EM at 1.25 times peak, both workloads | 60% of the LEF DC limit | pass: worst segment at 86.5% of that derated limit, about 52% of the DC limit (functional VSS; functional VDD 61.7%, BIST VDD 40.1% and VSS 35.9% of the derated limit) | flow-10 |
| Clock root and first-level trunks | twice minimum width | pass: 72 segments on 8 nets at 2.00 times minimum width or more, pin-access tapers widened except the one at the core_clk pad's pin | own checks beside flow-10 |
| Signal routing layers | Metal1 to Metal5 | pass: every wire and via of 84,069 signal and clock nets (the bond pad terminals on TopMetal2 set aside as pad pins) | own checks beside flow-10 |
| BIST and scan shift on the final netlist | pass in simulation | BIST done 18,447.7 ns after bist_en, fail 0 with the kit's model and 1 with the faulty model; scan shift through chains of 2,294 and 3 x 2,295 flops, 9,180 cycles | own checks beside flow-10 on flow-10's netlist |
| No unknown control output after reset (four-state) | none | none in 3,202 checks | own checks beside flow-10 |
| Pinout against the previous part | equal | all 63 pads in order and cell | own checks beside flow-10 |
| Utilization | 52% start, at most 62% | 59.00% | own checks beside flow-10 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | pass | own checks beside flow-10 |
| Spare cells within reach of every row | 220 um Manhattan (specification, section Spare cells) | 98 groups; farthest row point 219.4 um away in the final database | spare item of the floorplan check (`scripts/check_floorplan.tcl`) on flow-10's final database |
| Die area (outline fixed at RTL freeze) | at most 6,221,000 um2 | 6,220,924 um2 (3,428.64 x 1,814.40 um) | flow-10 |
| DRC with density, LVS | clean | DRC clean (3 of 3 items, 863 KLayout rules with density; 811 Pad.fR markers inside the kit's pad cells not counted); LVS clean (24 of 24 items) | flow-10 |
| Power, functional workload (slow corner) | input to IR and EM | 77.25 mW on the run test=workload (clock tree 22.4 mW, leakage 0.09 mW) | flow-10 |
| Hand-off views read back | every pin and port agrees, every port constrained | pass: the abstract, 3 models and the netlists agree on 47 pins, and every port of the block is constrained in func | flow-10 |
| Cell count | about 32,000 (sign-off bar 96,000) | 68,080 cells, buffers and ties aside (73,169 from synthesis, 86,292 placed) | flow-10 |

## Closing runs

Flow-10 is `make signoff` from a fresh clone of db27341 (8 threads). Its folder had no copy of the
locked limits beside it, so its sign-off command could not compare `signoff/simrx.limits.toml`
with them and gives lock as not applicable; release run release-10, with the locked limits beside
its clone, compared them on the same files (section Release 1.2). Flow-10 took 3 hours 18 minutes
from synthesis to the filled GDS, 3 minutes for the views, 96 minutes for the sign-off command and
30 minutes for its own checks and view check after it (record `r17_closing_run_flow10.rst`).

| Run | Verdict |
|---|---|
| The sign-off command inside flow-10 (`-j 8 --record`) | `SIGNOFF PASS simrx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record` |
| Own checks beside flow-10, on its files | scan shift, BIST (kit and faulty model), four-state, pinout, utilization, clock trunks, routing layers, clock slew, TopMetal2 spacing, loop latency and the stricter antenna deck pass; static IR and supply EM need the command's report and ran inside flow-10 |
| Own checks and the view check inside flow-10 (`make own-checks`, `make check-views`, after the command) | `own checks failed: none` (the scripts above again, with static IR and supply EM), and `pass views: the abstract, 3 models and the netlists agree on 47 pins, and every port of the block is constrained in func`; `make signoff` exited 0 |

Flow-9's one miss, hold from the AGC gain registers into the output registers on core_div4 (up to
-0.4115 ns at slow), passes in flow-10 at +0.289 ns: the ECO repairs divided-clock hold again after
its driver repairs (19 delay cells) and in each routed session, with the core_div4 hold exception
lifted for that search alone. `signoff/pending` is absent.

Weaknesses found and not failing:

- The timing limit bounds the acquisition windup but does not remove it, and the carrier frequency
  integrator keeps its full range with only the hold on limited samples, because the specification
  states no carrier-offset tolerance. The hold also fires on noise peaks at low SNR, and in case
  relock the bench's mid-run weight window no longer holds a weight of subcarrier 0.
- A subcarrier whose alignment is wrong and whose own decisions fail stays aligned until it unlocks
  or a later search accepts.
- The bench cases of the two reception faults were tuned to the RTL before the fixes, and the bench
  does not check that the fault scenario is reached once the fixes change the loop's timing. The
  reported stall at N = 8 and the N = 8 takeover runs are not in the bench.
- The spare groups reach every row within 219.4 um in the final database, against the stated 220
  um, because legalization spreads a group by up to about 90 um.
- Mutants that survive the all draw (6, 12 and 29) change no output in any traced run, and 12 is
  logically equivalent. Control mutant 99 writes a first tag that is read only after a later write,
  which argues it equivalent without a proof. Control mutants 100, 105 and 109 survive as before.
- Setup and hold margins move by tens of picoseconds with thread count and edit order. The flow
  judges hold into core_div4 at the slow corner only, with both corners loaded, and the sign-off
  command's fast-corner figure for those paths is not read back into the flow.
- Buffer inputs inside the clock tree are held to 300 ps at typical, not the 150 ps of the other
  tree pins, because the routed repairs split slow leaves behind buffers whose input wires are
  judged only once routed.
- The floorplan check's utilization and scan items judge the placement database; on the final
  database they fail (59.0% against the 52% start, and the scan_in ports drive delay cells, not scan
  flops), so only its spare item is read there.
- DRC notes the recommended rule Pad.fR inside the kit's pad cells, not counted.
- The timing models in the views cover functional mode only.

## Release 1.2

Release 1.2 is commit 2b6ef7a, and it is the signed-off release. It differs from db27341, the
commit of closing run flow-10, only in `runs/signoff.csv`, which holds flow-10's figures. It is
supported by flow-10 (sections Targets and results, Closing runs) and by run release-10, the
sign-off command's release run on flow-10's files from a second fresh clone of 2b6ef7a with the
locked limits beside it, started when flow-10's sign-off command had ended and beside flow-10's own
checks (43 minutes, record `r17_closing_run_flow10.rst`). Its record item compares the figures with
the committed `runs/signoff.csv`. `make signoff` of a checkout of 2b6ef7a builds it again.

| Run | Verdict |
|---|---|
| The sign-off command inside flow-10 (`-j 8 --record`) | `SIGNOFF PASS simrx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record` (no locked limits beside its clone) |
| Own checks and the view check of flow-10 | all pass: scan shift, BIST (kit and faulty model), four-state, pinout, utilization, clock trunks, routing layers, clock slew, TopMetal2 spacing, static IR, supply EM, loop latency, stricter antenna deck, views |
| release-10, `signoff run signoff/simrx.toml --release -j 6 -D flow=<flow-10's build/flow>` | `SIGNOFF PASS simrx: 30 passed; not applicable: frozen, rebuilt, levels, faults` (lock and record pass) |

Against release 1.1 it carries the three reception fixes, the loop latency within 11 cycles for
every NCO update, no gate over 200 in the stricter antenna deck (release 1.1 had 7) and every clock
tree pin within its slew figure (release 1.1 had 16 over). Commits after 2b6ef7a change only run
records and documents.

## Release 1.1

Release 1.1 is commit d77dcb1; it was the signed-off release until release 1.2. It is supported by run flow-7,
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
| `make signoff` | The flow to the filled GDS and the views, the whole sign-off command (`signoff run -j 8 --record`, which writes `runs/signoff.csv`), the own checks (`make own-checks`) and the view check (`make check-views`); 3 hours 21 minutes to the GDS and the views, 5 hours 26 minutes in all here on 8 threads (run flow-10) |
| `make own-checks` | The project's own scripts on the last sign-off run's netlist, parasitics and currents, with the stricter antenna check on the final GDS (`make check-antenna-strict`, 23 to 43 minutes here) in the background beside them |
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
