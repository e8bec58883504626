Ibisbill-SIMRX runs
===================

Each row is one run of the flow that decided something. Slack figures are setup at the slow corner
(slow_1p08V_125C) with 5% OCV, the specification's clock uncertainty and ideal clocks, unless the
record says otherwise. Records of the runs are the ``.rst`` files beside this table.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit of the flow and RTL
     - Stage reached
     - WNS func / bist (ns)
     - TNS func (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - synth-n6
     - ee24196 with NUM_SUBCARRIERS = 6
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 81,717 (with 63 pads and 7 SRAMs)
     - ``r01_first_synthesis.rst``
   * - place-n5-a
     - 71aca38 without the repair_timing step
     - detailed placement
     - -4.95 / -4.95
     - -1,250
     - not timed
     - not routed
     - not run
     - 71,369 at synthesis
     - ``r02_trial_placement.rst``
   * - place-n5-b
     - 71aca38
     - detailed placement
     - +0.01 / +0.01
     - 0.00
     - not timed
     - not routed
     - not run
     - 71,305 at synthesis, 76,389 placed
     - ``r02_trial_placement.rst``
   * - cts-a, route-a, eco-a
     - ef5c589 (back end), 71aca38 (RTL)
     - ECO on the routed database
     - -0.132 (slow, extracted, func)
     - -0.27
     - +0.053 slow, +0.032 fast
     - 0 at global route
     - 0 router markers
     - not counted (1,010 hold buffers added after the tree)
     - ``r03_first_whole_signoff.rst``
   * - signoff-full1
     - ef5c589
     - whole sign-off on the filled GDS
     - -0.623 / -0.623 (sign-off extraction)
     - -10.9
     - -1.619 slow, -0.686 fast
     - 0
     - not finished (LVS: 3 opens, 1 short)
     - not counted
     - ``r03_first_whole_signoff.rst``
   * - backfix-1
     - the commit that adds r04
     - ECO and finish on the results of signoff-full1
     - -0.616 (flow extraction)
     - -1.525
     - +0.062 slow, +0.035 fast
     - 0
     - not run (routing and LVS without opens)
     - not counted
     - ``r04_backend_fixes.rst``
   * - flow-2
     - 90ad2f5
     - filled GDS, ECO round one
     - -0.228 (flow extraction at 1.00)
     - -1.73
     - +0.116 slow, +0.034 fast
     - 0 at global route
     - 0 router markers
     - 82,177 placed (71,405 at synthesis), 56.9%
     - ``r05_second_pass.rst``
   * - eco-2
     - f34ff55
     - second ECO round on flow-2, not kept
     - -0.626 (flow extraction at 1.00)
     - -8.43
     - +0.115 slow, +0.050 fast
     - 0
     - 0 router markers
     - not counted
     - ``r05_second_pass.rst``
   * - eco-3
     - f34ff55 with a 500 um wire limit in the ECO
     - ECO on flow-2, not kept
     - -1.339 (flow extraction at 1.00)
     - -90.4
     - +0.063 slow, -0.007 fast
     - 0
     - not checked
     - not counted
     - ``r05_second_pass.rst``
   * - signoff-full2
     - 90ad2f5
     - whole sign-off of flow-2
     - -0.840 / -0.840 (sign-off)
     - -12.3
     - met in func and bist; shift removal -0.167 fast
     - 0
     - 0 counted (811 Pad.fR inside pad cells not counted)
     - 82,177 placed
     - ``r05_second_pass.rst``
   * - eco-4, signoff-full3
     - 556830e (stages to detailed routing from flow-2)
     - ECO with sign-off's scaling, finish, whole sign-off
     - -0.383 / -0.383 (sign-off); recovery -0.514
     - -1.74
     - met in func and bist; shift removal -0.193 fast
     - 0
     - 0 counted (811 Pad.fR inside pad cells not counted)
     - 82,181 placed, 56.9%
     - ``r06_signoff_scaling.rst``
   * - eco-5
     - 8f75ce9 (stages to detailed routing from flow-2)
     - ECO trial with the driver repair and the shift session, not kept
     - -0.310 (flow extraction, scaled)
     - -2.17
     - +0.077 slow, +0.047 fast; shift +0.021 fast
     - 0
     - not checked
     - not counted
     - ``r07_clean_checkout.rst``
   * - eco-6
     - 694aed8, shift session at 5ae8022 (stages to detailed routing from flow-2)
     - ECO trial with new buffers sized and removal in small steps
     - +0.059 (flow extraction, scaled)
     - 0.00
     - +0.074 slow, +0.046 fast; shift +0.015 fast
     - 0
     - not checked
     - not counted
     - ``r07_clean_checkout.rst``
   * - flow-3, signoff-full4
     - 5ae8022 (``make signoff`` from a clean clone)
     - filled GDS, whole sign-off, own checks
     - +0.059 / +0.059 (sign-off)
     - 0.00
     - +0.046 fast in func and bist, +0.015 fast in shift
     - 0 at global route
     - 0 counted (811 Pad.fR inside pad cells not counted)
     - 66,562 counted by sign-off, 57.17%
     - ``r07_clean_checkout.rst``
   * - signoff-full5
     - 041f1e8 (flow-3's files)
     - whole sign-off with the pending list that signoff-full4 called for
     - +0.059 / +0.059 (sign-off)
     - 0.00
     - +0.046 fast in func and bist, +0.015 fast in shift
     - 0
     - 0 counted; verdict OPEN on mutants and routing only
     - 66,562
     - ``r07_clean_checkout.rst``
   * - trial-2
     - e294c19 (``make finish`` in a clone)
     - ECO on the routed database
     - -0.550 (flow extraction, scaled): a ``sg13g2_buf_1`` left on a split net
     - -2.22
     - +0.069 slow, +0.016 fast
     - 0 at global route
     - 0 router markers
     - not counted
     - ``r09_clock_trunks.rst``, ``r10_setup_margin.rst``
   * - trial-3, signoff-trial3
     - 5253cec (flow and RTL), sign-off at 758939b
     - filled GDS, whole sign-off on its files
     - +0.159 / +0.159 (sign-off)
     - 0.00
     - -0.015 fast in shift (scan_en into an SCE pin)
     - 0 at global route
     - 0 counted; verdict FAIL on slack, crossings, goals (die 6,247,848 um2), record
     - 67,514 counted by sign-off
     - ``r12_closing_run.rst``
   * - flow-4
     - 264e3b6 (``make signoff`` from a clean clone)
     - stopped in the shift ECO session, 73 minutes in
     - +0.159 (flow extraction, as trial-3)
     - 0.00
     - +0.091 slow, +0.032 fast
     - 0 at global route
     - not run
     - not counted
     - ``r08_reset_constraints.rst``, ``r12_closing_run.rst``
   * - flow-5, signoff-full6, signoff-release (release 1.0)
     - c1493de (``make signoff`` from a clean clone, locked limits beside it)
     - filled GDS, views, whole sign-off, release run, own checks, view check
     - +0.112 / +0.112 (sign-off)
     - 0.00
     - +0.047 fast in func, bist and shift
     - 0 at global route
     - 0 counted (811 Pad.fR inside pad cells not counted); verdict FAIL on clocks and electrical
       (release run also on record)
     - 67,514 counted by sign-off, 57.60%
     - ``r12_closing_run.rst``
   * - eco-v1, eco-v2, eco-v3, sh-v1, sh-v2 (trials)
     - eco-v2 a31dcff, eco-v3 and sh-v2 179b1ed, eco-v1 and sh-v1 uncommitted variants (record
       ``r13``), on flow-5's routed or tree-built database
     - ECO and its shift session, or the shift hold stage
     - +0.089, +0.036, +0.054 (ECO's extraction)
     - 0.00
     - +0.005, -0.014, +0.078 slow (ECO's extraction)
     - not rerouted globally
     - not run
     - not counted
     - ``r13_clock_and_shift_closure.rst``
   * - flow-6, signoff-full7, signoff-final
     - 179b1ed (``make signoff`` from a clean clone, locked limits beside it); signoff-final with
       2786415's configuration on flow-6's files
     - filled GDS, views, whole sign-off twice, own checks, view check
     - +0.156 / +0.156 (sign-off)
     - 0.00
     - +0.052 fast in func, bist and shift
     - 0 at global route
     - 0 counted (811 Pad.fR inside pad cells not counted); signoff-full7 FAIL only on its two
       stale pending rows; signoff-final SIGNOFF PASS (29 passed)
     - 67,514 counted by sign-off, 57.61%
     - ``r13_clock_and_shift_closure.rst``
   * - flow-7
     - d77dcb1 (``make signoff`` from a clean clone, locked limits beside it)
     - filled GDS, views, whole sign-off, own checks, view check
     - +0.156 / +0.156 (sign-off)
     - 0.00
     - +0.052 fast in func, bist and shift
     - 0 at global route
     - 0 counted (811 Pad.fR inside pad cells not counted); SIGNOFF PASS (29 passed); final DEF and
       netlist byte for byte flow-6's
     - 67,514 counted by sign-off, 57.61%
     - ``r14_final_run_and_antenna_trials.rst``
   * - release-7
     - d77dcb1's configuration on flow-7's files (``signoff run --release``)
     - release run of the sign-off command
     - +0.156 / +0.156 (sign-off)
     - 0.00
     - +0.052 fast
     - as flow-7
     - 0 counted; SIGNOFF PASS (30 passed, record included); release 1.1
     - as flow-7
     - ``r14_final_run_and_antenna_trials.rst``
   * - antenna-1, antenna-2 (trials)
     - uncommitted variants of d77dcb1 on 6 threads from flow-6's shift hold database: SRAM pin
       diodes (antenna-1), and a routed clock-slew session after the ECO (antenna-2)
     - filled GDS; sign-off command's timing, clocks and electrical groups
     - +0.064 (antenna-1), +0.062 (antenna-2) (sign-off)
     - 0.00
     - +0.048 (antenna-1), +0.048 (antenna-2) fast (sign-off)
     - 0 at global route
     - stricter antenna deck 0 gates over 200 (antenna-1), 0 (antenna-2); clock-pin slew 186.1 ps
       (antenna-1), 111.69 ps (antenna-2)
     - 1,264 SRAM pin diodes added
     - ``r14_final_run_and_antenna_trials.rst``
   * - trial-8 (trial)
     - uncommitted states of the flow between 2a9955e and 4348c1f, from flow-7's synthesis, floorplan
       and grid; 8 threads to the ECO, 6 after it
     - filled GDS; sign-off command's timing, clocks and electrical groups; stricter antenna deck
     - +0.103 (sign-off)
     - 0.00
     - +0.024 fast in shift (sign-off)
     - 0 at global route
     - parasitics failed on 392 tie nets named like their cells; stricter deck 2 gates over 200
       (202.1, 200.5); clock-pin slew 113.68 ps
     - 530 SRAM diodes, 1,274 spare cells
     - ``r15_release_1_2_hardening.rst``
   * - flow-8
     - 4348c1f (``make signoff`` from a clean clone, locked limits beside it)
     - filled GDS, views, whole sign-off, own checks, view check
     - +0.154 / +0.154 (sign-off)
     - 0.00
     - +0.053 fast in func, bist and shift
     - 0 at global route
     - 0 counted (811 Pad.fR inside pad cells not counted); SIGNOFF FAIL (27 passed; routing: 2
       Metal2 shorts at the core_clk pad, parasitics: 1 net in two pieces); own checks clock slew and
       stricter antenna (1 gate at 201.1) fail
     - 67,514 counted by sign-off, 58.75%
     - ``r15_release_1_2_hardening.rst``
   * - trial-10 (trial)
     - 04fe406 flow with the RTL of 7ed55d7, from synthesis, 8 threads; its ECO stopped in the
       antenna guard pass and was rerun from detailed routing with d3c582a's pass
     - filled GDS; sign-off command's routing and parasitics; own clock-slew, trunk and stricter
       antenna checks
     - +0.064 after the ECO, +0.152 after the routed passes (flow's own extraction)
     - 0.00
     - +0.056 fast (flow's own extraction)
     - 0 at global route
     - routing and parasitics pass; 32 guard diodes; stricter deck no gate over 200; clock slew and
       trunks pass
     - 85,141 placed cells in the legalizer's count at global routing
     - ``r16_reception_fixes_and_release_1_2.rst``
   * - flow-9
     - d3c582a (``make signoff`` from a clean clone, locked limits beside it; fast-forwarded to
       7bf3c9a, pending rows only, before the sign-off step)
     - filled GDS, views, sign-off command (27 groups ended, drc not ended at the stop)
     - +0.175 / +0.175 (sign-off)
     - 0.00
     - -0.4115 slow, -0.19335 fast on 3 endpoints into core_div4 (func, bist); shift +0.051 fast
     - 0 at global route
     - not ended; routing, parasitics, lvs pass; own checks beside it pass (IR, EM and views not run)
     - 58.99%
     - ``r16_reception_fixes_and_release_1_2.rst``
   * - flow-10
     - db27341 (``make signoff`` from a clean clone, without the locked limits beside it)
     - filled GDS, views, whole sign-off, own checks, view check
     - +0.159 / +0.159 (sign-off)
     - 0.00
     - +0.051 fast in func, bist and shift; +0.289 slow on the AGC gain paths into core_div4
     - 0 at global route
     - 0 counted (811 Pad.fR inside pad cells not counted); SIGNOFF PASS (28 passed, lock not
       applicable: no locked limits beside the clone); own checks and view check pass
     - 68,080 counted by sign-off, 59.00%
     - ``r17_closing_run_flow10.rst``
   * - release-10
     - 2b6ef7a's configuration on flow-10's files (``signoff run --release``)
     - release run of the sign-off command
     - +0.159 / +0.159 (sign-off)
     - 0.00
     - +0.051 fast
     - as flow-10
     - 0 counted; SIGNOFF PASS (30 passed, lock and record included); release 1.2
     - as flow-10
     - ``r17_closing_run_flow10.rst``
   * - flow-11-start
     - e0c58f4 (``make signoff`` from a clean clone)
     - clock tree, stopped when a review of the new loop rules changed the RTL
     - +0.01 at detailed placement
     - 0.00
     - not judged
     - not routed
     - not run
     - 73,817 at synthesis
     - ``r18_timing_loop_lock_rules.rst``
   * - flow-11
     - dc5903e (``make signoff`` from a clean clone, locked limits beside it)
     - filled GDS, views, whole sign-off, own checks, view check
     - +0.162 / +0.162 (sign-off)
     - 0.00
     - +0.049 fast in shift, +0.057 fast in func and bist; +0.174 fast on the AGC gain paths into
       core_div4
     - 0 at global route
     - 0 counted (811 Pad.fR inside pad cells not counted); SIGNOFF PASS (29 passed, lock
       included); own checks pass but scan shift, which failed on a testbench fault and passes
       with the testbench of 484c909
     - 68,802 counted by sign-off, 60.08%
     - ``r18_timing_loop_lock_rules.rst``
   * - release-11
     - 6e6ba52's configuration on flow-11's files (``signoff run --release``)
     - release run of the sign-off command, with the new bench cases
     - +0.162 / +0.162 (sign-off)
     - 0.00
     - +0.049 fast
     - as flow-11
     - 0 counted; SIGNOFF PASS (30 passed, lock and record included); mutants 27 of 30 and 16 of 20 with the new cases; release 1.3
     - as flow-11
     - ``r18_timing_loop_lock_rules.rst``
   * - flow-12
     - e159ffe (``make signoff`` from a clean clone)
     - filled GDS and views; the sign-off command, run from a clone of 962234b on its files, did not
       finish
     - -0.05 at detailed placement; +0.155 on the ECO's extraction
     - 0.00
     - +0.050 fast (ECO's extraction)
     - not read
     - electrical failed on one slew (0.6154 ns at an SRAM A_WEN pin against 0.5952); no verdict
     - 75,946 at synthesis (same RTL and synthesis as flow-13)
     - ``r19_carrier_hold_through_fades.rst``
   * - flow-13
     - 7e5ccf7 (``make signoff`` from a clean clone, locked limits beside it)
     - filled GDS and views; every sign-off group but drc reported when the record was written; own
       checks beside it from a second clone
     - -0.05 at detailed placement; +0.151 on the ECO's extraction; sign-off slack group passes
     - 0.00
     - +0.050 fast in func and shift (ECO's extraction)
     - not read
     - routing fails on 4 Metal2 spacing markers at widened trunk tapers; the kit's deck reports 3 M2.b and 1 M2.e there; not signed off
     - 75,946 at synthesis
     - ``r19_carrier_hold_through_fades.rst``
   * - flow-14
     - c9b6e8e (``make signoff`` from a clean clone, locked limits beside it)
     - first ECO session's taper step; stopped in its round 2, where a neighbour's via landing came back
       beside a widened taper
     - +0.103 after the tree's repair, -0.021 at global route; -1.977 on the detailed route's extraction
       before the ECO's repair
     - -0.021 at global route
     - not read
     - 0 at global route
     - detailed route 0 violations; the taper check found flow-13's 3 places (net4811 moved, the via
       landing at ``hold8765`` did not); no verdict
     - 75,946 at synthesis
     - ``r20_trunk_taper_widening.rst``
   * - flow-15
     - 6a57845 from the ECO stage on, over flow-14's stages up to detailed routing
     - ECO sessions (running when the record was written); no sign-off command
     - as flow-14 up to detailed routing; not read after the ECO
     - not read
     - not read
     - as flow-14
     - taper step of the first ECO session: 0 markers left, 3 segments of ``clock_balance_0_net`` kept at
       the router's width; no verdict
     - 75,946 at synthesis
     - ``r20_trunk_taper_widening.rst``
   * - pad-pdn-81d54f4
     - 81d54f4 (power grid stage of a fresh clone)
     - power grid, streamed without fill
     - not timed
     - not timed
     - not timed
     - not routed
     - pad ring DRC: 2,184 TV2.a and 6,000 TV2.b markers in the six vdd pads
     - not counted
     - ``r21_pad_ring_topvia2.rst``
   * - pad-pdn-7a469d5
     - 7a469d5 (power grid stage over pad-pdn-81d54f4's synthesis and floorplan)
     - power grid, streamed without fill
     - not timed
     - not timed
     - not timed
     - not routed
     - pad ring DRC: 0 markers counted, 9,984 of the ring's cells alone set aside
     - not counted
     - ``r21_pad_ring_topvia2.rst``
   * - flow-16
     - 7a469d5's flow, RTL and constraints (``make signoff`` in a fresh clone, locked limits beside
       it; pulled to a0f0671 at detailed routing and to 383d6a1 before the sign-off command)
     - filled GDS, views, whole sign-off, own checks, view check
     - +0.151 / +0.151 (sign-off); -1.977 after detailed routing (extracted)
     - 0.00
     - +0.050 fast in every mode, +0.082 slow
     - 0 at global route
     - 0 markers (811 Pad.fR inside pad cells not counted); SIGNOFF PASS (29 passed, lock
       included); pad ring DRC 0 counted; flow vias at cell cuts 0
     - 70,579 counted by sign-off, 61.38%
     - ``r22_closing_run_flow16.rst``
   * - repro-383d6a1
     - 383d6a1 (``make route_detail`` in a second fresh clone)
     - detailed routing
     - -0.021 at global route; -1.977 after detailed routing (extracted)
     - as flow-16
     - as flow-16
     - 0 at global route
     - netlist and databases from the floorplan through detailed routing byte for byte flow-16's
       (global route's database: DEF, guides and slack equal)
     - as flow-16
     - ``r22_closing_run_flow16.rst``
   * - release-16
     - 683e010's configuration on flow-16's files (``signoff run --release``)
     - release run of the sign-off command
     - +0.151 / +0.151 (sign-off)
     - 0.00
     - +0.050 fast
     - as flow-16
     - 0 counted; SIGNOFF PASS (30 passed, lock and record included); drc without the extra rules, as
       at any release over 10,000 cells; release 1.4
     - as flow-16
     - ``r22_closing_run_flow16.rst``
