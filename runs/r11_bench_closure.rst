Weights against the model, second interpolants and mutants
==========================================================

These runs change the bench and two RTL units. They need no layout, and the figures come from
``signoff run --only lock,design,bench,coverage,mutants``.

Weights against the model
-------------------------

The bench accepted a combining weight two table entries beyond the model's range
(``WEIGHT_ENTRY_TOLERANCE = 2``), because the chip's deviation estimate had been seen to read one
entry below the model's. The deviation sum, its update ``S - (S >>> 5) + ||In| - 256|`` and the
weight table index agree line by line between ``loop_engine.sv``, ``loop_weight.sv`` and the model.
Given the chip's own start state, the model's sums were equal to the chip's at every strobe until
the first one-LSB difference of the decimated input.

The difference came from the start state. The specification holds the state rows of a stopped or
disabled subcarrier at their reset values, but ``loop_state`` took its reset values only from the
asynchronous reset, behind a clock gate that opened on a load. In the bench the core's reset
synchronizer never makes a falling edge at power-on in two-state simulation, so the rows started at
zero: a deviation of 0 (weight 255) against the model's 256 (weight 0), an amplitude clamped to 16
against 256, and a first interpolant taken as a midpoint. A subcarrier switched off and on again
also kept its old loop state on the real chip. Commit b6ccc6b gives each row a ``clear`` input
from the engine's inactive flag, which opens the row's clock gate and loads the reset values with
priority over a write-back. Loop latency stays at 10 cycles.

What is left is the bench's start: the front ends run on 349 to 554 idle samples before the case's
stream begins, so the chip's strobes see other noise than the model's. Stepping a model-only
window of 5,000 samples through each run, every window passes with one entry of tolerance, and 98.4
to 99.0% of windows with none. ``WEIGHT_ENTRY_TOLERANCE`` is now 1, with that reason in its comment.

.. list-table::
   :header-rows: 1

   * - RTL and tolerance
     - bench
   * - old RTL, tolerance 2
     - pass
   * - old RTL, tolerance 1
     - fails subset: ``subcarrier 0 weight 41, model 13 to 13``
   * - new RTL, tolerance 0
     - fails subset: ``subcarrier 0 weight 21, model 13 to 13``, and ppm subcarrier 1
   * - new RTL, tolerance 1
     - pass, 17 of 17 items

The specification's "average (shift 5)" now states the sum and its update exactly (commit
8f288da).

Second interpolants at the top level
------------------------------------

Review rows R5 and C3 were closed at RTL only, since the top-level runs saw one second interpolant
at a time. The case generator now writes case ``ppm_fast`` (commit 2737dd2): +1000 ppm of
transmit symbol rate with each subcarrier one sample behind the one before, so all five sit at one
place against their decimation phase. The model puts second interpolants of all five subcarriers
into one decimated period three times after lock, and the case's ``run.txt`` records that period
(``shared_second_period``); the bench fails if a case lacks it. Sign-off allows 12 bench runs and
the bench already had 12, so the case runs inside ``+test=ppm`` after the 100 ppm case.

The bench reads STATUS about every 20 us from lock to the end, and the lock and aligned masks must
stay complete, and the bits and soft values are compared with the model as in every run. On a copy
of the RTL that drops one second interpolant at 2.3 ms, the aligned mask fell to 1e and bit and soft
errors followed, so a lost interpolant is seen. ``rtl_simulation_s`` went from 14.7 s to 17.0 s on
an idle machine, within the 40 s budget.

Mutants
-------

The RTL changes of this pass moved the draw, and the survivors of the all draw at its first run on
the new RTL were 0, 6, 10, 12 and 29 (25 of 30).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 0
     - ``reg_ring_core.sv:181``, every transfer start writes the manual gain field
     - caught by the ring run: with the AGC off and manual gain 20, CONTROL is written with the AGC on
       and a manual field of 5, and the gain must start from 20 and move by single steps (the
       specification, section Gain control)
   * - 10
     - ``combiner_divide.sv:28``, bit 17 of the weighted sum's magnitude stuck at 0
     - caught by ppm_fast, in which runs of equal symbols settle every weight at 255 and a x4
       intensity step pushes one sum to 161,925; its decision must sit at the limit (7, or -7 or -8)
       and the mutant gives -2
   * - 6
     - ``sync_2ff.sv:15``, the ADC write pointer synchronizer's output flop never reset
     - survives: traces of every output in every core cycle are equal with and without it in the
       runs resets (both seeds), resets_transfer and test_mode. It can matter only for a reset
       with no clock edge inside it, which the 200 ns minimum with every clock running rules out.
   * - 12
     - ``loop_scaler.sv:38``, saturation at 511 tested as ``> 510``
     - survives: for a rounded value of exactly 511 both branches give 511, so no input changes an
       output
   * - 29
     - ``sram_256x64.sv:44``, the fade log's capture register loads on every enabled cycle
     - survives: it reloads the capture register from an SRAM output that has not changed; traces of
       every output in every cycle are equal in the runs workload, ring and bist

The survivors of the earlier draw that did not come back were answered the same way: 15
(amplitude bit 4 of subcarrier 4) moves about 1% of decisions by one step in the model, while chip
and model already differ by one step in 5 to 25% of decisions, so only a bit-exact start would catch
it.

.. list-table::
   :header-rows: 1

   * - Run
     - All draw (bar 26)
     - Control draw (bar 14)
   * - signoff-full5 (5ae8022)
     - 24 of 30
     - 16 of 20
   * - main before the new tests (b6ccc6b merged, 5253cec)
     - 25 of 30
     - 16 of 20
   * - main with the new tests (``build/signoff/mutants_main``, 9bb4f8f)
     - 27 of 30
     - 16 of 20
   * - CI clone of e0815e1
     - pass
     - pass
   * - flow-5 sign-off (c1493de)
     - 27 of 30 (survivors 6, 12 and 29)
     - 16 of 20

The control survivors 100, 105, 109 and 111 stay as they are, since that draw passes. Coverage is
98.3% of lines and 97.1% of branches in flow-5.
