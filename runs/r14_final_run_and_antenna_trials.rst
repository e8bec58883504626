Closing run flow-7 and the antenna trials
=========================================

Run flow-7 is ``make signoff`` from a fresh clone of d77dcb1, the commit that followed flow-6 and
changed only records, pictures, ``runs/signoff.csv`` and documents after removing the two stale
pending rows. This record gives its verdict, the release run on its files, and two trials of
antenna diodes at the SRAM pins, which are not in the flow.

Run flow-7
----------

A fresh ``git clone`` of main at d77dcb1 into an empty folder, with the locked limits copied beside
it, and ``make signoff`` started at 08:53. No file of the clone was changed during the run, and the
stages ran at the flow's pinned 8 threads.

Stage times: synthesis 1 min, floorplan and grid 2, placement 3, tree 4, shift hold 1, global route
5 (no overflow), detailed route with extraction 21, ECO 17 and its shift session 12, finish 11,
views 3: 78 minutes to the filled GDS and the views, 181 minutes for the whole ``make signoff``.

The flow repeats exactly at a fixed thread count. The final DEF and netlist of flow-7 are byte for
byte those of flow-6, every stage report that was compared is equal (global route's slack, the
ECO's three leaf splits of loop-engine rows 0 and 1 and of the stage gate 8 tree, its 38 data pins
behind them and 2 delay cells, the shift hold stage's 9 buffered delay cells), and the sign-off
command wrote a ``runs/signoff.csv`` equal to the committed one.

The sign-off command inside the run (``signoff run signoff/simrx.toml -j 8 --record``, 80 minutes):

.. code-block:: text

   PASS  clocks       33 of 33 items passed, 443 s
   PASS  electrical   28 of 28 items passed, 185 s
   PASS  slack        57 of 57 items passed, 189 s
   PASS  mutants      2 of 2 items passed, 2184 s
   PASS  drc          3 of 3 items passed, 4798 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS simrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of flow-7 (sign-off command), equal to flow-6's
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner, func and bist
     - +0.156 ns (front end 0's NCO ``phase[22]`` into ``cosine[8]``)
   * - Hold, fast / slow corner
     - +0.052 / +0.068 ns
   * - Clock-pin slew at typical
     - 146.26 ps, 0 of 9,166 pins over 150 ps
   * - Power, slow corner
     - 73.8 mW
   * - Die, cell area, utilization
     - 6,220,924 um2; 1,322,215 um2; 57.61%
   * - Mutants, coverage
     - 27 of 30 and 16 of 20; 98.3% lines, 97.1% branches
   * - DRC, LVS, gate-level simulation
     - clean (811 Pad.fR markers inside the pad cells noted), clean, 24 of 24

The own checks and the view check inside flow-7 all passed, with the same figures as flow-6:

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

Release run
-----------

Run release-7 is ``signoff run signoff/simrx.toml --release -j 6 -D flow=<flow-7's build/flow>``
from a second fresh clone of d77dcb1 with the locked limits beside it, started while flow-7's own
checks ran (38 minutes). Its record item compares the figures with the committed
``runs/signoff.csv``, which flow-7 had just reproduced:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1623 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS simrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore commit d77dcb1, supported by flow-7 and release-7.

Antenna diodes at the SRAM pins
-------------------------------

The kit's antenna deck, changed as the closing help of the sign-off command describes so that only
diode cells count as protection, found 7 gates over the ratio of 200 in flow-6's GDS, whose layout
flow-7 repeats. Six are gates inside SRAMs, at input pins in the lower SRAM row (up to 257.5,
``u_fade_log.u_macro``), and one is a logic gate at 200.1. The router's antenna check found no
violation on their nets. It judges an SRAM input by the gate area in the SRAM abstract
(0.20085 um2 on all but three inputs of each SRAM), while the deck reads the gates in the SRAM's
layout, and there the Metal3 run alone gave a ratio of up to 188.

Trial antenna-1 put an sg13g2_antennanp beside every SRAM input, just outside the macro's 20 um
halo, and beside every gate that an SRAM output drives, before global routing, then legalized
(1,264 diodes, largest move 24.7 um). It ran from flow-6's shift hold database through global and
detailed routing, the ECO, its shift session and the finish stage on 6 threads, with the flow's
other settings. The router's own repair added 46 diodes after global routing (47 in flow-6).

The stricter deck found no gate over 200 in antenna-1's GDS. The sign-off command's timing groups
on antenna-1's files (``--only timing,clocks,electrical``) passed slack, electrical, constrained,
sdc and exceptions, with setup +0.064 ns and hold +0.048 ns, and failed clock-pin slew:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 186.1 ps (at most 150), u_core.u_loop_engine.g_row[1].u_state.deviation[13]_reg/CLK; 11 of 9166 pins over

The pin is on the same leaf net as flow-5's miss (record ``r13_clock_and_shift_closure.rst``): a
driver near y = 1,020 um, six flops near y = 1,265 um and one at y = 934 um. The ECO's first slew
round upsized its sg13g2_buf_8 to sg13g2_buf_16, which on the routed wire of detailed routing gives
0.154 ns at the slow corner, under the ECO's 0.17 ns, so the second round left it. Legalizing the
larger cell moved it 10 um across and 15 um down, and the net was routed again: on the ECO's own
extraction the same pins read 0.226 ns. In flow-6 and flow-7, with 8 threads, the upsized driver
already read 0.227 ns on the old wire and the second round split it. The ECO judges a resized driver
on a wire that it then replaces.

Trial antenna-2 reran the ECO on antenna-1's routed database and added a session after it that reads
the ECO's own extraction, repeats the slew rounds there, delays the data behind any new split as the
ECO does, and routes the edits again. That session split five leaves (0.176 to 0.226 ns, loop-engine
rows 0, 1 and 3 and the trees of stage gates 7 and 8), added 11 delay cells behind them, and left no
register clock pin over 0.17 ns on its extraction. A label with a space in that session's first
version named its hold cells with a space, which the SPEF reader refused. The names were changed on
the saved database and the extraction was run again, so the trial's session is that script with the
label corrected.

The sign-off command's timing groups on antenna-2's files (``--only timing,clocks,electrical``)
passed every item, with setup +0.062 ns, hold +0.048 ns and a clock-pin slew at typical of
111.69 ps at worst (``g_row[2].u_state.deviation[11]_reg``), 0 of 9,166 pins over. The stricter
antenna deck found no gate over 200 in antenna-2's GDS either.

.. list-table:: Antenna trials (flow-6's shift hold database, 6 threads)
   :header-rows: 1

   * - Figure
     - flow-6 and flow-7
     - antenna-1
     - antenna-2
   * - Gates over 200 in the stricter deck (over 220)
     - 7 (3), worst 257.5
     - 0
     - 0
   * - Setup / hold, sign-off command
     - +0.156 / +0.052 ns
     - +0.064 / +0.048 ns
     - +0.062 / +0.048 ns
   * - Clock-pin slew at typical
     - 146.26 ps, 0 pins over
     - 186.1 ps, 11 pins over
     - 111.69 ps, 0 pins over

Neither the diodes nor the routed slew session is in the flow. Both change the routed database,
and a whole closing run of a flow that holds them takes three hours, which did not fit after
flow-7. The trials' scripts were kept outside the repository.

What was not checked
--------------------

- The trials ran on 6 threads from flow-6's shift hold database, so their ECO results differ from
  what the flow at 8 threads would give. Their own checks, LVS, DRC, power and the rest of the
  sign-off command were not run.
- The stricter antenna deck ran on the sealed GDS before fill, since fill joins no net. It is not
  one of the project's checks and was not run inside flow-7.
