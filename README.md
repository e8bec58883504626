# Ibisbill-SIMRX

Ibisbill-SIMRX is the receive baseband chip of a free-space optical link modem. It takes a 10-bit
ADC stream at 100 MSps carrying one bit stream as BPSK at 2 MBd on several subcarriers, mixes each
subcarrier to baseband, recovers carrier and symbol timing for each in one shared loop engine, aligns
the subcarriers in SRAM and combines them, weighted by SNR, into one 4-bit soft-decision stream at
2 Mb/s. It also drives the gain code of the external amplifier. The chip is built in IHP SG13G2 at a
140 MHz core clock as one flat level, `simrx` (top module `simrx_top`, core `simrx_core`), with five
subcarriers, six SRAMs and a pad ring in the previous part's pinout.

![Plan view of the final layout without fill: SRAM rows, standard-cell area, TopMetal1 and TopMetal2 straps, pad ring (run flow-16)](runs/simrx_plan.png)

Release 1.4, commit 683e010, is the signed-off release. Its closing run flow-16, `make signoff` in a
fresh clone whose flow, RTL and constraints equal those of the head, builds the full-size chip from
RTL through scan, clock trees, routing, the ECO sessions, fill and a GDS with pad ring and seal
ring, then runs the whole sign-off command, which gives `SIGNOFF PASS simrx: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`, and the own checks and the view check, which
all pass (`own checks failed: none`, `pass views`). Release run release-16, the sign-off command's
release run on flow-16's files from a fresh clone of 683e010 with the locked limits beside it, gives
`SIGNOFF PASS simrx: 30 passed; not applicable: frozen, rebuilt, levels, faults` (section Release
1.4; record `r22_closing_run_flow16.rst`).

Against release 1.3 it carries three mends, each in the layout of flow-16:

- The carrier loop holds the frequency correction of an unlocked subcarrier without signal
  (Ibisbill-SIMRX specification, sections Loop engine and Loop gains). Release 1.3's correction
  drifts through a fade beyond the carrier loop's pull-in, so that after a fade of about 20 ms a
  subcarrier, or the whole receiver after a beam interruption, does not lock again when the signal
  returns (record `r19_carrier_hold_through_fades.rst`). On the RTL of release 1.4 the cases
  long_fade_one (30 ms) and long_fade_all (20 ms) regain rx_lock 23.1 and 21.4 us after the return
  and decide every bit after it.
- The flow widens the clock trunks' pin access tapers as rectangles that the router reads, checks
  them in a session of their own and routes neighbours again (specification, section Trunk rule;
  record `r20_trunk_taper_widening.rst`), and the ECO repairs slew misses at load pins.
- The power grid stage lays no TopVia2 of the pad links inside the I/O pads. Release 1.3's layout
  breaks the kit's TopVia2 rules TV2.a (cut width 0.9 um) and TV2.b (cut space 1.06 um) in its six vdd
  pads, where its grid stage laid a 7 x 33 TopVia2 array over the pad cell's own (record
  `r21_pad_ring_topvia2.rst`). The sign-off command's drc reads no via cut inside a pad cell, so
  release 1.3's `SIGNOFF PASS` did not show them. On flow-16's final GDS the kit's main, extra and
  recommended rules give no marker in the pad ring beyond those of the kit's cells alone (`make
  check-pad-drc`), and no flow via of any layer lands on or beside a cut inside an SRAM or a pad
  ring cell (`make check-cell-vias`).

Release 1.3 changed the timing loop's acquisition and lock rules (Ibisbill-SIMRX specification,
sections Loop engine and Loop gains), because release 1.2's loop dropped or doubled a symbol in some
lock-ins near the edges of the plus or minus 1,000 ppm tolerance and after fades. A subcarrier now
locks only with its strobes near the symbol centres (a timing metric), with a weight and with no
magnified detector input. Until it locks, its timing integrator takes a quarter of the increment and
none while its lock metric is below the lock-off level, and strobes that sit on the transitions are
moved half a symbol. Both integrators hold on detector inputs above 1.5 times the normalized
amplitude (record `r18_timing_loop_lock_rules.rst`).

Between release 1.1 (commit d77dcb1, run flow-7) and release 1.2, three reception faults of the
RTL were fixed (a timing-loop windup that slipped symbols, a rejected search that took a clean
subcarrier's alignment while the reference faded, and SC_STATUS of absent subcarriers read through
the core), every NCO update was brought within the 12-cycle carrier loop target, and the flow gained
antenna diodes at the SRAM inputs, spare cell groups, a clock tree built to a slew figure at every
tree pin, repair passes on the ECO's routed wires, the fixes of flow-8's routing faults and its
antenna gate, and a divided-clock hold repair after the ECO's driver repairs, which closes flow-9's
hold miss (records `r15_release_1_2_hardening.rst`, `r16_reception_fixes_and_release_1_2.rst` and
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
subcarriers itself, and a strobe that follows a midpoint is issued behind it. Record
`r18_timing_loop_lock_rules.rst` gives the timing loop's acquisition and lock rules, after
simulations showed symbols dropped and doubled within the timing tolerance, and record
`r19_carrier_hold_through_fades.rst` the last, which release 1.4 is the first to hold: the hold of
the frequency correction without signal, after simulations showed lock lost for good after fades of
about 20 ms.

## Targets and results

Every figure below is from run flow-16, `make signoff` in a fresh clone of 383d6a1 (flow, RTL and
constraints as at the head), and its sign-off command, own checks and view check (record
`r22_closing_run_flow16.rst`), unless the row names another run. Release run release-16 reran the
bench, coverage, mutants and gate-level runs with the release commit's configuration. The figures
of flow-11 (release 1.3) are in record `r18_timing_loop_lock_rules.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Soft-decision throughput (`bench_min_soft_kbps`) | at least 1,990 per ms | 2,000 (the bench group passes) | flow-16 |
| Bench runs, RTL and gate level | every run passes | 12 of 12 on the RTL (bench 17 of 17 items), among them the lock-ins at the edges of the timing tolerance, the fade-and-takeover and fade_hold; 24 of 24 on the synthesis and final netlists, each from 4 seeds; fade_hold on both netlists reads the frequency correction 0 before the fade and near its end (model 0), regains rx_lock 27.7 us after the return and decides bits 4,772 to 5,315 with 0 errors | flow-16 |
| Lock again after long fades (RTL; hand-off sheet: a faded subcarrier rejoins, the receiver resumes without the host) | rx_lock and every bit after the return | long_fade_one (one subcarrier, 30 ms): rx_lock 23.1 us after the return, bits 442 to 2,396 with 0 errors; long_fade_all (all five, 20 ms): 21.4 us, bits 408 to 2,363 with 0 errors | `make long-fades` in flow-16's clone |
| Line and branch coverage | 90% each | 98.5% lines, 97.3% branches | flow-16 |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30, 16 of 20 (survivors 6, 12, 29 and 99, 100, 105, 109) | flow-16 |
| Setup, slow corner, every mode | no negative slack | +0.151 ns in func and bist, a register path (`u_core.u_combiner.release_tag[2]_reg` into `u_core.u_combiner.sum[10]_reg`); +17.158 ns in shift | flow-16 |
| Recovery and removal | no negative slack | recovery +0.585 ns at slow, removal +0.262 ns at fast | flow-16 |
| Hold, every corner, every mode | no negative slack | +0.050 ns at fast in every mode (a scan link into a front end's CIC register), +0.082 ns at slow | flow-16 |
| Slew and capacitance | Liberty limits | pass in every mode and corner (electrical 28 of 28 items); the 19 pad pins that face the board are judged by their delay tables' range | flow-16 |
| Clock-pin slew at typical, port skew | at most 150 ps, 0.5 ns | pass (clocks group, 33 of 33 items): clock-pin slew 98.1 ps at typical; port skew at most 0.197 ns in func and bist (core_clk, limit 0.5 ns) and 0.791 ns in shift (limit 1.2 ns) | flow-16 |
| Slew at every clock tree pin at typical, every mode (specification, section Tree pin slew) | 150 ps at register and SRAM clock pins, clock gate and mux inputs, the divided clock's source buffer and the out_clk pad input; 300 ps at buffer inputs | pass (func): register 0.098 ns, SRAM 0.039, clock gate input 0.111, mux input 0.073, divider buffer input 0.068, out_clk pad input 0.053, buffer input 0.255 | flow-16 |
| Parasitics of every loaded net | extracted and connected | pass at every corner | flow-16 |
| Routing rules | no violation | pass: no short, violation or open | flow-16 |
| Antenna ratio on the final GDS in the kit's deck made stricter (diffusion protects a gate only on the layers through which it already joins the net) | no gate at 200 or over | pass: no gate over 200 and no other marker | flow-16 |
| Carrier loop latency without contention, every NCO update | at most 12 core cycles | 11 cycles, second interpolants and swapped strobes included; in case ppm 10 updates waited up to 3 cycles behind other front ends' entries | flow-16 |
| Static IR drop at 1.25 times peak, both workloads | 2% per rail | pass: functional 0.776%, BIST VDD 0.886% and VSS 0.923% (power 73.91 mW functional, 96.87 mW BIST without pads; the drop at 1.25 times peak), the supplies fed at the pads; the command's own figure for the functional workload 0.419% VDD, 0.474% VSS | flow-16 |
| Supply EM at 1.25 times peak, both workloads, every wire and via of both rails and each pad connection | 60% of the LEF DC limit | pass: worst segment at 97.4% of that derated limit, about 58% of the DC limit (a Metal1 rail of functional VSS at (3023.93, 816.48) um); functional VDD 73.5%, BIST VDD 42.6% and VSS 41.1% of the derated limit; TopMetal2 (grid straps and pad links) at most 18.2% and TopVia2 at most 14.3%; pad connection currents 12.6 to 28.2 mA a pad | flow-16 |
| Clock root and first-level trunks | twice minimum width | pass: 71 segments on 8 nets at twice minimum width or more, 1 pad pin access segment at the router's width | flow-16 |
| Signal routing layers | Metal1 to Metal5 | pass: every wire and via of 87,885 signal and clock nets (the bond pad terminals on TopMetal2 set aside as pad pins) | flow-16 |
| BIST and scan shift on the final netlist | pass in simulation | BIST done 18,447.7 ns after bist_en, fail 0 with the kit's model and 1 with the faulty model; scan shift through chains of 2,404 and 3 x 2,405 flops, 9,620 cycles | flow-16 |
| No unknown control output after reset (four-state) | none | none in 3,202 checks | flow-16 |
| Pinout against the previous part | equal | all 63 pads in order and cell | flow-16 |
| Utilization | 52% start, at most 62% | 61.38% | flow-16 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | pass | flow-16 |
| Spare cells within reach of every row | 220 um Manhattan (specification, section Spare cells) | 98 groups; farthest row point 219.4 um away in the final database | spare item of the floorplan check (`scripts/check_floorplan.tcl`) on flow-16's final database |
| Die area (outline fixed at RTL freeze) | at most 6,221,000 um2 | 6,220,924 um2 (3,428.64 x 1,814.40 um) | flow-16 |
| DRC with density, LVS | clean | the kit's main and extra rules hold on flow-16's GDS, inside the pads too: the sign-off command's drc (863 rules, main and extra, with density) passes with 0 markers (811 Pad.fR markers where a bond pad meets its I/O cell noted, not counted) and reads no cut inside the SRAMs and pad cells; the pad ring DRC (main, extra and recommended rules on the pad ring cut out of the GDS) counts 0 markers beyond those of the ring's cells alone, and no flow via lands on or beside a cut inside an SRAM or pad cell; the kit's pad ring cells themselves break three recommended rules (Pad.kR 9,072, Pad.fR 811, Pad.d1R 101 markers), listed as misses below; LVS clean (24 of 24 items) | flow-16 |
| Kit DRC in the pad ring cut out of the GDS, main, extra and recommended rules (`make check-pad-drc`) | no marker beyond those of the ring's cells alone | pass: 0 counted; the cells alone give 9,072 Pad.kR (every TopVia2 of the platform's bond pads under the passivation opening), 811 Pad.fR and 101 Pad.d1R (the kit's I/O cells at their bond pads), misses of the kit's recommended rules by those cells; 20,396 markers at the cut's border not counted (fill shapes and vss step vias that the cut halves, read whole by the sign-off command's drc) | flow-16 |
| Flow vias at cuts inside the SRAMs and pad ring cells (`make check-cell-vias`) | no flow cut on or within its layer's least space of a cell's cut | pass: 0 on Via1 to Via4, TopVia1 and TopVia2 (run from commit d520c98 on flow-16's GDS) | flow-16 |
| Power, functional workload (slow corner) | input to IR and EM | 77.97 mW on the run test=workload (clock tree 22.6 mW, pads 4.06 mW, leakage 0.10 mW) | flow-16 |
| Hand-off views read back | every pin and port agrees, every port constrained | pass: the abstract, 3 models and the netlists agree on 47 pins, and every port of the block is constrained in func | flow-16 |
| Cell count | about 32,000 (sign-off bar 96,000) | 70,579 cells, buffers and ties aside (75,880 from synthesis, 90,150 placed) | flow-16 |

## Closing runs

Flow-16 is `make signoff` in a fresh clone on 8 threads, with a copy of the locked limits beside the
clone. Its synthesis and floorplan ran at 81d54f4 and its later stages at 7a469d5; the clone was
pulled to a0f0671 at detailed routing and to 383d6a1 before its sign-off command, and none of these
commits changes the flow, RTL or constraints after 7a469d5 (383d6a1 removes flow-13's two rows from
`signoff/pending`). A second fresh clone of 383d6a1 ran `make route_detail`, and its netlist and
its databases from the floorplan through detailed routing are byte for byte flow-16's (global
routing's database differs in some bytes; its DEF, route guides and slack are equal), so flow-16's
layout is the one that `make signoff` of a clean checkout gives. The stages from the grid to the
views took about 5 hours 40 minutes, the sign-off command 3 hours 14 minutes (drc 10,152 s, beside
other runs), and the own checks and view check 41 minutes after it (record
`r22_closing_run_flow16.rst`).

| Run | Verdict |
|---|---|
| The sign-off command inside flow-16 (`-j 8 --record`) | `SIGNOFF PASS simrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` (lock passes) |
| Own checks and the view check inside flow-16 (`make own-checks`, `make check-views`, after the command) | `own checks failed: none` (scan shift, BIST with the kit's and the faulty model, four-state, pinout, utilization, clock trunks, routing layers, clock slew, TopMetal2 spacing, static IR, supply EM, loop latency, the stricter antenna deck and the pad ring DRC), and `pass views: the abstract, 3 models and the netlists agree on 47 pins, and every port of the block is constrained in func` |
| `make check-cell-vias` from commit d520c98 on flow-16's GDS (not among flow-16's own checks, which are those of 383d6a1) | `pass cell_vias: no flow cut of Via1, Via2, Via3, Via4, TopVia1, TopVia2 within its least space of a cut inside the SRAMs and pad ring cells` |
| `make long-fades` in flow-16's clone | `long_fade_sim: PASS in 273 s` |

No ECO script or metal patch was written for flow-12 to flow-16, so none is left in the tree.

Weaknesses found and not failing:

- Lock-on waits until the strobes lie near the symbol centres: up to 212 us after reset in the
  model's 420 lock-ins (median 48 us), later than before. Data with few transitions lock later
  still, since the timing metric scales with the transition rate, and the specification states no
  line coding.
- The proportional term's hold range of about 1,650 ppm is the sinusoidal S-curve's estimate. The
  largest distance of the integrator from the transmitter's rate in the model runs is 1,444 ppm,
  about 12% below it, and no proof bounds that distance.
- The holds on detector inputs above 383 also fire on noise peaks at low SNR, which slows both
  integrators there. The carrier frequency integrator keeps its full range, because the
  specification states no carrier-offset tolerance.
- The lock-in and takeover cases reach the reported slip on release 1.2's RTL only at the 13 idle
  samples that the front ends take at their place in the chained runs. Moving them can lose that
  demonstration. In takeover, release 1.2's slip comes 24 us before the stream ends. Control mutant
  93 is caught with 5 bit errors.
- The bench cases of the earlier reception faults (reference_fade, search_fade) were tuned to the
  RTL before those fixes, and the bench does not check that their scenario is still reached now
  that lock-on comes later. The reported stall at N = 8 and N = 8 runs are not in the bench.
- A subcarrier whose alignment is wrong and whose own decisions fail stays aligned until it unlocks
  or a later search accepts.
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
  database they fail (61.4% against the 52% start, and the scan_in ports drive delay cells, not scan
  flops), so only its spare item is read there.
- Supply EM passes with a thin margin: the worst segment, a Metal1 rail of functional VSS at
  (3023.93, 816.48) um, carries 97.4% of the derated limit (flow-11: 85.0%). Utilization, 61.38%,
  lies 0.62 points under its bar of 62%.
- DRC notes the recommended rule Pad.fR inside the kit's pad cells, not counted.
- The pad ring's own cells break three of the kit's recommended rules, which the pad ring DRC sets
  aside as theirs: Pad.kR (no TopVia2 under a passivation opening) on all 9,072 TopVia2 cuts of the
  63 bond pads (the flow platform's bondpad_70x70), Pad.fR (811 markers) and Pad.d1R (101, pad
  opening 11.2 um from Activ) where the kit's I/O cells meet their bond pads (flow-16's final GDS,
  and runs pad-pdn-81d54f4 and pad-pdn-7a469d5). They are misses of the layout against those rules.
  The cells alone are cut out in their places in the ring, so a marker that only their abutment
  gives is set aside too; no pad ring cell was checked alone, outside the ring.
- The sign-off command runs the kit's extra rules (sg13g2_maximal) on the whole chip, but inside the
  pad cells only the pad ring DRC reads them. The pad ring DRC counts no marker within 1 um of its
  cut's border, nor one that falls on the same place and rule as a marker of the ring's cells alone.
  On flow-16's GDS 20,396 markers lie at the border: 20,186 fill rules on fill shapes that the cut
  halves and 210 TopVia2 markers of the west and east vss step vias, places that the sign-off
  command's drc reads whole and passes.
- Inside the SRAMs only the flow vias' distance to the cells' cuts is checked (`make
  check-cell-vias`); the sign-off command checks spacing and shorts of the flow's metal to theirs.
  The check's distance uses the cells' cuts grown with corners cut at 45 degrees, not the deck's
  Euclidean space. scripts/check_cell_vias.py repeats six lines of scripts/check_pad_drc.py that
  read the GDS and its top cell.
- Flow-16's stages up to detailed routing were shown equal to those of a clean checkout by a second
  run; its ECO, finish and views stages were not run twice.
- The timing models in the views cover functional mode only.

## Release 1.4

Release 1.4 is commit 683e010, and it is the signed-off release. It differs from 383d6a1, the
commit of closing run flow-16's sign-off command, in documents, in `runs/signoff.csv`, which holds
flow-16's figures, and in the own check `make check-cell-vias` (d520c98), which ran on flow-16's GDS
beside its own checks. None of these changes the RTL, flow or constraints, so `make signoff` of a
checkout of 683e010 builds flow-16's layout again. It is supported by flow-16 (sections Targets and
results, Closing runs) and by run release-16, the sign-off command's release run on flow-16's files
from a fresh clone of 683e010 with the locked limits beside it, which reran the bench, coverage,
mutants and gate-level runs (73 minutes, beside flow-16's own checks and the CI run). Its record
item compares the figures with the committed `runs/signoff.csv`. The commits after 683e010 change
only documents, run records and the layout pictures.

| Run | Verdict |
|---|---|
| The sign-off command inside flow-16 (`-j 8 --record`) | `SIGNOFF PASS simrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` |
| Own checks and the view check of flow-16 | all pass: scan shift, BIST (kit and faulty model), four-state, pinout, utilization, clock trunks, routing layers, clock slew, TopMetal2 spacing, static IR, supply EM, loop latency, stricter antenna deck, pad ring DRC, views; and the flow vias at cell cuts from d520c98 |
| release-16, `signoff run signoff/simrx.toml --release -j 6 -D flow=<flow-16's build/flow>` | `SIGNOFF PASS simrx: 30 passed; not applicable: frozen, rebuilt, levels, faults` (lock and record pass; drc without the kit's extra rules, which a release of over 10,000 cells leaves out) |

A release run of over 10,000 cells leaves the kit's extra DRC rules out; flow-16's own sign-off
command ran them.

## Release 1.3

Release 1.3 is commit 6e6ba52; it was the signed-off release until release 1.4. Its layout loses
lock for good after a fade of about 20 ms and breaks TV2.a and TV2.b in its six vdd pads (section
Ibisbill-SIMRX above). It differs from dc5903e, the commit of closing run flow-11, in the bench (the lock-in, takeover, search_queue and pilot cases), the scan
shift testbench, documents and `runs/signoff.csv`, which holds flow-11's figures. None of these
changes the RTL, flow or constraints, so `make signoff` of a checkout of 6e6ba52 builds flow-11's
layout again. It is supported by flow-11 (record `r18_timing_loop_lock_rules.rst`) and by run
release-11, the sign-off command's release run on flow-11's files from a fresh clone of 6e6ba52 with
the locked limits beside it, which reran the bench, coverage, mutants and gate-level runs with the
release commit's bench (36 minutes). Its record item compares the figures with the committed
`runs/signoff.csv`.

| Run | Verdict |
|---|---|
| The sign-off command inside flow-11 (`-j 8 --record`) | `SIGNOFF PASS simrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` |
| Own checks and the view check of flow-11 | all pass, scan shift with the testbench of 484c909 (record `r18_timing_loop_lock_rules.rst`) |
| release-11, `signoff run signoff/simrx.toml --release -j 6 -D flow=<flow-11's build/flow>` | `SIGNOFF PASS simrx: 30 passed; not applicable: frozen, rebuilt, levels, faults` |

Against release 1.2 it carries the timing loop's new acquisition and lock rules. The commits from
6e6ba52 to b599e48 changed only run records and documents, and in b599e48 the bench's code, which generates
every case folder byte for byte as before and passes 17 of 17 items (CI on b599e48: 4 passed).

## Release 1.2

Release 1.2 is commit 2b6ef7a; it was the signed-off release until release 1.3. It differs from db27341, the
commit of closing run flow-10, only in `runs/signoff.csv`, which holds flow-10's figures. It is
supported by flow-10 (record `r17_closing_run_flow10.rst`) and by run release-10, the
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
tree pin within its slew figure (release 1.1 had 16 over). Its timing loop drops or doubles a symbol
in some lock-ins near the edges of the timing tolerance and after fades (record
`r18_timing_loop_lock_rules.rst`).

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
| `make ci` | The test command (32 minutes here in the CI of 683e010, run beside a sign-off release run): model tests, `signoff run --only lock,design,bench,coverage,mutants`, the long fades, the event comparison, the flow through global placement with the floorplan and scan check, the taper test, and `signoff run --early` on the placed database |
| `make bench` | The bench under sign-off |
| `make long-fades` | The 30 ms fade of one subcarrier and the 20 ms fade of all five on the RTL (cases long_fade_one and long_fade_all, outside the sign-off bench for their length; about 2.5 minutes) |
| `make test-taper` | The flow's step that widens the clock trunks' pin access tapers, on a small routed block with another net's wire beside a taper: it must stop on the marker without repair rounds, leave none with them, and leave the taper at the router's width where the neighbour is laid back after every route (about 14 seconds) |
| `make event-compare` | The loop engine's symbol events and NCO updates in the RTL against the reference model on the workload, ppm and subset cases |
| `make timing` | Synthesis to detailed placement, then setup reports in every mode |
| `make signoff` | The flow to the filled GDS and the views, the whole sign-off command (`signoff run -j 8 --record`, which writes `runs/signoff.csv`), the own checks (`make own-checks`) and the view check (`make check-views`); 3 hours 21 minutes to the GDS and the views, 5 hours 26 minutes in all here on 8 threads (run flow-10) |
| `make own-checks` | The project's own scripts on the last sign-off run's netlist, parasitics and currents, with the stricter antenna check on the final GDS (`make check-antenna-strict`, 23 to 43 minutes here) in the background beside them and the pad ring DRC (`make check-pad-drc`), and the flow vias at cell cuts (`make check-cell-vias`) |
| `make check-pad-drc`, `make check-pad-drc-bad` | The kit's main and extra DRC rules on the pad ring cut out of the final GDS, markers that the ring's cells give alone set aside; and the same on a copy with a TopVia2 cut too small and one too close inside a vdd pad, where it must fail on TV2.a and TV2.b |
| `make check-cell-vias`, `make check-cell-vias-bad` | Every flow via cut of Via1 to TopVia2 against the cuts of the same layer inside the SRAMs and pad ring cells, over the whole final GDS (overlap, touch or less than the layer's least space fails; about a minute, one of the own checks); and the same on the copy of `make check-pad-drc-bad`, where it must fail on TopVia2 alone |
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
