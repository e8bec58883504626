ECO with sign-off's corner scaling and the third whole sign-off run
===================================================================

Run eco-4 repeats the ECO and finish stages of run flow-2 with the flow of commit 556830e, which reads
the extracted wires at sign-off's capacitance scaling (1.12 at the slow corner, 0.88 at the fast
one). The stages up to detailed routing are those of flow-2 (``build/flow_eco4`` links them), and
the commit after it (7f17ab8) only takes back a tree-stage change, so ``make signoff`` at that commit
rebuilds this database. Run signoff-full3 is ``signoff run signoff/simrx.toml --record -D
flow=build/flow_eco4 -j 8``.

Cause and fix
-------------

With the scaling, the routed database before the ECO reads -1.707 ns (TNS -61.3 ns) at the slow
corner instead of -1.047 ns, and the ECO repairs what sign-off sees. The same path that ended at
-0.840 ns in signoff-full2 ends at -0.383 ns.

.. list-table:: Flow-2 and eco-4 under sign-off (slow corner, func)
   :header-rows: 1

   * - Figure
     - signoff-full2 (flow-2)
     - signoff-full3 (eco-4)
   * - setup WNS / endpoints missing
     - -0.840 ns / 82
     - -0.383 ns / 15
   * - recovery WNS / endpoints missing
     - -0.565 ns / 47
     - -0.514 ns / 19
   * - removal in shift, fast corner
     - -0.167 ns
     - -0.193 ns
   * - slew and capacitance pins over
     - 20 and 3
     - 17 and 3
   * - antenna
     - 1 net at ratio 215 against 200
     - none

The verdict was ``SIGNOFF FAIL simrx (not signed off): 24 passed; failed: drc; open: mutants, routing,
slack, electrical``, in 82 minutes. DRC failed only on the pending row ``simrx:drc``, which the
pending list still held when the run started and under which nothing failed: DRC counts no marker,
and notes the same 811 Pad.fR markers inside the pad cells as signoff-full2. Antennas, which failed in
signoff-full2 on one net, pass. Every other check that fails stands under its pending row.

.. list-table:: Figures recorded by ``--record`` in ``runs/signoff.csv``
   :header-rows: 1

   * - Figure
     - Value
   * - setup / hold slack (worst item: recovery and shift removal)
     - -0.514 / -0.193 ns
   * - power, functional workload, slow corner
     - 73.5 mW
   * - cell area, placed
     - 1,302,900 um2
   * - wire length
     - 3.66 m

The project's own scripts on this run's files (``make own-checks`` with ``FLOW_BUILD=build/flow_eco4
SIGNOFF_OUT=build/signoff/simrx3``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift, BIST (kit and faulty model)
     - pass: 4 chains of 2,286 flops; done after 2,583 core cycles, fail 0 and fail 1
   * - BIST activity and static IR
     - BIST 92.43 mW against 69.51 mW functional, pads left out; drop at 1.25 times peak: BIST VDD
       0.854%, VSS 0.737%, functional 0.752%, against 2%
   * - supply EM
     - worst 88.7% of 60% of the DC limit (functional currents scaled to 1.25 times the BIST peak,
       VSS), BIST 49.0%; the largest pad current 23.6 mA (u_pad_vss_n1)
   * - pinout, utilization, TopMetal2 spacing, loop latency
     - pass: 63 pads in order, 56.95%, 5.00 um, 10 cycles
   * - clock trunks
     - fail: 11 segments at minimum width, as in flow-2

The recovery misses are on the core reset tree built by repair_design from single-drive buffers,
which repair_timing does not size for asynchronous checks. The setup and slew misses are single
gates of the combiner that drive nets across the SRAM channel. Both are left for the next pass.
