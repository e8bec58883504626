Physical and timing checks
==========================

The sign-off command judges timing, layout, the power grid and static IR drop of the functional
workload. The targets that it does not measure are held by the short scripts below, which make runs
after it on the same final database. Each script prints its figures as ``FIGURE name value``, ends
with a ``pass`` or ``FAIL`` line, and exits with a non-zero code on a failure. A script whose input
is missing, or whose input has a line or section it cannot read, fails as well.

The inputs are environment variables, which make sets from its own variables. Their defaults are the
sign-off run's outputs.

.. list-table:: Inputs
   :header-rows: 1
   :widths: 25 40 35

   * - Variable
     - Default
     - Used by
   * - ``CHECK_DB``
     - ``build/flow/eco/eco.odb``
     - every layout script
   * - ``CHECK_SPEF``
     - ``build/signoff/simrx/parasitics`` (one ``CORNER.spef`` each)
     - clock slew, static IR
   * - ``CHECK_CURRENTS``
     - ``func:build/signoff/simrx/ir bist:build/physchk/ir_bist``
     - supply EM
   * - ``CHECK_ACTIVITY``
     - none (vectorless BIST estimate)
     - static IR
   * - ``CHECK_GDS``
     - ``build/flow/finish/simrx_top.gds``
     - stricter antenna deck, pad ring DRC, flow vias at cell cuts
   * - ``CHECK_THREADS``
     - 4 (at most 4 for the antenna deck; 2 to 8 for the pad ring DRC)
     - stricter antenna deck, pad ring DRC
   * - ``CHECK_OUT``
     - ``build/physchk/...``
     - static IR, loop latency, stricter antenna deck, pad ring DRC

``CHECK_SPEF=placement`` estimates parasitics from placement instead. It serves only while no
extracted layout exists, and the script then prints a note.

Supply electromigration
-----------------------

``scripts/check_supply_em.py`` (run by ``openroad -python``) judges every wire and via of VDD and VSS
at 1.25 times peak power against 60% of the DC limit, DCCURRENTDENSITY AVERAGE in the kit's technology
LEF. That limit is in mA per um of width for a metal and in mA per cut for a via. The functional and
the BIST workloads load the grid in different places, so the script judges both. Each workload's
currents are scaled to 1.25 times the peak power, the larger of the two, which is stricter than 1.25
times its own power for the smaller workload. The script prints both figures. The functional currents
are those of the sign-off run, and the BIST currents and both powers (``workloads.csv``) are written
by the static IR check below.

Each current file is ``NET.current.csv`` in amperes, with exactly the columns that
``analyze_power_grid -em_outfile`` writes:

.. list-table:: Current file columns
   :header-rows: 1
   :widths: 35 65

   * - Column
     - Meaning
   * - ``Node0 Layer``, ``Node0 X location``, ``Node0 Y location``
     - first node of the segment, layer name and position in um
   * - ``Node1 Layer``, ``Node1 X location``, ``Node1 Y location``
     - second node
   * - ``Current``
     - current through the segment in A

A file with any other header, a line with another number of fields, or a value that does not parse
fails the check. The solver meshes the net's wires, its via metal and the pins of the cells, macros
and bond pads on it, so a segment can run diagonally and its nodes need not lie on one wire.

* A segment with both nodes on one layer is a wire if a supply wire or via metal of the net holds
  both ends and its middle. Its width is that of the narrowest of those three holding shapes, across
  the direction of the segment. A wide shape that the solver meshes with parallel rows of nodes (more
  than 0.5 um apart) gives each row an equal share of its width.
* A segment between two layers is a via. It is matched to the nearest via of the net between those
  layers within 12 um of its middle, and the via's cuts are shared equally among the segments matched
  to it.
* A segment that no supply shape holds, but that lies inside an instance, is a link inside a cell,
  macro or bond pad pin. It is not judged, and its count and largest current are printed.
* Any other segment fails the check.

A pad connection is the link from the core ring into a supply pad. Its segments are judged like any
wire, and the current through each of the twelve pads is printed. The pass rule is that every segment
stays at or below 100% of the derated limit. The figure ``supply_em_pct_of_derated_limit`` gives the
worst segment of both workloads as a percentage of it.

Static IR drop
--------------

``scripts/check_static_ir.tcl`` solves the workload that the sign-off command does not use, the
BIST run over all SRAMs at once, at the slow corner (1.08 V). Its activity is the output of
scripts/activity_sim.sh (``CHECK_ACTIVITY``), which is annotated net by net on every pin and must
cover at least 95% of them. The script fails without it, and it fails if any SRAM's A_BIST_MEN is
low for more than 1% of the window or its A_BIST_WEN never toggles.

The pads' own current is left out, as in the sign-off run. The script adds up the power of every
other instance and reads the functional power (``power_mw`` less ``pad_power_mw``), its corner and
``ir_drop_pct`` from the sign-off report (``CHECK_SIGNOFF_REPORT``). The corner must be the slow one.
The larger of the two powers is the peak, and both are written to ``workloads.csv``.

Each rail is fed at its six pin shapes on the bond pads, as in the sign-off run. The worst cell pin of
each rail gives the drop. Because the drop is linear in current, the drop at 1.25 times peak is the
solved one times 1.25 times the peak over the BIST power, and it must stay at or below 2% of the
supply, which equals the specification's 1.6% at peak. The sign-off drop of the functional workload
is scaled the same way and judged against the same 2%. The script also writes ``VDD.current.csv`` and
``VSS.current.csv`` for the EM check.

.. list-table:: Figures
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Meaning
   * - ``power_func_mw``, ``power_bist_mw``
     - power of each workload without pads
   * - ``ir_drop_bist_vdd_pct``, ``ir_drop_bist_vss_pct``
     - BIST drop at 1.25 times peak
   * - ``ir_drop_func_pct``
     - worst rail of the sign-off run at 1.25 times peak

Clock trunks
------------

``scripts/check_clock_trunks.tcl`` finds the core_clk root net, from the core_clk pad to the trunk
buffer, and the first-level trunk nets, from the trunk buffer through each chain of buffers up to and
including the net where the tree first branches. It decodes every routed path of those nets. A segment
takes the width of its path's rule, or the net's non-default rule on the layer that a via leads to,
and every segment longer than 1 um must be at least twice the minimum width of its layer. Shorter
segments are via landings. A narrow segment that a ruled segment of the same net covers on the same
layer, as the flow lays over the router's pin-access tapers, counts as wide. A narrow segment of at
most 5 um that ends within 5 um of a pad cell's pin counts as that pin's access and is reported
apart. A trunk net without a routed wire fails. The figure
``clock_trunk_width_ratio`` is the narrowest segment over its layer's minimum width.

The flow's own step that widens the tapers (specification, section Trunk rule) has a test of its
own, ``make test-taper`` (scripts/tests/taper_beside_wire.tcl, a step of ``make ci``). It routes a
small block in the flow's kit and tracks, with one net of the trunk rule and another net's wire on
the track beside one taper, clean at the router's width. With no repair rounds (``TAPER_CASE=stop``)
the step must stop on the marker that names the neighbour; with the flow's rounds
(``TAPER_CASE=mend``) it must route the neighbour again, no router marker may be left in the core,
and the trunk's ruled segments must keep the layer's spacing from every other wire, measured from
the database. With the neighbour's wire laid back beside the taper after every detailed route
(``TAPER_CASE=keep``), the step must leave that taper's segment at the router's width, route the
trunk again, leave no router marker and keep every widened segment at the layer's spacing; that case
does not measure the router's own ruled segments, one of which ends 0.18 um from the laid-back wire
at the rule's width. The step of commit 61cd107 fails the stop and mend cases, and that of commit
c9b6e8e fails the keep case.

Clock tree slew
---------------

``scripts/check_clock_slew.tcl`` runs one OpenROAD session for each mode (func, shift, bist) and
corner (slow, typical, fast), as sign-off times them, two sessions at a time with two threads each.
Each session reads its corner's SPEF from ``CHECK_SPEF`` and walks every clock of the mode from its
source: the clock port and its pad, buffers, inverters, clock gates and clock muxes, down to the
register and SRAM clock pins. A cell is walked through only where the timer finds the clock on its
output, so a mux input that the mode's case analysis deselects is the last pin of that clock there.
The walk also takes in the input of u_div4_buf, on whose output core_div4 is created.

Every pin that the walk meets is given a kind, and its slew is read. The figures by kind are the
table ``figures`` at the top of the script, with the kinds that are only listed, and their reasons,
in ``unjudged`` below it. Both follow the specification's table of slew figures by kind of tree pin
(Ibisbill-SIMRX specification, section Tree pin slew). The figures are judged at the typical corner
in each mode. The slow and fast sessions print their worst pin of each kind, without a verdict.
Where an SDC sets ``set_max_transition -clock_path``, every pin of that clock is judged against that
limit as well, at every corner.

Each session prints one line for each clock and kind of pin, as in this line from flow-7's layout::

   slew func  typ_1p20V_25C   core_clk  clock gate input        90 pins, worst 0.398 ns at u_core.u_fade_logger.u_record_gate.u_cell/CLK, figure 0.150 ns, 5 over

Each mux input at which a walk ends is printed as a note. So is each kind that is not judged, with
its pins, its worst slew at typical and the reason. The last line is ``pass clock_slew:`` with the
number of judged pins in each mode, or ``FAIL clock_slew:`` with the number of distinct pins over
their figure, by kind and by mode, and the worst three. The worst 20 are listed above it.

A session fails, and with it the check, when any of the following holds:

* OpenROAD stops, or runs over 30 minutes, or ends without its closing line,
* the corner's SPEF is missing, or a net that a tree cell or pad drives has no extracted parasitics,
* a tree pin has no slew,
* a pin on a clock net is of no kind in the table, such as a data pin that a clock drives,
* a register or SRAM clock pin lies on no walked tree.

Run on flow-7's final database and extraction with the figures of the specification's table, the
check fails with 16 tree pins over their figure in 96 s::

   FAIL clock_slew: 16 tree pins over their figure (clock gate input 5, divider buffer input 1, buffer input 8, mux data input 2; by mode func 16, shift 15, bist 16), worst u_core.u_fade_logger.u_record_gate.u_cell/CLK 0.398 ns, u_core.u_div4_buf.u_cell/A 0.384 ns, clkbuf_0_u_core.g_front_end\[0\].u_front_end.u_cic.g_gate\[3\].u_clock_gate.gated_clk/A 0.350 ns (96 s)

With 150 ps for buffer inputs as well, the same run counted 84 pins over.

TopMetal2 spacing
-----------------

``scripts/check_tm2_spacing.py`` (run by ``openroad -python``) collects every TopMetal2 rectangle of
the database's special wires, via metal included, which covers the core ring, the straps and the pad
links. Every pair in which one line is wider than 5 um and the two run side by side for more than
50 um must be at least 5 um apart (the kit's rule TM2.bR). Rectangles that touch or overlap form one
shape and have no spacing. The pad cells' own metal is left to the kit's DRC deck. The figure
``tm2_wide_spacing_um`` is the smallest such spacing.

Pinout
------

``scripts/check_pinout.tcl`` compares the pad ring with the inherited pinout of the specification,
side by side. Each pad is placed on the side whose die edge is nearest, the pads of a side are sorted
(west to east on the south and north sides, south to north on the west and east sides), and each must
match the table in name and cell. A signal pad is named by the port on its pad pin, and a supply pad
by its cell.

Utilization
-----------

``scripts/check_utilization.tcl`` divides the area of every standard cell and macro inside the core by
the core area, leaving out fillers and decaps. The floorplan starts at 52%, and the clock tree, hold
and setup repair and antenna diodes are allowed 10 points over it, so the pass rule is at most 62%.
The figure is ``utilization_pct``.

Carrier loop latency
--------------------

``scripts/check_loop_latency.py`` builds the top-level testbench with Verilator under a monitor of its
own (``tests/latency/simrx_latency_tb.sv``), which reads the front ends and the loop engine by
hierarchical reference. The kit cells behind the RTL wrappers take the models in
``tests/latency/kit_cell_models.sv``. It runs the workload and ppm cases (``LATENCY_TESTS``).

For each NCO update, the monitor counts the cycles from the last cycle in which that subcarrier's
front end asserted ``out_valid`` to the cycle in which its NCO registers hold the update, that is one
more than the cycle in which the update load is asserted. Only strobe interpolants update the NCO, so
midpoint interpolants have no latency to measure. Every update is judged, whether it comes from the
first or the second interpolant of its sample. The specification's limit holds without contention,
so the monitor takes off each cycle in which the subcarrier's entry was ready at the engine input
(``ready``) but another entry was issued, and reports how many updates waited so. Every update must
then take at most 12 cycles. The check fails when no update from a second interpolant is seen, since
the runs would then not cover them, and when a run's bench does not pass.

.. list-table:: Figures
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Meaning
   * - ``loop_latency_cycles``
     - worst latency of any NCO update over all runs, cycles lost to contention taken off

Routing layers
--------------

The specification routes signals on Metal1 to Metal5. ``make check-routing-layers`` runs
scripts/check_routing_layers.tcl on the final routed database (``CHECK_DB``, by default
build/flow/eco/eco.odb) and decodes the routed wire and any special wire of every signal and clock
net into segments, patches and vias. Each of them must lie on Metal1 to Metal5, and a via counts on
both of its layers. The supply nets are left to the power grid checks.

The pad cells' and bond pads' own pins are not wires and are set aside. Each of the 43 port nets joins
a pad cell's pad pin to its bond pad through their overlapping pins and has no wire, and its port pin
is a 70 um square on TopMetal2 over the bond pad. The check counts these nets and their port pins by
layer. Nets with a single pin and no wire (tie cells without a load) are named and set aside as well.
Any other net without a wire, or a wire that cannot be decoded, fails the check, as does every shape
outside Metal1 to Metal5, of which the first 20 are listed.

.. list-table:: Routing layers of the final database of a clean build
   :header-rows: 1
   :widths: 25 25 25

   * - Layer
     - Segments and patches
     - Via landings
   * - Metal1
     - 0
     - 270,182
   * - Metal2
     - 411,885
     - 522,555
   * - Metal3
     - 198,345
     - 290,541
   * - Metal4
     - 29,976
     - 48,749
   * - Metal5
     - 7,526
     - 10,581

On that database the check reads 82,096 routed nets with 571,304 vias, sets aside the 43 port nets
with their 43 port pins on TopMetal2 and four single-pin tie nets, and passes with
``pass routing_layers: every wire and via of 82096 signal and clock nets lies on Metal1 to Metal5``.

``make check-routing-layers-bad`` shows the check failing. scripts/tests/wire_on_top_metal.tcl writes
a copy of the database to build/checks/routing_layers_bad.odb in which the first path of one signal
net (net4, a Metal2 run of 0.55 um) lies on TopMetal1, and the check must then fail on that shape
alone::

  net4: wire on TopMetal1 from (794.400, 1322.580) to (794.400, 1323.130)
  FAIL routing_layers: 1 segments or vias outside Metal1 to Metal5, 0 nets not read

scripts/check_floorplan.tcl reads the routed wires through the same procedure
(scripts/lib/routed_layers.tcl), so its layer test also holds on a routed database.

Stricter antenna deck
---------------------

The sign-off command runs the kit's antenna deck, which counts a net as protected as soon as any
diffusion joins it, on whatever layer that happens. A gate whose driver is reached only through an
upper metal therefore passes, although the lower metals charge that gate before the driver is
joined to it.

``make check-antenna-strict`` runs scripts/check_antenna_strict.py on the final GDS with seal ring
and fill (``CHECK_GDS``, top cell simrx_top). The script writes a stricter copy of the kit's
rule_decks/antenna.drc to build/physchk/antenna/ with the three edits that the sign-off command's
closing help gives for ihp-sg13g2, and points the copy's ``script_dir`` at the kit, where the deck
finds its rule values. In the copy, the metal of a layer counts toward a net's ratio unless
diffusion of more than 0.16 um2 (a diode or a driving transistor) already joins the net through that
layer or the ones below it, and the deck's limit for protected gates (Ant.e) never applies. Every
gate must stay below the kit's cumulative ratio of 200 (Ant.b) on every metal, and no marker of any
other antenna rule may appear.

The kit's deck is never copied into the repository. After the edits, the script looks for each
edited text in the copy and for the two texts that the edits replace. A kit deck that one of the
edits no longer matches therefore fails the check, instead of running with the kit's laxer rule.

The deck marks every gate polygon of a failing net. The script counts the polygons of one net that
lie within 3 um of each other as one gate, since a cell input has one polygon under each of its two
transistors. It lists each gate, worst first, with its cumulative ratio on the highest metal, the
first and last Ant.b category that it fails, the centre of its polygons and the instance under it,
which it reads from the DEF beside the GDS (``CHECK_DEF``). Markers of other categories are listed
with their location, and those of the via rule (Ant.d) with their ratio.

The figures are ``antenna_gates_over_200``, ``antenna_gates_over_220`` and
``antenna_worst_ratio``. Besides any marker, the check fails when the GDS, the kit's deck or the
report is missing, when an edit did not apply, when KLayout ends with a non-zero code, prints an
error or runs longer than ``CHECK_TIMEOUT_MIN`` (120 minutes), and when the report has another top cell, lacks an Ant.b
category, judges one at a ratio other than 200, or holds a value that the script cannot read.

KLayout runs in batch on ``CHECK_THREADS`` threads, 4 by default. Most of the run is the deck's
evaluation of the nets layer by layer, which uses one thread, so on release 1.1's final GDS the check
took 23.2 minutes on 4 threads and 22.0 on one. The filled GDS is judged rather than the sealed GDS
before fill, because it is the layout that is handed off. Its fill lies on the filler datatypes,
which the deck does not read, so it costs only reading time.

``make own-checks`` starts this check in the background before the other checks and writes its
output to build/physchk/antenna_strict.log. After the last of the other checks it waits for it,
prints the log, and names it in the closing ``own checks failed:`` line when it failed.

``make check-antenna-strict-bad ANTENNA_BAD_GDS=<GDS>`` shows the check failing. The check must fail
on the given layout with ``ANTENNA_BAD_GATES`` gates over 200, by default 7, the count of release
1.1's final GDS (build/flow/finish/simrx_top.gds of run flow-7). On that GDS it ended with::

  ratio   257.5  Ant.b_Metal3 to Ant.b_TopMetal2  at (1481.18, 1137.00) um  u_core.u_fade_log.u_macro
  ratio   247.3  Ant.b_Metal3 to Ant.b_TopMetal2  at (2412.96, 1363.18) um  u_core.g_align[3].u_align.u_macro
  ratio   247.1  Ant.b_Metal3 to Ant.b_TopMetal2  at (2120.32, 1137.00) um  u_core.g_align[4].u_align.u_macro
  ratio   203.3  Ant.b_Metal4 to Ant.b_TopMetal2  at (2567.16, 1329.58) um  u_core.g_align[3].u_align.u_macro
  ratio   202.5  Ant.b_Metal3 to Ant.b_TopMetal2  at (2011.84, 1329.58) um  u_core.g_align[2].u_align.u_macro
  ratio   201.9  Ant.b_Metal3 to Ant.b_TopMetal2  at (2428.26, 1333.82) um  u_core.g_align[3].u_align.u_macro
  ratio   200.1  Ant.b_Metal4 to Ant.b_TopMetal2  at (1274.55, 1033.81) um  u_core._28_
  FIGURE antenna_gates_over_200 7
  FIGURE antenna_gates_over_220 3
  FIGURE antenna_worst_ratio 257.5
  FAIL antenna_strict: 7 gates over 200 (3 over 220), worst 257.5 at u_core.u_fade_log.u_macro, 0 other markers, in <GDS>

Six of the gates are SRAM inputs, and u_core._28_ is a logic cell (sg13g2_o21ai_1) that drives a
register of the fade log's read data.

Pad ring DRC
------------

The sign-off command's drc reads no via cut inside a pad cell, and a release (``signoff run
--release``) of over 10,000 cells leaves out the kit's extra rules (rule_decks/sg13g2_maximal.drc). The
flow's own shapes reach into the pads: the supply links from the core ring, the vias under them and the
signal wires to the pad pins. ``make check-pad-drc`` runs scripts/check_pad_drc.py (with
``$PYTHON_EXE``, which has the klayout module) on the final GDS (``CHECK_GDS``, top cell simrx_top),
and judges that part with both decks.

The script finds every I/O pad, corner, pad filler and bond pad in the top cell and fails unless each
I/O pad has a bond pad. It cuts their outlines, grown by 10 um and kept inside the die, out of the GDS
as rectangles that keep their place (pad_ring_cut.gds), and cuts the same rectangles out of a copy of
the top cell that holds the pad ring's cells alone (pad_ring_alone_cut.gds). It runs the kit's runner,
libs.tech/klayout/tech/drc/run_drc.py, on both cuts at once, with the main rules, the extra rules and
the recommended rules, and without density, which a cut cannot judge; each runner gets
``CHECK_THREADS`` / 2 processes of one thread (``make`` gives 4 threads). The decks run in deep mode,
which reports a marker once in the cell where it holds for every instance, or once in an orientation
variant of the cell (r0, m45, ...), and names only one instance of it. The script therefore lays each
such marker on every placement of that cell under the cut's top, or on every placement in that
orientation, and fails if the instance that the report names is not among them. The layout's markers,
in top coordinates, are then sorted:

- a marker that the cut of the cells alone has at the same place (within 5 nm) in the same rule is
  the cells' own, and is listed but not counted;
- a marker within 1 um of the cut's border can come from the cut itself, and is listed but not
  counted;
- every other marker is counted, and one counted marker fails the check.

The check also fails when the GDS or the kit's runner is missing, when either runner ends with a code
other than 0 or 1 or logs an exception or a skipped report, when the extra rules' log is missing or a
deck's log does not end with its completion line, when a run dir does not hold exactly one merged
report, when a marker's cell is not placed under the cut's top or names no instance, when a value in a
report is of a kind the script does not read, and when a runner runs longer than ``CHECK_TIMEOUT_MIN`` (60 minutes).

The figures are ``pad_drc_markers`` (counted), ``pad_drc_cell_markers`` (the cells' own),
``pad_drc_cut_mm2`` and ``pad_drc_minutes``; they count markers, and a place that the report gives in
two cells counts twice. Every marker, with its kind (counted, cells, border), rule and box, is written
to ``markers.csv`` in ``CHECK_OUT``. ``make own-checks`` starts the check in the background
beside the stricter antenna deck and writes its output to build/physchk/pad_drc.log.

``make check-pad-drc-bad`` writes a copy of the final GDS with two TopVia2 cuts on the TopMetal1 vdd
rail of the first sg13g2_IOPadVdd, one 0.6 um wide (TV2.a wants 0.9 um) and one 0.5 um beside it
(TV2.b wants 1.06 um) (scripts/tests/via_in_pad.py), and requires the check to fail on it with TV2.a
and TV2.b among the counted rules. On the GDS of run pad-pdn-7a469d5 (``PAD_DRC_GDS``; record
``r21_pad_ring_topvia2.rst``), where the check passes, the copy ended with::

  counted markers by rule:
    TV2.a: 2 at (3139.000, 1306.000); (3139.000, 1306.000) um
    TV2.b: 9 at (3140.625, 1306.500); (3139.625, 1306.500); (3139.625, 1306.500); (3139.000, 1305.575) and 5 more um
  FAIL pad_drc: 11 markers of 2 rules in the pad ring of build/checks/pad_drc_bad/bad.gds

The check took 11 to 14 minutes on 4 and 6 threads on those GDS files, most of it in the extra rules,
which run in one process.

Flow vias at cell cuts
----------------------

The sign-off command reads the kit's SRAMs and pads as black boxes and no via cut inside them, and
the pad ring DRC reads only the pad ring. ``make check-cell-vias`` runs scripts/check_cell_vias.py
(with ``$PYTHON_EXE``) on the final GDS (``CHECK_GDS``, top cell simrx_top). For each via layer of
the kit (Via1 to Via4, TopVia1, TopVia2) it collects, over the whole chip, the flow's cuts (the
router's and the power grid's via cells, ``VIA_*``, and any cut in the top cell) and the cuts inside
the SRAMs (``RM_IHPSG13_*``) and the pad ring cells (I/O pads, corners, pad fillers, bond pads). A
flow cut that overlaps or touches a cell's cut of the same layer, or stands closer than the layer's
least space to one (0.22 um for Via1 to Via4, 0.42 um for TopVia1, 1.06 um for TopVia2), is counted,
and one counted cut fails the check. The distance is that of the cell's cuts grown by the space less
one database unit, whose corners are cut at 45 degrees, so a cut at a corner's diagonal is judged a
little differently from the deck's Euclidean space. The check fails too when the GDS, the top cell,
a via layer, the flow's via cells, or an SRAM or I/O pad is missing. The standard cells hold no via
cut and are not read. The figures are ``cell_via_conflicts`` (counted cuts) and
``cell_via_minutes``; the first 20 places of each layer are printed. ``make own-checks`` runs it.

``make check-cell-vias-bad`` writes the copy of ``make check-pad-drc-bad`` (two TopVia2 cuts on the
rail of the first sg13g2_IOPadVdd) and requires the check to fail on TopVia2 alone.

Hand-off views
--------------

``make check-views`` reads the views of ``make views`` back as a chip integrator would and is not one
of the own checks, because it needs those views. scripts/check_views.tcl reads the kit's technology
and cell LEF with the abstract build/flow/views/simrx_top.lef, the timing model
simrx_top_CORNER.lib of each corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C) beside the
kit's standard cells of that corner, and the ports of simrx_top.v and simrx_top_pg.v. A missing or
unreadable file fails the check.

The pins must agree by name in the abstract, the three models and the netlist with supplies, and the
signal pins by direction as well. The script then writes a top simrx_chip with one instance of
simrx_top and its ports under build/checks/views/, links it and applies the port budgets of
simrx_top_func.sdc, the mode in which the models were written. That SDC is changed in two ways and
written out as simrx_chip_func.sdc:

* core_div4 and out_clk are defined on the block's pins. core_div4 is the core_clk pin divided by
  four, to which the model refers the forwarded outputs, and out_clk is core_div4 at the out_clk pin
  without latency, since the model has no arc to out_clk. The forwarded outputs are therefore timed
  against an ideal out_clk. Their setup slack is pessimistic and their hold slack optimistic by
  out_clk's own delay, which the sign-off timing includes.
* A false path from core_clk to out_clk is added, because the core_clk pin carries both clocks and
  only core_div4 launches the forwarded outputs inside the block.

Every port must then have a clock or a budget, and every endpoint must be timed. The model has no
arc at out_clk, nor at bist_en, scan_en, test_mode and scan_out[3:0], which the functional mode holds
constant. The script names these pins and lets the scan_out endpoints pass untimed. It prints
the worst setup and hold slack of each clock at each corner and writes the paths to
build/checks/views/timing_CORNER.rpt. Slack is reported but not judged, since sign-off times the
block itself.

.. list-table:: Worst slack in ns on the views of a clean build
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Corner
     - Setup adc_clk
     - Setup core_clk
     - Setup out_clk
     - Setup ring_clk
     - Hold core_clk
     - Hold ring_clk
   * - slow_1p08V_125C
     - 1.557
     - 3.239
     - 1.361
     - 17.015
     - 0.919
     - 2.595
   * - typ_1p20V_25C
     - 3.167
     - 4.036
     - 6.738
     - 20.553
     - 0.499
     - 1.552
   * - fast_1p32V_m40C
     - 4.053
     - 4.433
     - 9.553
     - 22.479
     - 0.267
     - 1.008

A passing run ends with ``pass views: the abstract, 3 models and the netlists agree on 47 pins, and
every port of the block is constrained in func``. ``make check-views-bad`` removes the rst_n pin
from a copy of the abstract, and the check must fail on it::

  slow_1p08V_125C model has rst_n, which the abstract lacks
  FAIL views: 5 pin differences between the abstract, the models and the netlists
