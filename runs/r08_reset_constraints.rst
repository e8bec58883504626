Reset pad constrained as an asynchronous input
==============================================

Run signoff-full5 (record ``r07_clean_checkout.rst``) had its worst setup item on rst_n, not on a
register path, and its tightest removal check in shift on the same pin:

.. code-block:: text

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_core.u_ring_reset_sync.stage[0]_reg (clocked by ring_clk)
        1.7857    1.7857 ^ input external delay
        1.0906    3.4443 ^ hold8723/X (sg13g2_buf_1), 195.9 fF, slew 1.241
        1.4264    4.8707 ^ hold8725/X (sg13g2_dlygate4sd3_1)
        1.0377    5.9085 ^ hold8710/X (sg13g2_dlygate4sd3_1)
        0.7262    6.6347 ^ eco_shift_hold_4/X (sg13g2_dlygate4sd3_1)
        0.2370    6.8717 ^ eco_shift_hold_7/X (sg13g2_dlygate4sd1_1)
        7.1428    max_delay, -0.2112 library recovery time
                  0.0594   slack (MET)

Cause
-----

rst_n was constrained as a data input of core_clk, with a quarter period of input delay and 0 ns
minimum. Its paths into the ring and ADC reset synchronizers then fell under the core-to-ring and
core-to-ADC crossing bounds (7.1428 ns), while in shift, where every ``reset_sync`` passes rst_n
straight to the flops of its domain, the 0 ns minimum made a removal check against the whole
register tree's latency. The two pulled in opposite directions. The flow answered the removal side
with delay cells on rst_n (a tree-stage hold repair at both corners, and a shift ECO session with a
ladder of three delay cells), and each of those cells ate into the functional bound. A
``sg13g2_buf_1`` from an earlier hold repair drove the whole rst_n net (196 fF, 1.09 ns). At the
fast corner about 0.2 ns was left between the two checks.

Neither check described the chip. The specification asserts rst_n asynchronously and releases it
through one ``reset_sync`` per domain, so a removal check at the synchronizer's first stages has
no meaning, and in shift the scan procedure keeps rst_n high.

Fix (commit 1fa1c4a)
--------------------

- Functional and BIST modes: rst_n has 0 ns of input delay. Its path into the two flops of each of
  the five synchronizers (divider, ring, core, ADC, divided clock), named by pin, is bounded by one
  core period from the pin with ``set_max_delay -ignore_clock_latency``, and hold at those pins is
  cut with ``set_false_path -hold``, each with its written reason. The release paths from each
  synchronizer into its domain stay timed for recovery and removal. The sign-off command's early
  run on trial-2's placement notes "timed by set_max_delay alone, with no port budget: rst_n", and
  its crossing check still classes rst_n as a reset into its synchronizers.
- Shift: ``set_case_analysis 1 [get_ports rst_n]``. The specification, section Reset constraints,
  now states the scan procedure: rst_n is held high from before test_mode rises until after it
  falls, and a reset during a test is applied with core_clk stopped. The integration notes give
  the same procedure.
- The reset part of the tree stage's hold repair, the shift ECO session ``flow/eco_shift.tcl`` and
  its delay-cell ladder are removed. The flow was rebuilt from synthesis, so none of their cells
  remain.

Trial-3's sign-off and the shift ECO session
--------------------------------------------

The whole sign-off command on trial-3's files (``signoff run -j 4 -D flow=<trial-3's build>``, at
commit 758939b) failed two items that this change caused:

.. code-block:: text

   FAIL  slack        56 of 57 items passed
         fail hold/shift/fast_1p32V_m40C: -0.015077 ns (at least 0), scan_en to
         u_core.u_combiner.u_align.count_valid_reg/SCE; 1 of 28188 endpoints miss
   FAIL  crossings    16 of 17 items passed
         fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken

The shift ECO session had also carried the routed database's shift hold, which the shift stage
repairs only before routing. ``flow/eco_shift.tcl`` returns (commit 264e3b6) as a hold repair in
shift, limited to paths from the scan ports and into the scan data pins, which functional mode does
not time, so its delay cells cannot reach a functional path. On trial-3's ECO database the session
read the same -0.015 ns at the fast corner, added 1 delay cell on scan_en and 10 on scan data pins,
and rerouted 27 nets. The crossing entry for rst_n in shift goes, because rst_n is constant there.
A first ``make signoff`` of 758939b was stopped 18 minutes in, before its ECO, when these two
failures showed, and flow-4 was started from a fresh clone of 264e3b6. Its ECO reproduced
trial-3's slack lines to the picosecond, and its shift session read the same -0.015 ns. flow-4 was in
turn stopped 73 minutes in, when trial-3's sign-off gave its last items: the die had grown (record
``r12_closing_run.rst``). The closing run is flow-5, at c1493de.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-full5 (5ae8022)
     - flow-5 (c1493de)
   * - worst setup item
     - +0.059 ns, rst_n into the ring reset synchronizer
     - +0.112 ns, a register path (``u_combiner.release_tag[5]`` into ``weight_sum[6]``)
   * - rst_n into the synchronizers, against its bound
     - +0.059 ns
     - +5.19 ns (divided-clock synchronizer, the nearest to its bound)
   * - removal in shift
     - +0.118 ns at fast
     - not timed: rst_n is constant in shift
   * - rst_n's path from the pin into the synchronizers
     - 5.09 ns from the pin, through the five repair cells above
     - about 1.7 ns, from the bound and its slack
   * - recovery (release paths into each domain)
     - +0.675 ns
     - +0.998 ns

Nothing was skipped. Note that the bench's test_mode run pulses rst_n with core_clk running while
test_mode is high. That is a zero-delay functional test of test mode, and the procedure that the
shift constraints assume (core_clk stopped around a reset in test mode) is stated in the
specification rather than checked by a bench.
