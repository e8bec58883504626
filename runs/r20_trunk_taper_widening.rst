Widened trunk tapers seen by the router, layouts flow-14 and flow-15
====================================================================

Flow-13, the layout of the RTL with the carrier loop's frequency-correction hold (record
``r19_carrier_hold_through_fades.rst``), failed the sign-off command's routing item on four Metal2
spacing markers at clock trunk tapers that the flow had widened after routing, and the kit's deck
reported the same places. This record gives the two causes in the flow's taper step, the change,
the tests that fail on the old step and pass on the new one, and runs flow-14 and flow-15, layouts of
the same RTL with the changed step.

Cause
-----

The router tapers a net with a non-default rule to default width (0.2 um on Metal2) within three
track pitches of a cell pin and may route another net on the next track there. After routing, the
flow's step ``widen_trunk_tapers`` (``flow/lib/backend.tcl``) widens each taper of a clock trunk to
the trunk rule (0.4 um) and checks a 5 um box around it with the router's checker. On flow-13 the
widened taper came 0.18 um from the next track's wire (0.21 um is the least), and the check had
found nothing. Two causes, each shown on a small routed case in the flow's kit and tracks:

* The step laid the widened taper only as a ruled path that starts at a junction of the net's
  wire. The router and its checker read that path at the router's default width, while the DEF,
  the extractor and the GDS carry it at 0.4 um. On flow-13's finish database the checker gives no
  marker with the ruled path and the marker with the same shape added as a rectangle (record
  ``r19_carrier_hold_through_fades.rst``).
* ``drt::check_drc`` in the session that routed keeps the design that the router read first, so it
  saw neither the widened taper nor any later wire change. On the small case it gave 0 markers in
  the session and 1 marker on the written database read in a fresh session.

The same blindness let a later detailed route of the same or a later ECO session put a neighbour
beside a taper already widened.

Change
------

Commit c9b6e8e changes the step (``flow/lib/backend.tcl``, new ``flow/lib/check_boxes.tcl``;
specification, section Trunk rule):

* Each widened taper keeps its ruled path, which gives the extractor and the trunk check its width,
  and gets the same shape again as a rectangle on the net's wire. The router reads the rectangle at
  its real width in the same session and in any later one. On the small case, such a rectangle laid
  over another net's column made an in-session ``detailed_route`` route that net around it.
* The check writes the database and runs the router's checker over the 5 um boxes in an OpenROAD
  session of its own. Its report is read line by line (``violation type``, ``srcs``, ``bbox ... on
  Layer``), and an unread line, a missing report or a failed session stops the flow.
* A marker against a net without a rule drops that net's wire, and the router routes it again beside
  the widened taper; a marker within one trunk net fills the notch with the net's metal; a trunk that
  the reroute rips up is widened again. Up to three rounds run. A marker left after them, or any
  marker of the repair route, stops the flow.

Test
----

``make test-taper`` (``scripts/tests/taper_beside_wire.tcl``, also a step of ``make ci``) places a
driver, four loads on a net with the trunk rule and a chain of buffers, routes them, and lays a wire
of one chain net on the track beside one taper, clean at the router's width. ``TAPER_CASE=stop``
runs the step with no repair rounds and passes only if the step stops on a marker that names that
net. ``TAPER_CASE=mend`` runs the flow's setting and passes only if no router marker is left in the
core and the trunk's ruled segments keep the layer's spacing from every other wire, measured from
the database. With the step of 61cd107 sourced over the flow's (``TAPER_STEP``), both cases fail:

.. code-block:: text

   stop: did not stop (0 markers)
   mend: ruled trunk 0.180 um from n0, least 0.210

With the step of c9b6e8e both pass (about 8 seconds for the two). The notch fill is not reached by the
test: the small case gives no marker within one trunk net.

Flow-13's finish database was not kept, so the test is the small case, not flow-13's places.

Layout flow-14
--------------

Flow-14 is ``make signoff`` from a fresh clone of c9b6e8e (8 threads) with a copy of the locked
limits beside the clone, started at 01:48 UTC on 2026-12-30. CI on c9b6e8e ran beside its first
half hour (``7 passed, 0 failed``, 29 minutes). The flow's stages before the ECO are the same as
flow-13's; detailed routing ended with 0 violations at 03:38 UTC. In the first ECO session, the
taper step's check in a session of its own found flow-13's places again, at the same coordinates,
where the step of 7e5ccf7 had found none:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:net4811 net:clock_trunk_net
     bbox = (1728.6800, 889.7800) - (1728.8600, 890.1800) on Layer Metal2
   violation type: Metal Spacing
     srcs: net:u_core.g_front_end\[2\].u_front_end.u_cic.integrator3_i\[0\] net:clock_balance_0_net
     bbox = (1722.9200, 882.6850) - (1723.1000, 882.9850) on Layer Metal2
   violation type: Metal Spacing
     srcs: net:clock_balance_0_net
     bbox = (1722.4400, 882.6850) - (1722.5200, 883.1250) on Layer Metal2

   taper round 0: routing again u_core.g_front_end\[2\].u_front_end.u_cic.integrator3_i\[0\], net4811
   taper round 1: routing again u_core.g_front_end\[2\].u_front_end.u_cic.integrator3_i\[0\]

The reroute moved net4811 clear of ``clock_trunk_net``. ``integrator3_i[0]`` came back to the same
place in both rounds, and the notch within ``clock_balance_0_net`` stayed after its fill. A probe
of the database that round 2's check wrote (a script outside the flow, not kept) shows why. The router
reaches the input pin of ``clock_balance_1`` with a jog of default-width segments (0.48 um east,
0.795 um north at x = 1722.72 um, 0.96 um west, 1.26 um north). Widened to 0.4 um, the 0.795 um
segment reaches x = 1722.92 um, and the only shape of ``integrator3_i[0]`` there is its Via1 at
(1723.055, 882.695) to (1723.345, 882.985) um, the via landing at the input pin of ``hold8765``, a
hold delay cell that abuts ``clock_balance_1``. No reroute moves a pin's via landing. With three
rounds the step would have stopped the flow on that marker, as it is meant to; the run was stopped
at about 04:57 UTC in round 2, and its ECO logs were kept.

Change for flow-15
------------------

Commit 6a57845 lets the step leave a taper as the router made it where its neighbour does not move
(``flow/lib/backend.tcl``; specification, section Trunk rule): a marker that comes back at the same
place in the next round puts the widened segments of the ruled net within 0.25 um of it on a kept
list, the net is routed again, and its tapers are widened again without them. The later ECO sessions
read the kept list (``eco/taper_kept.txt``), which the first session starts afresh. The rounds go
from 3 to 4. A kept segment over 1 um would fail the clock trunk check, which judges it as before.

Commit 3699610 adds ``TAPER_CASE=keep`` to the test: ``detailed_route`` is wrapped so that the
neighbour's wire is laid back beside the taper after every route. With c9b6e8e's step the case fails
(``taper round 0`` to ``2: routing again n0``, 1 marker left, the step stops); with 6a57845's step it
passes, keeping trunk's Metal2 segment from (14.400, 21.000) to (14.400, 23.100) um. The case
measures only the widened segments: the router's own ruled trunk segment that ends at the kept taper
comes 0.18 um from the laid-back wire, measured at the rule's width with the path's end extension,
and the router's checker, which reads ruled paths at default width, does not see it. Whether such
an end is drawn at that width in the GDS was not checked here; the sign-off command's routing and
drc items judge the layout.

Layout flow-15
--------------

Flow-15 is ``make signoff`` in the clone of flow-14, brought to commit 6a57845 with ``git pull`` at
05:10 UTC. The outputs of flow-14's stages up to detailed routing were kept (their dates set in stage
order, so that make takes them as current) and the ECO folder removed, so that make started at the
ECO stage. Those stages' scripts are the same in both commits, and the procedures that 6a57845
changes are called only in the ECO sessions; a ``make signoff`` from a clean checkout of 6a57845
would build the same stages again, but that run was not made. The first ECO session's taper step:

.. code-block:: text

   taper round 0: routing again u_core.g_front_end\[2\].u_front_end.u_cic.integrator3_i\[0\], net4811
   taper round 1: the same markers again; 3 taper segments kept at the router's width, routing again clock_balance_0_net
   widened 13 pin access tapers to the trunk rule, left 1 at pad pins and 3 at the router's width (0 read from
     earlier sessions); 3 markers around them at first, 2 nets routed again (net4811,
     u_core.g_front_end\[2\].u_front_end.u_cic.integrator3_i\[0\]), 1 trunks routed again to keep tapers
     (clock_balance_0_net), 1 notches filled, 0 markers left
     kept at the router's width: clock_balance_0_net on Metal2 from (1722.240, 882.885) to (1722.240, 882.925) um
     kept at the router's width: clock_balance_0_net on Metal2 from (1722.240, 882.885) to (1722.720, 882.885) um
     kept at the router's width: clock_balance_0_net on Metal2 from (1722.720, 882.885) to (1722.720, 883.680) um

The three kept segments, 0.04, 0.48 and 0.795 um long, are the jog at ``clock_balance_1``'s input
pin beside ``hold8765``'s via landing; each is 1 um or shorter, which the clock trunk check counts
as a via landing. The step took from 05:48 to 06:24 UTC (three checks and three routes).

When this record was written (07:10 UTC), the first ECO session was still in its steps after the
taper step (the antenna protection route and its extraction); three more ECO sessions, the finish
stage, the views, the sign-off command and the own checks were still to come, more than the time
left in this session. Flow-15 therefore gives no sign-off verdict, no timing after the ECO and no
own check. Open from it:

* the sign-off of a layout of the head's RTL: ``signoff/pending`` keeps flow-13's routing and drc
  rows;
* whether the later ECO sessions, which read ``taper_kept.txt``, find no marker at their first check;
* whether the router's own ruled segment that ends at a kept taper keeps its spacing in the GDS (the
  keep case of the test shows one 0.18 um from a wire laid beside it, unseen by the router's checker,
  which reads ruled paths at default width; the step's check has the same blindness for the
  router's own ruled segments);
* the notch fill ran once in flow-15 (round 0) and did not close that notch; no test reaches it.

Weaknesses of the step, found here:

* Each round costs a database write and a checker session (about 2 minutes on flow-15) and, with a
  reroute, a detailed route of about 10 minutes; the first ECO session's step took 36 minutes.
* After each route of a round the step found every taper of every ruled net uncovered again (13 more
  boxes each time in flow-14 and flow-15) and widened them again, so the shapes are laid twice on
  the net's own metal. Why the earlier ruled paths no longer cover them after a route was not looked
  into.
