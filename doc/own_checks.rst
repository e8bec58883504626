Own simulation checks
=====================

Four scripts simulate what the sign-off command does not: scan shift and memory BIST on the final
netlist, the switching activity of the BIST workload for power, and a four-state run of the RTL. Each runs from the project root after ``signoff run``, and
each fails when an input is missing or a tool cannot read it. They write only under build/netsim/.
Two more run the testbench on the RTL outside the sign-off bench and are steps of ``make ci``:
``make long-fades`` (scripts/long_fade_sim.sh, the 30 ms and 20 ms fades of the specification's
Long-fade runs) and ``make event-compare`` (scripts/event_compare.sh, the loop engine's events
against the reference model, specification section Verification plan). Both build the testbench
with scripts/rtl_bench.sh, the options of the sign-off bench, the kit's SRAM models and
tests/latency/kit_cell_models.sv, and each prints one verdict line and fails on a failed build,
a run that does not end in BENCH PASS or a run past its wall-clock limit.

.. list-table:: Scripts
   :header-rows: 1
   :widths: 22 28 50

   * - Make target
     - Script
     - Inputs
   * - ``scan-sim``
     - scripts/scan_shift_sim.sh
     - netlist, the flow's scan_chains.txt
   * - ``bist-sim``
     - scripts/bist_sim.sh
     - netlist, kit SRAM models, tests/models/
   * - ``bist-activity``
     - scripts/activity_sim.sh
     - netlist, kit SRAM models, tb/\*.sv
   * - ``four-state``
     - scripts/four_state_sim.sh
     - rtl/\*.sv, kit SRAM models

The netlist is the final netlist of the sign-off run by default. You can give any other netlist of
the flow, either as Verilog or as an OpenROAD database, which the script then writes out as Verilog
with tests/netlist/write_netlist.tcl.

The scan, BIST and four-state benches share one instance of simrx_top, tests/netlist/simrx_top_dut.svh,
which holds the ADC bus at mid-scale (512) and the ring inputs idle. Each bench declares the clocks,
rst_n and the four test inputs (scan_in, scan_en, bist_en, test_mode) that the instance reads.

Gate-level models
-----------------

The gate-level benches run in Verilator, two-state and without delays, from a random start state.
tests/netlist/cell_models.py builds the cell models at run time from the kit's typical Liberty of
the standard cells and the I/O cells, through Yosys ``read_liberty``. Yosys leaves out the clock
gate sg13g2_slgcp_1, so the script adds its model, a latch that is open while CLK is low and holds
GATE or SCE. Pad fillers, corners and bond pads get empty modules. The SRAMs use the kit's
behavioural models with ``FUNCTIONAL`` defined.

Every flop and latch model with a RESET_B pin reports an error when RESET_B falls while the scan
bench marks shift as active.

Scan shift
----------

scripts/scan_shift_sim.sh reads the chain list that the flow writes at global placement
(build/<flow>/place_global/scan_chains.txt, one line per flop with chain, position, instance and
clock, and one line per lockup latch). It takes the chain lengths and the order of the flops from
that list, and generates one probe on the Q pin of each flop. The bench holds test_mode, scan_en and
rst_n high, runs core_clk at 25 MHz and keeps adc_clk and ring_clk running at their own rates, so a
clock mux that fails to select core_clk shows up as lost bits. All four chains shift at once.

Each chain of length L receives L ones, L zeros, L bits of a pseudo-random sequence that differs by
chain, and L ones. scan_in changes at the falling edge of core_clk and scan_out is sampled 1 ns
before the rising edge. In the last fill, the register rx_reset gets a zero, because a one there
resets the core and ADC domains as soon as test_mode falls. The bench then stops all clocks low and
lowers test_mode while scan_en is still high, so the edge that the divided clock's mux makes on
leaving test mode shifts ones and keeps the last flop of every chain at one.

The run passes when all of the following hold:

* after every shift from L onwards, scan_out[k] equals the bit that entered scan_in[k] exactly L
  shifts earlier,
* after L, 2L, 3L and 4L shifts, every flop of the chain holds the bit that the chain list's position
  predicts (all ones, all zeros, the random fill, all ones),
* no RESET_B pin falls during shift,
* with test_mode low and the clocks stopped, the last flop of every chain holds a one and scan_out is
  low,
* scan_out stays low for 16 cycles once the clocks run again.

The last line of a passing run reads ``SCAN SHIFT PASS`` with the chain lengths and the cycle count.

Memory BIST
-----------

scripts/bist_sim.sh counts the 256x32 and 256x64 SRAMs in the netlist and fails if either type is
missing. It then runs the BIST bench twice on the same netlist. The bench holds rst_n low for
200 ns with core_clk at 140 MHz, adc_clk at 100 MHz and ring_clk at 20 MHz, releases it, and raises
bist_en 1 us later. It reads bist_done and bist_fail at the pads on every falling edge of ring_clk,
because both are ring-domain outputs launched on the rising edge.

.. list-table:: BIST runs
   :header-rows: 1
   :widths: 15 40 45

   * - Run
     - 256x32 model
     - Pass rule
   * - kit
     - the kit's behavioural model
     - done seen within 1,000 ring cycles, fail low throughout
   * - fault
     - tests/models/RM_IHPSG13_1P_256x32_c2_bm_bist_last_read_fault.v
     - fail high in the sample in which done is first seen

In both runs, neither flag may be high before done, both must hold for 20 ring cycles while bist_en
stays high, and both must be low 10 ring cycles after bist_en falls.

The faulty model has the ports of RM_IHPSG13_1P_256x32_c2_bm_bist and replaces it in every
alignment SRAM. It inverts bit 0 of a read of address 255 that ends 256 reads without a write in
between. In March C- only the last read of the final element (up, r0) meets that condition, which is
the last word read of the whole test. The model prints a line starting with ``sram fault:`` when it
plants the fault, and the fault run fails without that line.

The bench prints the time from bist_en to the first sample with done high. The last line of each
passing run reads ``BIST PASS``.

Four-state reset
----------------

scripts/four_state_sim.sh compiles the RTL with Icarus Verilog (``-g2012 -gno-assertions``, so the
assertions are parsed and left out), the kit's SRAM models and cell models from the kit Liberty for
the pads and the kit cells in the wrappers. The bench holds rst_n low for its minimum length of
200 ns with all three clocks running and then runs 20 us of functional mode with the inputs held
idle, which covers the configuration transfer that follows reset.

The run passes when no bit of gain, soft_valid, rx_lock, bist_done, bist_fail, ring_dout, out_clk or
scan_out is X or Z at the last core edge of reset or at any falling edge of core_clk or ring_clk
after it. Its last line then reads ``FOUR STATE PASS``.

When Icarus cannot read the RTL, the script fails and lists the compiler's errors, because a check
that cannot run fails. Icarus 13 stops on a part select after a variable index into a packed
two-dimensional array, as in ``history[search_pick][47:16]``.

BIST activity for power
-----------------------

The sign-off command takes its power from the functional workload alone. scripts/activity_sim.sh
gives the static IR and supply EM checks the activity of the other peak workload, BIST over all SRAMs
at once. It builds the top-level testbench on the netlist and runs test=bist, in which the front ends
process the workload case while the march runs. A probe bound into the netlist samples every net
1 ps after each edge of core_clk, adc_clk and ring_clk, when the zero-delay netlist has settled, so
glitches are not counted, as in the sign-off run. The window opens in the fourth core cycle after
bist_en rises and covers exactly the 2,560 cycles of the march, and the run ends with it. The script
writes build/netsim/activity_bist/bist.activity, one line per net with its transitions per second and
its duty, and fails if the bench fails, if the march does not end inside the run, or if core_clk does
not toggle twice per cycle of the window.

The probe is used instead of a SAIF trace, because Verilator 5.046 stops with an internal error
(V3Localize) on the clock fork of the testbench once tracing is on. Its evaluation slows the run to
about 0.35 us of simulated time per second, so the whole script takes about 5 minutes, of which the
BIST run takes under 2. With ``workload`` as third argument it counts the whole functional run
instead, which would take over an hour and has not been run.

.. list-table:: Figures on the database of run backfix-1 (slow corner, powers without pads)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Source
   * - Window of the march
     - 18.283 us from 15.327 us
     - activity_sim.sh, seed 1
   * - Nets counted, nets with a transition
     - 80,869, 61,710
     - activity_sim.sh
   * - Power of the BIST workload, of it in the six SRAMs
     - 91.66 mW, 21.43 mW
     - check_static_ir.tcl
   * - Power of the functional workload
     - 68.75 mW
     - sign-off power run on the same database
   * - Static IR drop of BIST at 1.25 times peak, VDD and VSS
     - 0.767%, 0.791%
     - check_static_ir.tcl
   * - Static IR drop of the functional workload at 1.25 times peak
     - 0.866%
     - sign-off IR run, scaled
   * - Worst supply EM at 1.25 times peak, as a share of 60% of the DC limit
     - 62.5% (functional), 58.9% (BIST)
     - check_supply_em.py

On the database of run signoff-full3 (commit 556830e) the same scripts gave 92.43 mW for BIST against
69.51 mW functional, a drop at 1.25 times peak of 0.854% (VDD) and 0.737% (VSS) for BIST and 0.752%
for the functional workload, and a worst supply EM of 88.7% of the derated limit. That worst segment
is a Metal1 follow-pin end beside the east VSS pad link at (3056.64, 740.88) um, with the functional
currents scaled to 1.25 times the BIST peak, and BIST alone reaches 49.0%.

On the database of run flow-3 (``make signoff`` from a clean clone, commit 5ae8022, sign-off run
signoff-full4) they gave 92.58 mW for BIST against 69.63 mW functional, a drop at 1.25 times peak of
0.841% (VDD) and 0.738% (VSS) for BIST and 0.753% for the functional workload, and a worst supply EM
of 88.8% of the derated limit (functional currents scaled to 1.25 times the BIST peak, VSS); BIST
alone reaches 46.8%.

The BIST workload is therefore the peak, 33% above the functional one. The functional power is the
sign-off command's figure. A power session set up as in the static IR check gives the same 68.75 mW
from the sign-off activity, so the two workloads are compared by one method and differ only in their
activity. The SRAM power is an estimate, because the access energies of the kit Liberty depend on the
enable pins, which the power analysis weights by their duty and not by the operation of each cycle.
