Release 1.2 hardening and closing run flow-8
============================================

Release 1.1 signed off, but its records listed risks that a tapeout database should not carry:
seven gates over the antenna ratio of 200 in the kit's stricter deck, an ECO that judged clock
leaves on wires it then replaced, a clock gate input at 0.398 ns at typical, no spare cells for a
metal-only fix, four tie cells that drive nothing, and a register map that gave reset values for a
build with six subcarriers. This record gives the cause and fix of each, the trial that tested them,
and closing run flow-8 of commit 4348c1f.

Antenna protection at the SRAM pins
-----------------------------------

The stricter deck reports each gate's ratio layer by layer. At the six SRAM input gates of
release 1.1 the Metal3 term alone was 177.6 to 187.7, and the router's own check of the same nets
gave a Metal3 ratio of 2.06 at the worst of them (``u_fade_log.u_macro/A_BIST_ADDR[5]``):

.. code-block:: text

   deck   Ant.b_Metal3  m2_ratio 68.9  m3_ratio 187.7  sum_m1_m3 257.5   (fade log, A_BIST_ADDR[5])
   router net4528 u_fade_log.u_macro/A_BIST_ADDR[5]  Metal3  Cumulative area ratio: 2.06

The SRAM abstracts give each input's metal as ``ANTENNAPARTIALMETALAREA`` on Metal2 alone, while the
SRAM's own Metal3 lines join the same gates, so the router cannot see most of the metal that charges
them. The gate area in the abstract (0.20085 um2) equals the two gate polygons that the deck finds
(0.0728 and 0.128 um2), so the area is not the cause, as record ``r14`` had assumed. The seventh gate,
``u_core._28_`` at 200.1, is a logic gate on a long net.

The flow now puts one sg13g2_antennanp beside each SRAM input that logic drives, 2 um outside the
halo, before global routing (530 diodes). Tied inputs have short nets and get none, and neither do
the 224 gates that SRAM outputs drive, where the deck found no gate over the limit. Trial antenna-1
had put 1,264 diodes there. The router's own repair then added its usual diodes after global routing.

Where antenna-1's setup loss came from
--------------------------------------

Antenna-1 ended at +0.064 ns against flow-7's +0.156 ns. Its worst path
(``u_combiner.release_tag[1]`` to ``weight_sum[6]``) crosses no diode net, and no cell on it was
moved by the diodes' legalization. Traced stage by stage against flow-7:

.. list-table:: Worst path of antenna-1, slack at the slow corner (ns)
   :header-rows: 1

   * - Stage
     - flow-7
     - antenna-1
   * - global route, repaired
     - 0.255
     - 0.167
   * - ECO, its own estimate
     - 0.322
     - 0.157
   * - sign-off
     - 0.286
     - 0.064

About 17 ps of the 92 ps (at most 40) comes from the diodes: three nets in the channel between the
SRAM rows, 5 to 10 um from new diodes, came out 24 to 44 fF heavier once routed, and nets within
30 um of a diode average 0.3 to 0.4 fF more. The other 50 to 75 ps appeared on paths far from any
diode, in the ECO: both runs met the ECO's margin in its own estimate (0.153 and 0.157 ns), and the
loss came when the edited nets were routed again and extracted. Global routing gave a byte-identical
database at 2 and 8 threads, so the thread count acts in detailed routing and the ECO, where only
24% of the nets far from any diode kept their exact extracted capacitance. The routed repair below
answers that part.

Clock tree pins
---------------

The clock-slew own check now judges every pin of every tree at typical against the specification's
table of figures by kind of tree pin. On flow-7's files it fails with 16 pins over their figure (84
with 150 ps at buffer inputs as well). The causes, found on flow-7's database:

- The tree builder counts clock gates as macros and clusters them by its macro settings, which had
  no diameter. ``u_fade_logger.u_record_gate`` shared a leaf of ``clock_trunk_net`` with three CIC
  clock gates of front end 0, 640 um away from it (0.398 ns at its CLK at typical). The gates now get
  the registers' cluster size and diameter (8 and 60 um).
- sg13g2_slgcp_1 is the kit's only integrated clock gate, and its GCLK drove the wire to the head of
  its gated tree, up to 1.2 mm away in the front ends (0.35 ns at typical at ``clkbuf_0`` of CIC gate
  3). A buffer now sits beside each such gate, and a lone far load gets a buffer halfway along the
  wire.
- The core_clk pad drove the 590 um root line to the trunk buffer (0.22 ns), and the ring_clk pad
  drove its clock mux directly (0.323 ns). A buffer beside each pad now drives the line.
- The tree builder moves u_div4_buf, on whose output core_div4 is created, to the root of the
  core_div4 tree, 540 um from the divider register (0.384 ns at its input). A buffer beside the
  divider now drives it.

The repair that the tree stage ran on register clock pins alone now runs on every load of a clock
net before the branches are balanced, and again after the SRAM taps, at 0.13 ns at the slow corner
on placement parasitics.

After routing, the ECO's slew rounds and the new sessions judge the register, SRAM and clock-gate
clock pins only. Judging every buffer input there made each split move the slow wire up to the new
buffers' inputs, one level per round. Those inputs are therefore judged at 300 ps at typical, with
the reason in the specification; the tree stage still builds them to 150 ps.

Repair on the ECO's routed wires
--------------------------------

The ECO repairs on the wires of detailed routing and then routes every changed net again. In trial
trial-8 the ECO reached +0.157 ns of setup in its own estimate and then read -0.029 ns setup and
-0.087 ns hold at the fast corner on its own extraction (alignment SRAM 1's address and data
inputs). Trial antenna-1 had lost its setup the same way. Two sessions now follow the ECO
(``flow/eco_routed.tcl``). Each reads the last extraction, repairs clock-pin slew, setup by sizing
alone and hold, routes its edits and extracts them. The second runs in a session of its own because
a database cannot be routed again in the session that extracted it (DRT-1010).

.. code-block:: text

   eco          extracted       slow  setup WNS   -0.029 ns  TNS     -0.039 ns
   eco          extracted       fast  hold  WNS   -0.087 ns  TNS     -0.649 ns
   eco          again, extracted slow  setup WNS    0.083 ns  TNS      0.000 ns    (first pass)
   eco          again, extracted fast  hold  WNS    0.049 ns  TNS      0.000 ns
   eco          again, extracted slow  setup WNS    0.103 ns  TNS      0.000 ns    (second pass)
   eco          again, extracted fast  hold  WNS    0.055 ns  TNS      0.000 ns

In the trial the second pass first stopped with RSZ-0074 in a rebuffering move and then crashed in
a buffer removal, so setup is repaired there by sizing alone. A session that has nothing to repair
now ends with ``exit``, since ``return`` outside a procedure stopped the shift session with an error
once shift needed no repair.

Spare cells and tie cells
-------------------------

98 groups of 13 spare cells and their 4 tie cells are created after global placement on a 14 x 7
grid (specification, section Spare cells). The first trial named each tie net like its tie cell,
which the SPEF reader then took for a pin (``pin spare_4_4_tie_8:22 not found``) and the sign-off
command's Yosys refused (``Cannot add cell spare_0_0_tie_0 because a signal with the same name was
already created``). The nets are now ``spare_C_R_low_N``. With them renamed, the sign-off command's
structure and equiv items passed on the trial's netlist (``--only design,size,structure,equiv``)
with no entry for the spares.

The four tie cells that drove nothing were the floorplan's: ``repair_tie_fanout`` gives each
scan_out pad's input a tie cell of its own, and the stitch step then connects the pad to the chain's
test_mode gate. The stitch step now removes the tie cell it leaves behind (``4 scan_out tie cells
removed``).

Register map
------------

The interface specification's register map now gives the reset values of the built chip (N = 5):
ID 0x51D0_0501 and CONTROL 0x1001_1F00, with FREQ_5 to FREQ_7 and SC_STATUS_5 to SC_STATUS_7 absent.
The bench's ring case reads all 128 addresses after rst_n against one table that cites the
specification, and it failed once on a wrong expected value (``read 01 gave 10011f00, expected
10013f00``) before it passed (``register map read at 128 addresses, 0 differ``).

Trial trial-8
-------------

Trial trial-8 ran these changes, as they stood during the session, from flow-7's synthesis, floorplan
and grid through every later stage, on 8 threads to the ECO and 6 after it, with its stages started
by hand. Its results shaped the last changes above: the ECO's own extraction missed setup and hold,
the first routed pass met both, the second crashed, the shift session ended on ``return``, and the
tie nets broke the SPEF. On its files the sign-off command's timing groups (``--only
timing,clocks,electrical``) passed slack, clocks (clock-pin slew 113.68 ps at typical, 0 of 9,362
pins over), electrical, constrained, sdc and exceptions, with setup +0.103 ns and hold +0.024 ns
(shift, fast corner), and failed parasitics on the 392 tie nets named like their cells. The stricter
antenna deck found no SRAM gate over 200 and two delay cells at 202.1 and 200.5.

A diode for gates within 10% of the limit
-----------------------------------------

The two delay cells of trial-8 sit on nets that the router's own check passes narrowly: at
``hold9855/A`` it reads a cumulative Metal3 ratio of 198.26 against 200, where the deck reads 202.1.
The router's repair, even with its 30% margin, inserts nothing where its check finds no violation
(``Found 0 antenna violations`` in a scratch session on trial-8's routed database). A scratch session
on that database read the router's report (``check_antennas -verbose``), put a diode beside each of
the 15 gate pins whose ratio exceeded 90% of a limit of 200, and routed them. The router then read
no gate over 180. This pass is not in the flow, and the stricter deck was not run on its result.

Closing run flow-8
------------------

A fresh clone of 4348c1f, the last commit that changed the flow, with the locked limits beside it,
and ``make signoff`` started at 19:07. No file of the clone was changed during the run. Two earlier
starts of the run, at 2a9955e and d0558d1, were stopped within their first 20 minutes, when trial-8
showed that a session ending on ``return`` fails and that a pad then gained a chain of buffers.

Stage times: synthesis 1 min, floorplan and grid 2, placement 4, tree 4, shift hold 1, global route
8, detailed route with extraction 22, ECO 16, the two routed passes 13 and 1 (the second found
nothing to repair), shift session 7, finish 9, views 2: 90 minutes to the filled GDS and the views.

The sign-off command inside the run (``signoff run signoff/simrx.toml -j 8 --record``, 80 minutes):

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 191 s
           fail slow_1p08V_125C: 1 of 83536 loaded nets have no or partial parasitics (unrouted or open?): clock_balance_0_net
   FAIL  routing      4 of 5 items passed, 1571 s
           fail rules/Short/Metal2: 2 in build/signoff/simrx/routing/violations.txt: core_clk_core and inst:u_pad_core_clk at 1709.803 1494.175 um, core_clk_core and inst:u_pad_core_clk at 1710.148 1494.175 um
   PASS  slack        57 of 57 items passed, 197 s
   PASS  clocks       33 of 33 items passed, 332 s
   PASS  lvs          24 of 24 items passed, 1128 s
   PASS  drc          3 of 3 items passed, 4142 s
   SIGNOFF FAIL simrx (not signed off): 27 passed; failed: routing, parasitics; not applicable: frozen, rebuilt, levels, faults, record

Both failures come from the new clock structure meeting the flow's widening of pin-access tapers to
the trunk rule:

- The core_clk root now ends on a buffer beside the pad, and its last Metal2 segment enters the
  pad's p2c pin from below. Both short points lie inside the flow's 0.4 um trunk-rule path over that
  taper and outside the router's 0.2 um taper, so the widening overlaps the pad's own Metal2 beside
  the pin. In flow-7 the root reached the pad from the trunk buffer 590 um away, on another path.
- The ungated tree got one balance buffer this time (flow-7 needed none), placed by the tree head
  and abutting it. Their net, ``clock_balance_0_net``, is 2.4 um long and consists only of
  pin-access tapers and the trunk-rule paths over them. The extraction gives it two pieces, one at
  each pin, with no resistor between them at their common point (1723.795, 870.24) um. LVS passes,
  and the net's path in the DEF is connected.

The own checks inside the run:

.. code-block:: text

   SCAN SHIFT PASS chains 4 lengths 2290 2291 2291 2291 cycles 9164
   BIST PASS done_ns 18447.7 fail 0
   BIST PASS done_ns 18447.7 fail 1
   FOUR STATE PASS 3202 checks over 20000 ns after reset
   pass pinout: every side matches the inherited pinout in order and cell
   pass utilization: 58.75% within 62%
   pass clock_trunks: 43 segments on 7 nets at twice minimum width or more
   pass routing_layers: every wire and via of 83536 signal and clock nets lies on Metal1 to Metal5
   FAIL clock_slew: 9 of 9 sessions failed (...) (113 s)
   pass tm2_spacing: every wide TopMetal2 line keeps 5.0 um over runs above 50.0 um
   pass static_ir: both rails within 2.0% at 1.25 times peak power in both workloads
   pass supply_em: every wire and via of VDD and VSS within 60% of the DC limit at 1.25 times peak
   pass loop_latency: 10 cycles, within 12
   FAIL antenna_strict: 1 gates over 200 (0 over 220), worst 201.1 at u_core.u_loop_engine.g_row[4].u_state.u_mid_gate.u_cell, 0 other markers, in build/flow/finish/simrx_top.gds
   own checks failed: check-clock-slew check-antenna-strict
   pass views: the abstract, 3 models and the netlists agree on 47 pins, and every port of the block is constrained in func

The stricter deck took 22.0 minutes beside the other checks. Its one gate is the GATE input of the
loop engine row 4's mid gate, at 201.1 on Metal4, none over 220 and no SRAM gate among them.

.. figure:: r15_density.png

   Placement density of flow-8's final database (``make density-map``), with the SRAM rows in grey.

Every clock-slew session stopped on ``clock_balance_0_net`` (``net driven by clock_balance_0/X has
no extracted parasitics``), the same net as the parasitics failure. Before it stopped, each typical
session judged every other tree pin within its figure, as in bist:

.. code-block:: text

   slew bist  typ_1p20V_25C   core_clk  register clock        8870 pins, worst 0.119 ns at u_core.u_loop_engine.g_row\[4\].u_state.deviation\[13\]_reg/CLK, figure 0.150 ns, 0 over
   slew bist  typ_1p20V_25C   core_clk  clock gate input        90 pins, worst 0.053 ns at u_core.g_front_end\[0\].u_front_end.u_cic.g_gate\[5\].u_clock_gate.u_cell/CLK, figure 0.150 ns, 0 over
   slew bist  typ_1p20V_25C   core_clk  buffer input          3100 pins, worst 0.257 ns at clkbuf_leaf_237_clock_trunk_net_regs/A, figure 0.300 ns, 0 over
   slew bist  typ_1p20V_25C   core_clk  mux data input           3 pins, worst 0.135 ns at u_core.u_ring_clock_mux.u_cell/A1, figure 0.150 ns, 0 over
   slew bist  typ_1p20V_25C   core_div4 divider buffer input     1 pins, worst 0.065 ns at u_core.u_div4_buf.u_cell/A, figure 0.150 ns, 0 over

Before and after
----------------

.. list-table:: flow-7 (release 1.1) and flow-8, sign-off command and own checks
   :header-rows: 1

   * - Figure
     - flow-7
     - flow-8
   * - Setup, slow corner (func, bist)
     - +0.156 ns
     - +0.154 ns (loop engine ``stage_index[24]`` into ``s2_difference_i[4]``)
   * - Hold, fast / slow corner
     - +0.052 / +0.068 ns
     - +0.053 / +0.250 ns
   * - Clock-pin slew at typical (sign-off command)
     - 146.26 ps
     - 119.06 ps, 31 ps under 150
   * - Tree pins at typical (own check)
     - 16 over their figure (record gate input 0.398 ns)
     - every judged pin within its figure, but the check fails on one net without parasitics
   * - core_clk port skew, func, slow corner
     - 0.311 ns
     - 0.100 ns
   * - Gates over 200 in the stricter antenna deck
     - 7 (3 over 220), worst 257.5
     - 1 (none over 220), 201.1
   * - Cells, sign-off's count (buffers and ties aside)
     - 67,514
     - 67,514
   * - Placed cells in the final netlist, fill and pads aside
     - 83,668 logic, 169 router diodes
     - 83,380 logic, 163 router diodes, 530 SRAM diodes, 1,274 spare cells and 392 spare tie cells
   * - Cell area, utilization
     - 1,322,215 um2, 57.61%
     - 1,355,079 um2, 58.75%
   * - Power, functional workload
     - 73.8 mW
     - 77.1 mW (clock 22.4 mW)
   * - Static IR at 1.25 times the BIST peak (VDD, VSS, functional)
     - 0.730%, 0.751%, 0.790%
     - 0.714%, 0.799%, 0.804%
   * - Supply EM, worst of the derated limit (functional, BIST)
     - 81.3%, 54.4%
     - 84.3%, 54.4%
   * - Sign-off command
     - SIGNOFF PASS (29 passed)
     - SIGNOFF FAIL (27 passed; routing, parasitics)

Setup and hold each moved by less than 20 ps at their worst. The functional power rose by 3.3 mW,
most of it in the new clock buffers (the clock network draws 22.4 mW), which also raised the
functional supply current and with it the EM figure by 3 points.

What is open and what was not checked
-------------------------------------

- Flow-8 does not sign off (routing, parasitics), and two own checks fail (clock slew, stricter
  antenna). Each stands in ``signoff/pending`` with its cause and the fix named above. None of the
  fixes has been run in a whole flow, and release 1.2 is not made.
- The split of antenna-1's setup loss rests on its worst paths and on extracted capacitance by
  distance to the diodes. Antenna-1's detailed routing and ECO were not rerun at 8 threads, which
  would separate the thread count from the diodes' effect on the ECO's input.
- The stricter deck ran on trial-8's and flow-8's filled GDS, with one thread each (21 minutes),
  not on the diode pass of the scratch session.
- The spare cells' structure and equivalence were judged by the sign-off command inside flow-8
  (both pass with no entry). No metal-only fix was tried on them.
- The register map's reset values are checked by the bench's ring case, which the sign-off command
  ran on the RTL and on both netlists in flow-8 (12 of 12 and 24 of 24 runs pass).
