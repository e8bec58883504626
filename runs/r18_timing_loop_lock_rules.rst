Timing-loop acquisition and lock rules, closing run flow-11
===========================================================

Simulations of ``simrx_top`` at its ports on the RTL of release 1.2 showed the timing loop dropping
or doubling a symbol on clean signals at symbol clocks well inside the stated plus or minus 1,000
ppm: in about one lock-in in 25 near the edges of the tolerance, and after a fade and a takeover at
-10 ppm. This record gives the cause, the change to the loop engine, the new bench runs and the
closing run of the changed RTL.

Cause
-----

The timing integrator took every Gardner output. After reset the strobes often sit near the symbol
transitions, the detector's unstable point, where the output keeps one sign for tens of
microseconds while the loop slowly moves away. The integrator took that up as a rate: in one
reported lock-in at -10 ppm it reached -12,111 at lock and then its limit of -24,576, a correction
for a transmitter about 1,465 ppm fast. The hold on limited detector inputs acted only on samples
exactly at 511 or -512, so after a fade the samples just below that, magnified while the amplitude
estimate caught up, wound the integrator to its limit within a few strobes. An integrator far on
the wrong side leaves the proportional term more than it can hold, so the loop slipped until the
integrator came back. The lock flag followed the carrier loop alone, so decisions flowed while the
strobes still sat on the transitions.

The limit cannot mend this on its own. The proportional term holds about 1,650 ppm, and any limit
that still reaches the 1,000 ppm tolerance lets an integrator on the wrong side ask for at least
2,000 ppm.

Change
------

The loop engine and the reference model change together (Ibisbill-SIMRX specification, sections
Loop engine and Loop gains). A first version (commit e0c58f4) was reviewed against the plan with
concrete cases, and four of the review's findings changed the RTL again before the closing run
(design review, findings L1 to L6):

* Each subcarrier keeps a timing metric, the average (shift 5) of \|In\| - \|In_mid\| at strobes,
  in a new 16-bit field of its state row. It is about +100 with the strobes on the symbol centres
  and negative on the transitions.
* Lock-on needs the lock metric at the lock-on level, the timing metric at 32 or more, a weight
  that is not 0 and no input of the timing integrator above 383. Without the weight rule, 4 of 420
  model lock-ins of the first sweep released decisions of soft value 0 just after lock-on (L2).
  Without the input rule, a subcarrier back from a fade can lock while its samples are magnified
  and then lose its weight (L3).
* Until lock the integral shift is timing_ki + 2, and an unlocked subcarrier's timing integrator
  holds while its lock metric is below the lock-off level, so that noise increments, rounded toward
  minus infinity, cannot drift it through a long fade (L4).
* An unlocked subcarrier whose lock metric is at the lock-on level and whose timing metric is at or
  below -32 makes its next interpolant a strobe, which moves its strobes half a symbol, and restarts
  the timing metric at 0. The swap waits for a strobe that sets no second interpolant, since a
  strobe issued behind one would update the NCO in cycle 19 (L1).
* Both integrators hold on detector inputs above 383 in magnitude (1.5 times the normalized
  amplitude) instead of at 511.

The cell count grows by the five 16-bit state fields and their pipeline registers.

Model runs
----------

``tests/lock_in_model.py`` runs lock-ins of the reference model from reset, by default 60 each at
plus and minus 1,000, 990 and 500 ppm and at -10 ppm, each a single clean subcarrier with roll-off 1
pulses, a random data delay and a carrier offset within 1 kHz, 600 us long. Every decision is
judged against the transmitted bits at the offset of the first 40. With ``--fade`` the subcarrier
goes off at 300 us for the given number of samples, and the decisions before the fade and after
the return are judged each at their own offset. On the model of commit 170cf93 (release 1.2's loop)
the script fails, as it should, and on the changed model it passes:

=================================  ===========================  ============================
Run                                release 1.2's model          changed model
=================================  ===========================  ============================
420 lock-ins                       22 runs with errors          0 runs with errors
60 lock-ins, 50 us fade            60 runs with errors          0 runs with errors
60 lock-ins, 1 ms fade             46 runs with errors          0 runs with errors
=================================  ===========================  ============================

The fade runs are at +990, -990 and -10 ppm, 20 each. The script's summary lines on the changed
model:

.. code-block:: text

   lock_in_model: 0 runs with errors, 0 without lock, integrator within 24233 of the rate from lock-on, lock-on at sample 4828 (median) and 21228 (last)
   lock_in_model: 0 runs with errors, 0 without lock, integrator within 23585 of the rate from lock-on, lock-on at sample 4628 (median) and 18653 (last)
   lock_in_model: 0 runs with errors, 0 without lock, integrator within 22976 of the rate from lock-on, lock-on at sample 4528 (median) and 18578 (last)

Lock-on now waits for the strobes to reach the symbol centres, up to 212 us after reset in these
runs (median 48 us). In the existing bench cases the first sample at which every enabled subcarrier
is locked and aligned moved as follows (``lock_index`` of each ``run.txt``, regenerated by
``tests/gen_cases.py``):

=================  ============  =======
Case               release 1.2   dc5903e
=================  ============  =======
workload           13,135        16,386
subset             13,736        13,736
ppm                7,537         9,587
agc_surge          8,234         16,934
relock             23,610        19,885
ppm_fast           12,110        12,110
reference_fade     7,462         10,133
search_fade        6,636         9,608
=================  ============  =======

Bench runs
----------

Nine new cases run inside the existing bench runs, each restarted by rx_reset and judged from
rx_lock on against every transmitted bit (``sent.hex``): lock_edge_0 to lock_edge_5 and pilot
inside test=ppm, takeover inside test=relock and search_queue inside test=subset (Ibisbill-SIMRX
specification, section Verification plan). The cases of lock-in and takeover were chosen so that
on the RTL of commit 170cf93 (release 1.2's loop, with the new testbench and cases in a scratch
tree) they start right and then slip a symbol, the state of the reported fault:

.. code-block:: text

   lock_edge_0: decision 6093 (3206.473 us) follows transmitted bit 357, a jump of 1 symbols from the offset held since decision 5836
   lock_edge_3: decision 7261 (3926.329 us) follows transmitted bit 246, a jump of -1 symbols from the offset held since decision 7087
   takeover: decision 4233 (2244.103 us) follows transmitted bit 1036, a jump of 1 symbols from the offset held since decision 3240

Lock_edge_0 is at +1,000 ppm and slips 129 us after rx_lock, lock_edge_3 at -1,000 ppm and slips
88 us after it. In takeover (five subcarriers at -10.1 ppm) subcarrier 0 is off for 200 us,
relocks, and takes over when the reference goes off about 50 us after its alignment. On release
1.2's model it slips about 31 symbols after its return, and the other subcarriers then realign to
it by one symbol. On the changed RTL every one of these runs ends with
``0 jumps, 0 turns, 0 bit errors``, for example:

.. code-block:: text

   BENCH 3279.6 us: lock_edge_0: decisions 5834 to 6221 against the transmitted bits: 0 jumps, 0 turns, 0 bit errors (allowed 0)
   BENCH 2268.7 us: takeover: decisions 3167 to 4210 against the transmitted bits: 0 jumps, 0 turns, 0 bit errors (allowed 0)

The first version of these cases (commit 242c16b) judged them against ``bits.hex``, which begins
at the model's first decided bit. On release 1.2's RTL, which locks at other symbols than the
changed model, they then failed with ``no 32 decisions in a row match the transmitted bits``,
which said nothing about a slip: judged against every transmitted bit, four of those six lock-ins
and that takeover pass on release 1.2's RTL. Commit 802ebdb replaced two lock-ins and the takeover
by the runs above.

Two mutants of the changed RTL survived the existing bench, and each now has a case that catches
it. Mutant 7 of the all draw holds subcarrier 1's stored strobe sign at 0 in the large-input test,
which on balanced signals moves only a few soft values by one step. Case pilot adds a carrier
component that gives the strobes unequal levels (about +360 and -100 after normalization), and the
mutant then fails it with 68 bit errors. Control mutant 93 inverts the search's start in the clear
of its best peak, which matters only when one search starts the cycle after another ends. Case
search_queue holds the lock-on level out of reach until a LOCK_LEVELS write, so that all five
subcarriers lock within about a symbol and the searches run back to back; the mutant fails it with
5 bit errors.

Closing run flow-11
-------------------

Flow-11 is ``make signoff`` from a fresh clone of dc5903e (the last commit that changes the RTL,
flow or constraints), 8 threads, with a copy of the locked limits beside the clone. A first start
on e0c58f4 was stopped at clock tree synthesis when the review findings changed the RTL. Flow-11
took 2 hours 44 minutes from synthesis to the filled GDS (detailed routing 35 minutes, the ECO
sessions 92 minutes), against 3 hours 18 minutes for flow-10.

The changed loop engine is on the slow corner's critical paths after routing. The flow's own
timing after each stage (``build/flow/*/slack.txt``), slow corner:

==========================  ===========  ===========
Stage                       flow-10      flow-11
==========================  ===========  ===========
clock tree, repaired        +0.104 ns    +0.093 ns
detailed route, extracted   -0.443 ns    -1.449 ns
ECO, extracted              +0.044 ns    -0.247 ns
first routed ECO session    +0.159 ns    +0.063 ns
second routed ECO session   no repair    +0.162 ns
==========================  ===========  ===========

After detailed routing the worst paths ended in the loop engine's scaler products and the new
``s7_timing_sample`` registers (the midpoint bypass, its absolute value and the difference). The
ECO's driver repairs (145 slow and 287 weak drivers) and the setup repair of the routed sessions
(20 resized cells, ending at ``u_scaler_i.product[13]`` and ``pending[1]``) closed them. The ECO's
lines:

.. code-block:: text

   slow drivers on paths under 0.15 ns: 145, resized 96 buffered 49 kept 0
   weak drivers over 1.0 ns or over their capacitance limit: 287, resized 46 buffered 240 kept 1
   eco, after the driver repairs, divided clock: added 19 delay cells, 0 endpoints still miss:
   read 1327024 cumulative ratios, added 22 diodes at gates over 90% of 200
   eco_routed, divided clock: added 1 delay cells, 0 endpoints still miss:
   eco_shift, scan ports at fast: added 78 delay cells, 0 endpoints still miss:

The scan chains grew to 2,331, 2,331, 2,331 and 2,332 flops (flow-10: 2,294 and 3 x 2,295).

The sign-off command inside flow-11 (``-j 8 --record``, 76 minutes, of which drc 4,274 s) gives

.. code-block:: text

   SIGNOFF PASS simrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with lock passing 2 of 2 items. Its figures against flow-10's:

==============================  ====================  ====================
Figure                          flow-10               flow-11
==============================  ====================  ====================
setup, slow                     +0.159 ns             +0.162 ns
hold, fast                      +0.051 ns             +0.049 ns (shift)
hold into core_div4, slow       +0.289 ns             +0.504 ns
recovery, slow                  +0.589 ns             +1.082 ns
removal, fast                   +0.330 ns             +0.321 ns
port skew, shift                0.734 ns              0.829 ns (limit 1.2)
clock-pin slew, typical         129.6 ps              91.8 ps
IR drop (command), VDD / VSS    0.43% / 0.47%         0.43% / 0.48%
power, test=workload            77.25 mW              77.74 mW
cells (sign-off count)          68,080                68,802
synthesis / placed cells        73,169 / 86,292       73,952 / 87,988
utilization                     59.00%                60.08%
coverage, lines / branches      98.5% / 97.3%         98.7% / 97.4%
mutants, all / control          27 of 30, 16 of 20    26 of 30, 15 of 20
==============================  ====================  ====================

The mutant figures inside flow-11 come from the bench of dc5903e, which does not yet hold the cases
that catch mutants 7 and 93; the release run below reran them with the release commit's bench.

Own checks
----------

The own checks ran beside the sign-off command from a second clone (commit 802ebdb, whose scripts
equal dc5903e's) on flow-11's files, and again inside flow-11 after the command
(``make own-checks``, ``make check-views``, 32 minutes). Every check but the scan shift simulation
passes in both:

.. code-block:: text

   BIST PASS done_ns 18447.7 fail 0
   BIST PASS done_ns 18447.7 fail 1
   FOUR STATE PASS 3202 checks over 20000 ns after reset
   pass utilization: 60.08% within 62%
   pass clock_trunks: 49 segments on 7 nets at twice minimum width or more, 1 pad pin access segments at the router's width
   pass routing_layers: every wire and via of 85687 signal and clock nets lies on Metal1 to Metal5
   pass clock_slew: every judged tree pin within its figure at typ_1p20V_25C (func 13132, shift 13127, bist 13132 pins)
   pass static_ir: both rails within 2.0% at 1.25 times peak power in both workloads
   pass supply_em: every wire and via of VDD and VSS within 60% of the DC limit at 1.25 times peak
   pass loop_latency: every NCO update within 11 cycles of its decimated sample, limit 12
   pass antenna_strict: no gate over 200 and no other marker in the stricter deck on build/flow/finish/simrx_top.gds
   pass views: the abstract, 3 models and the netlists agree on 47 pins, and every port of the block is constrained in func
   own checks failed: scan-sim

Static IR at 1.25 times peak reads 0.786% functional, 1.462% on VDD and 0.765% on VSS for BIST;
the BIST VDD figure is the drop at one clock trunk buffer, ``clkbuf_7_100_0_clock_trunk_net_regs``
(12.63 mV at the BIST power), against 0.831% in flow-10. Its cause was not looked into. Supply EM
is at most 85.0% of the derated limit (functional VSS). The loop latency run of test=ppm includes
the strobe swaps of case ppm: 33,721 first and 19 second interpolant updates, at most 10 and 11
cycles, and 12 updates that waited behind other entries for up to 4 cycles. The spare item of the
floorplan check on the final database reads 98 groups with the farthest row point 219.4 um away. The
placement density of flow-11's final database is ``r18_density.png`` (``make density-map``), and the
layout pictures ``simrx_plan.png`` and ``simrx_layout.png`` were of flow-11's GDS until flow-16's
replaced them (record ``r22_closing_run_flow16.rst``).

The scan shift simulation shifted every chain right (``0 of 2331 flops wrong`` for each pattern),
then failed its last step:

.. code-block:: text

   scan_shift: error at 373401.0 ns: the last flop of chain 0 lost its one when test_mode fell
   scan_shift: error at 373401.0 ns: the last flop of chain 1 lost its one when test_mode fell
   scan_shift: error at 373401.0 ns: the last flop of chain 3 lost its one when test_mode fell
   SCAN SHIFT FAIL 3 errors

A probe of the flops at that moment showed rx_reset at 1, not 0, and the core, ADC and
divided-clock reset synchronizers cleared once test_mode fell. The testbench placed the zero for
rx_reset by its own chain's shift count, and rx_reset's chain (2,331 flops) went on shifting ones
for 4 more cycles until the longest chain (2,332) ended. In flow-10 rx_reset lay in a chain of the
longest length. Commit 484c909 places the zero by the total shift count; from a clone of it on
flow-11's netlist:

.. code-block:: text

   SCAN SHIFT PASS chains 4 lengths 2331 2331 2331 2332 cycles 9328
   scan_shift_sim: PASS in 124 s

``make signoff`` of flow-11 therefore exited 2. No other run of the full flow was made after the
fix, since the fix changes a testbench and not the layout.

Release run release-11
----------------------

Release-11 is ``signoff run signoff/simrx.toml --release -j 6 -D flow=<flow-11's build/flow>`` from a
fresh clone of 6e6ba52, which adds flow-11's ``runs/signoff.csv`` to the new bench cases and the scan
testbench fix, with the locked limits beside it (36 minutes, started when flow-11's command had
ended and beside flow-11's own checks). It reran the bench, coverage, mutants and gate-level runs
with the new cases:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 467 s
   PASS  coverage     3 of 3 items passed, 587 s
   PASS  gatesim      24 of 24 items passed, 1931 s
   PASS  mutants      2 of 2 items passed, 2140 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS simrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants 7 and 93 no longer survive (27 of 30, 16 of 20); the survivors are those of release 1.2.
Coverage is 98.7% of lines and 97.4% of branches. Release 1.3 is commit 6e6ba52.

Open
----

* Lock-on comes later than before, up to 212 us after reset in the model runs, and data with few
  transitions lock later still.
* The integrator's distance from the transmitter's rate after lock-on (at most 1,444 ppm in the
  model runs) has no proven bound below the proportional term's estimated 1,650 ppm.
* The demonstrations of the slip on release 1.2's RTL depend on the idle samples at the cases'
  places in their chained runs.
* The BIST VDD drop of 1.462% at one clock trunk buffer was not looked into.
