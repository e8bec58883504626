Closing run and release 1.0
===========================

This record covers the whole sign-off of trial-3, which found the last three faults, and run
flow-5, ``make signoff`` from a fresh clone of the release commit, with the release run of the
sign-off command on its results.

Trial-3's whole sign-off
------------------------

Trial-3 is ``make finish`` from a clone of 5253cec, the RTL and flow of every fix in records
``r08`` to ``r11``. The whole sign-off command ran on its files from the project checkout at 758939b
(``signoff run signoff/simrx.toml -j 4 -D flow=<trial-3's build/flow> --out
build/signoff/trial3``, 90 minutes beside other runs), with the lock compared:

.. code-block:: text

   FAIL  slack        fail hold/shift/fast_1p32V_m40C: -0.015077 ns (at least 0), scan_en to
                      u_core.u_combiner.u_align.count_valid_reg/SCE
   FAIL  crossings    fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   FAIL  goals        fail die_area_um2: 6.2478e+06 (at most 6.221e+06)
   FAIL  record       fail excepted_endpoints: 1560, recorded as 1520 (within 0.02)
   SIGNOFF FAIL simrx (not signed off): 26 passed; failed: crossings, slack, goals, record

Everything else passed: bench (17 items), coverage, mutants (27 of 30 and 16 of 20), gate-level
simulation (24 runs), equivalence, RTL checks, structure, placement, macros, grid, routing,
antennas, power, IR, DRC (the 811 Pad.fR markers inside the pad cells noted and not counted), LVS,
corners, parasitics, clocks, electrical, SDC, constraints and exceptions.

- Slack and crossings: record ``r08_reset_constraints.rst`` (the shift hold session after
  routing, and the crossing entry for rst_n in shift).
- Goals: the floorplan sized the core from each synthesis's cell area at 52%, and the two RTL
  changes after freeze added enough cells to grow the core to 2,904,573 um2 and the die to
  6,247,848 um2, against the outline fixed at freeze (core 2,688.48 x 1,073.52 um, die
  3,428.64 x 1,814.40 um, 6,220,924 um2). The floorplan now places the frozen core and reports the
  utilization it starts at (commit c1493de): 52.4% on the current RTL.
- Record: the exception counts moved with the new reset constraints (22 exceptions, 1,560 excepted
  endpoints), and the timed endpoints fell from 92,711 to 83,968, about the number of flop reset
  pins that shift no longer times now that rst_n is constant there. The closing run writes
  ``runs/signoff.csv`` anew with ``--record``.

Run flow-5
----------

A fresh ``git clone`` of main at c1493de into an empty folder, with the locked limits copied beside
it so that the lock is compared, and ``make signoff`` started at 00:53 (``time make signoff``). No
file of the clone was changed during the run. The release run, ``signoff run signoff/simrx.toml
--release -j 6 --out build/signoff/release``, ran in the same clone on the same files, started
beside the sign-off command once the GDS was written, with ``TMPDIR`` of its own.

Stage times on 8 threads: synthesis 1 min, floorplan and power grid 2, placement 5, tree and shift
hold 5, global route 6, detailed route with extraction 26, ECO 15 and its shift session 7, finish
10, views 2: 77 minutes to the filled GDS and the views. The floorplan printed ``starting
utilization 52.4% of the frozen core`` and ``core 2688.48 x 1073.52 um, die 3428.64 x 1814.40 um``.
The ECO ended at +0.113 ns of setup and +0.065 / +0.033 ns of hold (the flow's extraction), widened
6 trunk tapers with no router marker, and its shift session added 5 delay cells on scan-port paths
and 11 on scan data pins, which left shift hold at +0.047 ns at the fast corner.

The two sign-off runs on flow-5's files:

.. code-block:: text

   signoff-full6 (inside make signoff, -j 8 --record, 77 minutes, DRC the last at 4,461 s):
   SIGNOFF FAIL simrx (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

   signoff-release (signoff run signoff/simrx.toml --release -j 6, beside it, 39 minutes):
   SIGNOFF FAIL simrx (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Both give the same figures. The release run's record item compared them with c1493de's
``runs/signoff.csv``, which signoff-full5 had written, because signoff-full6 had not yet written its
own (a release run cannot record itself): its three failing items are the figures that the new reset
constraints move (22 exceptions against 19, 1,560 excepted endpoints against 1,520, 83,968 timed
endpoints against 92,711). ``runs/signoff.csv`` is now signoff-full6's. The lock was compared
(pass), mutants 27 of 30 and 16 of 20, coverage 98.3% of lines and 97.1% of branches, gate-level
simulation 24 of 24, DRC and LVS clean, IR 0.475%, die 6,220,924 um2 within its goal.

.. list-table:: Sign-off timing of flow-5 (worst slack by mode and corner, ns)
   :header-rows: 1

   * - Mode
     - slow setup
     - typical setup
     - fast setup
     - slow hold
     - typical hold
     - fast hold
   * - func, bist
     - +0.112
     - +2.815
     - +3.281
     - +0.065
     - +0.063
     - +0.047
   * - shift
     - +17.579
     - +18.438
     - +18.926
     - +0.065
     - +0.063
     - +0.047

The worst setup item is a register path of the combiner's release engine (``release_tag[5]`` into
``weight_sum[6]``); recovery is at +0.998 ns and removal at +0.997 ns. Other figures: power 73.8 mW
at the slow corner (4.0 mW of it in pads), IR drop of the functional workload 0.475% (sign-off's
own, at its own power), cell area 1,321,936 um2, utilization 57.6%, wire 3.73 m, 0 router markers,
0 DRC markers counted, die 6,220,924 um2.

The two failing classes of the sign-off command:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst hold9374/X 303.6 fF (at most 300)
   FAIL  clocks       28 of 33 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.5136 ns (at most 0.5),
              u_core.u_loop_engine.g_row[3].u_state.amplitude[8]_reg/CLK at 3.576, mean 3.062
         fail slew/func/typ_1p20V_25C: 157.72 ps (at most 150),
              u_core.u_loop_engine.g_row[1].u_state.deviation[13]_reg/CLK; 6 of 9166 pins over

Trial-3, with the same RTL and ECO but a larger core, passed both checks (its clocks 33 of 33, its
electrical 28 of 28), so both misses come from this run's placement and tree. The capacitance miss
is on a net that only shift times: a control that functional mode holds constant, so the ECO's
weak-driver pass, which runs with the functional constraints and keeps delay cells, never looks at
it. Running that pass in the shift session as well is the fix for the next run. The clock misses are
on loop-engine state rows behind their clock gates; their cause was not traced further in this
session. Both stand in ``signoff/pending`` with these figures. There was no time for another whole
run after flow-5, so no ECO was tried on them.

Own checks and the view check
-----------------------------

``make own-checks`` inside flow-5 ran after the sign-off command; ``time make signoff`` took
171 minutes in all. Its own checks:

.. code-block:: text

   SCAN SHIFT FAIL 3446 errors
   BIST PASS done_ns 18447.7 fail 0
   BIST PASS done_ns 18447.7 fail 1
   FOUR STATE PASS 3202 checks over 20000 ns after reset
   pass pinout: every side matches the inherited pinout in order and cell
   pass utilization: 57.60% within 62%
   pass clock_trunks: 52 segments on 5 nets at twice minimum width or more
   pass routing_layers: every wire and via of 83471 signal and clock nets lies on Metal1 to Metal5
   pass clock_slew: with that note, worst slews as listed
   pass tm2_spacing: every wide TopMetal2 line keeps 5.0 um over runs above 50.0 um
   pass static_ir: both rails within 2.0% at 1.25 times peak power in both workloads
   pass supply_em: every wire and via of VDD and VSS within 60% of the DC limit at 1.25 times peak
   pass loop_latency: 10 cycles, within 12

The same checks also ran beside the run from the project checkout, on flow-5's files, and gave the
same results first (static IR and supply EM there ran again on the release run's identical files,
since they had started before signoff-full6 wrote its report). The clock-slew own check passes with
its note that no mode sets a clock-path transition limit; the sign-off command's 150 ps clock-pin
slew is the one that fails. The scan failure is a bench fault (below).

``make check-views`` failed on flow-5's views:

.. code-block:: text

   FAIL views: .../views/simrx_top_func.sdc refers to a pin inside the block: set_max_delay
        -ignore_clock_latency -from [get_ports {rst_n}] -to [list [get_pins {u_core.u_divider_reset_sync...

The new reset exceptions end on pins inside the block, which a timing model folds in. The check now
leaves out an exception from a port to pins inside the block, and says how many (commit after the
run); on flow-5's views it then prints ``left out 2 exceptions from a port to pins inside the block``
and ``pass views: the abstract, 3 models and the netlists agree on 47 pins, and every port of the
block is constrained in func``, and it still fails on the abstract without rst_n (``FAIL views: 5
pin differences``). Worst setup through the models is 3.064 ns (scan_in[2], slow) and worst hold
0.304 ns (scan_in[3], fast).

Supply EM and IR at the derated limit
-------------------------------------

The project's own IR and EM checks ran on flow-5's database with the currents of the sign-off
command, inside flow-5 and again beside it on the release run's identical files, with the same
figures. Both workloads are scaled
to 1.25 times the peak power, the BIST run (92.70 mW without pads, 32.8% above the functional
69.79 mW). Static IR:

.. code-block:: text

   VDD: 200394 pins, worst drop 6.50 mV at FILLER_200_4159/VDD, 0.602% at the BIST power, 0.753% at 1.25 times peak
   VSS: 200388 pins, worst drop 6.50 mV at FILLER_173_1995/VSS, 0.602% at the BIST power, 0.753% at 1.25 times peak
   functional workload: worst rail 0.475% at its own power, 0.789% at 1.25 times peak
   pass static_ir: both rails within 2.0% at 1.25 times peak power in both workloads

Supply EM, each layer's and via type's worst segment as a share of the derated limit (60% of the LEF
DC limit), and the current through each of the 12 core supply pad connections:

.. code-block:: text

   func VDD: 582814 segments at 1.660 times the func power (1.25 times peak), against 60% of the DC limit
     Metal1     worst   74.7% of the derated limit (0.197 of 0.264 mA) at (3056.09, 653.94)
     TopMetal2  worst   21.8% of the derated limit (7.857 of 36.000 mA) at (289.00, 625.92)
     TopMetal1  worst   17.1% of the derated limit (9.102 of 53.182 mA) at (289.00, 620.04)
     TopVia2    worst   10.3% of the derated limit (2.346 of 22.721 mA) at (289.00, 590.64)
     Metal5     worst    8.2% of the derated limit (0.295 of 3.600 mA) at (1462.66, 1438.00)
     Via1       worst    8.1% of the derated limit (0.029 of 0.360 mA) at (2342.68, 926.10)
     Metal2     worst    8.0% of the derated limit (0.028 of 0.348 mA) at (3019.57, 593.46)
     Via2       worst    6.4% of the derated limit (0.062 of 0.960 mA) at (1619.57, 1031.94)
     Via3       worst    6.4% of the derated limit (0.062 of 0.960 mA) at (1619.57, 1031.94)
     Via4       worst    6.4% of the derated limit (0.061 of 0.960 mA) at (1619.57, 1031.94)
     TopVia1    worst    6.0% of the derated limit (0.379 of 6.300 mA) at (2020.14, 1438.00)
     Metal3     worst    1.8% of the derated limit (0.004 of 0.240 mA) at (3080.80, 653.94)
     Metal4     worst    0.5% of the derated limit (0.002 of 0.348 mA) at (3078.34, 653.94)
     54502 links inside cell, macro and bond pad pins, not judged, the largest 16.786 mA at (3286.50, 622.00)
     pad u_pad_vdd_e0         26.050 mA
     pad u_pad_vdd_e1         15.798 mA
     pad u_pad_vdd_n0         17.557 mA
     pad u_pad_vdd_n1         18.386 mA
     pad u_pad_vdd_w0         21.604 mA
     pad u_pad_vdd_w1         13.293 mA
     worst 74.7% of the derated limit, 56.2% at 1.25 times the func power alone
   func VSS: 510915 segments at 1.660 times the func power (1.25 times peak), against 60% of the DC limit
     Metal1     worst   81.3% of the derated limit (0.215 of 0.264 mA) at (3054.66, 733.32)
     TopMetal1  worst   31.4% of the derated limit (7.056 of 22.500 mA) at (1600.84, 1455.42)
     Metal5     worst   23.1% of the derated limit (0.833 of 3.600 mA) at (2149.68, 1428.00)
     TopMetal2  worst   17.2% of the derated limit (13.437 of 77.920 mA) at (3078.06, 745.02)
     TopVia1    worst   14.0% of the derated limit (0.879 of 6.300 mA) at (1600.14, 1428.00)
     TopVia2    worst   10.1% of the derated limit (2.436 of 24.000 mA) at (3041.82, 724.70)
     Via1       worst    8.7% of the derated limit (0.031 of 0.360 mA) at (1602.13, 1028.16)
     Via4       worst    6.5% of the derated limit (0.053 of 0.823 mA) at (3063.34, 733.32)
     Via2       worst    6.2% of the derated limit (0.059 of 0.960 mA) at (3063.34, 733.32)
     Metal2     worst    6.0% of the derated limit (0.021 of 0.348 mA) at (3063.34, 733.32)
     Via3       worst    5.8% of the derated limit (0.055 of 0.960 mA) at (3063.34, 733.32)
     Metal3     worst    1.9% of the derated limit (0.005 of 0.240 mA) at (3065.80, 733.32)
     Metal4     worst    0.5% of the derated limit (0.002 of 0.348 mA) at (3063.34, 733.32)
     49898 links inside cell, macro and bond pad pins, not judged, the largest 15.987 mA at (3286.50, 736.00)
     pad u_pad_vss_e0         26.843 mA
     pad u_pad_vss_e1         14.118 mA
     pad u_pad_vss_n0         18.978 mA
     pad u_pad_vss_n1         20.853 mA
     pad u_pad_vss_w0         23.655 mA
     pad u_pad_vss_w1         13.526 mA
     worst 81.3% of the derated limit, 61.2% at 1.25 times the func power alone
   bist VDD: 582814 segments at 1.250 times the bist power (1.25 times peak), against 60% of the DC limit
     Metal1     worst   49.1% of the derated limit (0.130 of 0.264 mA) at (3017.21, 653.94)
     TopMetal1  worst   22.8% of the derated limit (5.129 of 22.500 mA) at (2020.84, 1470.42)
     Via1       worst   20.9% of the derated limit (0.100 of 0.480 mA) at (3017.47, 653.94)
     Metal5     worst   14.9% of the derated limit (0.535 of 3.600 mA) at (1382.66, 1438.00)
     TopMetal2  worst   13.5% of the derated limit (6.491 of 48.000 mA) at (3021.82, 604.70)
     TopVia1    worst   12.3% of the derated limit (0.773 of 6.300 mA) at (2020.14, 1438.00)
     TopVia2    worst   10.7% of the derated limit (1.606 of 15.000 mA) at (1460.84, 1464.54)
     Via2       worst    9.4% of the derated limit (0.090 of 0.960 mA) at (3019.57, 653.94)
     Via3       worst    9.1% of the derated limit (0.087 of 0.960 mA) at (1232.68, 1296.54)
     Via4       worst    8.8% of the derated limit (0.084 of 0.960 mA) at (1232.68, 1296.54)
     Metal2     worst    2.6% of the derated limit (0.009 of 0.348 mA) at (1299.57, 1031.94)
     Metal3     worst    2.6% of the derated limit (0.006 of 0.240 mA) at (1299.57, 1031.94)
     Metal4     worst    2.3% of the derated limit (0.008 of 0.348 mA) at (1299.57, 1031.94)
     54502 links inside cell, macro and bond pad pins, not judged, the largest 15.350 mA at (1996.00, 1672.50)
     pad u_pad_vdd_e0         21.624 mA
     pad u_pad_vdd_e1         14.540 mA
     pad u_pad_vdd_n0         21.818 mA
     pad u_pad_vdd_n1         22.534 mA
     pad u_pad_vdd_w0         18.550 mA
     pad u_pad_vdd_w1         12.508 mA
     worst 49.1% of the derated limit, 49.1% at 1.25 times the bist power alone
   bist VSS: 510915 segments at 1.250 times the bist power (1.25 times peak), against 60% of the DC limit
     Metal1     worst   54.1% of the derated limit (0.143 of 0.264 mA) at (1915.13, 1202.04)
     TopMetal1  worst   31.5% of the derated limit (7.076 of 22.500 mA) at (1600.84, 1455.42)
     Metal5     worst   24.5% of the derated limit (0.881 of 3.600 mA) at (1602.66, 1428.00)
     TopMetal2  worst   16.6% of the derated limit (7.982 of 48.000 mA) at (3040.58, 724.70)
     TopVia1    worst   14.1% of the derated limit (0.889 of 6.300 mA) at (1600.14, 1428.00)
     Via1       worst   13.4% of the derated limit (0.077 of 0.576 mA) at (1900.21, 1202.04)
     TopVia2    worst   13.2% of the derated limit (3.167 of 24.000 mA) at (3041.82, 724.70)
     Via2       worst    9.0% of the derated limit (0.086 of 0.960 mA) at (1919.57, 1202.04)
     Via3       worst    8.8% of the derated limit (0.085 of 0.960 mA) at (1919.57, 1202.04)
     Via4       worst    8.5% of the derated limit (0.082 of 0.960 mA) at (1919.57, 1202.04)
     Metal2     worst    1.8% of the derated limit (0.006 of 0.348 mA) at (1759.57, 907.20)
     Metal3     worst    1.8% of the derated limit (0.004 of 0.240 mA) at (1759.57, 907.20)
     Metal4     worst    1.6% of the derated limit (0.006 of 0.348 mA) at (1898.44, 1202.04)
     49898 links inside cell, macro and bond pad pins, not judged, the largest 15.512 mA at (1567.00, 1672.50)
     pad u_pad_vss_e0         23.056 mA
     pad u_pad_vss_e1         12.165 mA
     pad u_pad_vss_n0         22.698 mA
     pad u_pad_vss_n1         23.640 mA
     pad u_pad_vss_w0         20.997 mA
     pad u_pad_vss_w1         12.303 mA
     worst 54.1% of the derated limit, 54.1% at 1.25 times the bist power alone
   pass supply_em: every wire and via of VDD and VSS within 60% of the DC limit at 1.25 times peak

The worst segment is the functional workload's Metal1 follow-pin rail at 81.3% of the derated limit
(VSS). The check leaves out the links inside cell, macro and bond pad pins (about 50,000 a rail, the
largest 15 to 17 mA inside the pad cells). These are the kit's own drawn pin shapes: the standard
cells' rails are the follow-pin straps that the check judges as wire, and the pad cells and SRAMs
carry their own current ratings from the kit, which the pad and macro currents above stay far below
(the largest pad connection carries 26.8 mA). No own check stands in for the inside of a pin.


BIST and scan on the final netlist
----------------------------------

BIST with the kit's SRAM model and with a model that fails in the last word read, on flow-5's final
netlist (``scripts/bist_sim.sh``, run against the sign-off command's ``layout/final.v``):

.. code-block:: text

   bist: done first seen at 19650.0 ns, 18447.7 ns after bist_en (2583 core cycles), fail 0
   BIST PASS done_ns 18447.7 fail 0
   sram fault: bist_tb.dut.u_core.g_align[1].u_align.u_macro returns a wrong bit 0 at address 255 at time 19501000
   ...  (the same for g_align[0], [2], [3] and [4])
   bist: done first seen at 19650.0 ns, 18447.7 ns after bist_en (2583 core cycles), fail 1
   BIST PASS done_ns 18447.7 fail 1

Scan shift on the same netlist first failed, with 3,446 errors, all in chains 1 to 3:

.. code-block:: text

   scan_shift: chain lengths 2290 2291 2291 2291, 9160 shift cycles at 40.0 ns
   scan_shift: error at 91779.0 ns: chain 1 position 2290 holds 0 after all ones
   SCAN SHIFT FAIL 3446 errors

The chip was right and the bench was wrong. The bench declared ``int length = CHAIN_LENGTH[k];``
inside a loop of an initial block, where a block variable is static and its initializer runs once,
so every chain took chain 0's length. Every earlier run had four chains of 2,286 flops, which hid it;
the flops added by this pass made chains 1 to 3 one flop longer. Commit d86db1a assigns the length in
the loop, after the run, so the release commit's own scan check still fails on flow-5. With the fix,
on flow-5's netlist:

.. code-block:: text

   scan_shift: chain lengths 2290 2291 2291 2291, 9164 shift cycles at 40.0 ns
   scan_shift: chain 1 after 2291 shifts (all ones): 0 of 2291 flops wrong
   scan_shift: chain 3 after 9164 shifts (all ones again): 0 of 2291 flops wrong
   scan_shift: scan_out held low for 16 cycles with test_mode at 0
   SCAN SHIFT PASS chains 4 lengths 2290 2291 2291 2291 cycles 9164


Pictures
--------

``runs/simrx_plan.png`` (the README's picture) shows flow-5's GDS with fill hidden: Activ, which
marks the SRAM rows and the standard-cell area, and the TopMetal1 and TopMetal2 straps and pad ring.
``runs/simrx_layout.png`` shows the filled GDS. ``runs/r12_density.png`` is the placement density
of flow-5's routed database in 20 um bins (``make density-map``), white through yellow to red for 0
to 100%, the SRAMs grey: median 0.59, 95th percentile 0.83, highest 0.98.

.. image:: r12_density.png

Strict antenna deck
-------------------

The kit's antenna deck counts a gate as protected by a diode that only a higher metal joins. The
stricter copy of the deck, which does not, was run with KLayout on flow-5's GDS (24 minutes) and on
trial-3's. On flow-5 it reports 18 items on 2 gates: cumulative ratios of 247 at (2120, 1136) um and
203 at (2567, 1329) um, against 200. On trial-3 it reported 10 gates, up to 265. These are listed as
a weakness; the sign-off command's antenna and DRC checks pass.

