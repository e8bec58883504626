Clock trunks at twice minimum width up to the pins
==================================================

The project's clock trunk check failed on run flow-3 with 10 segments at minimum width:

.. code-block:: text

   clknet_0_clock_trunk_net_regs: 0.200 um wide on Metal5 for 111.36 um, minimum width 0.200 um
   clknet_0_clock_trunk_net_regs: 0.200 um wide on Metal4 for 5.04 um, minimum width 0.200 um
   clknet_0_clock_trunk_net_regs: 0.200 um wide on Metal5 for 112.80 um, minimum width 0.200 um
   core_clk_core: 0.200 um wide on Metal2 for 2.10 um, minimum width 0.200 um
   core_clk_core: 0.200 um wide on Metal3 for 1.92 um, minimum width 0.200 um
   clock_trunk_net: 0.200 um wide on Metal2 for 1.26 um, minimum width 0.200 um
   clock_trunk_net_regs: 0.200 um wide on Metal2 for 2.10 um, minimum width 0.200 um
   clock_trunk_net_regs: 0.200 um wide on Metal2 for 1.68 um, minimum width 0.200 um
   clknet_0_clock_trunk_net: 0.200 um wide on Metal2 for 1.26 um, minimum width 0.200 um
   clknet_0_clock_trunk_net: 0.200 um wide on Metal2 for 1.26 um, minimum width 0.200 um
   FAIL clock_trunks: 10 trunk segments or nets below twice minimum width

First-level net without the rule
--------------------------------

The tree stage followed the first level from the trunk buffer only through balance buffers and the
register tree's head. With no balance buffer added, the walk stopped at the tree builder's own
first buffer (``clkbuf_0_clock_trunk_net_regs``), and the net after it, where the register tree
first branches, got no rule. The walk now follows every chain of single-load buffers to the first
net that branches, as the check does (commit 1fa1c4a). The tree stage of trial-2 reports
``clock_trunk rule on 5 nets: core_clk_core, clock_trunk_net, clock_trunk_net_regs,
clknet_0_clock_trunk_net_regs, clknet_0_clock_trunk_net`` (flow-3: 4 nets).

Pin-access tapers
-----------------

The other seven segments are 3 to 5 track pitches long (0.42 um in y, 0.48 um in x) and start at a
cell pin. The detailed router tapers every net that has a non-default rule: for each instance pin
it builds a box of ``TAPERBOX_RADIUS`` (3) track pitches around the pin's access points, on the
access layer and the one above, and routes at default width inside it, so that the pin can be
reached without the rule's spacing. This is the router's ``AUTO_TAPER_NDR_NETS`` behaviour, which is
on by default, and ``detailed_route`` has no option to turn it off. Neither a different rule nor
a via setting changes it.

Each taper is a path of its own in the net's wire, without the rule. After the ECO's last detailed
route, ``widen_trunk_tapers`` (commit 7d1de2e) lays a path with the trunk rule over each one. The
wide path starts at the taper's own wire point (a junction of the existing wire), so the net stays
one connected wire for extraction and LVS. The router's checker (``drt::check_drc``) must then find
no marker within 5 um of each widened taper, or the stage stops.

Before that went into the flow, the method was tried on flow-3's routed database: all 8 tapers of
the ruled nets were widened and the checker found no marker around them. A deliberate Metal2 path
of the trunk rule laid across neighbouring tracks in one of the same boxes gave 27 markers
(shorts with five nets), which shows that the checker judges these boxes. The trunk check now
counts a narrow segment as wide where a ruled segment of the same net covers it on the same layer.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-3 (5ae8022)
     - trial-2 (e294c19)
     - trial-3 (5253cec)
     - flow-5 (c1493de)
   * - nets with the trunk rule
     - 4
     - 5
     - 5
     - 5
   * - tapers widened, router markers around them
     - none widened
     - 6, 0 markers
     - 10, 0 markers
     - 6, 0 markers, in each of the two ECO sessions
   * - segments below twice minimum width
     - 10
     - 0
     - 0
     - 0 (52 segments judged)
   * - ``clock_trunk_width_ratio``
     - 1.00
     - 2.00
     - 2.00
     - 2.00

The sign-off DRC of flow-5 (the kit's own deck) is the final judge of the widened tapers:
it passes, with no marker counted (the 811 Pad.fR markers inside the pad cells noted as before).
