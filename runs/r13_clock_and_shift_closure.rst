Clock-pin slew, port skew and shift capacitance
===============================================

Run flow-5 failed the sign-off command on two classes, each with a small figure. This record traces
both to their causes, gives the fixes and the trials on flow-5's routed database that tested them,
and ends with run flow-6, ``make signoff`` from a fresh clone of the commit that holds the fixes.

The misses of flow-5
--------------------

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/core_clk: 0.5136 ns (at most 0.5),
        u_core.u_loop_engine.g_row[3].u_state.amplitude[8]_reg/CLK at 3.576, mean 3.062; 1 of 4 port registers over
   fail slew/func/typ_1p20V_25C: 157.72 ps (at most 150),
        u_core.u_loop_engine.g_row[1].u_state.deviation[13]_reg/CLK; 6 of 9166 pins over
   fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst hold9374/X 303.6 fF (at most 300)

Port skew
---------

The four port registers of core_clk in functional mode are the first flops of the four scan chains,
the registers of the scan_in ports. The chains are cut from one list of flops sorted by place, so
their first flops fall wherever the cuts do. In flow-5 chain 2 began on ``amplitude[8]_reg`` of
loop-engine row 3, behind the row's clock gate and four levels of its own subtree, 0.514 ns later
than the mean of the four. The other three sat on the register tree.

The stitch step now starts each chain on the first flop of its run whose clock comes straight from
the core clock pad, ahead of any clock gate (and which is no synchronizer), so that every scan_in
register hangs on the register tree, whose head the flow balances to the registers' mean. The chain
lengths stay as they were. On flow-5's placement chains 0 and 2 took new first flops
(``u_fir.addend_i[3]_reg`` of front end 3 and ``u_fir.partial_high_q[13]_reg`` of front end 4), and
the CI floorplan check passed on the result (four chains of 2,290 and 3 x 2,291 flops).

Clock-pin slew
--------------

The worst pins share one leaf net of row 1's gated tree,
``clknet_4_9_0_u_core.u_loop_engine.g_row[1].u_state.strobe_clk``. Its sg13g2_buf_16 at (1248, 1015)
um drives six flops near (1240, 1265) and one, ``timing_integrator[3]_reg``, at (1129, 936): 193 fF
of wire, 193.5 ps at the slow corner and 157.7 ps at typical. The state rows' flops spread over a
few hundred microns, and the tree builder's cluster took in one far flop. The ECO's slew repair ran
once at 0.18 ns (slow), upsized this driver from sg13g2_buf_8 to sg13g2_buf_16 and stopped. A wire
this long sets the slew itself, so upsizing gained little, and its ratio of slow to typical slew is
only 1.23, not the 1.4 that the 0.18 ns target assumed.

The ECO now repeats the repair in rounds (at most three) at 0.17 ns, so that a driver that was
already upsized is split at the widest gap between its sinks in the next round. The project's own
typical-corner reading on trial eco-v2 (below) gave 142.2 ps at worst on 9,172 clock pins, against
157.7 ps on flow-5's final database with the same reading (the same figure as the sign-off
command's).

The splits add a buffer and new clock wires to the flops behind them, and these wires are timed
unrouted until the ECO routes them. In trial eco-v2 the scan links into two split rows then missed
hold by 0.014 ns at the slow corner once extracted (``g_row[0].u_state.deviation[10]_reg/SCD``).
The ECO now repairs hold to 0.15 ns at the data pins behind each new split, with a delay cell right
ahead of the pin, and leaves a pin alone whose setup slack is under 1 ns.

Capacitance in shift
--------------------

``hold9374`` is a sg13g2_dlygate4sd3_1 that the shift hold stage put at the head of the scan enable
trunk, where it drives four fanout buffers over about 1,200 um (290.6 fF of routed wire, 303.6 fF at
the slow corner). The net is constant in functional mode, so the functional ECO never sees its
load. Two first fixes did not catch it:

- A capacitance pass in the shift ECO session, ahead of its routing (trial eco-v2). The net was
  under its limit there and went over only when the session's own edits were routed, so the pass
  found no driver.
- ``repair_design`` in the shift hold stage with the flow's 20% capacitance margin (trial sh-v1).
  The placement estimate of the net was under 240 fF, so it found nothing there either.

The shift hold stage now gives every delay cell whose net spreads over 400 um a sg13g2_buf_8 after
it, then repairs hold again. On flow-5's tree (trial sh-v2) this buffered six delay cells, among them
the one at the head of the trunk, and the second hold repair added three cells, leaving shift hold
at +0.105 ns (slow) and +0.100 ns (fast) on the placement estimate, as before. The capacitance pass in
the shift ECO session stays as a second line.

Trials on flow-5's database
---------------------------

.. list-table:: Trials (flow-5's routed or tree-built database, flow-5's settings otherwise)
   :header-rows: 1

   * - Trial
     - What changed
     - Result
   * - eco-v1
     - uncommitted first version of a31dcff: ECO slew rounds at 0.17 ns; shift session buffers
       every weak driver (slew over 1 ns or capacitance), delay cells included
     - four leaves split in the second round; functional ECO +0.089 ns setup, +0.005 ns hold (slow);
       the shift session buffered 14 drivers, 11 of them after delay cells (9 of those the
       functional ECO's hold cells), and shift hold fell to -0.050 ns (fast)
   * - eco-v2
     - a31dcff: shift session takes only capacitance misses, ahead of its hold repair (6 threads)
     - no capacitance miss found before routing; functional ECO +0.036 ns setup, -0.014 ns hold
       (slow) on scan links behind two splits; after the shift session +0.067 / +0.048 ns hold;
       typical clock-pin slew 142.2 ps at worst
   * - sh-v1
     - uncommitted: shift hold stage with ``repair_design`` twice around the hold repair
     - one capacitance repair elsewhere, the trunk net not found
   * - sh-v2
     - 179b1ed: shift hold stage buffers delay cells over 400 um, then repairs hold again
     - six delay cells buffered, the trunk's among them; three more hold cells

Eco-v1 showed why the shift session must not buffer functional delay cells: a strong buffer after a
hold cell shortens the path that the cell was put on. Its figures also show that the ECO's results
move with the thread count and with the order of its edits, by several tens of picoseconds.

Trial eco-v3 ran the ECO of 179b1ed on flow-5's routed database (6 threads): 56 data pins lay
behind new splits, 5 and 9 delay cells went ahead of them at the slow and fast corners, and the
ECO's extraction read +0.054 ns of setup and +0.078 / +0.050 ns of hold (slow / fast). Its shift
session still found ``hold9374`` over its limit, because flow-5's shift hold stage predates the fix,
and buffering it cost 183 delay cells ahead of scan enable pins, which shows why the buffer belongs
before routing. That session was stopped, since flow-6 was already under way.

Run flow-6
----------

A fresh ``git clone`` of main at 179b1ed into an empty folder, with the locked limits copied beside
it, and ``time make signoff`` started at 05:12. No file of the clone was changed during the run. A
first clone of a31dcff, without the fixes of trials eco-v2 and sh-v2, was stopped in detailed
routing when those trials showed that it would miss.

Stage times on 8 threads: synthesis 1 min, floorplan and grid 2, placement 3, tree 5, shift hold 1,
global route 6 (no overflow), detailed route with extraction 25, ECO 16 and its shift session 13,
finish 10, views 2: 85 minutes to the filled GDS and the views, 183 minutes for the whole
``make signoff``. The shift hold stage buffered 9 delay cells whose nets spread over 400 um. The ECO
split three leaves in its second slew round (two of loop-engine rows 0 and 1, one of a pipeline
stage gate), found 38 data pins behind them and added 2 delay cells there, and ended at +0.154 ns of
setup and +0.069 / +0.027 ns of hold on its extraction. Its shift session found no capacitance miss
and added 3 delay cells on scan data pins. The new chain heads were the same as on flow-5's
placement.

The sign-off command inside the run (signoff-full7, ``-j 8 --record``, 77 minutes):

.. code-block:: text

   FAIL  electrical   28 of 29 items passed
         fail pending/*: nothing fails under the pending row simrx:electrical: remove the row
   FAIL  clocks       33 of 34 items passed
         fail pending/*: nothing fails under the pending row simrx:clocks: remove the row
   SIGNOFF FAIL simrx (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every item of both classes passed, and the only failing items were the two pending rows that the
clone carried from flow-5. The rows were removed in 2786415. The sign-off command was then run with
that commit's configuration on flow-6's files (signoff-final, ``signoff run signoff/simrx.toml -j 6
--record -D flow=<flow-6's build/flow>`` from a fresh clone of 2786415 with the locked limits
beside it, started beside signoff-full7, 77 minutes), which wrote ``runs/signoff.csv`` with the same
14 figures as signoff-full7:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  clocks       33 of 33 items passed
   PASS  drc          3 of 3 items passed, 4604 s
   SIGNOFF PASS simrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A whole ``make signoff`` of 2786415 or a later commit has not been run; no input of the flow has
changed since 179b1ed.

.. list-table:: Before and after (sign-off command)
   :header-rows: 1

   * - Figure
     - flow-5 (signoff-full6)
     - flow-6 (signoff-full7)
   * - Port skew of core_clk, slow corner
     - 0.5136 ns (against 0.5), a loop-engine row flop
     - 0.3106 ns, ``u_fir.partial_high_q[13]_reg`` of front end 4
   * - Clock-pin slew at typical
     - 157.72 ps on 6 of 9,166 pins
     - 146.26 ps, 0 pins over (``g_row[2].u_state.deviation[8]_reg``)
   * - Capacitance in shift, slow corner
     - ``hold9374/X`` 303.6 fF against 300
     - 0 pins over
   * - Setup, slow corner, func and bist
     - +0.112 ns
     - +0.156 ns (front end 0's NCO ``phase[22]`` into ``cosine[8]``)
   * - Hold, fast / slow corner
     - +0.047 / +0.065 ns
     - +0.052 / +0.068 ns (scan links into loop-engine rows)
   * - Recovery / removal, slow corner
     - +0.998 / +0.997 ns
     - +0.829 / +0.986 ns
   * - Power, slow corner
     - 73.8 mW
     - 73.8 mW
   * - Cell area, utilization
     - 1,321,936 um2, 57.60%
     - 1,322,215 um2, 57.61%
   * - Mutants, coverage
     - 27 of 30 and 16 of 20; 98.3% lines, 97.1% branches
     - the same
   * - DRC, LVS, gate-level simulation
     - clean, clean, 24 of 24
     - clean, clean, 24 of 24

Own checks inside flow-6 all passed:

.. code-block:: text

   SCAN SHIFT PASS chains 4 lengths 2290 2291 2291 2291 cycles 9164
   BIST PASS done_ns 18447.7 fail 0
   BIST PASS done_ns 18447.7 fail 1
   FOUR STATE PASS 3202 checks over 20000 ns after reset
   pass pinout: every side matches the inherited pinout in order and cell
   pass utilization: 57.61% within 62%
   pass clock_trunks: 46 segments on 5 nets at twice minimum width or more
   pass routing_layers: every wire and via of 83465 signal and clock nets lies on Metal1 to Metal5
   pass clock_slew: with that note, worst slews as listed
   pass tm2_spacing: every wide TopMetal2 line keeps 5.0 um over runs above 50.0 um
   pass static_ir: both rails within 2.0% at 1.25 times peak power in both workloads
   pass supply_em: every wire and via of VDD and VSS within 60% of the DC limit at 1.25 times peak
   pass loop_latency: 10 cycles, within 12
   pass views: the abstract, 3 models and the netlists agree on 47 pins, and every port of the block is constrained in func

Static IR at 1.25 times the BIST peak (92.76 mW without pads): VDD 0.730%, VSS 0.751%, the
functional workload 0.790%. Supply EM: worst 81.3% of the derated limit (functional workload scaled
to 1.25 times the peak, VSS Metal1 at (3054.66, 733.32) um), BIST 54.4%. The clock-slew own check
has no limit to judge, since no mode sets a clock-path transition limit, and lists the worst slews
at every tree pin: at typical the worst is 0.398 ns at the fade logger's record clock gate input
(``u_fade_logger.u_record_gate.u_cell/CLK``, bist mode), upstream of the register clock pins that
the sign-off command judges at 150 ps.

Placement density of flow-6's final database (``make density-map``): median bin 0.59, 95th
percentile 0.83, highest 0.98, over 83,837 cells.

.. image:: r13_density.png
   :alt: Placement density map of flow-6's final database

What was not checked, and weaknesses
------------------------------------

- The stricter antenna deck ('signoff help closing') ran on flow-6's GDS (25 minutes): 7 gates over
  the ratio of 200, at 200.1, 201.9, 202.5, 203.3, 247.1, 247.3 and 257.5, all between y = 1,032 and
  1,363 um in the die, the band of the lower SRAM row and the logic below it (flow-5: 2 gates, 203
  and 247). Three are over the 220 that may stand. Six of the seven lie inside SRAM instances
  (``u_fade_log.u_macro`` at 257.5, ``g_align[4]`` at 247.1, ``g_align[3]`` at 247.3, 203.3 and
  201.9, ``g_align[2]`` at 202.5), so they are SRAM input gates on nets that the router's antenna
  check passes, because it judges them by the gate area in the SRAM abstracts (record
  ``r14_final_run_and_antenna_trials.rst``; an earlier version of this record said that the
  abstracts carry none). The seventh is
  ``u_core._28_`` (sg13g2_o21ai_1) at 200.1. A diode beside each SRAM input before global routing
  was not tried. The sign-off command's antenna check passes.
- The ECO's results move with thread count and edit order by tens of picoseconds (trials eco-v1
  and eco-v2), so hold of +0.052 ns at the fast corner is the margin that this run happened to
  leave, not a guaranteed one.
- The clock gate input slew of 0.398 ns at typical is within the kit's limits and outside the
  150 ps target, which the specification states for register clock pins.
