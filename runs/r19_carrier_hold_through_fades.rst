Frequency correction through fades, layouts flow-12 and flow-13
===============================================================

Simulations of ``simrx_top`` at its ports on the RTL of release 1.3 showed that a subcarrier which
loses its signal for about 20 ms or more never locks again when the signal returns, and that
rx_lock does not come back when every subcarrier fades at once. This record gives the cause, the
change to the loop engine, the new bench runs before and after it, and the layouts of the changed
RTL.

Cause
-----

An unlocked subcarrier integrated its Costas output into its frequency correction at every strobe
whose detector inputs were within 383. Without a signal that output is noise with a mean: the CIC
output is shifted right by 6 and so rounded toward minus infinity, the decimated noise has a mean
of about -0.5 LSB on both rails, and the normalization of the small amplitude estimate magnifies
it. In the reference model (``tests/carrier_hold_model.py``) the Costas output averaged +4.18 a
strobe with 1 code of noise, +4.93 with 0.3 codes and +2.10 with 3 codes, which would move the
correction by 523, 617 and 263 NCO steps a millisecond (1 step is about 6 Hz). After about 20 ms
the correction lay beyond the carrier loop's pull-in, the returning signal only beat against the
NCO, the lock metric stayed near 0 and the subcarrier never locked. Without the mean the increments
would still random-walk the correction through a long fade.

The timing integrator had the same exposure and a hold for it (record
``r18_timing_loop_lock_rules.rst``), but the RTL compared a part-select of the lock metric with the
lock-off level. SystemVerilog treats a part-select as unsigned, so a negative lock metric, which
noise gives half of the time, did not hold the timing integrator in the RTL, while the model held
it. The bench judged decisions only, so the difference did not show.

Change
------

The loop engine and the reference model change together (Ibisbill-SIMRX specification, sections
Loop engine and Loop gains; commit e159ffe):

* Each subcarrier's state row gains an envelope deviation E, the average (shift 7) of
  \|max(\|In\|, \|Qn\|) + min(\|In\|, \|Qn\|) / 2 - 256\| at strobes, starting at 128, and a rotated
  lock metric R, the average (shift 5) of \|In + Qn\| - \|In - Qn\|, starting at 0.
* The frequency correction of an unlocked subcarrier takes no increment while its lock metric is
  below the lock-off level, E is 80 or more and the coherence \|lock metric\| + \|R\| is below 128.
  A signal with the strobes near the symbol centres has a steady envelope at any carrier offset, and
  a held or slowly turning carrier is coherent at any timing; noise alone shows neither.
* The strobe swap of an unlocked subcarrier needs only the timing metric at or below -32. It used to
  wait for the lock metric at the lock-on level, that is for the carrier.
* Both holds compare a signed copy of the lock metric's level.

A first version held on E alone. In ``tests/reset_lock_in_model.py`` (five subcarriers like the
workload case, roll-off 0.5, 10 codes of noise, NCO words offset by 768 steps as the resets test
programs them), that version left some subcarriers unlocked after 600 us: strobes on the
transitions have an unsteady envelope, and the swap waited for a carrier that the hold kept from
pulling in. The bench's resets test failed the same way. The swap rule and the coherence term
mend that; the version that landed gives, in the same script, the last of five locked at a median
of 123 us and at most 163 us, against 144 and 184 us on release 1.3's model, and no run with a
subcarrier unlocked at 400 us.

The cell count at synthesis grows from 73,952 (flow-11) to 75,946 (flow-13) for the two 17-bit
estimates of five subcarriers and their pipeline registers.

Model runs
----------

``tests/carrier_hold_model.py`` runs subcarrier 3 alone at 60 codes, +177 Hz and +983 ppm, with
its signal off for 30 ms from 248.4 us, at six noise levels:

.. code-block:: text

   fade 30.0 ms, noise 0.3 codes: correction 29 at the fade, 29 to 30 in it, 30 at its end; lock again 23.4 us after the return; in the fade 59959 strobes, 0 without the hold, envelope deviation mean 235.9 min 145, coherence mean 17.0 max 25, Costas output mean +4.93, which unheld moves the correction by +617 NCO steps a ms
   fade 30.0 ms, noise 1 codes: correction 30 at the fade, 29 to 31 in it, 30 at its end; lock again 22.9 us after the return; in the fade 59959 strobes, 0 without the hold, envelope deviation mean 229.2 min 144, coherence mean 14.6 max 27, Costas output mean +4.18, which unheld moves the correction by +523 NCO steps a ms
   fade 30.0 ms, noise 3 codes: correction 30 at the fade, 27 to 30 in it, 27 at its end; lock again 22.9 us after the return; in the fade 59959 strobes, 0 without the hold, envelope deviation mean 197.6 min 135, coherence mean 11.2 max 39, Costas output mean +2.10, which unheld moves the correction by +263 NCO steps a ms
   fade 30.0 ms, noise 10 codes: correction 31 at the fade, 24 to 33 in it, 24 at its end; lock again 42.6 us after the return; in the fade 59986 strobes, 0 without the hold, envelope deviation mean 103.9 min 88, coherence mean 27.9 max 102, Costas output mean +0.31, which unheld moves the correction by +38 NCO steps a ms
   fade 30.0 ms, noise 20 codes: correction 33 at the fade, -5 to 74 in it, 11 at its end; lock again 24.4 us after the return; in the fade 60050 strobes, 37 without the hold, envelope deviation mean 108.8 min 92, coherence mean 39.5 max 145, Costas output mean -0.60, which unheld moves the correction by -75 NCO steps a ms
   fade 30.0 ms, noise 40 codes: correction 35 at the fade, -9 to 114 in it, 100 at its end; lock again 55.9 us after the return; in the fade 60048 strobes, 33 without the hold, envelope deviation mean 108.6 min 85, coherence mean 39.5 max 154, Costas output mean -0.57, which unheld moves the correction by -71 NCO steps a ms
   carrier_hold_model: 0 of 6 runs without lock within 250 us of the return

At 20 and 40 codes the noise lies above the amplitude floor, its coherence reached 128 at 37 and 33
of 60,000 strobes, and those strobes moved the held correction by up to 79 steps (0.5 kHz). A held
correction therefore still random-walks slowly under noise of that level.

``tests/lock_in_model.py`` (420 lock-ins from reset, as in record ``r18_timing_loop_lock_rules.rst``):
0 runs with errors, 0 without lock, integrator within 25,164 of the rate from lock-on (1,444 on
release 1.3's model), lock-on at sample 4,178 (median) and 18,353 (last), that is 42 and 184 us
(48 and 212 us before). With ``--fade 5000`` and ``--fade 100000`` (20 lock-ins each at +990, -990
and -10 ppm): 0 runs with errors. With the new ``--offset`` (10 lock-ins each at +1,000, -1,000 and
-10 ppm, carrier offsets within the given range):

=================  ======================================  ======================================
Carrier offsets    release 1.3's model                     changed model
=================  ======================================  ======================================
within 5 kHz       all lock, last at sample 16,803         all lock, last at sample 16,828
within 10 kHz      all lock, last at sample 22,503         all lock, last at sample 25,028
within 20 kHz      all lock, last at sample 44,753         all lock, last at sample 47,478
within 30 kHz      5 of 30 without lock in 600 us          5 of 30 without lock in 600 us
=================  ======================================  ======================================

Bench runs before and after
---------------------------

The testbench gains a noise span: the ADC source plays noise alone (``$dist_normal``, 1 code) for
a stated number of samples at a stated place in signal.hex, so that fades of tens of milliseconds
need no sample file of that length. Three cases use it (specification, Verification plan):
long_fade_one (subcarrier 3 alone, 30 ms) and long_fade_all (all five, 20 ms), run by ``make
long-fades`` outside the sign-off bench for their length, and fade_hold (subcarrier 3 alone,
1.5 ms, its SC_STATUS_3 correction read before the fade and near its end) in test=relock inside it.
Each is judged against every transmitted bit from rx_lock, with 250 us limits on rx_lock after the
start and after the return.

On release 1.3's RTL (commit 6e6ba52's ``rtl/``) with the new testbench and cases:

.. code-block:: text

   BENCH 31068.2 us: long_fade_one: no rx_lock after the return: SC_STATUS_3 003b0100, frequency correction 59 (90.0 kHz), expected 0
   BENCH FAIL 31263.374 us: long_fade_one: no rx_lock in the 1000.0 us from the return to the end of the stream
   BENCH 21045.7 us: long_fade_all: no rx_lock after the return: SC_STATUS_0 00260200, frequency correction 38 (58.0 kHz), expected -1
   BENCH FAIL 21240.874 us: long_fade_all: no rx_lock in the 1000.0 us from the return to the end of the stream
   BENCH FAIL 4016.920 us: fade_hold: near the end of the fade: subcarrier 3 frequency correction moved from 0 to 3, more than 1 unit of 256 NCO steps

The corrections of long_fade_all's five subcarriers read 38 to 41 units (58 to 63 kHz). In fade_hold
release 1.3's RTL still locks again 21 us after the return, since 3 units lie inside the pull-in;
only the correction readings catch it.

On the changed RTL (commit e159ffe):

.. code-block:: text

   BENCH 30286.5 us: long_fade_one: rx_lock 23.1 us after the return, at sample 3027155, model at sample 3027148
   BENCH 31263.4 us: long_fade_one: after the return: decisions 442 to 2396 against the transmitted bits: 0 jumps, 0 turns, 0 bit errors (allowed 0)
   BENCH 20262.3 us: long_fade_all: rx_lock 21.4 us after the return, at sample 2024730, model at sample 2024771
   BENCH 21240.9 us: long_fade_all: after the return: decisions 408 to 2363 against the transmitted bits: 0 jumps, 0 turns, 0 bit errors (allowed 0)
   BENCH 4016.9 us: fade_hold: near the end of the fade: SC_STATUS_3 00000000 read from sample 172840, frequency correction 0 (model 0), 0 before the fade
   BENCH 4059.7 us: fade_hold: rx_lock 27.7 us after the return, at sample 177606, model at sample 177398

Before the fade both long cases lock (long_fade_one at 42.8 us, long_fade_all at 37.3 us) and decide
every bit; rx_lock falls 15.6 and 16.7 us into the fade.

Event comparison with the model
-------------------------------

``scripts/event_compare.sh`` (commit d1d7762) runs the model's loop engine on the RTL's own
decimated samples and requires every symbol event and NCO update to agree, and the model's front
ends on the RTL's accepted samples. On e159ffe's RTL:

.. code-block:: text

   COMPARE PASS workload: 0 mismatches; symbol events and NCO updates in agreement sc0=3007 sc1=3008 sc2=3007 sc3=3007 sc4=3008; decimated samples sc0=6014 sc1=6014 sc2=6014 sc3=6014 sc4=6014; ...
   COMPARE PASS ppm: 0 mismatches; symbol events and NCO updates in agreement sc0=3008 sc1=3008 sc2=3008 sc3=3008 sc4=3008; ...
   COMPARE PASS subset: 0 mismatches; symbol events and NCO updates in agreement sc0=2012 sc2=2012 sc3=2011 sc4=2012; ...

On release 1.3's RTL with the changed model it fails at the 13th NCO update of every subcarrier,
where the RTL's correction took an increment that the model holds. The comparison also found that
the model as the case generator runs it cannot agree with the chip event for event (specification,
Verification plan): 349 or 554 samples reach the front ends before line 0, and the model's
frequency-update, second-interpolant and gain-change timing differ from the RTL's by one to seven
samples. These are older differences of the model's timing and are not changed here.

Layout flow-12
--------------

Flow-12 was ``make signoff`` from a fresh clone of e159ffe with the locked limits beside it. It reached
the filled GDS and the views in about 2 hours 50 minutes; at the placement its worst setup slack was
-0.05 ns (flow-11 -0.03), and the ECO left +0.155 ns of setup at the slow corner and +0.050 ns of
hold at the fast corner on its own extraction. Its ``make signoff`` was stopped before the sign-off
command, which then ran on flow-12's files from a fresh clone of 962234b (whose RTL, constraints and
flow equal e159ffe's). The run ended with the session before its verdict, and its databases did not
survive. Every item that had reported passed but one:

.. code-block:: text

   FAIL electrical: slew at u_core.g_align[1].u_align.u_macro/A_WEN 0.6154 ns > 0.5952 at slow, in func, shift and bist

The net ``u_core.align_wen[1]`` runs from a ``sg13g2_sdfrbpq_1`` in the combiner at (1632.5,
1266.3) um across the SRAM channel to the SRAM's A_WEN pin at (1267.7, 1323.0) um, with its antenna
diode and one scan input as the other loads. The ECO's own electrical report showed the same miss
(0.61 ns against 0.60). Its repair_design cannot rebuffer on extracted wires, and its weak-driver
repair took only drivers whose own output slew passed 1 ns and the drivers of capacitance misses, so
a slew miss at a load pin, where an SRAM input's limit is lower than a driver's, stayed.

Commit 7e5ccf7 gives the driver of every net with a pin over its slew limit a buffer, or the next
size, in the ECO and in both passes of its repair on the routed wires; nothing else of the RTL,
constraints or flow changes.

Layout flow-13
--------------

Flow-13 is ``make signoff`` from a fresh clone of 7e5ccf7 (8 threads) with a copy of the locked
limits beside the clone, started at 22:27 UTC on 2026-12-28. Synthesis to the filled GDS took 4
hours 37 minutes and the views 5 minutes; the sign-off command started at 03:09 UTC, and its DRC
item had not ended at 05:25 UTC, when this was written. Up to the ECO it repeats flow-12: worst
setup slack -0.05 ns at placement. The first ECO session found the slew miss of flow-12 and
buffered its driver:

.. code-block:: text

   u_core.g_align[1].u_align.u_macro/A_WEN    0.60    0.62   -0.03 (VIOLATED)
   drivers of nets over a pin's slew limit: 1
   drivers of nets over a pin's capacitance limit: 3
   weak drivers over 1.0 ns or over a slew or capacitance limit: 218, resized 42 buffered 176 kept 0

Both passes of the repair on the routed wires then found no slew miss. On the flow's own extraction
the ECO ended with +0.151 ns of setup at the slow corner and +0.050 ns of hold at the fast corner in
functional mode, and +0.050 ns of hold at the fast corner in shift.

The sign-off command (``-j 8 --record``) had reported every group but drc:

.. code-block:: text

   N/A   rebuilt, frozen
   PASS  lock 2/2, design 14/14, size 2/2, placement 3/3, structure 7/7, antenna 1/1, equiv 6/6,
         crossings 16/16, grid 11/11, bench 17/17, parasitics 3/3, electrical 28/28, slack 57/57,
         corners 15/15, macros 11/11, constrained 26/26, exceptions 3/3, clocks 33/33, sdc 31/31,
         coverage 3/3, power 5/5, lvs 24/24, ir 2/2, gatesim 24/24, rtl 7/7, mutants 2/2
   FAIL  routing 4 of 5 items passed
         fail rules/Metal_Spacing/Metal2: 4 in build/signoff/simrx/routing/violations.txt

The mutants group leaves the same survivors as before (6, 12, 29 and 99, 100, 105, 109). In the
gate-level runs, fade_hold on the synthesis and final netlists, in all four runs of test=relock
on each, reads the correction 0 before the fade and near its end (model 0), regains rx_lock 27.7
us after the return and decides every bit after it:

.. code-block:: text

   BENCH 4016.9 us: fade_hold: near the end of the fade: SC_STATUS_3 00000000 read from sample 172840, frequency correction 0 (model 0), 0 before the fade
   BENCH 4059.7 us: fade_hold: rx_lock 27.7 us after the return, at sample 177606, model at sample 177398
   BENCH 4332.1 us: fade_hold: after the return: decisions 4772 to 5315 against the transmitted bits: 0 jumps, 0 turns, 0 bit errors (allowed 0)

``make long-fades`` from a clean clone of 7e5ccf7 (its RTL equals e159ffe's) gives the lines of
e159ffe above again, ``long_fade_sim: PASS in 226 s``.

The routing and DRC items fail on three places of Metal2 near the clock root, in the sign-off
command's router check and in the kit's deck alike:

.. code-block:: text

   Metal Spacing/Metal2: clock_balance_0_net and u_core.g_front_end[2].u_front_end.u_cic.integrator3_i[0] at 1723.010 882.812 um
   Metal Spacing/Metal2: clock_balance_0_net at 1722.492 882.862 um
   Metal Spacing/Metal2: clock_trunk_net and net4811 at 1728.770 889.980 um
   Metal Spacing/Metal2: clock_trunk_net and net4811 at 1728.770 890.400 um
   M2.b edge-pair: (1723.1,882.532;1723.1,882.985)|(1722.92,883.093;1722.92,882.64)
   M2.b edge-pair: (1722.52,883.04;1722.52,883.288)|(1722.465,883.085;1722.465,883.04)
   M2.b edge-pair: (1728.86,889.672;1728.86,891.128)|(1728.68,891.02;1728.68,889.78)
   M2.e edge-pair: (1728.86,889.621;1728.86,891.179)/(1728.68,891.02;1728.68,889.78)

Each lies at a pin access taper of a clock trunk net that the flow widened to the trunk rule after
routing (``widen_trunk_tapers`` in ``flow/lib/backend.tcl``). The router leaves a ruled net at
default width (0.2 um) within three track pitches of a cell pin and may route another net on the
next track there; widened to 0.4 um, the taper comes within 0.18 um of that wire, where Metal2
needs 0.21 um. The flow checks a 5 um box around every widened taper with the router's checker
and stops on any marker, and it found none. Probes on flow-13's finish database, run by hand and
not part of the flow, show why:

* ``drt::check_drc`` over the box (1718, 878) to (1733, 895) um of the finish database gives no
  marker, also with the non-default rules taken off the nets.
* The same check after one widened taper of ``clock_balance_0_net`` is added again as a plain
  rectangle on the net's wire (``dbWireEncoder`` addRect, the same 0.4 um shape) gives the marker
  against ``integrator3_i[0]`` at (1722.92, 882.64) to (1723.10, 882.985) um.

So the router's checker reads the widened taper, a ruled path that starts at a junction of the
net's wire, at the router's default width and does not see the widening, while the DEF and the GDS
carry it at 0.4 um. The same blindness lets a later ECO session route a neighbour next to an
already widened taper. Flow-11's layout has the same widening and passed, so the fault depends on
where the ECO places the clock balance buffers and their neighbours.

A mend has to make the widened shapes visible to the router, for example as rectangles on the net's
wire, and then move the neighbours that a marker names before the check; it was not written or run
in this record (record ``r20_trunk_taper_widening.rst`` gives the mend).

Flow-13's own ``make own-checks`` and ``make check-views`` run after the command and had not run
when this was written. The own checks run beside it from a second clone of 7e5ccf7 on flow-13's
files had given: scan shift ``SCAN SHIFT PASS chains 4 lengths 2404 2405 2405 2405 cycles 9620``;
BIST ``done_ns 18447.7 fail 0`` with the kit's model and ``fail 1`` with the faulty one;
four-state 3,202 checks; pinout; utilization 61.38%; clock trunks 68 segments on 8 nets at twice
minimum width (1 pad pin access segment at the router's width); routing layers on 87,885 nets;
clock-tree slew; TopMetal2 spacing; the stricter antenna deck (``pass antenna_strict: no gate over
200 and no other marker``, 45 minutes on 4 threads), all passing. The carrier loop latency check
gives ``pass loop_latency: every NCO update within 11 cycles of its decimated sample, limit 12``. Static IR and supply EM stopped at once (``no input .../report.json``,
``no workload powers``), since they read the report that the command writes at its end; they count
as not run. The spare item of the floorplan check on flow-13's final
database gives 98 groups, the farthest row point 219.4 um away.

No ECO script or metal patch was written for flow-12 or flow-13, so none is left in the tree.

Pictures of flow-13's finish GDS, written by ``scripts/layout_picture.py`` (``make picture`` with
other output names): ``r19_plan.png`` (plan view without fill) and ``r19_layout.png`` (with fill).
