Closing run flow-16: the carrier-loop hold, the taper step and the pad links in one layout
==========================================================================================

Flow-16 is the first layout of the RTL with the carrier loop's frequency-correction hold (record
``r19_carrier_hold_through_fades.rst``) built with the flow's mended clock trunk taper step (record
``r20_trunk_taper_widening.rst``) and the power grid stage without TopVia2 of the pad links inside the
I/O pads (record ``r21_pad_ring_topvia2.rst``). This record gives how it was built, why its result is
the one that ``make signoff`` of a clean checkout gives, its sign-off command, its own checks and the
checks of the pad ring and of the flow's vias at cell cuts on its final GDS.

Build
-----

Flow-16 is ``make signoff`` in a fresh clone with a copy of the locked limits beside it, on 8
threads. Its synthesis and floorplan ran at 81d54f4; the clone was pulled to 7a469d5 (the pad link
change, in ``flow/pdn.tcl`` alone) and the flow went on from the power grid stage at 02:44 UTC. It
was pulled to a0f0671 at detailed routing, and to 383d6a1 before its sign-off command; none of these
commits changes a file of the flow, the RTL or the constraints after 7a469d5, and 383d6a1 only
removes the two rows of ``signoff/pending`` that flow-13 had left (routing and drc), since the
command fails on a row under which nothing fails. The views were written at 08:21 UTC; the sign-off
command started then was stopped with the session at its placement group. ``make signoff`` in the
same clone at 383d6a1 then rebuilt nothing of the flow and ran the command from its start (11:10 UTC),
the own checks and the view check.

Stage times from the grid stage on (from the logs' times): grid 1 minute, placement 7, tree 15,
shift hold 3, global route 31, detailed route with extraction 56, the ECO's three sessions 2 hours
45 minutes and its scan shift session 20, finish 35, views 5. The sign-off command took 3 hours 14
minutes, of which drc 10,152 s: it ran beside a second flow run up to detailed routing (below), the
early pad ring DRC and the layout pictures, on more threads than the machine has, where flow-11's
drc took 4,274 s alone. The release run started after the command had ended.

Same result as a clean checkout
-------------------------------

The flow repeats exactly at a fixed thread count (record ``r14_final_run_and_antenna_trials.rst``).
To show it for this layout, ``make route_detail`` ran in a second fresh clone of 383d6a1 beside
flow-16's sign-off command. Its synthesis netlist and the databases of the floorplan, grid, global
and detailed placement, tree, shift hold and detailed routing are byte for byte flow-16's; the
detailed route's SPEF differs only in its date line. Global routing's database differs in some
bytes, while its DEF and its route guides, written by OpenROAD from both databases, are byte for
byte equal, and so are its slack lines. The ECO, finish and views stages of flow-16 ran the head's
scripts on that database. The second run was not carried past detailed routing.

Flow figures
------------

Global route: slow setup -0.021 ns after its repair, hold +0.133 ns slow and +0.031 ns fast, no
overflow. Detailed route: 0 violations, extracted slow setup -1.977 ns (TNS -88.4 ns). The ECO's
first session: taper step 3 markers at first, net4811 and ``integrator3_i[0]`` routed again, 3
segments of ``clock_balance_0_net`` kept at the router's width, 0 markers left; after its 28 antenna
diodes a second taper step found ``integrator3_i[0]``'s marker again, kept 6 segments and left 0;
extracted slow setup +0.006 ns, hold +0.083 ns slow and +0.050 ns fast. Second session: 0 taper
markers, slow setup +0.151 ns, hold +0.082 ns. Third session: 0 taper markers. Scan shift session:
76 delay cells at the scan ports, fast hold in shift -0.120 ns before them and +0.050 ns after
extraction.

Sign-off command
----------------

``signoff run signoff/simrx.toml -j 8 --record`` inside ``make signoff``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  placement    3 of 3 items passed, 348 s
   PASS  bench        17 of 17 items passed, 494 s
   PASS  crossings    16 of 16 items passed, 532 s
   PASS  parasitics   3 of 3 items passed, 622 s
   PASS  electrical   28 of 28 items passed, 623 s
   PASS  corners      15 of 15 items passed, 649 s
   PASS  grid         11 of 11 items passed, 665 s
   PASS  slack        57 of 57 items passed, 670 s
   PASS  exceptions   3 of 3 items passed, 1075 s
   PASS  constrained  26 of 26 items passed, 1078 s
   PASS  clocks       33 of 33 items passed, 1078 s
   PASS  sdc          31 of 31 items passed, 1082 s
   PASS  coverage     3 of 3 items passed, 1251 s
   PASS  macros       11 of 11 items passed, 1476 s
   PASS  routing      5 of 5 items passed, 2198 s
   PASS  lvs          24 of 24 items passed, 2378 s
   PASS  power        5 of 5 items passed, 2569 s
   PASS  ir           2 of 2 items passed, 3211 s
   PASS  gatesim      24 of 24 items passed, 3529 s
   PASS  rtl          7 of 7 items passed, 4145 s
   PASS  mutants      2 of 2 items passed, 4457 s
   PASS  drc          3 of 3 items passed, 10152 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS simrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From its report: setup +0.151 ns at slow in func and bist (``u_core.u_combiner.release_tag[2]_reg``
to ``u_core.u_combiner.sum[10]_reg``), +17.158 ns in shift; hold +0.050 ns at fast in every mode
(a scan link into ``u_core.g_front_end[0].u_front_end.u_cic.comb3_i[10]_reg``), +0.082 ns at slow;
recovery +0.585 ns at slow, removal +0.262 ns at fast. Clock-pin slew 98.1 ps at typical; port skew
at most 0.197 ns in func and bist (core_clk, limit 0.5 ns) and 0.791 ns in shift (limit 1.2 ns).
Routing: 0 violations, opens or shorts. DRC: the kit's 863 KLayout rules (main and extra) and
density, 0 markers; 811 Pad.fR markers where a bond pad meets its I/O cell noted and not counted;
the SRAMs and the pad ring cells are black boxes, not checked inside. LVS 24 of 24. Static IR of
the functional workload 0.419% VDD and 0.474% VSS (limit 1.6% in the command). Power 77.97 mW
(clock 22.6 mW, pads 4.06 mW). 75,880 cells from synthesis (70,579 logic cells), 90,150 placed,
utilization 61.38%. Coverage 98.5% of lines and 97.3% of branches. Mutants 27 of 30 (all) and 16
of 20 (control), survivors 6, 12, 29 and 99, 100, 105, 109, as in release 1.3. Gate-level runs 24
of 24: the 12 tests on the synthesis and final netlists, each from 4 seeds. In the relock test's
chained runs, fade_hold on both netlists and every seed reads the correction 0 before the fade and
near its end (model 0), regains rx_lock 27.7 us after the return and decides bits 4,772 to 5,315
with 0 errors.

Own checks and view check
-------------------------

``make own-checks`` and ``make check-views`` inside ``make signoff``:

.. code-block:: text

   SCAN SHIFT PASS chains 4 lengths 2404 2405 2405 2405 cycles 9620
   BIST PASS done_ns 18447.7 fail 0
   BIST PASS done_ns 18447.7 fail 1
   FOUR STATE PASS 3202 checks over 20000 ns after reset
   pass pinout: every side matches the inherited pinout in order and cell
   pass utilization: 61.38% within 62%
   pass clock_trunks: 71 segments on 8 nets at twice minimum width or more, 1 pad pin access segments at the router's width
   pass routing_layers: every wire and via of 87885 signal and clock nets lies on Metal1 to Metal5
   pass clock_slew: every judged tree pin within its figure at typ_1p20V_25C (func 13654, shift 13649, bist 13654 pins) (231 s)
   pass tm2_spacing: every wide TopMetal2 line keeps 5.0 um over runs above 50.0 um
   pass static_ir: both rails within 2.0% at 1.25 times peak power in both workloads
   pass supply_em: every wire and via of VDD and VSS within 60% of the DC limit at 1.25 times peak
   pass loop_latency: every NCO update within 11 cycles of its decimated sample, limit 12
   pass antenna_strict: no gate over 200 and no other marker in the stricter deck on build/flow/finish/simrx_top.gds
   pass pad_drc: no marker of the kit's main or extra rules in the pad ring of build/flow/finish/simrx_top.gds beyond the 9984 that its cells give alone, 20396 at the cut's border
   own checks failed: none
   pass views: the abstract, 3 models and the netlists agree on 47 pins, and every port of the block is constrained in func

They took 41 minutes after the command. Static IR at 1.25 times the peak (BIST, 96.87 mW without
pads; functional 73.91 mW): functional 0.776%, BIST VDD 0.886% (7.65 mV at the BIST power, at a
filler's VDD pin) and VSS 0.923%. Supply EM at 1.25 times the peak, against 60% of the DC limit:
functional VDD 73.5% and VSS 97.4% of that derated limit, BIST VDD 42.6% and VSS 41.1%; the worst
segment is a Metal1 rail of functional VSS at (3023.93, 816.48) um, 0.257 of 0.264 mA (flow-11:
85.0%). TopMetal2, grid straps and pad links, carries at most 18.2% of its derated limit and TopVia2
14.3%. The current through each pad connection, summed over the wires that cross into the pad, is
13.3 to 26.4 mA at the vdd pads and 14.2 to 28.2 mA at the vss pads in the functional workload (1.25
times peak), and 12.6 to 24.7 mA in BIST. Each vdd pad connection now runs on the link's TopMetal2
into the pad's TopMetal2 vdd pin, without the TopVia2 array that the grid stage laid before. Loop
latency: every first interpolant within 10 cycles and every second within 11, in case ppm 10
updates waited up to 3 cycles behind other front ends' entries. The antenna deck found 0 gates over
200 and 0 over 220.

The floorplan check's spare item on flow-16's final database: 98 groups, farthest row point 219.4 um
away at (1704.5, 1440.2) um (limit 220 um); its utilization and scan items fail there, as they
judge the placement database.

Pad ring DRC and flow vias at cell cuts on the final GDS
--------------------------------------------------------

``make check-pad-drc`` ran on flow-16's final GDS twice: first at the start of the sign-off command,
on its own output folder, and then inside the own checks (above, 16.0 minutes), with the same line.
The first gave::

  FIGURE pad_drc_markers 0
  FIGURE pad_drc_cell_markers 9984
  FIGURE pad_drc_cut_mm2 2.126
  FIGURE pad_drc_minutes 18.3
  pass pad_drc: no marker of the kit's main or extra rules in the pad ring of build/flow/finish/simrx_top.gds beyond the 9984 that its cells give alone, 20396 at the cut's border

The 9,984 markers of the cells alone are those of the power grid stage (Pad.kR 9,072, Pad.fR 811,
Pad.d1R 101). Of the 20,396 at the border, 20,186 are fill rules (M1Fil.a1 to M5Fil.a1, TM1Fil.a,
TM2Fil.a, GFil.b) on fill shapes that the cut at the border halves, and 210 are the TV2.a, TV2.c and
TV2.d markers of the west and east vss step vias that the power grid stage already showed; the
sign-off command's drc reads those places whole, with the main and extra rules, and passes.

``make check-cell-vias`` (scripts/check_cell_vias.py, commit d520c98, after 383d6a1 and so not in
flow-16's own checks) ran from the head on flow-16's final GDS::

  Via1: 427245 flow cuts, 97373 cuts inside the cells, 0 flow cuts within 0.22 um of a cell's cut
  Via2: 409010 flow cuts, 192743 cuts inside the cells, 0 flow cuts within 0.22 um of a cell's cut
  Via3: 178639 flow cuts, 157521 cuts inside the cells, 0 flow cuts within 0.22 um of a cell's cut
  Via4: 252221 flow cuts, 179109 cuts inside the cells, 0 flow cuts within 0.22 um of a cell's cut
  TopVia1: 63841 flow cuts, 174825 cuts inside the cells, 0 flow cuts within 0.42 um of a cell's cut
  TopVia2: 7773 flow cuts, 110574 cuts inside the cells, 0 flow cuts within 1.06 um of a cell's cut
  pass cell_vias: no flow cut of Via1, Via2, Via3, Via4, TopVia1, TopVia2 within its least space of a cut inside the SRAMs and pad ring cells of <GDS>

On the GDS of 81d54f4's power grid stage (run pad-pdn-81d54f4) it fails with 1,386 TopVia2 flow
cuts, the six 7 x 33 arrays over the vdd pads' own, and ``make check-cell-vias-bad`` on flow-16's GDS
fails on the two injected TopVia2 cuts alone (``FAIL cell_vias: 2 flow cuts on or beside a cut inside
an SRAM or pad ring cell (TopVia2 2)``). So no flow via of any layer lands on or beside a cut inside
an SRAM or a pad ring cell in flow-16: the cause of the vdd pads' TopVia2 faults occurs nowhere else.

The layout pictures ``simrx_plan.png`` (without fill) and ``simrx_layout.png`` (filled) are of
flow-16's final GDS, written by scripts/layout_picture.py with the commands of ``make picture`` into
a folder outside the clone.

Long fades
----------

``make long-fades`` in flow-16's clone at 383d6a1 (RTL equal to e159ffe's and the head's):

.. code-block:: text

   long_fade_one: rx_lock 23.1 us after the return, decisions 442 to 2396: 0 jumps, 0 turns, 0 bit errors
   long_fade_all: rx_lock 21.4 us after the return, decisions 408 to 2363: 0 jumps, 0 turns, 0 bit errors
   long_fade_sim: PASS in 273 s

Release run release-16
----------------------

Release-16 is ``signoff run signoff/simrx.toml --release -j 6 -D flow=<flow-16's build/flow>`` from a
fresh clone of 683e010, which adds flow-16's ``runs/signoff.csv``, with the locked limits beside it,
started when flow-16's command had ended and beside flow-16's own checks (73 minutes). It reran the
bench, coverage, mutants and gate-level runs:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1097 s
   PASS  bench        17 of 17 items passed, 2554 s
   PASS  drc          3 of 3 items passed, 3092 s
   PASS  gatesim      24 of 24 items passed, 3945 s
   PASS  mutants      2 of 2 items passed, 4406 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS simrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its drc notes ``the kit's extra rules were not run: this is a release of over 10,000 cells``;
flow-16's own command ran them on the same GDS. Release 1.4 is commit 683e010.

``.ci/run`` on a clean clone of 683e010 with an empty HOME, beside the release run: ``7 passed, 0
failed`` in 32 minutes, long fades, event comparison, flow through global placement, taper test
and the early sign-off run among them.

Open
----

* Supply EM passes with 2.6% of its derated limit to spare at one Metal1 rail of functional VSS
  (97.4%, flow-11: 85.0%); the cause of the rise was not looked into. Utilization is 61.38% against
  the bar of 62%.
* The pad ring's own cells break the kit's recommended rules Pad.kR (9,072), Pad.fR (811) and
  Pad.d1R (101); the pad ring DRC sets them aside as the cells' own, and since the cells are cut out
  in their places in the ring, a marker that only their abutment gives is set aside too.
* The pad ring DRC does not count the 20,396 markers at its cut's border; those places lie outside
  the pad cells, where the sign-off command's drc reads them whole.
* The flow-via check grows the cells' cuts with corners cut at 45 degrees, not by the deck's
  Euclidean distance, and reads only via layers inside the SRAMs.
* The second run that showed flow-16's stages equal to a clean checkout's stopped after detailed
  routing; the ECO, finish and views stages ran once.
* The drc item took 10,152 s because the second flow run and the early pad ring DRC shared the
  machine with it; flow-11's took 4,274 s alone.
* Mutant survivors 6, 12, 29 and 99, 100, 105, 109 are those of release 1.3.
