Driver repair on extracted wires, and the whole flow and sign-off from a clean checkout
=======================================================================================

Run signoff-full3 (record ``r06_signoff_scaling.rst``) left setup at -0.383 ns, recovery at
-0.514 ns, removal in shift at -0.193 ns at the fast corner, and 17 slew and 3 capacitance pins
over their limits. This record covers the two ECO trials that found the cause and the fix (eco-5,
eco-6), then run flow-3, ``make signoff`` from a clean clone, which rebuilt everything from the
committed files, and run signoff-full5, the whole sign-off command again on flow-3's files with
the pending list that flow-3's own verdict called for.

Cause
-----

On extracted wires neither ``repair_design`` nor ``repair_timing`` can rebuffer a net: the ECO
log of eco-4 holds RSZ-0075 (makeBufferedNet failed) for every driver on the worst paths. The
kit's complex gates come in one size only (``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``), so a single
gate that drives a net across the SRAM channel kept a slew of 2 to 3 ns: the setup path of
signoff-full3 took 2.02 ns in an ``a22oi_1`` into 207 fF and 2.64 ns in an ``o21ai_1`` into
180 fF. The recovery misses ran through a reset tree of ``sg13g2_buf_1`` fanout buffers, up to
1.1 ns each into 190 fF, which ``repair_timing`` leaves alone since it does not repair the
asynchronous group.

Fix (commits 8f75ce9, 694aed8, 5ae8022)
---------------------------------------

- ``repair_late_drivers``: on every path under the ECO's setup margin at the slow corner,
  recovery included, a buffer or inverter over 0.3 ns of output slew gets the next size, and any
  other gate over 0.6 ns a ``sg13g2_buf_8`` right after it. The buffer takes over the old net, so
  its extracted wires stay a fair estimate until the net is routed again.
- ``repair_weak_drivers``: the same for every driver over 1.0 ns, and for the drivers that
  ``report_check_types`` lists over their capacitance limit.
- ``size_new_buffers``: the buffers that ``repair_design`` adds in the ECO are timed by
  wire-load model (EST-0027), so it picks ``sg13g2_buf_1``; they are sized by the spread of their
  loads (``sg13g2_buf_4`` over 150 um, ``sg13g2_buf_8`` over 500 um).
- ``flow/eco_shift.tcl``: a second session that reads the shift constraints alone, and delays
  rst_n into the reset synchronizers that miss removal there. rst_n into the ring and ADC
  synchronizers is bounded above in functional mode (a core period from the pin), and a delay
  cell gives about 2.2 times its fast delay at the slow corner, so the delay is added in steps of
  three cell sizes (``sg13g2_dlygate4sd1_1``, ``sd2``, ``sd3``) at a margin of 0.05 ns, fast
  corner first.

ECO trials on flow-2's routed database
--------------------------------------

Both trials start from the detailed-routing stage of flow-2, which ``build/flow_eco5`` and
``build/flow_eco6`` link. Figures are the flow's own extraction at sign-off's scaling, both
corners in one session.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-4 (556830e)
     - eco-5 (8f75ce9)
     - eco-6 (694aed8, shift session at 5ae8022)
   * - slow setup WNS / TNS, func
     - -0.514 / -9.18 ns
     - -0.310 / -2.17 ns
     - +0.147 / 0 ns (+0.059 with the shift session's cells)
   * - slow / fast hold, func
     - +0.062 / +0.045 ns
     - +0.077 / +0.047 ns
     - +0.074 / +0.046 ns
   * - removal and hold in shift, slow / fast
     - -0.193 ns at fast (sign-off)
     - +0.077 / +0.021 ns
     - +0.074 / +0.015 ns
   * - what was left
     - combiner setup, reset tree recovery
     - a ``buf_1`` added by ``repair_design`` into 292 fF (1.44 ns); rst_n into the ring
       synchronizer 0.34 ns over its functional bound, from two large delay cells
     - nothing under zero

In eco-6 the first session strengthened 146 drivers on late paths (101 resized, 44 buffered, 1
delay cell kept) and 225 weak drivers (43 resized, 179 buffered, 3 kept), sized 16 of
``repair_design``'s 18 buffers, added 241 hold buffers and rerouted 1,241 nets. The shift
session added 10 delay cells and rerouted 16 nets. Its first attempt crashed (signal 11 in
``Properties::getProperty``), because the ladder read a path end's slack after an earlier cell
had freed it; 5ae8022 reads every end before the first edit.

Run flow-3: ``make signoff`` from a clean clone
-----------------------------------------------

A fresh ``git clone`` of main at 8f75ce9 into an empty folder, ``make signoff`` started at
16:50. ``flow/eco.tcl``, ``flow/eco_shift.tcl`` and ``flow/lib/backend.tcl`` were brought to
694aed8 while detailed routing ran and to 5ae8022 while the first ECO session ran; no stage read
a file after it changed, the stages before the ECO read nothing that these commits change in
effect, and the first ECO session called no code that 5ae8022 changed in effect (its endpoint
repair added no cell). A clean clone of 5ae8022 therefore runs the same commands on the same
inputs. Detailed routing gave a SPEF equal to flow-2's line for line but for its date, and the
ECO's slack lines equal eco-6's.

Stage times on 8 threads: synthesis 1 min, floorplan and power grid 3, placement 4, tree and
shift hold 6, global route 10, detailed route with extraction 27, ECO 15 and 11 (shift session),
finish 9: 84 minutes to the filled GDS. The sign-off command then ran with ``-j 8 --record``,
followed by ``make own-checks``.

Run signoff-full4 (the command inside flow-3)
---------------------------------------------

``SIGNOFF FAIL simrx (not signed off): 24 passed; failed: slack, electrical; open: mutants,
routing``, in 67 minutes of the command (DRC the last, 4,000 s). Slack and electrical fail only on
their pending rows, under which nothing failed: the command asks for both rows to go, and 041f1e8
removes them. DRC passes (811 Pad.fR markers inside the pad cells noted and not counted, as in
signoff-full2 and signoff-full3), and LVS, antennas, gate-level simulation, equivalence, crossings
and IR pass.

.. list-table:: Sign-off timing of flow-3 (worst slack by mode and corner, ns)
   :header-rows: 1

   * - Mode
     - slow setup
     - typical setup
     - fast setup
     - slow hold
     - typical hold
     - fast hold
   * - func, bist
     - +0.059
     - +2.193
     - +3.320
     - +0.074
     - +0.057
     - +0.046
   * - shift
     - +17.031
     - +18.083
     - +18.719
     - +0.074
     - +0.057
     - +0.015

The worst setup items are rst_n into the ring reset synchronizer against its functional bound
(+0.059 ns), then the combiner's alignment registers from ``u_mbist.bist_active`` (+0.146 ns);
recovery is at +0.675 ns. Removal in shift is at +0.118 ns at the fast corner (rst_n into the ADC
reset synchronizer), and the worst shift hold is scan_en into combiner history registers
(+0.015 ns). No pin is over its slew or capacitance limit other than the 19 listed pad pins, which
face the board.

.. list-table:: Figures recorded by ``--record`` (``runs/signoff.csv`` is signoff-full5's)
   :header-rows: 1

   * - Figure
     - Value
   * - setup / hold slack
     - +0.059 / +0.015 ns
   * - power, functional workload, slow corner
     - 73.6 mW
   * - cell area, placed
     - 1,309,300 um2
   * - wire length
     - 3.67 m

Run signoff-full5
-----------------

``signoff run signoff/simrx.toml -j 7 --record -D flow=<flow-3's build/flow> --out
build/signoff/simrx5`` at commit 041f1e8, in the project's checkout so that the lock is compared
(inside flow-3's clone the lock check reads N/A, since the locked limits sit beside the project
checkout only), took 71 minutes:
``SIGNOFF OPEN simrx (not signed off): 27 passed; open: mutants, routing``. Every figure equals
signoff-full4's, and ``runs/signoff.csv`` is this run's.

The worst setup item, from signoff-full5's ``timing/func/slow_1p08V_125C/setup.rpt`` (cap in fF,
times in ns):

.. code-block:: text

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_core.u_ring_reset_sync.stage[0]_reg (clocked by ring_clk)
   Path Group: path delay
        1.7857    1.7857 ^ input external delay
        0.2974    2.0831 ^ rst_n (in)
        0.2706    2.3538 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        1.0906    3.4443 ^ hold8723/X (sg13g2_buf_1), 195.9 fF, slew 1.241
        1.4264    4.8707 ^ hold8725/X (sg13g2_dlygate4sd3_1)
        1.0377    5.9085 ^ hold8710/X (sg13g2_dlygate4sd3_1)
        0.7262    6.6347 ^ eco_shift_hold_4/X (sg13g2_dlygate4sd3_1)
        0.2370    6.8717 ^ eco_shift_hold_7/X (sg13g2_dlygate4sd1_1)
                  6.8722 ^ u_core.u_ring_reset_sync.stage[0]_reg/RESET_B
        7.1428    max_delay, -0.2112 library recovery time
                  0.0594   slack (MET)

The window between this bound and removal in shift is narrow. The ``sg13g2_buf_1`` that an earlier
hold repair put on rst_n drives 196 fF at 1.24 ns of slew and takes 1.09 ns of it. The ECO's weak-driver pass (1.0 ns) did not pick it, and why was not
traced. Sizing it up would widen the window in
the next pass.

.. list-table:: What stays open
   :header-rows: 1

   * - Item
     - Figure
   * - mutants, all draw
     - 24 of 30 caught against 26 (control 16 of 20 against 14); survivors argued in
       ``signoff/pending``
   * - routing, top layer
     - the 43 signal pads' bond pad terminals on TopMetal2; the limit misstates the requirement
   * - clock trunks (own check)
     - 10 segments at minimum width: 3 of ``clknet_0_clock_trunk_net_regs`` (229 um) and 7 pin
       tapers of 1.3 to 2.1 um

The own checks of flow-3 (``make own-checks`` inside ``make signoff``, on signoff-full4's files):
scan shift through 4 chains of 2,286 flops, BIST done after 2,583 core cycles with fail 0 for the
kit's model and fail 1 for the faulty one, four-state 3,202 checks, pinout, utilization 57.17%,
TopMetal2 spacing, clock-pin slew, static IR (BIST 92.58 mW, functional 69.63 mW; 0.841% VDD and
0.738% VSS at 1.25 times peak, functional 0.753%), supply EM (worst 88.8% of the derated limit,
BIST 46.8%) and loop latency (10 cycles) pass; the clock trunk check fails as above. ``make
signoff`` ended with status 2, from the sign-off verdict and the trunk check, after 2 h 49 min.

Hand-off views were written on flow-3's database by the commands of ``make views`` (one session
for the GDS, abstract and netlists, one for each corner) at commit df76674, with each corner's SPEF
scaled by ``scale_spef``: capacitance unit 1.12, 1 and 0.88 pF at the slow, typical and fast
corners.
