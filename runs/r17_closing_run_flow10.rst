Divided-clock hold after the ECO's driver repairs, closing run flow-10 and release 1.2
======================================================================================

Closing run flow-9 (record ``r16_reception_fixes_and_release_1_2.rst``) failed sign-off on hold into
the divided clock: three paths from the AGC gain registers (core_clk) into the output registers
(core_div4) missed by up to 0.4115 ns at the slow corner. This record gives the fix in the ECO
stage, closing run flow-10 of commit db27341, and release run release-10 on its files, which make
release 1.2.

Cause and fix
-------------

The ECO stage repaired divided-clock hold first, when nothing missed, and then buffered 239 slow or
weak drivers for setup, among them the gain register outputs, which took about 0.5 ns off these
paths. Every later hold repair leaves core_div4 out, because a session with both corners loaded gives
the divided clock the slow corner's latency up to its divider at the fast corner too, so no repair
saw the new miss.

``repair_divided_hold`` (``flow/lib/backend.tcl``) now lifts the core_div4 hold exception for its
own search at the slow corner and sets it again afterwards, so that it can run after any edit. The
ECO runs it once more after the driver, setup, hold and split repairs, ahead of routing its edits,
and each routed ECO session runs it after its hold repair. A delay cell name that an earlier
session of the same stage used is skipped.

Before the closing run, the repair was run once in a scratch session on flow-9's final database
with its last extraction (not saved): it found the misses, added 17 delay cells over its rounds and
left the slow-corner hold into core_div4 at +0.12 ns. The same session with the core_div4 exception
lifted read -2.43 ns at the fast corner, the two-corner latency mixing that the exception exists
for; the sign-off command, one corner at a time, read flow-9 at -0.19335 ns there.

Closing run flow-10
-------------------

Flow-10 is ``make signoff`` from a fresh clone of db27341, 8 threads, with no other run beside the
flow up to its sign-off step. The folder of the clone had no copy of the locked limits beside it, so
the sign-off command found no locked limits to compare and gave its lock group as not applicable;
the release run below, from a clone with the locked limits beside it, compared them on the same
files. Up to detailed routing its inputs are those of
flow-9. The flow took 3 hours 18 minutes from synthesis to the filled GDS (detailed routing 59
minutes, the ECO sessions 85 minutes), the views 3 minutes more, and the sign-off command 96
minutes.

The ECO's logs:

.. code-block:: text

   eco, divided clock: added 0 delay cells, 0 endpoints still miss:
   slow drivers on paths under 0.15 ns: 124, resized 90 buffered 34 kept 0
   weak drivers over 1.0 ns or over their capacitance limit: 251, resized 46 buffered 205 kept 0
   eco, after the driver repairs, divided clock: added 19 delay cells, 0 endpoints still miss:
   read 1307056 cumulative ratios, added 27 diodes at gates over 90% of 200
   eco_routed, divided clock: added 0 delay cells, 0 endpoints still miss:
   eco_shift, scan ports at fast: added 6 delay cells, 0 endpoints still miss:

The eco_routed line is the same in both routed sessions; the second found nothing to repair.

The flow's own timing after each session (``build/flow/eco/slack.txt``):

.. code-block:: text

   eco          extracted      slow  setup WNS    0.044 ns  TNS      0.000 ns
   eco          extracted      fast  hold  WNS    0.028 ns  TNS      0.000 ns
   eco          again, routed  slow  setup WNS    0.159 ns  TNS      0.000 ns
   eco          again, routed  fast  hold  WNS    0.051 ns  TNS      0.000 ns
   eco          shift, routed  fast  hold  WNS    0.008 ns  TNS      0.000 ns
   eco          shift, extracted fast  hold  WNS    0.051 ns  TNS      0.000 ns

The shift line before the shift session's repair reads +0.008 ns; its 6 delay cells took it to
+0.051 ns.

The sign-off command inside flow-10 (``-j 8 --record``, 96 minutes, of which drc 5,743 s), its
group lines summed up here and its verdict line as written:

.. code-block:: text

   PASS  design, size, structure, equiv, antenna, placement, crossings, bench (17 of 17), grid,
         parasitics, electrical (28 of 28), corners, slack (57 of 57), coverage, power, exceptions,
         clocks (33 of 33), constrained, sdc, routing, macros, ir, lvs (24 of 24), gatesim (24 of 24),
         rtl, mutants, drc (3 of 3), goals
   N/A   lock         (no locked limits beside the clone, above)
   SIGNOFF PASS simrx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures, read from the command's report:

.. list-table:: Flow-10's sign-off figures
   :header-rows: 1

   * - Figure
     - Flow-10
   * - Setup, slow corner (func and bist)
     - +0.159 ns, ``u_reg_ring.u_core_side.config_loaded_reg`` into ``u_loop_engine.stage_early_reg``
   * - Hold, every mode
     - +0.051 ns at fast, a scan link into ``u_loop_engine.g_row[4].u_state.previous_q[11]_reg/SCD``;
       +0.200 ns at slow
   * - The AGC gain paths into the core_div4 output registers (flow-9's miss)
     - +0.289 ns at slow (``gain[4]``), the others +0.678 ns and more
   * - Recovery, removal
     - +0.589 ns (slow), +0.330 ns (fast)
   * - Clock-pin slew at typical, port skew
     - 129.6 ps; at most 0.137 ns in func and bist, 0.734 ns in shift (limit 1.2 ns)
   * - IR drop, functional workload, static
     - VDD 0.43%, VSS 0.47% (at most 1.6%)
   * - Power, test=workload at slow
     - 77.25 mW
   * - Cells
     - 68,080, buffers and ties aside (at most 96,000); 73,169 from synthesis; 86,292 placed
   * - Coverage, mutants
     - lines 98.5%, branches 97.3%; 27 of 30 and 16 of 20 caught (survivors 6, 12, 29 and 99, 100,
       105, 109, as in CI on d3c582a)

The command wrote ``runs/signoff.csv``, committed in 2b6ef7a.

Own checks
----------

The project's own scripts ran beside the sign-off command on flow-10's files, from a second clone of
db27341, as soon as the command had written its netlist and parasitics:

.. list-table:: Own checks on flow-10's files, beside the sign-off command
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, BIST (kit and faulty model)
     - pass: chains of 2,294 and 3 x 2,295 flops, 9,180 cycles; done 18,447.7 ns after bist_en, fail 0
       and 1
   * - four-state, pinout, TopMetal2 spacing, routing layers (84,069 nets)
     - pass (four-state 3,202 checks)
   * - utilization, clock trunks
     - 59.00%; 72 segments on 8 nets at 2.00 times minimum width, 1 pad pin access segment
   * - clock slew at typical
     - pass: register 0.130 ns, SRAM 0.040, clock gate input 0.047, mux input 0.063, divider buffer
       input 0.066, out_clk pad input 0.053, buffer input 0.233 (figure 0.300)
   * - loop latency
     - ``FIGURE loop_latency_cycles 11``, pass
   * - stricter antenna deck
     - ``FIGURE antenna_gates_over_200 0``, ``FIGURE antenna_gates_over_220 0``, pass
   * - spare item of the floorplan check on the final database
     - 98 groups, farthest row point 219.4 um. The same script's utilization and scan items judge the
       placement database and fail on the routed one (59.0% against the 52% start; the scan_in ports
       drive delay cells there, not scan flops), so only its spare item is read.

Flow-10's own ``make own-checks`` and ``make check-views`` then ran after the command, on the same
files, and ``make signoff`` exited 0:

.. code-block:: text

   FIGURE power_func_mw 73.28
   FIGURE power_bist_mw 96.22
   FIGURE ir_drop_bist_vdd_pct 0.831
   FIGURE ir_drop_bist_vss_pct 0.841
   FIGURE ir_drop_func_pct 0.778
   pass static_ir: both rails within 2.0% at 1.25 times peak power in both workloads
   FIGURE supply_em_func_vdd_pct 61.7
   FIGURE supply_em_func_vss_pct 86.5
   FIGURE supply_em_bist_vdd_pct 40.1
   FIGURE supply_em_bist_vss_pct 35.9
   FIGURE supply_em_pct_of_derated_limit 86.5
   pass supply_em: every wire and via of VDD and VSS within 60% of the DC limit at 1.25 times peak
   FIGURE loop_latency_cycles 11
   FIGURE antenna_gates_over_200 0
   pass antenna_strict: no gate over 200 and no other marker in the stricter deck on build/flow/finish/simrx_top.gds
   own checks failed: none
   pass views: the abstract, 3 models and the netlists agree on 47 pins, and every port of the block is constrained in func

The other own checks inside flow-10 gave the same lines as the run beside it (scan shift, BIST,
four-state, pinout, utilization 59.00%, clock trunks, routing layers, clock slew, TopMetal2 spacing).

Release run
-----------

``runs/signoff.csv`` of flow-10 was committed as 2b6ef7a. Run release-10 is ``signoff run
signoff/simrx.toml --release -j 6 -D flow=<flow-10's build/flow> --out <own folder>`` from a second
fresh clone of 2b6ef7a with the locked limits beside it, started when flow-10's sign-off command had
ended, beside flow-10's own checks (and, from its 33rd minute, a CI run of 2b6ef7a). It took 43
minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed, 349 s
   PASS  drc          3 of 3 items passed, 1496 s
   PASS  lvs          24 of 24 items passed, 2567 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS simrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other group passes as in flow-10. Release 1.2 is therefore commit 2b6ef7a, supported by
flow-10 and release-10. It differs from db27341 only in ``runs/signoff.csv``.

What is open and what was not checked
-------------------------------------

- Flow-10's sign-off command ran without the locked limits beside its clone, so its lock group was
  not applicable; release-10 compared them.
- The weaknesses listed in record ``r16_reception_fixes_and_release_1_2.rst`` stand: the
  acquisition windup is bounded, not removed; the carrier integrator keeps its full range; the hold
  on limited samples fires on noise peaks; a misaligned subcarrier with failing data stays aligned;
  the bench cases of the reception faults were tuned to the RTL before the fixes and the N = 8 stall
  is not in the bench; control mutant 99 is argued equivalent without a proof; the spare groups
  reach 219.4 of 220 um; a strobe can wait up to 3 cycles behind another front end's sample.
- The flow judges hold into core_div4 at the slow corner only, with both corners loaded; the
  sign-off command's one-corner figures for those paths are not read back into the flow.
