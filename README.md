# Ibisbill-SIMRX

Ibisbill-SIMRX is the receive baseband chip of a free-space optical link modem. It takes a 10-bit
ADC stream at 100 MSps carrying one bit stream as BPSK at 2 MBd on several subcarriers, mixes each
subcarrier to baseband, recovers carrier and symbol timing for each in one shared loop engine, aligns
the subcarriers in SRAM and combines them, weighted by SNR, into one 4-bit soft-decision stream at
2 Mb/s. It also drives the gain code of the external amplifier. The chip is built in IHP SG13G2 at a
140 MHz core clock as one flat level, `simrx` (top module `simrx_top`, core `simrx_core`), with five
subcarriers, six SRAMs and a pad ring in the previous part's pinout.

![Plan view of the final layout without fill: SRAM rows, standard-cell area, TopMetal1 and TopMetal2 straps, pad ring (run flow-8)](runs/simrx_plan.png)

Release 1.1, commit d77dcb1, is signed off: its closing run flow-7 gives `SIGNOFF PASS simrx: 29
passed` and every own check passes (section Release 1.1). Since then the RTL has had three reception
faults fixed and the second interpolants brought within the 12-cycle carrier loop target (record
`r16_reception_fixes_and_release_1_2.rst`), and the flow has gained antenna diodes at the SRAM
inputs, spare cell groups, a clock tree built to a slew figure at every tree pin, repair passes on
the ECO's routed wires, and the fixes of flow-8's two routing faults and its antenna gate. Closing
run flow-9 of this RTL and flow (commit d3c582a) has not finished, so the figures below are still
those of flow-8, on the RTL before the fixes, unless a row says otherwise.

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

Every figure below is from run flow-8, `make signoff` from a fresh clone of commit 4348c1f, and its
sign-off command and own checks (record `r15_release_1_2_hardening.rst`), unless the row names
another run. The figures of release 1.1 are in record `r14_final_run_and_antenna_trials.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Soft-decision throughput (`bench_min_soft_kbps`) | at least 1,990 per ms | 2,000 | flow-8 |
| Bench runs, RTL and gate level | every run passes | 12 of 12 on the RTL, the ring run reading all 128 register addresses against the specification's reset values; 24 of 24 on the netlists | flow-8 |
| Line and branch coverage | 90% each | 98.2% lines, 97.0% branches | flow-8 |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30, 16 of 20 | flow-8 |
| Setup, slow corner, every mode | no negative slack | +0.154 ns, a register path (loop engine `stage_index[24]` into `s2_difference_i[4]`) | flow-8 |
| Recovery and removal | no negative slack | recovery +0.650 ns, removal +0.329 ns (worst paths in the sign-off command's reports) | flow-8 |
| Hold, both corners, every mode | no negative slack | +0.053 ns at fast, +0.250 ns at slow (func, bist and shift) | flow-8 |
| Slew and capacitance | Liberty limits | pass in every mode and corner; the 19 pad pins that face the board are judged by their delay tables' range | flow-8 |
| Clock-pin slew at typical, port skew | at most 150 ps, 0.5 ns | 119.1 ps at worst on 9,362 clock pins (spare flops included); core_clk port skew 0.100 ns | flow-8 |
| Slew at every clock tree pin at typical, every mode (specification, section Tree pin slew) | 150 ps at register and SRAM clock pins, clock gate and mux inputs, the divided clock's source buffer and the out_clk pad input; 300 ps at buffer inputs | **not met as a check**: every judged pin is within its figure (register 0.119 ns, clock gate input 0.053, buffer input 0.257, mux input 0.135, divider buffer input 0.065), but every session fails on `clock_balance_0_net`, which has no connected parasitics (pending) | own checks of flow-8 |
| Parasitics of every loaded net | extracted and connected | **fails**: `clock_balance_0_net` extracted in two pieces (pending) | flow-8 |
| Routing rules | no violation | **fails**: 2 Metal2 shorts between the core_clk root and its pad (pending) | flow-8 |
| Antenna ratio on the final GDS in the kit's deck made stricter (diffusion protects a gate only on the layers through which it already joins the net) | no gate at 200 or over | **fails**: 1 gate at 201.1 (a clock gate's enable input), none over 220, no SRAM gate (pending); release 1.1 had 7 over 200, worst 257.5 | own checks of flow-8 |
| Carrier loop latency without contention, every NCO update | at most 12 core cycles | 11 cycles (second interpolants included; a strobe waits up to 3 cycles more behind another front end's sample) | `make check-loop-latency` on commit d3c582a's RTL |
| Static IR drop at 1.25 times peak, both workloads | 2% per rail | BIST is the peak (96.2 mW against 73.2 mW functional, pads left out); at 1.25 times it VDD 0.714% and VSS 0.799%, functional 0.804% | own checks of flow-8 |
| Supply EM at 1.25 times peak, both workloads | 60% of the LEF DC limit | worst 84.3% of the derated limit (functional workload scaled to 1.25 times the BIST peak, VSS); BIST 54.4% | own checks of flow-8 on the sign-off command's currents |
| Clock root and first-level trunks | twice minimum width | pass: 43 segments on 7 nets, all at 2.00 times minimum width or more, pin-access tapers widened | own checks of flow-8 |
| Signal routing layers | Metal1 to Metal5 | pass: every wire and via of 83,536 signal and clock nets (the bond pad terminals on TopMetal2 set aside as pad pins) | own checks of flow-8 |
| BIST and scan shift on the final netlist | pass in simulation | BIST done 18,447.7 ns after bist_en, fail 0 with the kit's model and 1 with the faulty model; scan shift through chains of 2,290 and 3 x 2,291 flops, 9,164 cycles | own checks of flow-8 on flow-8's netlist |
| No unknown control output after reset (four-state) | none | none in 3,202 checks | own checks of flow-8 |
| Pinout against the previous part | equal | all 63 pads in order and cell | own checks of flow-8 |
| Utilization | 52% start, at most 62% | 58.75% | own checks of flow-8 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | pass | own checks of flow-8 |
| Spare cells within reach of every row | 220 um Manhattan (specification, section Spare cells) | 98 groups; farthest row point 213.0 um away after global placement and 219.4 um in the final database | floorplan check (`scripts/check_floorplan.tcl`) on flow-8's databases |
| Die area (outline fixed at RTL freeze) | at most 6,221,000 um2 | 6,220,924 um2 (3,428.64 x 1,814.40 um) | flow-8 |
| DRC with density, LVS | clean | DRC counts no marker (811 Pad.fR markers inside the pad cells noted, not counted); LVS clean | flow-8 |
| Power, functional workload (slow corner) | input to IR and EM | 77.1 mW (73.2 mW without pads) | flow-8 |
| Hand-off views read back | every pin and port agrees, every port constrained | pass: 47 pins agree between the abstract, 3 models and the netlists, every port constrained in func | `make check-views` inside flow-8 |
| Cell count | about 32,000 (sign-off bar 96,000) | 72,442 at synthesis; 67,514 as sign-off counts them, buffers and ties aside | flow-8 |

## Closing runs

Flow-8 is `make signoff` from a fresh clone of 4348c1f in a folder with the locked limits beside
it, with no file of the clone changed during the run (8 threads; 90 minutes to the filled GDS and
the views, 80 for the sign-off command, record `r15_release_1_2_hardening.rst`).

| Run | Verdict |
|---|---|
| The sign-off command inside flow-8 (`-j 8 --record`) | `SIGNOFF FAIL simrx (not signed off): 27 passed; failed: routing, parasitics; not applicable: frozen, rebuilt, levels, faults, record` |
| Own checks and the view check of flow-8 | `own checks failed: check-clock-slew check-antenna-strict`; scan shift, BIST (kit and faulty model), four-state, pinout, utilization, clock trunks, routing layers, TopMetal2 spacing, static IR, supply EM, loop latency and the view check pass |

What flow-8 misses, each a row of `signoff/pending`:

- `simrx:routing`: two Metal2 shorts between the core_clk root and the core_clk pad. The root now
  ends on a buffer beside the pad and enters the pad's p2c pin from below, and the flow widens the
  router's pin-access taper there to the trunk rule, which overlaps the pad's own Metal2 beside the
  pin. Both short points lie inside the widened path and outside the router's taper.
- `simrx:parasitics`: `clock_balance_0_net`, 2.4 um between two abutting buffers at the head of the
  ungated tree, is extracted in two unconnected pieces. The net is made only of pin-access tapers
  and the flow's trunk-rule paths over them. LVS passes.
- `clock_slew` (own check): every session stops on that net. Every judged tree pin is within its
  figure.
- `antenna_strict` (own check): one gate at 201.1, a clock gate's enable input on a long net that
  the router's own check passes narrowly. The six SRAM input gates of release 1.1 are gone.

The flow now leaves a taper within 5 um of a pad pin at the router's width, places each balance
buffer halfway between the tree head and its driver, and puts a diode at every gate that the router
reads over 90% of the antenna limit after each ECO routing. Trial trial-10 of these changes passes
the sign-off command's routing and parasitics groups and the own clock-slew, trunk and stricter
antenna checks (record `r16_reception_fixes_and_release_1_2.rst`).

Weaknesses found and not failing:

- The spare groups reach every row within 219.4 um in flow-8's final database, against the stated
  220 um, because legalization spreads a group by up to about 90 um.
- Mutants that survive the all draw (6, 12 and 29) change no output in any traced run; 12 is
  logically equivalent.
- Setup margin is +0.154 ns at the slow corner and hold +0.053 ns at the fast corner, and the ECO's
  results move by tens of picoseconds with thread count and edit order. The routed repair passes
  took trial-8 from -0.029 ns and -0.087 ns back to +0.103 ns and +0.055 ns, and flow-8 from
  +0.096 ns and -0.020 ns to +0.154 ns and +0.051 ns.
- Supply EM is 84.3% of the derated limit, 3 points above flow-7 with the new clock buffers, and the
  EM check leaves the links inside cell, macro and bond pad pins unjudged.
- Buffer inputs inside the clock tree are held to 300 ps at typical, not the 150 ps of the other
  tree pins, because the routed repairs split slow leaves behind buffers whose input wires are
  judged only once routed (worst 0.257 ns in flow-8).
- DRC notes 811 markers of the recommended rule Pad.fR inside the kit's pad cells, not counted.
- The timing models in the views cover functional mode only.

## Release 1.2

Release 1.2 is not made. Its flow (commit 4348c1f) does not sign off in its closing run flow-8
(section Closing runs), so no release run was made on flow-8's files.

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
