TopVia2 faults in the vdd pads, and the pad ring DRC
====================================================

The GDS of a clean-checkout build of commit 81d54f4 breaks the kit's TopVia2 rules TV2.a (cut width
0.9 um, the only width allowed) and TV2.b (cut space at least 1.06 um), among other places at
(283.060, 590.820), (1392.820, 1519.060) and (3133.060, 590.820) um, while the sign-off command's drc
passed such layouts. This record gives the cause, the change to the power grid stage, the own check
that now runs the kit's decks on the pad ring, and the runs that show both.

Cause
-----

Each of the six sg13g2_IOPadVdd cells carries its vdd rail on TopMetal1 from 140 to 158 um of its
height and on TopMetal2 from 141.5 to 156.5 um, and joins the two with a TopVia2 array of its own
(the kit's GDS has TopVia2 up to 155.45 um in that cell). The power grid stage (``flow/pdn.tcl``,
section that joins the ring to each core supply pad) lays the vdd link on TopMetal2 from the core
ring 38.5 um into the pad, across that rail, and then runs pdngen once more to put vias under the
links. pdngen joins the link to the pad's TopMetal1 vdd pin with a second TopVia2 array, a 7 x 33
array over the 65 x 15 um overlap, which lands on and between the pad's own cuts: merged cuts of
other widths (TV2.a) and cuts closer than 1.06 um (TV2.b). The three places above lie 25 to 37 um
inside the vdd pads of the west, north and east rows, on that rail.

The sign-off command's drc reads no via cut inside a pad cell (its closing help for ihp-sg13g2), so
it could not see them. The same stage has removed pdngen's vias inside the bond pads since commit
a3bd999, and the pad link code is unchanged from then to 81d54f4, so every layout of the project
since a3bd999, release 1.3's flow-11 among them, holds these arrays. Flow-11's GDS is not on this
machine, so this was not checked on it.

Change
------

Commit 7a469d5 removes, in the same loop, every via of VDD and VSS whose box meets an I/O pad
(sg13g2_IOPad*) as well as a bond pad. The vdd link still meets the pad's TopMetal2 vdd pin on the
same layer. The power grid stage of 7a469d5 reports ``removed 18 vias inside the bond pads and the
I/O pads`` (81d54f4: 12, in the bond pads), and check_power_grid finds every shape of VDD and VSS
connected.

Check
-----

Commit a0f0671 adds ``make check-pad-drc`` (scripts/check_pad_drc.py; Physical and timing checks,
section Pad ring DRC) to the own checks: the kit's runner with the main, extra and recommended rules
on the pad ring with 10 um around it, cut out of the final GDS, beside the same cut of the ring's
cells alone. Markers that the cells give alone are listed and not counted, as are markers within
1 um of the cut's border; any other marker fails the check. ``make check-pad-drc-bad`` adds a
0.6 um TopVia2 cut and a 0.9 um cut 0.5 um beside it on the first vdd pad's rail in a copy of the
final GDS and requires the check to fail on TV2.a and TV2.b. Run on pad-pdn-7a469d5's GDS
(``make check-pad-drc-bad PAD_DRC_GDS=<GDS>``), the check counted 2 TV2.a and 9 TV2.b markers at the
two cuts on the east vdd pad at (3288, 1266) um, failed with ``FAIL pad_drc: 11 markers of 2 rules``,
and the target passed (13.4 minutes on 4 threads).

The decks run in deep mode and report a marker once for a cell, or for one orientation of it, and
name one instance. A first version of the script placed such markers only at the named instance; the
cut of the cells alone then gave Pad.kR on other bond pads than the layout's cut (552 against 576
markers), so unchanged bond pads read as counted. The script now lays each marker on every placement
of its cell, or of its cell in that orientation, and both cuts give the same 9,072 Pad.kR markers
(144 on each of the 63 bond pads). The flat run mode was tried as well and was stopped after
20 minutes with 7 of 38 decks done.

Runs pad-pdn-81d54f4 and pad-pdn-7a469d5
----------------------------------------

Both are the power grid stage of a fresh clone, streamed to GDS without fillers and fill by
scripts/tests/stream_stage.tcl (the stage's cells that are not placed yet removed; die, pad ring,
SRAMs and grid kept), then ``check_pad_drc.py`` on 6 threads. Pad-pdn-81d54f4 is the stage of
81d54f4, pad-pdn-7a469d5 the same synthesis and floorplan with 7a469d5's power grid script.

Pad-pdn-81d54f4::

  8184 markers counted, 9984 that the pad ring's cells give alone, 210 within 1 um of the cut's border
  counted markers by rule:
    TV2.a: 2184 at (287.020, 1290.660); (290.980, 1290.660); (285.040, 1290.660); (292.960, 1290.660) and 2180 more um
    TV2.b: 6000 at (289.000, 1336.200); (289.000, 652.200); (3139.000, 1336.200); (3139.000, 652.200) and 5996 more um
  markers that the pad ring's cells give alone, not counted: (as in pad-pdn-7a469d5 below)
  FIGURE pad_drc_markers 8184
  FIGURE pad_drc_cell_markers 9984
  FIGURE pad_drc_cut_mm2 2.126
  FIGURE pad_drc_minutes 12.6
  FAIL pad_drc: 8184 markers of 2 rules in the pad ring of <GDS>

Every counted marker lies in one of the six sg13g2_IOPadVdd cells, 364 TV2.a and 1,000 TV2.b in each
(read from the check's markers.csv); TV2.b is given twice for each place, once in the pdngen via cell
and once in the pad cell.

Pad-pdn-7a469d5::

  0 markers counted, 9984 that the pad ring's cells give alone, 210 within 1 um of the cut's border
  markers that the pad ring's cells give alone, not counted:
    Pad.d1R: 101 at (1710.276, 1672.070); (2817.457, 1672.070); (2817.457, 1672.070); (3286.070, 1077.997) and 97 more um
    Pad.fR_M2: 466 at (1728.302, 1669.000); (3283.000, 1288.635); (2887.885, 1669.000); (2881.935, 1669.000) and 462 more um
    Pad.fR_M3: 63 ...; Pad.fR_M4: 63 ...; Pad.fR_M5: 63 ...; Pad.fR_TM1: 63 ...; Pad.fR_TM2: 93 ...
    Pad.kR: 9072 at (364.640, 102.330); (478.640, 102.330); (592.640, 102.330); (706.640, 102.330) and 9068 more um
  markers at the cut's border, not counted:
    TV2.a: 70 at (329.920, 1413.820); ...
    TV2.c: 70 at (330.000, 1423.620); ...
    TV2.d: 70 at (330.000, 1423.620); ...
  FIGURE pad_drc_markers 0
  FIGURE pad_drc_cell_markers 9984
  FIGURE pad_drc_cut_mm2 2.126
  FIGURE pad_drc_minutes 11.4
  pass pad_drc: no marker of the kit's main or extra rules in the pad ring of <GDS> beyond the 9984 that its cells give alone, 210 at the cut's border

The markers at the border are the TopMetal2 to TopMetal1 step vias of the west and east vss links,
which the cut at 10 um inside the pad rows halves; the sign-off command's drc reads them whole.

The markers of the cells alone are misses of the kit's recommended rules by the pad ring's own cells,
not by the flow: Pad.kR (TopVia2 under the passivation opening) on every TopVia2 of the flow
platform's bondpad_70x70, Pad.fR (metal exit length at least 7 um) where the kit's I/O cells meet
their bond pads, which the sign-off command notes as 811 markers and does not count, and Pad.d1R
(pad opening at least 11.2 um from Activ) from the I/O cells' own Activ. The project uses both cells
as the kit and the platform give them.

Layout flow-16
--------------

Flow-16 is ``make signoff`` from a fresh clone of 7a469d5 (8 threads), with a copy of the locked
limits beside the clone, started at 02:44 UTC over the clone's synthesis and floorplan of 81d54f4
(the same scripts); the clone was pulled to a0f0671 at detailed routing, which changes no flow
script, so that its own checks hold the pad ring DRC. Its stages up to global routing give the same
figures as flow-14's (slow setup -0.021 ns after the repair at global routing). Detailed routing
ended at 04:34 with 0 violations and an extracted slow setup of -1.977 ns (TNS -88.4 ns; flow-11:
-1.449 ns), which the ECO sessions repair. The first ECO session's first taper step gave the same
line as flow-15's (``3 markers around them at first, 2 nets routed again ..., 1 trunks routed again
to keep tapers (clock_balance_0_net), 1 notches filled, 0 markers left``, three segments kept). After
the session's antenna diodes (28 at gates over 90% of 200) its second taper step found
``integrator3_i[0]``'s marker again and kept six segments in round 1 (06:43 UTC), with 0 markers left. The session ended at 06:45
with slow setup +0.006 ns, hold +0.083 ns slow and +0.050 ns fast after extraction. The second
session's taper step read the six kept segments and found 0 markers, and after it slow setup read
+0.151 ns and hold +0.082 ns; the third session's step found 0 as well. The scan shift session
(76 delay cells at the scan ports, fast corner) was extracting at 07:32 UTC, and the run had reached
no GDS, no sign-off command and no own check when this record was written. Its end, the sign-off
command and the pad ring DRC on its final GDS are in record ``r22_closing_run_flow16.rst``.

Open items and weaknesses
-------------------------

* The sign-off command's drc reads no via cut inside a pad cell, and a release (``signoff run
  --release``) of over 10,000 cells leaves out the kit's extra rules. Inside the pad cells only the
  pad ring DRC reads the kit's rules.
* A marker of the flow's shapes that falls on the same place and rule as one of the cells' own
  (within 5 nm) is not counted.
* Markers within 1 um of the cut's border are not counted; the area outside the pad cells is read
  whole by the sign-off command's drc with the main and extra rules.
* The figures count markers, not places: a place that the report gives in two cells (for example
  TV2.b in a pdngen via cell and in sg13g2_IOPadVdd) counts twice.
* scripts/tests/stream_stage.tcl repeats the finish stage's streaming call (flow/finish.tcl); it was
  left so, because moving that call into a shared procedure changes a file that every flow stage
  depends on while flow-16 ran.
