Ibisbill-SIMRX integration notes
================================

Ibisbill-SIMRX is a padded die in IHP SG13G2 that replaces the previous receiver on the existing
terminal board. It takes a 10-bit ADC bus at 100 MSps, drives the gain code of the external
amplifier and sends one stream of 4-bit soft decisions at 2 Mb/s, forwarded with its own clock. A
serial register ring at 20 MHz configures it, and test pads run scan and memory BIST. The chip is
built with five subcarriers and six SRAMs. Its die measures 3,428.64 x 1,814.40 um, and every pad
has a 70 um bond pad on its outer side, with the seal ring beyond. The function of each port and
the register ring are specified in the Ibisbill-SIMRX interface specification, and the design in
the Ibisbill-SIMRX specification.

Pinout
------

The chip keeps the pinout of the previous part. The 24 signal pads on the south edge are in that
part's order, with no supply pad among them, so the ADC bus and the forwarded outputs meet the board
traces where they were. Pads are numbered from 1 on each edge: the south edge from west to east, the
west edge from south to north, the north edge from west to east and the east edge from south to
north.

Every pad cell is 80 x 180 um. Inputs use sg13g2_IOPadIn. Every output uses sg13g2_IOPadOut16mA,
and out_clk uses the same cell as the data that it forwards, so that their pad delays track. The
constraints assume that the board drives each input like a sg13g2_buf_4 and loads each output with
10 pF.

.. table:: Pads
   :widths: auto

   ===========  =====  =====  ===================  =========  =====
   Pad          Edge   Order  Pad cell             Direction  Drive
   ===========  =====  =====  ===================  =========  =====
   gain[4]      south  1      sg13g2_IOPadOut16mA  output     16 mA
   gain[3]      south  2      sg13g2_IOPadOut16mA  output     16 mA
   gain[2]      south  3      sg13g2_IOPadOut16mA  output     16 mA
   gain[1]      south  4      sg13g2_IOPadOut16mA  output     16 mA
   gain[0]      south  5      sg13g2_IOPadOut16mA  output     16 mA
   adc_clk      south  6      sg13g2_IOPadIn       input      none
   adc_ovr      south  7      sg13g2_IOPadIn       input      none
   adc_data[9]  south  8      sg13g2_IOPadIn       input      none
   adc_data[8]  south  9      sg13g2_IOPadIn       input      none
   adc_data[7]  south  10     sg13g2_IOPadIn       input      none
   adc_data[6]  south  11     sg13g2_IOPadIn       input      none
   adc_data[5]  south  12     sg13g2_IOPadIn       input      none
   adc_data[4]  south  13     sg13g2_IOPadIn       input      none
   adc_data[3]  south  14     sg13g2_IOPadIn       input      none
   adc_data[2]  south  15     sg13g2_IOPadIn       input      none
   adc_data[1]  south  16     sg13g2_IOPadIn       input      none
   adc_data[0]  south  17     sg13g2_IOPadIn       input      none
   out_clk      south  18     sg13g2_IOPadOut16mA  output     16 mA
   soft_valid   south  19     sg13g2_IOPadOut16mA  output     16 mA
   soft[3]      south  20     sg13g2_IOPadOut16mA  output     16 mA
   soft[2]      south  21     sg13g2_IOPadOut16mA  output     16 mA
   soft[1]      south  22     sg13g2_IOPadOut16mA  output     16 mA
   soft[0]      south  23     sg13g2_IOPadOut16mA  output     16 mA
   rx_lock      south  24     sg13g2_IOPadOut16mA  output     16 mA
   IOVDD        west   1      sg13g2_IOPadIOVdd    supply     none
   IOVSS        west   2      sg13g2_IOPadIOVss    supply     none
   VDD          west   3      sg13g2_IOPadVdd      supply     none
   VSS          west   4      sg13g2_IOPadVss      supply     none
   ring_clk     west   5      sg13g2_IOPadIn       input      none
   ring_frame   west   6      sg13g2_IOPadIn       input      none
   ring_din     west   7      sg13g2_IOPadIn       input      none
   ring_dout    west   8      sg13g2_IOPadOut16mA  output     16 mA
   VDD          west   9      sg13g2_IOPadVdd      supply     none
   VSS          west   10     sg13g2_IOPadVss      supply     none
   IOVDD        north  1      sg13g2_IOPadIOVdd    supply     none
   IOVSS        north  2      sg13g2_IOPadIOVss    supply     none
   scan_in[0]   north  3      sg13g2_IOPadIn       input      none
   scan_in[1]   north  4      sg13g2_IOPadIn       input      none
   scan_in[2]   north  5      sg13g2_IOPadIn       input      none
   scan_in[3]   north  6      sg13g2_IOPadIn       input      none
   scan_en      north  7      sg13g2_IOPadIn       input      none
   VDD          north  8      sg13g2_IOPadVdd      supply     none
   VSS          north  9      sg13g2_IOPadVss      supply     none
   core_clk     north  10     sg13g2_IOPadIn       input      none
   rst_n        north  11     sg13g2_IOPadIn       input      none
   VDD          north  12     sg13g2_IOPadVdd      supply     none
   VSS          north  13     sg13g2_IOPadVss      supply     none
   scan_out[0]  north  14     sg13g2_IOPadOut16mA  output     16 mA
   scan_out[1]  north  15     sg13g2_IOPadOut16mA  output     16 mA
   scan_out[2]  north  16     sg13g2_IOPadOut16mA  output     16 mA
   scan_out[3]  north  17     sg13g2_IOPadOut16mA  output     16 mA
   IOVDD        north  18     sg13g2_IOPadIOVdd    supply     none
   IOVSS        north  19     sg13g2_IOPadIOVss    supply     none
   IOVDD        east   1      sg13g2_IOPadIOVdd    supply     none
   IOVSS        east   2      sg13g2_IOPadIOVss    supply     none
   VDD          east   3      sg13g2_IOPadVdd      supply     none
   VSS          east   4      sg13g2_IOPadVss      supply     none
   bist_en      east   5      sg13g2_IOPadIn       input      none
   bist_done    east   6      sg13g2_IOPadOut16mA  output     16 mA
   bist_fail    east   7      sg13g2_IOPadOut16mA  output     16 mA
   test_mode    east   8      sg13g2_IOPadIn       input      none
   VDD          east   9      sg13g2_IOPadVdd      supply     none
   VSS          east   10     sg13g2_IOPadVss      supply     none
   ===========  =====  =====  ===================  =========  =====

The pad instances are named after their ports, as the Ibisbill-SIMRX interface specification,
section Ports, gives them. You find each pad under that name in the abstract and the GDS.

Supplies
--------

The core runs from VDD and VSS at 1.2 V nominal. Its timing is checked at the slow corner (1.08 V,
125 C), the typical corner (1.2 V, 25 C) and the fast corner (1.32 V, -40 C). The pad ring runs from
IOVDD and IOVSS at 3.3 V nominal, and the pad models cover 3.0 to 3.6 V. The signal pads switch
between IOVSS and IOVDD.

.. list-table:: Supply pads
   :header-rows: 1

   * - Supply
     - Pads
     - Where
   * - VDD
     - 6
     - west 3 and 9, north 8 and 12, east 3 and 9
   * - VSS
     - 6
     - west 4 and 10, north 9 and 13, east 4 and 10
   * - IOVDD
     - 4
     - west 1, north 1 and 18, east 1
   * - IOVSS
     - 4
     - west 2, north 2 and 19, east 2

You must bond and supply every one of these pads. The core grid is sized for its IR drop and
current density with all six VDD and six VSS pads feeding it. The south edge has no supply pad and
takes its pad supply through the abutting pad ring. The power of the functional and the BIST
workloads is given in the README, section Targets and results.

Clocks
------

Three clocks enter at pads and are asynchronous to each other. Each must run at its stated
frequency. The clock uncertainty in the constraints must cover the jitter of your clock sources.

.. list-table:: Clocks at the pins
   :header-rows: 1
   :widths: 14 10 26 22 28

   * - Pin
     - Direction
     - Frequency
     - Uncertainty (setup, hold)
     - Relation
   * - core_clk
     - input
     - 140 MHz, 25 MHz in scan shift
     - 0.2 ns, 0.05 ns
     - asynchronous to adc_clk and ring_clk
   * - adc_clk
     - input
     - 100 MHz, forwarded by the ADC with its data
     - 0.3 ns, 0.05 ns
     - asynchronous to core_clk and ring_clk
   * - ring_clk
     - input
     - 20 MHz
     - 0.3 ns, 0.05 ns
     - asynchronous to core_clk and adc_clk
   * - out_clk
     - output
     - 35 MHz in func and bist, the divider flops' chain data in scan shift
     - 0.2 ns, 0.05 ns
     - core_clk divided by four, rising with a core_clk edge

out_clk is core_clk divided by four, with a 50% duty cycle. Each of its rising edges follows a
rising edge of core_clk through the divider, its clock buffer and the output pad. gain, soft,
soft_valid and rx_lock are launched by registers on the divided clock at the rising edge that also
launches out_clk, and you sample them on the next rising edge of out_clk. out_clk is held low while
rst_n is low. Its first rising edge comes with the fourth rising edge of core_clk after rst_n rises
(the fifth if the divider's reset synchronizer resolves late, and the second in test mode). It keeps
running through rx_reset and in functional and BIST modes. In scan shift it follows the divider's
flops in their scan chain.

In test mode the chip clocks every register from core_clk through its clock muxes and does not use
adc_clk or ring_clk.

Port budgets
------------

Each budget is counted at the chip's pins from the rising edge of its reference clock at its pin.
An input delay gives the window in which your board may change the input after that edge. An output
delay gives the time before the next rising edge by which the chip has settled the output. The
minimum of 0 ns on an output means that it does not change before the edge that launches it.

.. list-table:: Port budgets in func and bist
   :header-rows: 1
   :widths: 24 14 20 20 22

   * - Ports
     - Reference
     - Input delay (min, max)
     - Output delay (min, max)
     - Changes at the pin
   * - adc_data[9:0], adc_ovr
     - adc_clk
     - 1.0 ns, 4.0 ns
     -
     - change 1.0 to 4.0 ns after the edge
   * - gain[4:0], soft[3:0], soft_valid, rx_lock
     - out_clk
     -
     - 0 ns, 13 ns into 10 pF
     - change 0 to 15.57 ns after the edge
   * - ring_frame, ring_din
     - ring_clk
     - 0 ns, 24 ns
     -
     - change 0 to 24 ns after the edge
   * - ring_dout
     - ring_clk
     -
     - 0 ns, 22 ns into 10 pF
     - change 0 to 28 ns after the edge
   * - bist_done, bist_fail
     - ring_clk
     -
     - 0 ns, 12.5 ns into 10 pF
     - change 0 to 37.5 ns after the edge
   * - rst_n
     - core_clk
     - 0 ns, 0 ns, with the pin to every reset synchronizer bounded by 7.1428 ns and hold not
       timed
     -
     - any time, asynchronous
   * - bist_en, test_mode, scan_en, scan_in[3:0]
     - core_clk
     - 0 ns, 1.786 ns
     -
     - change 0 to 1.786 ns after the edge
   * - scan_out[3:0]
     - core_clk
     -
     - 0 ns, 1.786 ns into 10 pF
     - change 0 to 5.357 ns after the edge

In scan shift every port but core_clk and out_clk has 10 ns each way against core_clk at 25 MHz, a
quarter of its 40 ns period, with 10 pF on every output. Inputs may then change up to 10 ns after a
rising edge of core_clk, and outputs settle 10 ns before the next one.

rst_n is asynchronous to every clock and released into each domain by a synchronizer, so your board
need not align it with core_clk. bist_en passes a synchronizer too, but it is constrained to the
quarter-period budget above. test_mode must stay static while the chip runs.

The 10 pF load is beyond the output pad's rated maximum capacitance but within its timing tables,
and the timing is checked at that load. A heavier trace or receiver load eats into the budgets
above.

Reset
-----

rst_n resets the whole chip. It is asserted asynchronously and released into each clock domain by a
synchronizer of its own, so every clock must run while rst_n is low. The ring register bit rx_reset
(CONTROL[0]) resets the core, the ADC capture and the output registers while the ring keeps its
state.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Condition
   * - rst_n low
     - 200 ns (4 ring_clk periods)
     - core_clk, adc_clk and ring_clk all running
   * - rx_reset set
     - 41 ring_clk periods (2.05 us)
     - met by any write that sets it and a later write that clears it

Bring the chip up in this order:

#. Hold test_mode, scan_en and bist_en low, and hold rst_n low.
#. Start core_clk, adc_clk and ring_clk, and keep rst_n low for at least 200 ns after all three run.
#. Release rst_n. out_clk starts, and the outputs keep their reset values (gain 16, soft 0,
   soft_valid 0, rx_lock 0) until reception starts.
#. Start the first ring frame at the fourth rising edge of ring_clk after rst_n rises or later. An
   earlier frame can lose its first bits and is then discarded.
#. Write the configuration registers. The chip moves every configuration register into the core
   after reset and starts reception only then. STATUS[0] (config_loaded) reads 1 from that point,
   which comes 71 ring_clk edges (about 3.55 us) after rst_n rises.
#. rx_lock rises once a subcarrier has locked, and soft decisions follow on soft_valid.

You can restart reception without losing the ring's configuration by setting and then clearing
rx_reset. While it is set, out_clk keeps running, the outputs hold their reset values, and a read of
a core register returns valid = 0. When it is cleared, the configuration is moved into the core
again and STATUS[0] rises once more. What each domain does while another is in reset is given in
the Ibisbill-SIMRX specification, section Resets.

Register ring
-------------

You configure the chip and read its status and fade log over the ring (ring_clk, ring_frame,
ring_din, ring_dout). A frame is ring_frame held high for exactly 40 rising edges of ring_clk, and
ring_dout returns the response to the previous frame during the next one. The frame format, the
register map with reset values and the outcome of colliding requests are given in the Ibisbill-SIMRX
interface specification, section Register ring. The reset values there are those of this chip, which
is built with five subcarriers. ID at address 0x00 reads 0x51D0_0501, and CONTROL reads 0x1001_1F00
after reset, with subcarriers 0 to 4 enabled. FREQ_5 to FREQ_7 and SC_STATUS_5 to SC_STATUS_7 are
not present and read 0.

Memory BIST
-----------

BIST runs March C- over all six SRAMs at once at the full core clock rate.

#. Run the chip as in normal operation with test_mode low, and release rst_n.
#. Raise bist_en and hold it high until you have read the result.
#. Read bist_done and bist_fail against ring_clk. Both change on a rising edge of ring_clk and are
   stable 12.5 ns before the next one, so sample them on a rising edge.
#. bist_done rises about 18.3 us after bist_en (2,564 core_clk cycles from the first cycle in which
   the core sees bist_en high, then two or three ring_clk edges through its synchronizer).
#. bist_fail is valid from the ring_clk edge on which bist_done rises, and does not change while
   bist_done stays high. It is 1 if any read returned a wrong value.
#. Lower bist_en. Both flags fall, and a run that has not finished is dropped.
#. Set and clear rx_reset before reception resumes, because BIST overwrites the alignment SRAMs and
   the fade log, which hold zeros after a complete run.

While BIST runs, soft_valid stays low. Both flags are 0 while the core is in reset.

Scan
----

The flops of the chip are stitched into four scan chains, which shift from scan_in[k] to scan_out[k]
on core_clk. Chain 0 holds 2,290 flops and chains 1 to 3 hold 2,291 each. Three of the chains end
with the registers of one other clock each (the ADC, divided or ring clock) behind a lockup latch,
and the fourth holds only core-clock registers. In test mode all of them run on core_clk, so a
lockup latch adds no shift cycle. The flow writes the chain list at global placement, in
place_global/scan_chains.txt under its build folder. It gives each chain's flops in shift order with
their clocks.

#. Hold rst_n high and bist_en low for the whole test. The timing constraints of scan shift and
   capture assume rst_n stays high. To reset the chip during a test, stop core_clk first, pulse
   rst_n, and start core_clk again.
#. Raise test_mode. Every clock domain now runs on core_clk, every reset synchronizer passes rst_n
   straight through and rx_reset has no effect, so no shifted value can reset a chain.
#. Run core_clk at 25 MHz or less. Let four cycles pass after test_mode rises before the first
   shift, as the scan simulation does, so that the clock muxes and clock gates settle.
#. With scan_en high, each rising edge of core_clk shifts all four chains by one. A bit that enters
   scan_in[k] appears on scan_out[k] after exactly as many shifts as the chain holds flops.
#. With scan_en low, a rising edge captures the functional next state. Capture is timed at the same
   25 MHz.
#. To leave test mode, stop core_clk low and lower test_mode while scan_en is still high, then lower
   scan_en. The divided clock's mux can make one edge as test_mode falls, and with scan_en high that
   edge shifts rather than captures.
#. Apply rst_n for its minimum length before normal operation, because the chains leave every
   register, rx_reset included, in the shifted state.

scan_out[3:0] are held low whenever test_mode is low.

Delivered views
---------------

``make views`` writes the hand-off views into ``views/`` under the flow's build folder
(``build/flow/views`` by default). It needs the finished layout and runs the flow to the GDS first
if that is not built. One session writes the layout, netlists and constraints, and one session a
corner writes the parasitics and the timing model.

.. list-table:: Views
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``simrx_top.gds``
     - the final layout with the pad ring, bond pads, seal ring, and Activ, GatPoly and metal fill
   * - ``simrx_top.lef``
     - abstract of the die with its pins and obstructions
   * - ``simrx_top.v``
     - final netlist without supply connections, filler cells left out
   * - ``simrx_top_pg.v``
     - final netlist with supply connections and every cell, for LVS
   * - ``simrx_top_func.sdc``, ``simrx_top_shift.sdc``, ``simrx_top_bist.sdc``
     - constraints of each mode as read onto the final netlist, flat, with every name resolved and
       the clocks propagated through the built trees
   * - ``simrx_top_CORNER.spef``
     - extracted parasitics of the routed die for each corner
   * - ``simrx_top_CORNER.lib``
     - timing model of the die in functional mode for each corner

CORNER is slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C. The SPEF of each corner has its
capacitance scaled as the sign-off extraction scales it (1.12 at the slow corner, 1 at the typical
and 0.88 at the fast corner). The fast corner's SRAM timing comes from the kit's -55 C views,
because the kit has none at -40 C.

Note the following when you use the timing models:

* The models leave out the board's drive on the inputs, so you add your own driver.
* The forwarded outputs are timed against the core_clk port, because the divided clock starts
  inside the chip. out_clk has no arc in the model. Time the forwarded outputs against out_clk with
  the delivered SDC and the netlist instead.
* The models cover functional mode only. For scan shift and BIST, use the netlist with the mode's
  SDC and SPEF.

The written SDC files are flat. The reason for each timing exception is given beside it in the
project's own constraints, in the ``constraints`` folder.

Sign-off status
---------------

Release 1.4 (commit 683e010) is signed off: the sign-off command passes on its closing run flow-16 and
its release run, every own check and the view check pass, and so does the check of flow vias at cell
cuts, run beside them (README, sections Closing runs and Release 1.4). It replaces release 1.3 (commit
6e6ba52), whose layout loses lock for good after a fade of about 20 ms and breaks the kit's TopVia2
rules in its six vdd pads. Release 1.4 holds the frequency correction of an unlocked subcarrier
without signal (Ibisbill-SIMRX specification, sections Loop engine and Loop gains), so a faded
subcarrier, or the whole receiver after a beam interruption, locks again when the signal returns, and
its power grid lays no via inside the I/O pads. The views are written from the last routed database,
and the figures that the sign-off runs give can change with each run.

Spare cells
-----------

For a fix in the metal layers alone, the standard-cell area holds 98 groups of spare cells, each
with inverters, a buffer, NAND, NOR, AOI, OAI, XNOR and mux gates and two scan flops with reset, every
input tied low and the flops on the ungated core clock (Ibisbill-SIMRX specification, section Spare
cells). Their instances are named ``spare_C_R_I`` after the group's column and row, and their tie
nets ``spare_C_R_low_N``. A fix reconnects their inputs and outputs in metal. A spare flop that a
fix takes must be linked into a scan chain, or the shift procedure of section Scan no longer covers
it.
