Reception fixes, loop latency and closing run flow-9
====================================================

Simulation of ``simrx_top`` at its ports found three RTL faults: a subcarrier's timing loop could
wind up and then slip symbols on a clean signal, a rejected alignment search against a fading
reference could take a clean subcarrier's alignment and restart or stall the stream at the next
takeover, and SC_STATUS_5 to SC_STATUS_7 were read through the core on a five-subcarrier chip. The
loop latency check judged only first interpolants, whose NCO updates come in 10 cycles, while a
second interpolant's came in 20. Closing run flow-8 had also left two routing faults and one gate
over the stricter antenna limit. This record gives the cause and fix of each, trial trial-10 of the
flow fixes, and closing run flow-9 of commit d3c582a.

Timing loop windup
------------------

The timing integrator could take any value within plus or minus 2^20, a rate correction of about
6%, while the proportional term can hold about 1,650 ppm (a sinusoidal S-curve of peak 87,350 / pi).
It kept integrating while the strobes sat near the Gardner detector's unstable point during
acquisition, and while the amplitude estimate lagged far behind a signal returning from a fade, where
the normalized samples limit at plus or minus 511 and magnify the detector output. Past the hold
range the loop slipped continuously instead of pulling the integrator back, and the lock flag, which
follows the carrier loop, did not show it.

The specification now states the tolerance that the loop is built for, plus or minus 1,000 ppm
(integrator value 16,777), and the integrator is limited to plus or minus 24,576 (about 1,465 ppm),
with about 7,800 of margin for its own noise (up to about 6,500 in case ppm_fast). Both integrators
take no increment from a strobe at which one of their detector's inputs is at the scaler's limit,
while the proportional terms still act. The limit flags are decoded from registered values beside the
detectors, so no adder is added in series.

A model approximation of the fade and takeover scenario (five subcarriers at 60 codes, subcarrier 0
off from 155 to 305 us, subcarrier 1 from 369 us, 20 seeds at each of -1,000, +1,000, -50 and +50
ppm, scratch scripts outside the repository) gave:

.. list-table:: Model runs of the fade and takeover scenario
   :header-rows: 1

   * -
     - Runs with a slip on a locked subcarrier
     - Runs with a broken stream
     - Subcarrier 0's integrator move after its return
   * - before
     - 7 of 80
     - 2
     - up to 53,306
   * - after
     - 0 of 80
     - 0
     - at most 16,643

At plus or minus 50 ppm the model did not slip before the fix either, so the reported case was
reproduced only in the bench case below, at the bench's own timing.

Search against a fading reference
---------------------------------

A rejected search cleared the searched subcarrier's alignment. While the reference fades, its
newest decisions are noise before its lock metric falls below the lock-off level, so a search in
that window fails against a clean subcarrier. If the reference then unlocked with no aligned
successor, the searched subcarrier became a new reference and the release tag restarted from its
count. If the search result landed in the very cycle in which that subcarrier took over, the new
reference was left unaligned and no tag was released. A rejected search now leaves the alignment
and inversion as they were, and only an unlock clears an alignment, so the reference is always
aligned. The change removes logic. A subcarrier that is not aligned is searched again 48 symbols
after a rejection, and an aligned one every 255 symbols, as the specification and the interface's
table of meeting requests now say.

SC_STATUS of absent subcarriers
-------------------------------

The ring's decode marked 0x18 to 0x1F as core addresses for every N, so SC_STATUS_5 to SC_STATUS_7
waited for the core and returned valid = 0. It now marks SC_STATUS_k a core address only for k < N,
and the absent ones answer 0 with valid = 1 at gap edge 1, also while the core is in reset.

Second interpolants and the loop latency
----------------------------------------

The latency check now judges every NCO update against 12 cycles. On the RTL before the fix it
failed:

.. code-block:: text

   FIGURE loop_latency_cycles 20
   FAIL loop_latency: 20 cycles from a decimated sample to the NCO update of its second interpolant, over 12

Only strobes update the NCO, and a midpoint changes only mu, the strobe flag and the stored midpoint
value. A strobe that follows a midpoint of the same sample is therefore known when the sample
arrives, set pending at once and issued behind the midpoint, with its mu formed from the state row
and the midpoint forwarded from stage 7, 8 or 9. A midpoint that follows a strobe still waits for
the strobe's write-back. This was the first attempt, and it met the target:

.. code-block:: text

   ppm: second interpolants, 13 updates, max 11 cycles (11 cycles: 13)
   ppm: 9 updates waited behind other entries, at most 3 cycles, 14 cycles before they were taken off
   FIGURE loop_latency_cycles 11
   pass loop_latency: every NCO update within 11 cycles of its decimated sample, limit 12

The target excludes contention, so the check takes off the cycles in which another entry took the
engine input first. In operation a strobe can wait up to 3 cycles behind a neighbouring front end's
new sample (14 cycles in all in test=ppm).

Tests
-----

Each fault has a test that fails on the RTL before its fix and passes after it:

.. list-table:: New tests
   :header-rows: 1

   * - Test
     - Before the fixes
   * - case ``reference_fade`` at the end of bench run test=relock: the reported fade and takeover,
       the stream judged against the transmitted bits (no jump of the count, inversion allowed)
     - ``BENCH FAIL 1708.684 us: reference_fade: decision 3189 (1683.934 us) follows transmitted bit
       881, a jump of 1 symbols from the offset held since decision 2409``
   * - case ``search_fade`` at the end of bench run test=subset: sc_enable 0x09, the reference fades
       while subcarrier 3's periodic search runs
     - ``BENCH FAIL 1258.684 us: search_fade: 1 bit errors against the transmitted bits``
   * - bench run test=ring and ``tests/units/reg_ring``: SC_STATUS_5 to SC_STATUS_7 read with a
       one-edge gap, running and in reset
     - ``BENCH FAIL 35.220 us: ring: read 1d answered invalid`` (11 errors), and ``FAIL reg_ring: 6
       of 2557 checks failed``
   * - own check ``make check-loop-latency``
     - ``FAIL loop_latency: 20 cycles ...`` (above)

On the fixed RTL the bench passes 17 of 17 items (all 12 runs), and the unit test 2,557 checks.
The bench's twelve runs take about 36 s of their 40 s budget.

Flow fixes
----------

Flow-8 failed sign-off on two Metal2 shorts where the flow had widened the core_clk root's pin
taper over the pad's own metal, and on ``clock_balance_0_net``, two abutting balance buffers joined
only by widened pin tapers, which the extractor split in two. Its stricter antenna deck found one
gate at 201.1 that the router read just under the limit. The flow now places each balance buffer
halfway between the tree head and its present driver, leaves a taper within 5 um of a pad pin at the
router's width (the trunk check counts it as that pin's access), and ends every routing of the ECO
stage with a pass that puts a diode beside each logic gate that the router reads over 90% of the
limit of 200.

Trial trial-10 ran these changes with the RTL before the reception fixes, from synthesis, at 8
threads. Its first ECO stopped in the diode pass (ODB-0373): the verbose report gives via layers a
required ratio of 0, which the pass read as exceeded at every gate, and the first such gate sat on a
spare group's dont_touch tie net. With only layers that carry a cumulative-area rule judged and
dont_touch nets left alone, the same report marks 32 gates. Rerun from detailed routing, the ECO
added the 32 diodes, routed them, and ended with no antenna violation in the router's check:

.. code-block:: text

   widened 6 pin access tapers to the trunk rule, left 1 at pad pins, 0 markers around them
   read 1298027 cumulative ratios, added 32 diodes at gates over 90% of 200
   eco          extracted      slow  setup WNS    0.064 ns  TNS      0.000 ns
   eco          extracted      fast  hold  WNS    0.032 ns  TNS      0.000 ns

The two routed repair passes took setup to +0.152 ns and fast-corner hold to +0.056 ns on the flow's
own extraction (the second pass found nothing to repair, and neither pass added a guard diode). On
trial-10's filled GDS and final database:

.. code-block:: text

   routing      0 shorts, 0 violations, 0 of 83617 signal nets open; fails only on its pending row
   parasitics   0 of 83574 loaded nets have no or partial parasitics, at each corner
   pass clock_trunks: 59 segments on 7 nets at twice minimum width or more, 1 pad pin access segments at the router's width
   pass clock_slew: every judged tree pin within its figure at typ_1p20V_25C (func 12728, shift 12719, bist 12728 pins)
   FIGURE antenna_gates_over_200 0
   pass antenna_strict: no gate over 200 and no other marker in the stricter deck

The sign-off command ran only its lock, routing and parasitics groups on trial-10 (each failed only
because ``signoff/pending`` still named it, so both rows were dropped before flow-9's sign-off
step). The stricter deck took 41.5 minutes on one thread beside the closing run.

Closing run flow-9
------------------

Flow-9 is ``make signoff`` from a fresh clone of d3c582a in a folder with the locked limits beside
it, 8 threads. Before its sign-off step started, the clone was fast-forwarded to 7bf3c9a, which only
drops the routing and parasitics rows from ``signoff/pending`` (trial-10 had passed both, and the
sign-off command fails an item whose pending row no longer fails). No flow, RTL, constraint or test
file differs between the two commits. The flow took about 4 hours to the filled GDS and the views,
beside trial-10's ECO and a CI run. Its sign-off command started at about 14:03 and had not ended
when this record was written, 88 minutes later.

.. code-block:: text

   PASS  lock, design, size, structure, placement, equiv, antenna, parasitics, electrical, corners
   FAIL  slack        51 of 57 items passed, 392 s
   PASS  bench, coverage, exceptions, constrained, clocks, sdc, crossings, grid, routing, power, ir,
         macros, lvs, gatesim, rtl, mutants
   (drc still running, no verdict line yet)

Everything passes except hold into the divided clock's output registers:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.4115 ns (at least 0), u_core.u_agc.gain[2]_reg/Q to u_core.u_output_if.gain[2]_reg/D; 3 of 18951 endpoints miss, by 0.7243 ns in all
   fail hold/func/typ_1p20V_25C: -0.28177 ns (at least 0), ...
   fail hold/func/fast_1p32V_m40C: -0.19335 ns (at least 0), ...

The same in bist. The path runs from an AGC gain register on core_clk into an output register on
core_div4, whose clock arrives 2.9 ns later through the divider. The tree stage had met its hold
with three delay cells (``cts, divided clock: added 49 delay cells, 0 endpoints still miss``), and
the ECO's divided-clock repair found nothing more at its start (``eco, divided clock: added 0 delay
cells``). The ECO then buffered 239 slow or weak drivers for setup (``slow drivers on paths under
0.15 ns: 124, resized 90 buffered 34``, ``weak drivers ...: 251, resized 46 buffered 205``), among
them the gain register outputs (``eco_drive_82``), which took about 0.5 ns off these paths. Every
later hold repair leaves core_div4 out, because a two-corner session mixes its latency, so the miss
stayed. A session on the final database with the flow's own loading reads the path at -0.58 ns at
the slow corner, so the flow could have seen it. The fix, a divided-clock hold repair after the
driver repairs of the ECO and in each routed session, is not in the flow yet, and the miss stands in
``signoff/pending``.

The project's own scripts ran beside the sign-off command on flow-9's files, from a second clone of
7bf3c9a, because flow-9's own ``make own-checks`` starts only after the command:

.. list-table:: Own checks on flow-9's files
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, BIST (kit and faulty model)
     - pass: chains of 2,294 and 3 x 2,295 flops, 9,180 cycles; done 18,447.7 ns after bist_en, fail 0
       and 1
   * - four-state, pinout, TopMetal2 spacing, routing layers (84,051 nets)
     - pass
   * - utilization, clock trunks
     - 58.99%; 78 segments on 8 nets at 2.00 times minimum width, 1 pad pin access segment
   * - clock slew at typical
     - pass: register 0.129 ns, SRAM 0.040, clock gate input 0.047, mux input 0.064, divider buffer
       input 0.066, out_clk pad input 0.053, buffer input 0.230 (figure 0.300)
   * - loop latency
     - ``FIGURE loop_latency_cycles 11``, ``pass loop_latency: every NCO update within 11 cycles of
       its decimated sample, limit 12``
   * - stricter antenna deck
     - ``FIGURE antenna_gates_over_200 0``, pass (43.1 minutes on 4 threads)
   * - spare reach (floorplan check on the final database)
     - 98 groups, farthest row point 219.4 um
   * - static IR, supply EM, view check
     - not run: they read the sign-off command's report, which had not been written

The flow's own timing after each ECO session, against flow-8:

.. list-table:: Flow-9 against flow-8
   :header-rows: 1

   * -
     - flow-8
     - flow-9
   * - Setup, slow corner, sign-off
     - +0.154 ns
     - +0.175 ns (combiner ``release_tag[4]`` into ``sum[16]``)
   * - Hold, sign-off
     - +0.053 ns fast
     - -0.4115 ns slow, -0.19335 ns fast (3 endpoints into core_div4); shift +0.051 ns fast
   * - Routing, parasitics
     - 2 shorts; 1 net in two pieces
     - pass; pass
   * - Stricter antenna deck
     - 1 gate at 201.1
     - none over 200 (27 guard diodes in the ECO, 1 in the first routed pass)
   * - Clock-tree pin slew (own check)
     - stopped on one net
     - pass
   * - Utilization
     - 58.75%
     - 58.99%


What is open and what was not checked
-------------------------------------

- Flow-9 does not sign off: hold misses on 3 endpoints into core_div4 (``signoff/pending``), and its
  drc group, its verdict line, ``runs/signoff.csv``, its own ``make own-checks`` and its view check
  had not ended when this record was written. Static IR and supply EM were not run on flow-9's
  files. Release 1.2 is not made.

- The new bench cases ``reference_fade`` and ``search_fade`` were tuned to the RTL before the fixes
  (delays 38 samples longer than the reported ones, seeds chosen by scanning runs), and the bench does not
  check that the fault scenario is reached once the fixes change the loop's timing. ``search_fade``
  failed before the fix on one bit error only. The reported stall at N = 8 (subcarriers 2 and 3) and the N = 8 takeover runs are not in the
  bench.
- The timing limit bounds the acquisition windup but does not remove it, and the carrier frequency
  integrator keeps its full range with only the hold on limited samples, because the specification
  states no carrier-offset tolerance. The hold also fires on noise peaks at low SNR (5 to 34 held
  strobes per subcarrier in cases workload and relock). In case relock subcarrier 2 now locks later,
  and the bench's mid-run weight window no longer holds a weight of subcarrier 0.
- A subcarrier whose alignment is wrong and whose own decisions fail stays aligned until it unlocks
  or a later search accepts. A search against a failing reference can still accept at a wrong offset
  by chance (at least 28 of 32 chance matches at one of 32 offsets, about 8e-6 a search).
- Control mutant 99 (``search_accept`` stuck at 1 in the logic of ``first_tag``) survives. It writes
  ``first_tag`` on a rejected search, which is read only while ``fresh`` is set, and ``fresh`` is set
  only together with a new ``first_tag``. This argues it equivalent, but the proof did not decide it.
  Control mutants 100, 105 and 109 survive as before.
- The loop engine changes were synthesized alone with generic cells before the layout, and not timed on
  wires before flow-9.
