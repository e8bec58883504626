Second pass to GDS
==================

Run flow-2 is ``make finish`` from an empty ``build/flow`` with the flow of commit 90ad2f5, the first
run with the power grid, clock tree and hold fixes that run signoff-full1 called for. It took about
95 minutes on 8 threads (synthesis and floorplan 3, power grid and placement 5, tree 7, shift hold 1,
global route 14, detailed route 36 with extraction, ECO 16, finish 13). Run signoff-full2 is the whole sign-off command on
it, ``signoff run signoff/simrx.toml --record -j 6``, and took about 90 minutes.

Stage figures
-------------

.. list-table:: Slack by stage (ns), flow's own timing, both corners in one session
   :header-rows: 1

   * - Stage
     - slow setup WNS / TNS
     - slow hold
     - fast hold
     - Notes
   * - detailed placement
     - -0.00 / 0 (ideal clocks)
     -
     -
     - 53% utilization
   * - tree, built
     - -0.440 / -13.9
     - -2.563
     - -1.148
     - before repair
   * - tree, repaired
     - +0.105 / 0
     - +0.072
     - +0.049
     - 56%; 63 delay cells into core_div4, 16 at the reset synchronizers, 31 clock drivers upsized
       or split for slew
   * - shift hold
     - +16.57 (shift)
     - +0.101 (shift)
     - +0.100 (shift)
     - from -3.120 / -1.553; 978 hold buffers, mostly on scan_en and the inputs, which count from
       the pin in shift
   * - global route, repaired
     - +0.070 / 0
     - +0.166
     - +0.051
     - overflow 0, 5.15 m of wire, Metal2 34% and Metal3 33% used
   * - detailed route, extracted
     - -1.047 / -18.4
     - -0.094
     - -0.043
     - 0 router markers after antenna repair, every trunk net whole
   * - ECO, extracted
     - -0.228 / -1.73
     - +0.116
     - +0.034
     - 570 nets rerouted, 6 clock drivers resized for slew, 3 delay cells ahead of each forwarded
       data pad

Delay cells by region on the ECO database (``sg13g2_dlygate4sd3_1``): 1,486 in the front-end band
(y below 465 um), 233 within 60 um of an SRAM, 766 elsewhere. The 233 near the SRAMs are what remains
of hold at their pins with the clocks tapped 0.66 to 0.78 ns early (``cts/sram_clock.txt``), against
more than 300 pins per side that review row R10 counted without the early tap.

ECO experiments
---------------

Two further ECO rounds were tried on copies and not kept.

.. list-table:: ECO variants, slow setup after extraction (ns)
   :header-rows: 1

   * - Run
     - Change
     - WNS / TNS
     - Outcome
   * - eco-2
     - a second round from the first round's database and SPEF
     - -0.626 / -8.43
     - worse: the 51 rerouted nets and the trunk nets moved the combiner's ``reference_q`` paths
   * - eco-3
     - ``repair_design -max_wire_length 500`` in the ECO, and an own repair of recovery on the
       reset trees
     - -1.339 / -90.4
     - worse: 483 new buffers and 1,436 rerouted nets
   * - eco-4
     - the routed wires timed with sign-off's capacitance scaling (below)
     - -0.514 / -9.18 (scaled)
     - kept, see ``r06_signoff_scaling.rst``

Sign-off and flow disagreed on the same database: the flow's ECO ended at -0.228 ns, and sign-off
reported -0.840 ns on the same path (``u_core.u_combiner.event_valid_reg`` to ``port_addr[6]``).
The cause is in the SPEF header of sign-off's corners::

    slow_1p08V_125C.spef  *C_UNIT 1.12 PF
    typ_1p20V_25C.spef    *C_UNIT 1 PF
    fast_1p32V_m40C.spef  *C_UNIT 0.88 PF

The flow read its own extraction at 1.00 at both corners. Restoring the technology LEF's via
resistances before extraction changed nothing (-0.23 ns either way). Commit 556830e makes the ECO and
the routed reports read a copy of each SPEF with the same scaling.

Whole sign-off run signoff-full2
--------------------------------

The verdict was ``SIGNOFF FAIL simrx (not signed off): 18 passed; failed: gatesim, antenna, drc,
lvs, parasitics, clocks, sdc, record; open: mutants, routing, slack, electrical``. Gatesim, drc, lvs,
parasitics, clocks, sdc and record failed only because their rows from signoff-full1 no longer had
anything under them, so those faults are mended: the pad-link short and the trunk opens are gone,
clock-pin slew is within 150 ps at typical, gate-level simulation passes all 24 runs, and DRC has no
marker that sign-off counts. It notes 811 Pad.fR markers (a recommended metal exit of 7 um from a
bond pad) where the kit's I/O cells meet their abutting bond pads with a 3 um pin stub, which it
leaves uncounted inside the black boxes. The run took 87 minutes.

.. list-table:: Checks that failed on their own
   :header-rows: 1

   * - Check
     - First item
   * - slack
     - setup -0.840 ns at slow (82 endpoints, combiner ``event_valid`` to ``port_addr[6]``), recovery
       -0.565 ns (47 endpoints, core reset tree into combiner ``history``), removal in shift -0.046 ns
       at typical and -0.167 ns at fast (rst_n into the ring reset synchronizer); hold in func and
       bist met at both corners
   * - electrical
     - slew over at slow on 20 pins (combiner ``_5717_/A1`` 3.125 ns against 2.507 ns),
       capacitance on 3 pins (``fanout1826`` 308.9 fF against 300 fF, fade-log ``A_DOUT[57]`` 70.8 fF
       against 64 fF)
   * - antenna
     - one net (``net2086`` on Metal4 at combiner ``_1330_/A``) at ratio 215 against 200
   * - routing
     - 43 pad terminals on TopMetal2 counted as nets above Metal5
   * - mutants
     - 24 of 30 in the all draw (bar 26), 16 of 20 in the control draw

.. list-table:: Figures recorded by ``--record`` (replaced by signoff-full3's)
   :header-rows: 1

   * - Figure
     - Value
   * - power, functional workload, slow corner
     - 73.5 mW
   * - cell area, placed
     - 1,302,260 um2
   * - wire length
     - 3.66 m
   * - setup / hold slack (the hold figure is the shift removal)
     - -0.840 / -0.167 ns

The project's own scripts on this run's final netlist and database: scan shift passes through the
four chains of 2,286 flops, BIST passes with the kit's model (done after 2,583 core cycles, fail 0)
and with the faulty model (fail 1 when done is first seen), pinout, utilization (56.92%) and
TopMetal2 spacing (5.00 um) pass, and check_clock_trunks fails (11 segments, see
``signoff/pending``). Static IR and supply EM were run on signoff-full3's files instead.
