Ibisbill-SIMRX interface specification
======================================

You reach Ibisbill-SIMRX through four interfaces. The ADC bus brings samples in on its own clock.
The forwarded output bus carries the gain code and the soft decisions out on out_clk. The serial
register ring at 20 MHz configures the chip and reads its status and fade log. The test pads run
scan and memory BIST. This document gives the ports of ``simrx_top``, the ring registers and the
outcome wherever two requests can meet on one address or resource. The chip is built with N = 5
subcarriers (``simrx_pkg::NUM_SUBCARRIERS``), and every figure here that depends on N is given for
that build.

Ports
-----

South pads are numbered from west to east, west pads from south to north, north pads from west to
east and east pads from south to north, starting at 1. Bus bits are listed in pad order. Inputs use
sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. The pad instance of a port is ``u_pad_<port>``, with
the bit number appended for a bus (``u_pad_adc_data_9``).

.. list-table:: Signal ports of simrx_top
   :header-rows: 1
   :widths: 14 7 14 16 14 35

   * - Port
     - Dir
     - Pad cell
     - Side and position
     - Clock domain
     - Timing budget (func and bist)
   * - gain[4:0]
     - out
     - IOPadOut16mA
     - south 1 to 5, gain[4] first
     - core_div4
     - 13 ns max and 0 ns min output delay against out_clk at its pin, 10 pF
   * - adc_clk
     - in
     - IOPadIn
     - south 6
     - clock
     - 100 MHz, 0.3 ns setup and 0.05 ns hold uncertainty
   * - adc_ovr
     - in
     - IOPadIn
     - south 7
     - adc_clk
     - 4.0 ns max and 1.0 ns min input delay against adc_clk at its pin
   * - adc_data[9:0]
     - in
     - IOPadIn
     - south 8 to 17, adc_data[9] first
     - adc_clk
     - 4.0 ns max and 1.0 ns min input delay against adc_clk at its pin
   * - out_clk
     - out
     - IOPadOut16mA
     - south 18
     - generated clock
     - core_clk divided by four, 10 pF
   * - soft_valid
     - out
     - IOPadOut16mA
     - south 19
     - core_div4
     - as gain
   * - soft[3:0]
     - out
     - IOPadOut16mA
     - south 20 to 23, soft[3] first
     - core_div4
     - as gain
   * - rx_lock
     - out
     - IOPadOut16mA
     - south 24
     - core_div4
     - as gain
   * - ring_clk
     - in
     - IOPadIn
     - west 5
     - clock
     - 20 MHz, 0.3 ns setup and 0.05 ns hold uncertainty
   * - ring_frame
     - in
     - IOPadIn
     - west 6
     - ring_clk
     - 24 ns max and 0 ns min input delay against ring_clk at its pin
   * - ring_din
     - in
     - IOPadIn
     - west 7
     - ring_clk
     - as ring_frame
   * - ring_dout
     - out
     - IOPadOut16mA
     - west 8
     - ring_clk
     - 22 ns max and 0 ns min output delay against ring_clk at its pin, 10 pF
   * - scan_in[3:0]
     - in
     - IOPadIn
     - north 3 to 6, scan_in[0] first
     - core_clk (shift)
     - a quarter period each way against core_clk at its pin
   * - scan_en
     - in
     - IOPadIn
     - north 7
     - core_clk
     - a quarter period each way against core_clk at its pin
   * - core_clk
     - in
     - IOPadIn
     - north 10
     - clock
     - 140 MHz, 0.2 ns setup and 0.05 ns hold uncertainty
   * - rst_n
     - in
     - IOPadIn
     - north 11
     - asynchronous, synchronized per domain
     - no alignment with a clock, released into every reset synchronizer within one core_clk
       period (7.1428 ns) of its pin
   * - scan_out[3:0]
     - out
     - IOPadOut16mA
     - north 14 to 17, scan_out[0] first
     - core_clk (shift)
     - a quarter period each way against core_clk at its pin, 10 pF
   * - bist_en
     - in
     - IOPadIn
     - east 5
     - asynchronous, synchronized to core_clk
     - a quarter period each way against core_clk at its pin
   * - bist_done
     - out
     - IOPadOut16mA
     - east 6
     - ring_clk
     - a quarter period each way against ring_clk at its pin, 10 pF
   * - bist_fail
     - out
     - IOPadOut16mA
     - east 7
     - ring_clk
     - as bist_done
   * - test_mode
     - in
     - IOPadIn
     - east 8
     - static
     - a quarter period each way against core_clk at its pin

A quarter period is 1.786 ns of core_clk and 12.5 ns of ring_clk. In shift mode each port has a
quarter of the 40 ns core_clk period (10 ns) each way against core_clk, with 10 pF on outputs.

The supply pads carry no RTL port. Their instances are ``u_pad_vdd_<side><index>``,
``u_pad_vss_<side><index>``, ``u_pad_iovdd_<side><index>`` and ``u_pad_iovss_<side><index>``. The
side letter is w, n or e, and the index counts the pads of that kind from 0 in the side's order, so
``u_pad_vdd_w1`` is the second VDD pad of the west side.

.. list-table:: Supply pads
   :header-rows: 1

   * - Side
     - VDD (sg13g2_IOPadVdd)
     - VSS (sg13g2_IOPadVss)
     - IOVDD (sg13g2_IOPadIOVdd)
     - IOVSS (sg13g2_IOPadIOVss)
   * - west
     - 3, 9
     - 4, 10
     - 1
     - 2
   * - north
     - 8, 12
     - 9, 13
     - 1, 18
     - 2, 19
   * - east
     - 3, 9
     - 4, 10
     - 1
     - 2
   * - south
     - none
     - none
     - none
     - none

The south side holds the 24 signal pads only, in the previous part's order, and no supply pad.

ADC bus
~~~~~~~

adc_data[9:0] is an offset-binary code (512 is zero signal) and adc_ovr is the ADC's over-range
flag. Both are sampled on each rising edge of adc_clk. There is no valid signal. The chip writes a
sample into its capture FIFO on each adc_clk edge unless the FIFO is full or the ADC capture domain
is in reset. The first sample is written on the second adc_clk edge after that reset ends.

Output bus
~~~~~~~~~~

gain, soft, soft_valid and rx_lock change after the rising edge of out_clk, and you sample them on
the next rising edge of out_clk. out_clk runs at core_clk divided by four (35 MHz at 140 MHz) in
functional and BIST modes. In scan shift it follows the divider's two flops, which are links of a
scan chain, and after a capture its phase is what the chain left.

.. list-table:: Output signals
   :header-rows: 1
   :widths: 18 82

   * - Signal
     - Meaning
   * - gain[4:0]
     - gain code of the external amplifier, 16 in reset, about 1 dB per step
   * - soft[3:0]
     - two's complement soft decision from -8 to 7, loaded in the cycle that soft_valid marks and
       held until the next one. soft[3] is the decided bit in the polarity of the reference
       subcarrier's Costas lock
   * - soft_valid
     - high for exactly one out_clk cycle per new soft decision, 2 Mb/s on average, following the
       transmitter's symbol clock
   * - rx_lock
     - high while a reference subcarrier exists, that is while at least one enabled subcarrier
       is locked

BPSK leaves the carrier's sign open, so the whole stream comes out inverted when the reference
subcarrier locked on the opposite phase. The stream keeps its polarity when another subcarrier takes
over as reference and can change when a new reference starts it. You resolve the polarity above the
chip, for example by differential coding or a known pattern.

BIST pads
~~~~~~~~~

You start BIST with a rising edge of bist_en while test_mode is low, and you hold bist_en high until
you have read the result. The core finishes the March C- run over all SRAMs and drains its compare
pipeline 2,564 core cycles after the first cycle in which it sees the synchronized bist_en high.
bist_done rises two or three ring_clk edges later, after its synchronizer. bist_fail changes on the
same ring edge as bist_done and never changes while bist_done stays high. Both pads are driven from
ring-domain registers, and you read them against ring_clk. Both fall when bist_en falls, and they
are 0 while the core is in reset. A fall of bist_en before done drops the run. A core reset (rst_n
or rx_reset) that ends while bist_en is high starts a new run, because the synchronized bist_en then
rises from its reset value.

Scan pads
~~~~~~~~~

With test_mode high, scan_en high shifts the four chains from scan_in[3:0] to scan_out[3:0] on
core_clk at 25 MHz. rst_n must stay high during shift. scan_out[3:0] are low whenever test_mode is
low.

Register ring
-------------

Frame format
~~~~~~~~~~~~

A frame is ring_frame held high for exactly 40 rising edges of ring_clk. ring_din is sampled on each
of these edges, most significant bit first.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
   * - 39
     - 1 for a write, 0 for a read
   * - 38:32
     - register address
   * - 31:0
     - write data (ignored for a read)

The first rising edge with ring_frame low after a frame ends it, and the command is decoded at that
edge. The rising edges with ring_frame low after a frame are its gap edges, and the edge that ends
the frame is gap edge 1. While the ring domain is in reset, ring_frame and ring_din are ignored and
ring_dout is 0. ring_dout is launched on the rising edge of ring_clk. During each frame it shifts
out the response to the previous frame, most significant bit first, in step with the command bits.
You read response bit 40 - n on the n-th edge of the frame (n = 1 to 40), that is bit 39 on the
first edge.

.. list-table:: Response word
   :header-rows: 1

   * - Bits
     - Field
   * - 39
     - valid
   * - 38:32
     - address of the previous frame
   * - 31:0
     - written data, or the read value

.. list-table:: Ring timing
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - ring_clk
     - 20 MHz, 50 ns
   * - Frame length
     - exactly 40 rising edges with ring_frame high
   * - Gap after a read of a core register
     - at least 16 rising edges with ring_frame low, counting the edge that ends the frame
   * - Gap after any other frame
     - at least 1 rising edge with ring_frame low
   * - Response of a write or of a ring-side read
     - loaded at the edge that ends the frame
   * - Response of a core-side read
     - {0, address, 0} loaded at the edge that ends the frame (gap edge 1), replaced by the valid
       answer at gap edge 5 (5 or 6 for FADE_DATA_LO), or by gap edge 11 when the read waits
       behind a configuration transfer, and only while no new frame has begun
   * - First frame after rst_n rises
     - starts at the fourth rising edge of ring_clk or later

Responses
~~~~~~~~~

.. list-table:: Response by command
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Response in the next frame
   * - write, to any address
     - {1, address, written data}
   * - read of a ring-side register (RW, RW ring, RO ring)
     - {1, address, value}
   * - read of a core-side register (RO core), completed in time
     - {1, address, value}
   * - read of a core-side register, not completed before the next frame, or while the core is in
       reset (such a read is not queued)
     - {0, address, 0}
   * - read of an unlisted address
     - {1, address, 0}
   * - frame of other than 40 edges
     - {0, 0, 0}
   * - first frame after rst_n
     - {0, 0, 0}

Register map
~~~~~~~~~~~~

Access RW means a shadow in the ring domain that is moved to a core copy. RW ring and RO ring
registers live in the ring domain alone. RO core registers are read from the core through the
handshake. Unlisted addresses read 0, and writes to read-only or unlisted addresses are ignored.
Unused bits read 0, and a write stores only the listed fields. A read of an RW register returns the
ring-side shadow, never the core copy.

.. list-table:: Register map (reset values for N = 5)
   :header-rows: 1
   :widths: 8 16 10 32 14 20

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
     - Notes
   * - 0x00
     - ID
     - RO ring
     - [7:0] revision 0x01, [15:8] N, [31:16] chip 0x51D0
     - 0x51D0_0501
     - chip, subcarrier count and revision
   * - 0x01
     - CONTROL
     - RW
     - [0] rx_reset, [15:8] sc_enable, [16] agc_enable, [28:24] manual_gain
     - 0x1001_1F00
     - sc_enable resets to 2^N - 1 (0x1F), with every subcarrier enabled. rx_reset stays in the
       ring domain.
   * - 0x02
     - AGC_THRESHOLD
     - RW
     - [8:0] near-full-scale threshold
     - 0x0000_01C0
     - 448
   * - 0x03
     - AGC_TARGETS
     - RW
     - [11:0] high target, [27:16] low target
     - 0x0004_0040
     - 64 and 4 per window
   * - 0x04
     - AGC_DECAY
     - RW
     - [3:0] quiet windows before a step up, minus one
     - 0x0000_000F
     - 16 windows
   * - 0x05
     - LOOP_GAINS
     - RW
     - [3:0] carrier_kp, [7:4] carrier_ki, [11:8] timing_kp, [15:12] timing_ki
     - 0x0000_F748
     - shifts
   * - 0x06
     - LOCK_LEVELS
     - RW
     - [8:0] lock-on level, [24:16] lock-off level
     - 0x0060_00A0
     - 160 and 96
   * - 0x07
     - STATUS
     - RO core
     - [0] config_loaded, [3] rx_lock, [4] FIFO overflow, [15:8] lock mask, [23:16] aligned mask,
       [28:24] gain code
     - 0x1000_0001 once configured, before any lock
     - overflow is sticky until a core reset
   * - 0x08
     - AGC_STATUS
     - RO core
     - [11:0] near-full-scale count, [27:16] over-range count, both of the last window
     - 0
     -
   * - 0x09
     - SYMBOLS
     - RO core
     - [15:0] soft decisions released (wrapping), [24:16] next release tag
     - 0
     -
   * - 0x10 + k
     - FREQ_k
     - RW
     - [23:0] NCO frequency word of subcarrier k
     - see FREQ_k reset values
     - k < N (FREQ_0 to FREQ_4)
   * - 0x18 + k
     - SC_STATUS_k
     - RO core
     - [0] locked, [1] aligned, [2] inverted, [15:8] weight, [31:16] bits [23:8] of the signed
       24-bit carrier frequency correction in NCO word units, so one unit is 256 NCO steps (about
       1.53 kHz), and offsets of 1,795 Hz and -2,008 Hz read 1 and -2
     - 0
     - k < N (SC_STATUS_0 to SC_STATUS_4)
   * - 0x20
     - FADE_ADDR
     - RW ring
     - [7:0] fade log read address
     - 0
     -
   * - 0x21
     - FADE_DATA_LO
     - RO core
     - [31:0] of record FADE_ADDR, read from the fade log SRAM
     - none
     - latches [63:32] into FADE_DATA_HI
   * - 0x22
     - FADE_DATA_HI
     - RO ring
     - [31:0] upper half latched by the last FADE_DATA_LO read
     - 0
     -
   * - 0x23
     - FADE_WPTR
     - RO core
     - [7:0] address of the next record, [8] the log has wrapped
     - 0
     -
   * - 0x7F
     - CONFIG_DONE
     - internal
     - written by the ring only, after the shadows following a core reset
     - none
     - host writes ignored, reads 0

Registers and bits of subcarriers k >= N (5 to 7 on this chip) do not exist. FREQ_5 to FREQ_7
(0x15 to 0x17) and the sc_enable bits [15:13] read 0 with valid = 1 and ignore writes, SC_STATUS_5
to SC_STATUS_7 (0x1D to 0x1F) read 0 with valid = 1, and the lock and aligned mask bits of those
subcarriers in STATUS read 0.

Subcarrier k starts at (6 + 5k) MHz. The words of a build with more subcarriers are listed in the
Ibisbill-SIMRX specification, section Frequency plan.

.. list-table:: FREQ_k reset values (N = 5)
   :header-rows: 1

   * - k
     - Address
     - Frequency (MHz)
     - Reset value
   * - 0
     - 0x10
     - 6
     - 0x000F_5C29
   * - 1
     - 0x11
     - 11
     - 0x001C_28F6
   * - 2
     - 0x12
     - 16
     - 0x0028_F5C3
   * - 3
     - 0x13
     - 21
     - 0x0035_C28F
   * - 4
     - 0x14
     - 26
     - 0x0042_8F5C
   * - 5 to 7
     - 0x15 to 0x17
     - none
     - 0 (not present)

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A write to an RW register updates its shadow at the end of the frame and marks it dirty. The ring
then moves dirty shadows to the core one at a time by a four-phase handshake, 6 ring edges per
transfer. The dirty bit is cleared when the transfer is issued, and a later write sets it again. A
read of an RO core register uses the same handshake. When a host read and dirty shadows wait
together, the read goes first and the shadows follow in address order (CONTROL to LOCK_LEVELS, then
FREQ_0 upward), with a pending CONFIG_DONE last. A write therefore reaches the core after the
frame's end, in address order with any other dirty shadows, and not necessarily in the order you
sent the writes. A second write to one shadow before it has been moved replaces the first, and the
core sees only the second.

A write of CONTROL[0] = 1 resets the core, the ADC capture and the divided clock domain. A write of
CONTROL[0] = 0 releases them. When the core leaves any reset, the ring moves all shadows and then
writes CONFIG_DONE, and the core starts reception only after that. STATUS[0] reads 1 from then on.

Fade log access
~~~~~~~~~~~~~~~

Write FADE_ADDR, then read FADE_DATA_LO to read the record at that address from the fade log SRAM.
The read returns bits [31:0] and latches bits [63:32] into FADE_DATA_HI, which you read next.
FADE_DATA_HI is loaded at the same edge as a valid FADE_DATA_LO answer and only then, so it always
belongs to the last FADE_DATA_LO value you received. A dropped answer leaves it unchanged. FADE_ADDR
travels with the FADE_DATA_LO read, so a change of FADE_ADDR needs no transfer of its own. Read the
log only while BIST is idle, because during BIST a fade log read returns whatever the SRAM capture
register holds. FADE_WPTR gives the address that the next record will take, and the newest record is
at FADE_WPTR - 1 modulo 256.

Where requests meet
-------------------

.. list-table:: Outcomes where requests meet on one address or resource
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Symbol write and release read on an alignment SRAM in one cycle
     - They never share a cycle. A release read is not issued in a cycle with a symbol event and
       waits for the first cycle without one, so it returns the words of all earlier events, and
       the tag decides whether a word takes part.
   * - Record write and ring read on the fade log SRAM in one cycle
     - The write goes first and the read follows one cycle later. At equal addresses the read
       returns the new record.
   * - Ring read of the fade log during BIST
     - The fade log does not wait for BIST, and the read returns whatever the capture register
       holds. Its record writes during BIST are lost.
   * - BIST and functional access to any SRAM
     - While BIST runs, the macros serve only their BIST ports. The combiner drops symbol events
       and any release in progress, and soft_valid stays low. You must pulse rx_reset after BIST
       before reception resumes.
   * - New samples and pending second interpolants at the loop engine input
     - A newly arriving sample is issued first. Otherwise the pending entry of the lowest-indexed
       subcarrier is issued. No pending entry is lost.
   * - Two front ends delivering
     - Never in one cycle, because front end k delivers after the accepted sample with phase25 =
       k.
   * - A subcarrier disabled in sc_enable while it has entries in the engine
     - Its entries are dropped with no write-back and no output, and its state rows return to
       their reset values.
   * - AGC attack and step up in one cycle
     - The attack wins. The gain steps down by one and the quiet-window count clears.
   * - ADC write into a full capture FIFO
     - The sample is dropped and STATUS[4] is set until the next core reset.
   * - Core read of an empty capture FIFO
     - No sample is accepted in that cycle.
   * - Tag wrap
     - The 9-bit tag counts modulo 512 and the SRAM has 256 words. A word written 256 symbols
       earlier differs in tag bit 8 and never matches. Release compares counts modulo 512 within
       a window of 256.
   * - Words from before a subcarrier's alignment
     - They get zero weight, because a subcarrier takes part only from the first tag it writes
       after each change of its alignment.
   * - Release read and the last cycle of an alignment search
     - The release read is not issued in that cycle, even when the search result is dropped, and
       waits for a cycle with neither a symbol event nor the end of a search.
   * - Alignment search while the reference changes, either subcarrier unlocks or BIST starts
     - The result is dropped and the search is requested again. A condition that first holds in
       the search's last cycle does not drop it.
   * - Alignment search while the reference's decisions fail before it unlocks
     - The search is rejected, which leaves the subcarrier's alignment and inversion as they were.
       Its next search is requested 255 of its symbols later if it is aligned, and 48 if not.
   * - Search result and takeover of the reference by the searched subcarrier in one cycle
     - The result is applied and the subcarrier becomes the reference, aligned. An accepted result
       sets its count and inversion in that cycle, and the release tag goes on without a jump.
   * - Ring read of a core register while the core is in reset
     - The response is {0, address, 0}.
   * - Ring write of an RW register while the core is in reset
     - The shadow is updated and marked dirty, the response is {1, address, data}, and the value
       is moved to the core when it leaves reset.
   * - Host read and dirty shadows waiting for the handshake
     - The host read goes first, then the shadows in address order. A shadow transfer already in
       progress finishes first, and a core read answers by gap edge 11.
   * - A core read answered after the next frame has begun
     - The answer is dropped and that frame returns {0, address, 0}.
   * - Two writes to one shadow before it is moved
     - The second replaces the first.
   * - A host core read while an earlier one is queued and not started
     - The newer read replaces the older one, whose frame has already returned {0, address, 0}. A
       transfer that has started always completes its handshake, even when its answer is
       dropped.
   * - Ring frame of other than 40 edges
     - The frame is discarded with no command, and the response in the next frame is {0, 0, 0}.
       Because the length count saturates at 41, any longer frame is discarded too.
   * - Write to a read-only or unlisted register
     - The write is ignored and the response is {1, address, written data}.
   * - NCO update and an accepted sample in one cycle
     - The update does not affect that sample. The phase step is added once by the first sample
       accepted after the update, and the frequency correction is used from the second cycle after
       the update. A second update before the step is used replaces the pending step.
   * - bist_en falling during a BIST run
     - The run is dropped, and done and fail are cleared in the cycle after the core sees the fall.
   * - Frame starting within the first three ring_clk edges after rst_n rises
     - Its first bits can be lost, and it is then discarded as a frame of wrong length.
