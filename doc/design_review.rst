Ibisbill-SIMRX design review
============================

The plan was reviewed before design work, with only the hand-off sheet and the plan as input. Each
finding below is a case that the plan, as first written, would have failed. Findings R1 to R11 come from the first
review and C1 to C4 from a second review of the plan. L1 to L6 come from a review of the timing
loop's acquisition and lock rules when they were changed after release 1.2. Every fix is in the Ibisbill-SIMRX
specification, and no requirement was eased. The last column names the run, assertion or script that
covers the finding. A finding stays open until that test exists and passes.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 27 7 27 26 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Tags taken from one receiver timebase pair symbol n of one subcarrier with symbol n - 1 of
       another whenever a tick falls between their strobes, and they never align skews of whole
       symbols. The output rate still looks right.
     - high
     - Each subcarrier counts its own symbols. Counts are aligned by correlating hard decisions
       with the reference, the tag has 9 bits for a 256-word SRAM, and a tag is released once
       every participating subcarrier has passed it.
     - Bench run test=ppm with a 100 ppm symbol-rate offset and delays of several symbols,
       checking the decided bits against the transmitted ones
     - closed: test=ppm passes
   * - R2
     - Front ends that decimate in lockstep deliver N samples in one cycle. The last one served
       closes its carrier loop in 15 cycles at N = 6 (17 at N = 8), over the limit of 12.
     - high
     - Front end k takes its decimation phase from a shared count modulo 25, offset by k.
     - Carrier loop latency script in operation, and the assertion that no two front ends deliver
       in one cycle
     - closed: the assertion holds in every bench run, and the loop latency script measures every NCO update, second interpolants included, within 11 cycles without contention (runs beside flow-9, flow-10 and flow-11, and inside flow-16)
   * - R3
     - rx_reset and the reset synchronizer flops sit in the scan chains, and a shifted pattern
       resets a domain and clears the chains.
     - high
     - Reset synchronizers pass rst_n through in test mode, rx_reset is masked by test_mode, and
       rst_n is held high during shift.
     - Scan shift simulation on the final netlist with all ones and all zeros through the four
       chains
     - closed: scan shift passes through all four chains on the final netlists of runs signoff-full2 to signoff-full4 and flow-5 to flow-8 (2,290 and 3 x 2,291 flops there), on flow-9 and flow-10 (2,294 and 3 x 2,295 flops), on flow-11 (3 x 2,331 and 2,332 flops, with the testbench that places the rx_reset zero by the total shift count), and on flow-16 (2,404 and 3 x 2,405 flops), and the shift constraints hold rst_n at 1 as the scan procedure does (Ibisbill-SIMRX specification, section Reset constraints)
   * - R4
     - The unit estimates reach 36,500 cells, and a front-end band of 300 um would sit near 80%
       density after the tree and repair.
     - high
     - Bands are sized from their cell area at about 55%, core about 2,280 x 910 um, sized again
       from the first synthesis.
     - First synthesis cell count and area by unit, and the density map of the front-end band in
       the trial placement record
     - closed: the band is 465 um high and holds 53.5% cell density at detailed placement in run flow-2 (the rest of the core 32.3% outside the SRAMs)
   * - R5
     - When the transmitter is faster, one sample needs two interpolants. Issued one cycle behind
       the first, the second reads stale state, and dropping it slips the Gardner detector by half
       a symbol.
     - medium
     - A sample yields none, one or two interpolants. A strobe that follows a midpoint of the same
       sample is issued behind it with its mu taken from the row and the midpoint forwarded, and a
       midpoint that follows a strobe waits for the strobe's write-back.
     - Bench run test=ppm, and the assertions that a subcarrier has at most a midpoint and the
       strobe behind it in the pipeline and that the midpoint's write-back agrees with the strobe
       set pending at its sample
     - closed: the assertions hold in every bench run (Verilator checks them by default), and case ppm_fast inside test=ppm makes all five subcarriers need a second interpolant in one decimated period, with lock, alignment and the soft stream checked against the model
   * - R6
     - Dividing the detector outputs once by the amplitude leaves both detector gains proportional
       to it. A 10 dB fade then cuts the timing loop bandwidth about three times.
     - medium
     - The interpolated samples are scaled by the reciprocal amplitude before both detectors.
     - Model test of the loop step response at two amplitudes 10 dB apart, and bench run test=workload (fades of 6 to 10 dB)
     - closed: the model test and test=workload pass
   * - R7
     - rx_reset clears the core copies but not the ring shadows, and a transfer raised as the
       reset ends lands on registers still in reset. The front ends then run at reset frequencies.
     - medium
     - The core reset state is synchronized back to the ring, which holds its requests during the
       reset and moves all shadows and then CONFIG_DONE when the core leaves it.
     - Bench run test=resets_transfer, with rx_reset during a ring transfer and each subcarrier locking
       at its programmed frequency
     - closed: test=resets_transfer passes
   * - R8
     - An AGC that counts only rail codes raises the gain under a steady signal until the ADC
       clips.
     - medium
     - Separate over-range and near-full-scale counts with a threshold set over the ring, attack
       on either, decay only below the low target and peak limit, hold otherwise.
     - Bench runs test=agc_steady and test=agc_surge, a steady signal at 80% of full scale and an intensity surge
     - closed: test=agc_steady and test=agc_surge pass
   * - R9
     - Forwarded outputs fail hold by 0.2 to 0.35 ns because the pad rise and fall delays differ
       by more than a clock-to-output. ring_frame and ring_din fail hold by the ring tree latency.
     - medium
     - About 0.7 ns of hold repair ahead of each forwarded data pad, and the ring tree latency plus
       0.1 ns on the ring inputs, from spare setup.
     - Sign-off timing at the slow and fast corners in func and bist
     - closed: hold and output hold are met at both corners in func and bist in runs signoff-full2 to signoff-full4, signoff-full6 (flow-5, hold +0.047 ns at fast) and signoff-full7 (flow-6, +0.052 ns at fast), the sign-off command of flow-7 (the same), that of flow-8 (+0.053 ns at fast), that of flow-10 (+0.051 ns at fast), that of flow-11 (+0.057 ns at fast in func and bist) and that of flow-16 (+0.050 ns at fast in every mode), with three delay cells ahead of each forwarded data pad
   * - R10
     - SRAM input hold of 0.83 to 0.92 ns exceeds a neighbour's clock-to-output by about 0.6 ns on
       over 300 pins per side, which would need hundreds of hold cells at the pin edges.
     - medium
     - The SRAM clock pins are tapped about 0.7 ns earlier than the registers beside them.
     - Sign-off timing, and the hold cell count by region in the first routed run's record
     - closed: the tree taps the SRAM clocks 0.66 to 0.78 ns early, sign-off hold is met in func and bist, and 233 delay cells remain within 60 um of the six SRAMs (run flow-2)
   * - R11
     - With done and fail synchronized apart, a fail from the last reads can trail done by a ring
       clock, and the tester reads a pass.
     - low
     - Done rises after the compare pipeline drains, only done is synchronized, and fail is loaded
       as held data when the synchronized done rises.
     - BIST simulation on the final netlist with a faulty SRAM model that fails in the last word
       read
     - closed: on the final netlists of runs signoff-full2 to signoff-full4, flow-5 to flow-8, flow-10, flow-11 and flow-16, BIST passes with the kit's model (fail 0) and the faulty model reports fail 1 when done is first seen
   * - C1
     - Two subcarriers whose Costas loops lock 180 degrees apart cancel in the sum.
     - high
     - The search takes the largest absolute correlation and marks a subcarrier inverted on a
       negative peak, its soft symbols are negated, and the search repeats every 255 symbols while
       locked.
     - Bench run test=ppm, two groups of subcarriers locked in opposite phases
     - closed: test=ppm passes with two groups locked in opposite phases
   * - C2
     - Supply sign-off on the larger workload alone (BIST) misses the front-end straps, which carry
       their peak current only in the functional workload.
     - high
     - EM and IR are checked for both workloads, each at 1.25 times its own power (1.6% and 48% of
       the DC limit at its own power).
     - Project supply scripts for IR and EM on the functional and the BIST workload
     - closed: on the database of run flow-16 BIST draws 96.87 mW against 73.91 mW functional, and at 1.25 times that peak IR drop is at most 0.923% and supply EM at most 97.4% of the derated limit for both workloads, each pad connection included (flow-11: 1.462% and 85.0%, flow-10: 0.841% and 86.5%, flow-8: 0.804% and 84.3%, flow-6 and flow-7: 0.790% and 81.3%, flow-3: 0.841% and 88.8%)
   * - C3
     - A shared two-entry queue for second interpolants overflows when three subcarriers need one
       at the same time, and an interpolant is lost.
     - medium
     - One pending entry per subcarrier, new samples first, then pending entries lowest index
       first.
     - Bench run test=ppm with delays that make second interpolants coincide, and the
       assertion that no pending entry is lost
     - closed: the assertion holds in every bench run, and case ppm_fast inside test=ppm makes the second interpolants of all five subcarriers fall in one decimated period without a loss
   * - C4
     - After a subcarrier fades out and relocks, old words in its SRAM still match the release tag
       and are combined.
     - medium
     - Each change of alignment records the first tag written under it, and the subcarrier gets
       zero weight for earlier tags.
     - Bench run test=relock, a subcarrier that falls far behind, relocks and realigns
     - closed: test=relock switches a subcarrier off for 320 symbols, so that it realigns by 319 symbols onto words still in its SRAM, and fails with the rule removed (control mutant 90)
   * - L1
     - A strobe swap at a strobe that sets a second interpolant of its pair makes that second
       interpolant a strobe. It is issued in cycle 10 and its NCO update lands in cycle 19, over
       the carrier loop limit of 12.
     - medium
     - The swap waits for a strobe that sets no second interpolant.
     - Bench runs in which subcarriers swap (cases reference_fade, search_fade, relock, ppm,
       agc_surge and subset), compared with the reference model, and the loop latency script
     - closed: the bench runs pass on the RTL and on the netlists of flow-11 and flow-16, and the loop latency
       script measures every NCO update of test=workload and test=ppm (in which subcarriers 0 and 4
       of case ppm swap) within 11 cycles
   * - L2
     - Lock-on by the lock and timing metrics alone comes a few strobes after a swap, while the
       deviation estimate still gives a weight of 0, and a lone subcarrier then releases decisions
       of soft value 0.
     - medium
     - Lock-on also needs a weight that is not 0, and the specification states it.
     - tests/lock_in_model.py, 420 lock-ins at up to plus or minus 1,000 ppm
     - closed: no decision error in the 420 lock-ins
   * - L3
     - A subcarrier back from a fade locks while its samples are still magnified. Its deviation
       estimate then climbs past 184 and its weight falls to 0 for about 20 strobes.
     - medium
     - Lock-on also needs every input of the timing integrator within 383.
     - tests/lock_in_model.py with fades of 50 us and 1 ms
     - closed: 60 lock-ins with each fade give no decision error after the return (release 1.2's
       model: 60 and 46 runs with errors)
   * - L4
     - Through a long fade the timing integrator takes noise increments, and their rounding toward
       minus infinity drifts it by about half a unit a strobe, some 17,600 in 20 ms, which leaves
       the proportional term more than it holds.
     - medium
     - The timing integrator of an unlocked subcarrier holds while its lock metric is below the
       lock-off level.
     - tests/lock_in_model.py with a fade of 1 ms
     - closed: 60 lock-ins at +990, -990 and -10 ppm give no decision error after the return
   * - L5
     - The overshoot of 11% in Loop gains holds only for a lock-on with the strobes on the symbol
       centres. With the strobes 0.1 symbol off it is about 18%.
     - low
     - Loop gains gives both figures.
     - Specification, section Loop gains
     - closed
   * - L6
     - The verification plan still says that case reference_fade locks with its strobes on the
       transitions, and the loop engine text that interpolants always alternate.
     - low
     - Both passages describe the swap.
     - Specification, sections Loop engine and Verification plan
     - closed
