Ibisbill-SIMRX specification
============================

Ibisbill-SIMRX is the receive baseband chip of a free-space optical link modem. The transmitter
sends one bit stream as BPSK at 2 MBd on several subcarriers at once, so that a fade on one
subcarrier can be outvoted by the others. The chip takes the photodetector signal from a 10-bit ADC
at 100 MSps, mixes each subcarrier to baseband, recovers carrier phase and symbol timing for each
one, aligns the subcarriers to the same transmitted symbol and adds them, weighted by their
signal-to-noise ratio, into one stream of 4-bit soft decisions at 2 Mb/s. It also drives the gain
code of the external amplifier.

The chip is built in IHP SG13G2 as one flat level named ``simrx``. The top module ``simrx_top``
holds the pad ring and one ``simrx_core``. The core runs at 140 MHz and keeps the pinout of the
receiver that it replaces. The plan's six subcarriers, seven SRAMs and about 32,000 cells became five
subcarriers and six SRAMs at the first synthesis (see `Sizes from the first synthesis`_).

Timing is checked in every mode at the slow corner slow_1p08V_125C with maximum RC, which is also
the corner of the supply targets, and at the fast corner fast_1p32V_m40C with minimum RC. The corner
list also holds the typical corner typ_1p20V_25C.

The number of subcarriers is the package parameter ``simrx_pkg::NUM_SUBCARRIERS`` (written N below).
Its range is 5 to 8, the plan's value was 6, and the chip is built with N = 5. Figures that depend on
N are given for N = 5, with the rule for any N where the text states one, and a figure marked N = 6
is the plan's.

Signal path
-----------

Samples flow from the ADC pads on the south edge through the front ends along that edge, into the
loop engine in the middle of the die, up to the SRAM rows in the north, and back to the output pads
on the south edge.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 52 15 15

   * - Unit
     - Function
     - Clock
     - First estimate (cells)
   * - ``adc_capture``
     - ADC input registers and an 8-word asynchronous FIFO into the core domain
     - adc_clk, core_clk
     - 500
   * - ``agc``
     - Over-range and near-full-scale counts, 5-bit gain code
     - core_clk
     - 800
   * - ``front_end`` (N)
     - NCO, I/Q mixer, CIC decimation by 5, FIR decimation by 5
     - core_clk
     - 4,000 each
   * - ``loop_engine``
     - Interpolator, amplitude scaling, Costas and Gardner detectors, loop filters, SNR and lock
     - core_clk
     - 5,000
   * - ``combiner``
     - Symbol tags, alignment SRAMs, SNR-weighted sum, soft decision
     - core_clk
     - 2,000
   * - ``fade_log``
     - SNR and gain history in one 256x64 SRAM
     - core_clk
     - 500
   * - ``reg_ring``
     - Serial register ring, shadows and the handshake to the core
     - ring_clk, core_clk
     - 2,000
   * - ``mbist``
     - March C- over all SRAMs at once
     - core_clk
     - 1,500
   * - ``output_if``
     - Output registers and the forwarded clock
     - core_div4
     - 200

The estimates add up to about 36,500 cells at N = 6. The first synthesis replaces them (see `Sizes
from the first synthesis`_).

SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers sit behind wrappers
(``sram_256x32``, ``sram_256x64``, ``clock_gate``, ``clock_mux``, ``clock_buffer``, ``sync_2ff``,
``reset_sync``).

Capture
~~~~~~~

The ADC delivers offset-binary codes, in which code 512 is zero signal. ``adc_capture`` registers
adc_data and adc_ovr on adc_clk and writes them into an asynchronous FIFO of 8 words of 11 bits with
Gray-coded pointers and two-flop pointer synchronizers. The FIFO is written on each adc_clk edge
unless it is full. The core reads one word in each core cycle in which the FIFO holds one, so the
core accepts samples at the ADC rate of 100 MSps, on average in 71% of its cycles. Each word read is
an accepted sample. The core converts the code to a signed sample x = {~code[9], code[8:0]} in the
range -512 to 511 and flags a rail code (0 or 1023) beside adc_ovr.

A full FIFO drops the sample and sets a sticky overflow flag, which is synchronized into the core
and read in STATUS. Each word written is read once, in write order. At 100 and 140 MHz the FIFO
holds at most 3 words, and no sample is dropped while the core clock runs. If the core clock stops,
the FIFO fills with the 8 oldest words and drops later ones. After the core clock restarts, a few
more words can be dropped while the read pointer crosses back, so the sample stream can show a
second short gap within about 100 ns. The ADC and core sides must be reset together, and they are,
because both take the same reset source.

Gain control
~~~~~~~~~~~~

``agc`` counts over windows of 4096 counted samples (about 41 us). It counts over-range samples
(adc_ovr set or a rail code) and near-full-scale samples (\|x\| at or above the threshold in
AGC_THRESHOLD, 448 at reset), and it keeps the peak \|x\| of the window. The gain code has 5 bits
with reset value 16, and the amplifier model of the testbench and the reference model has a linear
gain of 2^((code - 16) / 6), about 1 dB per step.

The loop reacts fast to surges. An over-range sample steps the gain down by one at once, and so does
a near-full-scale count that exceeds the high target inside a window. Inside the core the new gain
is seen two cycles after the sample that caused it. After such a step the 256 following accepted
samples (2.56 us) are ignored, and a fresh window starts after them. An attack ends its window, and
AGC_STATUS then holds that window's counts, the attacking sample included. Both counts saturate at
4095, so a high target of 4095 never causes an attack from the count. At gain 0 an attack leaves the
gain at 0 and still starts the 256 ignored samples and a fresh window.

The loop reacts slowly to fades. At the end of a window with no over-range sample, a near-full-scale
count below the low target and a peak below (threshold x 57) >> 6 (399 at reset), a quiet-window
counter advances. A quiet window that finds the counter equal to AGC_DECAY steps the gain up by one
and clears the counter instead, and the next window follows at once, with no ignored samples. Any
other window clears the counter and holds the gain. The counter has 4 bits and wraps, so lowering
AGC_DECAY below a running count delays the next step up until the count wraps. When an attack and a
step up fall in the same cycle, the attack wins. The factor 57 / 64 is 2^(-1/6)
rounded, so a peak that qualifies for a step up stays below the threshold after the 1 dB step. With
the reset values the gain rises by at most 1 dB every 16 windows (0.66 ms).

A steady signal whose peak lies between 399 and 447 therefore holds the gain without clipping. The
gain code never goes below 0 or above 31.

With agc_enable cleared, windows, attacks with their ignored samples, AGC_STATUS and the quiet-window
counter go on as with it set, and only the gain code is held at manual_gain from CONTROL. The gain
code follows manual_gain from the cycle in which CONTROL reaches the core, also before
config_loaded. manual_gain acts only while agc_enable is cleared. A CONTROL write that sets
agc_enable resumes from the gain code in use before the write, and a manual_gain written in the same
write is not applied.

Front ends
~~~~~~~~~~

Front end k (parameter ``INDEX`` = k) mixes subcarrier k to baseband and decimates by 25 to 4 MSps,
two complex samples per symbol.

The NCO holds a 24-bit phase p that advances on each accepted sample by the frequency word from
FREQ_k plus the carrier correction sent back by the loop engine. The NCO registers take an update
from the loop engine at the end of the cycle in which it arrives. Its phase step is added once, by
the first sample accepted in a later cycle, and a second update before that sample replaces the
pending step. Its frequency correction reaches the phase increment one cycle later and is used by
samples accepted from the second cycle after the update on. A change of FREQ_k also reaches the
increment one cycle late. The phase holds while no sample is accepted. The sine is taken from the
top 10 bits of p through a quarter-wave table T[i] = round(511 sin(2 pi (i + 0.5) / 1024)), i = 0 to
255, and cos(p) is sin(p + 256) in the same 10-bit phase.

The mixer forms mi = (x cos + 64) >>> 7 and mq = (-x sin + 64) >>> 7, which rounds half up. Both lie
within plus or minus 2044. The 12-bit mixer outputs therefore never saturate, and no saturation
logic is built.

The CIC filter is of order 3 and decimates by 5, with 20-bit wrapping integrators at the sample rate
and combs at the decimated rate. Its output is shifted right by 6 and carried as 13 bits (-3993 to
3992), and the wrapped value always equals the true one. The CIC of front end k delivers on the
accepted samples with (phase25 - k) mod 5 = 4.

The FIR filter has 25 taps and decimates by 5 in a transposed polyphase form, with five partial sums
per rail and one multiply-accumulate per rail and accepted sample. Its output is (z + 1024) >>> 11,
saturated to 12 bits, with the rounding constant preloaded into each partial sum. The 25-bit partial
sums never wrap. The coefficients are a Hamming-windowed sinc with cutoff 2.0 MHz at 20 MSps and sum
to 2048:

    4, 3, 0, -9, -24, -37, -34, 0, 73, 178, 290, 376, 408, 376, 290, 178, 73, 0, -34, -37,
    -24, -9, 0, 3, 4

A subcarrier of amplitude A ADC codes gives a decimated amplitude of about 3.9 A (a factor of 511 /
256 from the mixer and 125 / 64 from the CIC).

For about the first six output periods after the core starts, the front-end outputs carry partial
filter sums. The loop engine takes them like any other sample. They cannot reach the soft decisions,
because a subcarrier takes part only after it has locked and been aligned. A bench that compares
front-end outputs with the model skips these periods.

Decimation phase
~~~~~~~~~~~~~~~~

One shared counter ``phase25`` counts accepted samples modulo 25. It is held at 0 until the core
starts, and the first accepted sample carries phase 0. Front end k delivers its output pair in the
cycle after the accepted sample with phase25 = k, and that pair is the filter output of the period
that has just ended. Two accepted samples never share a core cycle, so no two front ends deliver in
one cycle, for any N up to 8. The output of one front end comes every 25 accepted samples, which is
35 core cycles on average and never fewer than 33.

Frequency plan
~~~~~~~~~~~~~~

Subcarrier k sits at (6 + 5k) MHz at reset. The NCO word is round(f / 100 MHz x 2^24), and one step
of the word is 5.96 Hz.

.. list-table:: Subcarrier frequencies at reset
   :header-rows: 1

   * - k
     - Frequency (MHz)
     - FREQ_k reset value
   * - 0
     - 6
     - 0x0F5C29
   * - 1
     - 11
     - 0x1C28F6
   * - 2
     - 16
     - 0x28F5C3
   * - 3
     - 21
     - 0x35C28F
   * - 4
     - 26
     - 0x428F5C
   * - 5
     - 31
     - 0x4F5C29
   * - 6
     - 36
     - 0x5C28F6
   * - 7
     - 41
     - 0x68F5C3

The spacing of 5 MHz puts the main lobe of a neighbouring subcarrier between 3 and 7 MHz from the
wanted one, where the FIR filter gives at least 28 dB of attenuation at the lobe's inner null and at
least 51 dB from 4 MHz outward. Every other product falls more than 60 dB below its own level over
its whole main lobe, counting the CIC and the FIR together. That covers the subcarriers 10 MHz and
more away, among them the one 20 MHz away, which the CIC decimation folds onto the wanted band
beside a CIC zero, and the sum frequencies f_j + f_k of the real mixer. The highest subcarrier lies
at 41 MHz, below the Nyquist frequency of 50 MHz with room for its main lobe.

Decimation filter
~~~~~~~~~~~~~~~~~

The response below was computed with numpy from the coefficients above, as 20 log10 of the magnitude
of the FIR's transfer function at 20 MSps, normalized to its DC gain.

.. list-table:: FIR response
   :header-rows: 1

   * - Frequency from the subcarrier
     - FIR alone
     - With the CIC
   * - 1 MHz
     - -0.4 dB
     - -0.5 dB
   * - 2 MHz
     - -6.0 dB
     - -6.4 dB
   * - 3 MHz
     - -27.8 dB
     - -28.7 dB
   * - 4 MHz
     - -53.7 dB
     - -55.4 dB
   * - worst sidelobe from 4 MHz to 10 MHz
     - -51.3 dB
     - -53.3 dB

The cutoff sits at 2 MHz, the Nyquist frequency of the 4 MSps output, where the response is 6 dB
down. The filter therefore passes the wanted symbol spectrum with little loss and stops what would
alias from the neighbour.

Loop engine
~~~~~~~~~~~

One pipeline serves the subcarriers in turn and accepts one decimated sample per cycle. Each
subcarrier owns a sample row and a state row of flops behind clock gates, and three flag bits (busy,
pending and locked). The sample row holds the newest two samples (prev and cur) and is written when
a sample arrives. The state row holds the timing position, the loop integrators, the amplitude,
deviation and lock estimates and the detector history, and it is written only at the write-back of
an interpolant of that subcarrier. While the core is stopped or a subcarrier is disabled in
sc_enable, its rows are held at their reset values and any of its entries in the pipeline is
dropped.

The timing position mu has 17 bits with 1.0 = 65,536 and gives the place of the next interpolant
after prev. A sample that arrives with mu at least 1.0 is a skip, which yields no interpolant and
lowers mu by 1.0. Otherwise the sample yields a linear interpolant y = prev + ((mu (cur - prev)) >>>
16) on both rails, and mu advances by the interpolant step, which is 1.0 plus the timing correction.
If the advanced mu is still below 1.0, the same pair of samples needs a second interpolant, which
waits as the pending entry of its subcarrier. Interpolants alternate between on-time strobes and
midpoints, except at a strobe swap (below). A midpoint that follows a strobe is set pending at the strobe's write-back. A midpoint
itself changes only mu, the strobe flag and the stored midpoint value, and its step is 1.0 plus the
timing trim (the timing integrator shifted right by 8). The state row therefore shows when the
sample arrives whether a strobe must follow the midpoint (mu plus the trim below 0), and the strobe
is set pending in that cycle. It can be issued while the midpoint is still in the pipeline. Until
the midpoint has written back, the strobe's mu (mu + 1.0 + trim) is formed from the state row's mu
and trim, and its midpoint value is taken from the midpoint's own stage 7, 8 or 9. The pipeline
holds at most two interpolants of one subcarrier, a midpoint and the strobe behind it.

The interpolated samples are multiplied by the reciprocal of the subcarrier's amplitude estimate
before both detectors, so that a signal of any amplitude arrives at about 254 (In, Qn, 10 bits). The
amplitude estimate is an average (shift 5) of max(\|I\|, \|Q\|) + min(\|I\|, \|Q\|) / 2 of the raw
interpolant at strobes, starting from 256 after reset and never taken below 16. The reciprocal comes
from a 64-entry mantissa table, round(65536 / (129 + 2 j)), after leading-one normalization. Because
both detectors see unit amplitude, a fade moves neither loop's bandwidth.

Every average (shift 5) in the engine keeps a sum S of 32 times its value. At each strobe S becomes
S - (S >>> 5) + x for the new input x, and the average is S >>> 5, rounded toward minus infinity. An
average that starts at 256 therefore starts with S = 8192. Note that this differs from updating the
average itself by (x - average) >>> 5, which settles about 16 lower on a noisy input. The one
average with shift 7, the envelope deviation below, keeps S = 128 times its value in the same way.

The Costas detector gives ec = sign(In) Qn at strobes. The carrier loop adds the phase step ec <<
carrier_kp to the NCO once and adds ec >>> carrier_ki, with 8 fraction bits kept, to the frequency
correction, which the NCO applies on each accepted sample. The Gardner detector gives P = In_mid
(In_prev_strobe - In_strobe) at strobes, which is negative when the strobes are late. Its
proportional term P >>> timing_kp (limited to plus or minus 4096, in units of 2^-16 of a sample)
shortens or lengthens the step of the strobe, and its integral term accumulates (P << 8) >>>
timing_ki into the timing integrator, whose value shifted right by 8 corrects each step. The timing
integrator is limited to plus or minus 24,576, as derived under Loop gains.

A normalized sample above 383 in magnitude (1.5 times the amplitude of 256) means that the
amplitude estimate lags behind the signal, as when a subcarrier returns from a fade, and such
samples magnify the detector outputs. An integrator therefore takes no increment from a strobe at
which one of its detector's inputs is above 383 in magnitude: In or Qn for the frequency
correction, and In_mid, In_prev_strobe or In for the timing integrator. The proportional terms
still act.

The SNR estimate is the deviation D, an average (shift 5) of \| \|In\| - 256 \| at strobes, which
starts at 256 after reset. The combining weight is read from a 32-entry table indexed by min(D, 255)
>> 3, where entry 0 is 255 and entry i is min(255, round(16384 / (8 i + 4)^2)). The weight is
roughly proportional to the SNR, and it is 0 for a subcarrier that has just started. The lock metric
is an average (shift 5) of \|In\| - \|Qn\| at strobes, and it starts at 0. The timing metric is an
average (shift 5) of \|In\| - \|In_mid\| at strobes, with In_mid the stored midpoint. It starts at
0 and is about +100 with the strobes on the symbol centres and negative with the strobes on the
symbol transitions, which is the Gardner detector's unstable point.

Two more estimates tell a subcarrier that has a signal from one that has only noise, at any carrier
phase. The rotated lock metric R is an average (shift 5) of \|In + Qn\| - \|In - Qn\| at strobes,
the lock metric of axes turned by 45 degrees, and it starts at 0. For a BPSK carrier at phase error
p the lock metric and R follow cos 2p and sin 2p, with amplitudes of about 200 and 280 at the
normalized amplitude (the first harmonics of \|cos p\| - \|sin p\| and \|cos p + sin p\| -
\|cos p - sin p\|), so their magnitudes added, the coherence, stay near 200 or above while the
carrier is held at any phase. While the carrier turns at an offset f, both turn at 2f, and the
averages pass about 0.71 of that turn at f = 5 kHz, 0.64 at 6 kHz and 0.45 at 10 kHz, which leaves a
coherence of about 140, 130 and 90. The envelope deviation E is an
average (shift 7) of \| max(\|In\|, \|Qn\|) + min(\|In\|, \|Qn\|) / 2 - 256 \| at strobes, and it
starts at 128. The envelope of a BPSK signal is nearly steady at the symbol centres at any carrier
phase, and it takes two levels further off, so E is small with the strobes near the centres and
large with them near the transitions. The envelope of noise is not steady. With noise alone
(``tests/carrier_hold_model.py``, 30 ms at 0.3 to 40 codes), E averaged 198 to 236 for noise of 3
codes or less, whose amplitude lies below the floor of 16 so that normalization leaves it well
below 256, and 104 to 109 for 10 to 40 codes; the coherence averaged 11 to 40.

An unlocked subcarrier becomes locked at a strobe after which the lock metric is at the lock-on
level (160 at reset) or above and the timing metric at 32 or above, at which the weight (from the
deviation before the strobe) is not 0, and at which no input of the timing integrator is above 383.
A locked subcarrier becomes unlocked at a strobe after which the lock metric is below the lock-off
level (96). Decisions therefore start only with the strobes near the symbol centres and with
amplitude and deviation estimates that have nearly settled.

Until a subcarrier is locked, its timing integrator takes a quarter of the increment, (P << 8)
>>> (timing_ki + 2), and none at all while its lock metric before the strobe is below the lock-off
level. Near the unstable point the Gardner output keeps one sign for many symbols while the strobes
slowly move away, and at full gain the integrator would take that up as a false rate. Without a
carrier, as in a fade, the increments are noise whose rounding toward minus infinity would drift
the integrator by about half a unit a strobe.

The frequency correction of an unlocked subcarrier takes no increment at a strobe before which its
lock metric is below the lock-off level, its envelope deviation is 80 or more and its coherence is
below 128. That is a subcarrier without signal: in a fade, or before its signal first arrives, at
any length. Its Costas output is then noise with a mean that comes from the front end's CIC output,
shifted right by 6 and so rounded toward minus infinity, and that the normalization of a small
amplitude magnifies: +4.2 a strobe with noise of 1 code (``tests/carrier_hold_model.py``). Taken into
the correction, it would move the correction by 523 NCO steps (3.1 kHz) a millisecond, and without
the mean the increments would still random-walk it, until the carrier of a returning signal lies
beyond the loop's pull-in. Held, the correction keeps the value that it had when the signal went,
and the subcarrier locks again on the returning signal as after reset. A
subcarrier with a signal keeps its correction free: with the carrier held its lock metric is above
the lock-off level, with the carrier turning its coherence is 128 or more up to about 6 kHz, and
with the strobes near the symbol centres its envelope deviation is below 80 at any offset. Only a
carrier that turns fast while the strobes are near a quarter symbol off waits for the timing loop
to bring the strobes in. The phase step still acts while the correction holds.

In the reference model (``tests/carrier_hold_model.py``), subcarrier 3 alone at 60 codes, +177 Hz
and +983 ppm, off for 30 ms from 248.4 us, kept its correction within 3 NCO steps of its value at
the fade with noise of 0.3 to 3 codes and within 7 steps with 10 codes, where no strobe of the fade
took an increment, and locked again 23 to 43 us after the return. With 20 and 40 codes, 37 and 33
of the 60,000 strobes of the fade reached a coherence of 128, and the correction moved by up to 79
steps (0.5 kHz); the subcarrier locked again 24 and 56 us after the return. Noise of that level
therefore still moves a held correction slowly, by a random walk of those strobes' increments.

An unlocked subcarrier whose timing metric after a strobe is at or below -32 has its strobes on the
transitions. The timing metric shows them at any carrier phase, since \|In\| and \|In_mid\| shrink
together while the carrier turns, so the swap does not wait for the carrier. If that strobe sets no second
interpolant of its pair, its timing metric restarts from 0 and its next interpolant is a strobe
instead of a midpoint, which moves the strobes by half a symbol onto the symbol centres. Otherwise
the swap waits for a later strobe. The swapped strobe works as any other, with the stored midpoint
as In_mid, and the interpolant after it is a midpoint again.

At each strobe the engine sends the NCO update to the front end and a symbol event to the combiner,
both for one cycle. The event carries the soft value In >>> 2 in 8 bits (nominally plus or minus
64), the weight from the deviation before this strobe, and the hard decision In < 0. The lock flag,
weight and frequency correction of the subcarrier that the status registers show change one cycle
after the event.

Loop gains
~~~~~~~~~~

Each loop gain is a shift held in LOOP_GAINS. Both loops are updated once per symbol (T = 0.5 us)
and see normalized samples, and their gains do not depend on the subcarrier's amplitude. The gains
follow the usual second-order digital loop with proportional gain K1 and integral gain K2, for which
omega_n T = sqrt(K2), the damping is K1 / (2 omega_n T) and the noise bandwidth is B_n T = omega_n T
(damping + 1 / (4 damping)) / 2.

The carrier detector gives ec = 256 sin(phase error), a slope of 256 per radian. One NCO unit of
phase is 2 pi / 2^24 rad, and the frequency correction acts on the 50 accepted samples of a symbol.
Hence K1 = 256 x 2^carrier_kp x 2 pi / 2^24 and K2 = 50 x 256 x 2^-carrier_ki x 2 pi / 2^24. A
target of B_n T = 0.01 at a damping of 0.707 needs K1 = 0.0263 and K2 = 3.5e-4. The nearest shifts,
carrier_kp = 8 and carrier_ki = 4, give K1 = 0.0245 and K2 = 3.0e-4.

For raised-cosine pulses with roll-off 1 at the normalized amplitude of 256, the mean Gardner output
is -87,350 per sample of timing error, from the slope of its S-curve. The proportional term moves
all later interpolants and the integrator acts on two steps per symbol, which gives K1 = 87,350 x
2^-timing_kp / 65,536 and K2 = 2 x 87,350 x 2^-timing_ki / 65,536. The next shift above 15, which
would give a damping of 0.82, does not fit the 4-bit field.

.. list-table:: LOOP_GAINS reset values
   :header-rows: 1

   * - Loop
     - Proportional shift
     - Integral shift
     - K1
     - K2
     - Damping
     - B_n T
     - B_n at 2 MBd
   * - carrier
     - carrier_kp = 8
     - carrier_ki = 4
     - 0.0245
     - 3.0e-4
     - 0.71
     - 0.0092
     - 18.4 kHz
   * - timing
     - timing_kp = 7
     - timing_ki = 15
     - 0.0104
     - 8.1e-5
     - 0.58
     - 0.0046
     - 9.1 kHz

The loop delay of 10 core cycles is 0.14 of a symbol period and does not move these figures.

The timing loop holds a transmitter symbol clock within plus or minus 1,000 ppm of 2 MBd, measured
against the ADC sample clock, with no symbol added or dropped. The timing integrator shifted right by
8 corrects each step in units of 2^-16 of a sample, so a rate offset r needs an integrator value of
r x 2^24, which is 16,777 at 1,000 ppm. The integrator is limited to plus or minus 24,576 (about
1,465 ppm), which leaves room above 16,777 for its own noise. That noise swings it by up to about
6,500 around its mean in case ppm_fast.

Whatever part of the rate the integrator does not hold, the proportional term must. For a roughly
sinusoidal S-curve the Gardner output peaks near 87,350 / pi = 27,800, which moves the strobe by
217 units per symbol and holds about 1,650 ppm (27,700 in integrator units). The integrator must
therefore stay within about 1,650 ppm of the transmitter's rate from lock-on, or the loop slips. The
limit cannot ensure this. With the integrator at one limit and the transmitter at the far end of the
tolerance the distance is 2,465 ppm, and any limit that still reaches 1,000 ppm leaves at least
2,000 ppm there. The distance is kept small by the rules of the loop engine instead:

* Before lock the integrator takes a quarter of each increment, and strobes on the transitions are
  moved half a symbol, so the one-signed output near the unstable point adds little to it.
* Lock-on needs the timing metric, so from lock-on the strobes lie near the symbol centres, where
  the loop is linear. From there the integrator settles on the transmitter's rate. At a damping of
  0.58 it passes the rate by about 11% of its distance at lock-on with the strobes on the centres,
  and by about a fifth with the strobes 0.1 symbol off, where the proportional term holds 1,000 ppm.
* No increment is taken from a detector input above 383, so the magnified samples after a fade add
  nothing. A subcarrier that fades unlocks, and its integrator holds while the lock metric is below
  the lock-off level, so it keeps the rate that it had before the fade. Its frequency correction
  holds as well (Loop engine), so the carrier too is where it was when the signal returns.

In 420 lock-ins of the reference model from reset (``tests/lock_in_model.py``), 60 each at plus and
minus 1,000, 990 and 500 ppm and at -10 ppm, with random data delays and carrier offsets within
1 kHz, clean roll-off 1 signals and 600 us each, the integrator stayed within 25,164 (1,500 ppm) of
the transmitter's rate from lock-on, no decision after lock-on was in error, and lock-on came within
184 us (median 42 us). With a fade of 50 us or of 1 ms after 300 us, 20 lock-ins each at +990,
-990 and -10 ppm gave no wrong decision before the fade or after the return. With carrier offsets
within 5, 10 and 20 kHz (``--offset``, 10 lock-ins each at +1,000, -1,000 and -10 ppm) every run
locked within 600 us and decided every bit, the last at 168, 250 and 475 us; within 30 kHz 5 of 30
did not lock in 600 us, as on release 1.3's model. The specification states no carrier-offset
tolerance.

Carrier loop latency
~~~~~~~~~~~~~~~~~~~~

The carrier loop must close within 12 core cycles, counted from the cycle in which a front end
delivers a decimated sample (cycle 0) to the cycle in which the NCO register of that front end takes
the update it causes, when no other request waits at the engine input. The pipeline has nine
register stages and takes 10 cycles.

.. list-table:: Carrier loop budget as built
   :header-rows: 1

   * - Step
     - Cycles
     - Register visible in cycle
   * - Issue into the engine input
     - 1
     - 1
   * - State read, interpolator partial products and reciprocal lookup, interpolant
     - 3
     - 2 to 4
   * - Amplitude scaling (multiply, then round and limit)
     - 2
     - 5 to 6
   * - Phase and timing detectors
     - 1
     - 7
   * - Loop filters, NCO update bus and symbol event
     - 2
     - 8 to 9
   * - Front-end NCO register update, state write-back
     - 1
     - 10
   * - Total (limit 12)
     - 10
     -

Because the decimation phases are offset, the samples of different subcarriers reach the engine in
different cycles, and a first interpolant never waits at the engine input.

Only strobes update the NCO. A strobe that follows a midpoint of the same sample can be issued in
cycle 1, and the NCO register takes its update in cycle 11. Each cycle in which another entry takes
the engine input first delays it by one cycle, and such a wait is contention, which the limit leaves
out. A midpoint that follows a strobe is issued in cycle 10 at the earliest, after the strobe has
written back. A strobe swap waits for a strobe that sets no second interpolant, so no strobe is ever
issued that late. A subcarrier must leave at least 21 cycles between samples while a second interpolant
is pending, and its samples are at least 25 accepted samples (33 core cycles) apart.

Engine input order
~~~~~~~~~~~~~~~~~~

Each subcarrier has one pending entry for a second interpolant and a busy bit, which is set when one
of its entries is issued and cleared at the next write-back of that subcarrier. In each cycle the
engine input issues at most one entry, in this order:

#. a newly arriving sample (at most one arrives per cycle),
#. otherwise the pending entry of the lowest-indexed subcarrier.

A pending strobe that is issued while its subcarrier is busy follows its midpoint through the
pipeline, as section Loop engine describes.

A pending entry is never dropped, except when its subcarrier is disabled or the core stops. A new
sample of a subcarrier never arrives while that subcarrier is pending or busy, because its samples
are far enough apart.

Alignment and combining
~~~~~~~~~~~~~~~~~~~~~~~

The subcarriers reach one transmitted symbol at different times, by up to many symbols, so the
combiner pairs symbols by their own counts rather than by a receiver timebase. Each subcarrier
counts its own symbol events in a 9-bit counter, and that count is the tag of the symbol. Each
symbol event writes the word {tag, weight, soft} to address tag mod 256 of the subcarrier's
alignment SRAM and shifts the hard decision into a history of the last 64. The soft value is negated
first if the subcarrier is marked inverted (-128 becomes 127). Events are taken only while the core
runs and BIST is idle. In this section a subcarrier counts as locked only while it is also enabled
in sc_enable.

.. list-table:: Alignment SRAM word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:23]
     - tag (9 bits)
   * - [22:15]
     - weight
   * - [14:7]
     - soft value (8-bit signed)
   * - [6:0]
     - zero

The lowest-indexed locked subcarrier becomes the reference when none exists. It is marked aligned
and not inverted, its count is kept, and the release tag restarts from its next tag. If the
reference unlocks, the lowest-indexed other subcarrier that is locked and aligned takes over with no
jump in the count. With none, the next to lock becomes the reference one cycle later.

Each other locked subcarrier is aligned to the reference by a search. Its symbols are counted from
when it locks and again from each search result applied to it, and a search is requested when that
count reaches 48 while the subcarrier is not aligned, or 255 while it is aligned. One search runs at
a time, and the lowest-indexed request starts first. It compares 32 hard decisions of the
subcarrier, those 16 to 47 symbols old, with the newest 63 decisions of the reference (corrected for
the reference's own inversion) at offsets from -16 to +15 symbols. The subcarrier can therefore lead
or lag by up to 16 symbols. Each offset gets the correlation 32 minus twice the number of
disagreements. The first offset with the largest absolute correlation wins, and it is accepted only
if that magnitude is at least 28, which allows two disagreements (or, for a negative peak, two
agreements). A negative peak marks the subcarrier inverted, because its Costas loop locked 180
degrees from the reference. The subcarrier's count is then set so that equal transmitted symbols
carry equal tags. A rejected search leaves the alignment and inversion as they were, because a
reference whose newest decisions fail before it unlocks makes a search fail just as a misaligned
subcarrier does. A subcarrier loses its alignment when it unlocks and at no other time, so the
reference is always aligned. The search takes 35 cycles, and its result is dropped if meanwhile the
subcarrier or the reference unlocks, the reference changes or BIST starts. The search is then
requested again.

Whenever an accepted search changes a subcarrier's alignment (a first alignment, a new offset or a
new inversion), the combiner records first_tag, the first tag written under the new alignment, and
gives the subcarrier zero weight for all release tags before it. Words left in the SRAM from before
can therefore never be combined. A search that confirms the present alignment changes nothing.

Note that alignment needs a bit stream that does not repeat within 32 symbols. With a periodic
stream the correlation has several equal peaks and the first of them is taken.

Tag t is released once the count of every locked and aligned subcarrier has passed t, compared
modulo 512 within a window of 256. The combiner then reads address t mod 256 of all alignment SRAMs
at once. A word contributes if its tag equals t, its subcarrier takes part and t is not before that
subcarrier's first_tag. Because the tag is one bit wider than the address, a word left from 256
symbols earlier never matches. With S the sum of weight x soft and W the sum of the weights over the
contributing words, the soft decision is S / W / 16 rounded half away from zero and limited to the
range -8 to 7, as a 4-bit two's complement value. Bit 3 is the decided bit in the polarity of the
reference's Costas lock, which the interface specification (section Output bus) describes.
W = 0 gives 0, and so does a small negative S that rounds to zero. The output rate follows the
transmitter's symbol clock, one decision in about 70 core cycles, and each decision is held for at
least N + 11 core cycles (16 at N = 5). A release in progress is dropped without output if the
reference is lost or BIST starts.

rx_lock is high while a reference exists.

Fade log
~~~~~~~~

While the core runs, ``fade_log`` writes one 64-bit record every 17,920 core cycles (256 nominal
symbol periods, 128 us) to the next address of its 256x64 SRAM, circularly, and the log holds the
last 32.8 ms. Its timer is held at 0 while the core is stopped. The first record comes 17,920 cycles
after the core starts and has sequence number 0. You read the log over the ring (FADE_ADDR,
FADE_DATA_LO, FADE_DATA_HI, FADE_WPTR).

.. list-table:: Fade log record
   :header-rows: 1

   * - Bits
     - Field
   * - [47:0]
     - weight >> 2 (6 bits) of subcarriers 0 to 7, subcarrier 0 in [5:0], 0 for an absent one
   * - [55:48]
     - lock mask
   * - [60:56]
     - gain code
   * - [63:61]
     - record sequence number modulo 8

Register ring
~~~~~~~~~~~~~

The configuration and status registers are reached over a serial ring at 20 MHz. The ring keeps a
shadow of each configuration register in the ring domain and moves each one to the core by a
four-phase handshake. The frame format, the register map and the ordering rules are given in the
Ibisbill-SIMRX interface specification.

Memory BIST
~~~~~~~~~~~

A rising edge of bist_en, synchronized into the core, starts March C- over all SRAMs (six at N = 5)
at once through their BIST ports, at full speed, with solid backgrounds over 256 addresses.

.. list-table:: March C- elements
   :header-rows: 1

   * - Element
     - Address order
     - Operations per address
     - Cycles
   * - M0
     - up
     - w0
     - 256
   * - M1
     - up
     - r0, w1
     - 512
   * - M2
     - up
     - r1, w0
     - 512
   * - M3
     - down
     - r0, w1
     - 512
   * - M4
     - down
     - r1, w0
     - 512
   * - M5
     - up
     - r0
     - 256

The 2,560 operations take one cycle each, about 18 us. Counting from the first core cycle E in which
the synchronized bist_en is high, operation i is on the BIST ports in cycle E + 1 + i. A read is
compared with all capture registers two cycles later, and the fail flag is sticky. Done rises only
after the compare pipeline has drained, so done and a fail found in the last read are both first
seen in cycle E + 2564, and fail is final when done is seen. In the ring domain only done is
synchronized, and fail is loaded as held data on the ring edge at which the synchronized done rises,
so both pads change on the same ring edge. When bist_en falls, done and fail are cleared and a run
in progress is dropped. A new rising edge starts a new run.

While BIST runs, the macros serve only their BIST ports. The combiner drops symbol events and
releases nothing, and soft_valid stays low. The fade log keeps running, and its writes are lost.
After a complete run all SRAMs hold zeros. You must pulse rx_reset after BIST before reception
resumes.

Output interface
~~~~~~~~~~~~~~~~

``output_if`` registers gain, soft, soft_valid and rx_lock on the divided clock core_div4 and
forwards that clock as out_clk. soft_valid is high for exactly one out_clk cycle per new soft
decision, found by a change of the combiner's toggle. The combiner holds each decision for at least
16 core cycles, more than the 4 that one out_clk period needs, so the crossing into the divided
domain is timed by STA without a synchronizer.

Clocks
------

.. list-table:: Clocks by mode
   :header-rows: 1
   :widths: 14 28 29 29

   * - Clock (SDC name)
     - Source
     - func and bist
     - shift
   * - core_clk
     - pad core_clk
     - 7.1428 ns, uncertainty 0.2 ns setup, 0.05 ns hold
     - 40 ns, same uncertainty
   * - adc_clk
     - pad adc_clk, asynchronous to core_clk
     - 10 ns, 0.3 ns setup, 0.05 ns hold
     - replaced by core_clk through a clock mux
   * - ring_clk
     - pad ring_clk, asynchronous to both
     - 50 ns, 0.3 ns setup, 0.05 ns hold
     - replaced by core_clk through a clock mux
   * - core_div4
     - divide-by-4 counter on core_clk, created on the output of its clock buffer u_div4_buf
     - 28.5712 ns
     - replaced by core_clk through a clock mux
   * - out_clk
     - generated on the out_clk port from core_div4
     - 28.5712 ns
     - 160 ns, where the mode defines it

The hand-off sheet gives no uncertainty for the ring clock, and it takes the larger of the two given
(0.3 ns setup). When test_mode is high, the clock muxes feed core_clk to the ADC, ring and divided
domains, and scan sees one clock. The out_clk pad is driven from the divider ahead of its mux, which
keeps out_clk at core_clk divided by four in functional and BIST modes. In scan shift out_clk follows
the divider's flops in their scan chain.

A clock gate (sg13g2_slgcp_1 with its scan enable on scan_en) sits in front of each register group
with a common enable: the CIC comb and FIR stages of each front end, each state row of the loop
engine, the BIST controller, the fade log record register and ring shadow groups.

Resets
------

rst_n is asserted asynchronously and released through one ``reset_sync`` per domain, which releases
at the second edge of its own clock after its input rises (the third if its first flop resolves
late). The ring bit rx_reset (CONTROL[0]) resets the core, ADC capture and output domains while the
ring domain keeps its state. It is asserted at the edge that ends the write frame. The divider has a
reset of its own from rst_n alone, so out_clk keeps running during rx_reset and stops only during
rst_n. While rst_n is low, out_clk is held low, and its first rising edge comes with the fourth
core_clk rising edge after rst_n rises (the fifth if the divider's synchronizer resolves late), or
with the second in test mode, where that synchronizer is bypassed.

.. list-table:: Reset domains
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - Domain
     - Source
     - Synchronizer and clock
     - Release after its source rises
     - Minimum length
   * - ring
     - rst_n
     - u_ring_reset_sync on ring_clk
     - 2 ring edges (100 ns)
     - 200 ns of rst_n
   * - core
     - rst_n and not rx_reset
     - u_core_reset_sync on core_clk
     - 2 core edges (14.3 ns)
     - as its source
   * - ADC capture
     - rst_n and not rx_reset
     - u_adc_reset_sync on adc_clk
     - 2 ADC edges (20 ns)
     - as its source
   * - output
     - rst_n and not rx_reset
     - u_div4_reset_sync on core_div4
     - 2 divided edges (57 ns)
     - as its source
   * - divider
     - rst_n
     - u_divider_reset_sync on core_clk
     - 2 core edges (14.3 ns)
     - 200 ns of rst_n

.. list-table:: Minimum length of each reset source
   :header-rows: 1
   :widths: 18 26 56

   * - Source
     - Minimum length
     - Reason
   * - rst_n low
     - 4 ring_clk periods (200 ns) with all clocks running
     - The slowest reset_sync (ring, two flops) and the ring handshake must clear. 200 ns is 28
       core and 20 ADC cycles.
   * - rx_reset set
     - 41 ring_clk periods (2.05 us)
     - It is set and cleared by two ring writes, so it lasts at least one whole frame and one gap
       edge.

The ring must see every core reset, which needs the core's ready flag low for at least 3 ring_clk
periods (150 ns). Both sources are longer.

.. list-table:: What each domain does while another is in reset
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - In reset
     - Ring domain
     - Core domain
     - ADC capture
     - Output domain
   * - core, ADC capture and output (rx_reset)
     - keeps its registers, holds transfers, answers core reads with valid = 0, clears the
       bist_done and bist_fail pads within 3 ring edges
     - in reset, not configured
     - write side in reset, samples dropped
     - in reset, gain 16, soft 0, soft_valid 0, rx_lock 0, out_clk running
   * - all (rst_n)
     - in reset, frames ignored, ring_dout 0
     - in reset
     - in reset
     - in reset, out_clk stopped
   * - ring only, for about 100 ns after rst_n rises
     - in reset
     - running with reset values, not configured, units held
     - running, samples unused
     - running, gain 16, soft_valid 0, rx_lock 0

While the core is in reset, the ring keeps accepting frames. A write updates the shadow only. A read
of a core register is answered with valid = 0 and is not queued. The ring drops its handshake
request, empties its read queue, marks all shadows dirty and sets CONFIG_DONE pending. A ring reset
does the same.

When the core's ready flag reaches the ring, the ring moves all 6 + N shadows across in address
order and then writes CONFIG_DONE, 7 + N transfers of 6 ring edges (12 at N = 5). config_loaded
rises 6 (7 + N) - 2 ring edges after the edge that ends the frame clearing rx_reset (70 at N = 5),
and one edge more after rst_n rises (71 at N = 5, about 3.55 us). The decimation counter, front ends, loop engine, AGC, combiner and fade log run only
while config_loaded = 1, so no front end runs on a reset frequency word. The core copies have the
same reset values as the shadows.

When test_mode is high, each reset_sync passes rst_n straight through and rx_reset is masked, so a
flop in a scan chain cannot reset the chains during shift. You must hold rst_n high during shift.

Modes
-----

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - bist_en
     - core_clk
   * - func
     - 0
     - 0
     - 0
     - 140 MHz
   * - shift
     - 1
     - free, so shift and capture are both timed
     - 0
     - 25 MHz
   * - bist
     - 0
     - 0
     - 1
     - 140 MHz

Floorplan
---------

The core is a rectangle with aspect 5:2, long side south, so that the 24 south pads keep the
inherited order. Its area is the cell area of the first synthesis with scan flops, plus the SRAM
area, divided by the starting utilization of 52%. The plan's unit estimates give a core of about
2,280 x 910 um. The pad ring adds about 370 um on each side (seal ring offset 70 um, bond pad 70 um,
pad 180 um, core ring and clearance 50 um), which gives a die of about 3,020 x 1,650 um. The bands
below are sized from their units' cell area at about 55% local density.

.. list-table:: Planned floorplan (core coordinates, origin south-west, N = 6)
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - y 790 to 910 um
     - SRAM row A, four 256x32 macros in R0, pins facing south, 60 um apart
   * - y 645 to 790 um
     - SRAM channel with read capture registers, combiner, BIST compare and SRAM write registers
   * - y 525 to 645 um
     - SRAM row B in MX, pins facing north into the channel, the 256x64 fade log and the 256x32
       macros after the fourth (two at N = 6, one at N = 5), 60 um apart
   * - y 360 to 525 um
     - loop engine in the middle, AGC and adc_capture toward the ADC pads, reg_ring toward the
       west ring pads, mbist and the fade logger below row B
   * - y 0 to 360 um
     - front ends in index order from west to east, about 380 um each, under the ADC bus

The 256x32 macro measures 416.64 x 118.78 um and the 256x64 macro 784.48 x 118.78 um, and the six
macros of N = 5 take 340,623 um2 (seven take 390,112 um2 at N = 6). Row A is 1,847 um long, and row
B 1,261 um at N = 5 (1,738 um at N = 6). All macro pins lie on
Metal2 along one long edge, and the channel between the rows takes both pin edges. Each read capture
register therefore sits within the channel height of its macro. Each macro has a 20 um halo, and
soft placement blockages fill the 60 um gaps so that routes reach the channel through them. No macro
is rotated, which keeps the Metal4 supply pins of the SRAMs vertical.

Note that the two rows hold at most seven 256x32 macros at a core width of 2,280 um. N = 8 needs a
wider core or another arrangement, which the first synthesis decides together with N.

The ADC sample bus is registered at the FIFO output and again at each pair of front ends, and no
stage spans more than about 700 um.

Sizes from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

N is set from the first synthesis to the value whose cell count comes nearest 32,000. At N = 6 the
synthesized chip has 81,717 cells, and at N = 5, the smallest size in the range, 71,305, so N = 5.
The chip then has five alignment SRAMs and the fade log, six SRAMs in all. The front ends (about
8,600 cells each) and the loop engine (about 13,700) are two to three times the plan's estimates, so
the chip is about 2.2 times the 32,000 cells of the hand-off sheet. The run records in ``runs/``
give the count by unit. The outline below follows from the synthesized area at 52% and is fixed at
RTL freeze.

.. list-table:: Planned and synthesized sizes
   :header-rows: 1

   * - Item
     - Planned
     - From the first synthesis (NUM_SUBCARRIERS = 5)
   * - NUM_SUBCARRIERS
     - 6
     - 5
   * - SRAMs
     - 7
     - 6 (five 256x32, one 256x64)
   * - Cells
     - about 32,000 (unit estimates 36,500)
     - 71,305, including about 4,800 buffers
   * - Cell area with scan flops
     - about 684,000 um2
     - 1,162,805 um2, with 340,623 um2 of SRAM
   * - Core
     - about 2,280 x 910 um
     - 2,688.5 x 1,073.5 um
   * - Die
     - about 3,020 x 1,650 um
     - 3,428.6 x 1,814.4 um

Row A then lies at y 952 to 1,071 and row B at y 688 to 807 in core coordinates, and the other bands
scale with the core height.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 66dc501, the last commit that changed ``rtl/``, and the outline above is
fixed with it: a die of 3,428.64 x 1,814.40 um and a core of 2,688.48 x 1,073.52 um whose south-west
corner lies at (370.08, 370.44) um in the die. The first whole pass placed and routed this outline
with no global-routing overflow and 56% utilization after the clock tree. The cell count stays about
2.2 times the hand-off sheet's 32,000 and within the sign-off size bar of 96,000 logic cells. A
smaller design would need a new outline, so no area reduction is made. Any later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Spare cells
~~~~~~~~~~~

A fix after tapeout is made in the metal layers alone, so spare cells are placed in the base layers
with the design. A small fix of this design changes a condition or a few bits of a register field:
an enable term, a comparison against a constant, a mux select or a register that holds a value one
cycle longer. One group of spare cells covers such a fix, and a larger one draws on neighbouring
groups.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - sg13g2_inv_2
     - 2
     - inversion of a term or an enable
   * - sg13g2_buf_4
     - 1
     - driving a rerouted net across the group's reach
   * - sg13g2_nand2_2, sg13g2_nor2_2
     - 2 each
     - gating a condition, the most common gates of the netlist
   * - sg13g2_a21oi_2, sg13g2_o21ai_1
     - 1 each
     - a term added to an existing condition in one cell
   * - sg13g2_xnor2_1
     - 1
     - a comparison bit
   * - sg13g2_mux2_1
     - 1
     - a select between two values
   * - sg13g2_sdfrbpq_1
     - 2
     - a register with reset, the netlist's own scan flop
   * - sg13g2_tielo
     - 4
     - holding the group's inputs, at most 8 each

Every input is tied low, but the flops' clock pins, which join the ungated core clock before the
tree is built, so that a fix needs no new clock branch. The flops hold their reset, since RESET_B is
tied low. They are scan flops outside the four chains, so a fix that uses one can link it into a
chain in metal, and the floorplan check counts them apart from the chained flops. The gates and tie
cells are dont_touch, so repair leaves them. The flops stay free, because a dont_touch flop stops
the tree builder (ODB-0370).

The groups are created after global placement, one at the centre of each cell of a grid of 14
columns by 7 rows over the core, and a group whose centre falls in an SRAM halo is moved just below
it. Every point of every row then lies within 220 um of a group in Manhattan distance, which keeps a
patch wire short against the 7.14 ns period. The floorplan check measures that distance on a 10 um
step along every row, and it fails over 220 um. The 98 groups hold 1,274 spare cells and 392 tie
cells.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 joins all six VDD and six VSS pads. TopMetal1 straps run
vertically and TopMetal2 straps horizontally over the whole core, with Metal1 follow-pins in the
rows. Metal5 straps run horizontally over each SRAM and cross its vertical Metal4 supply pins.

The front-end band draws the most current and lies farthest from the supply pads. It gets a denser
TopMetal1 pitch than the rest of the core. It gets Metal5 straps only where the ADC bus leaves
tracks free. A TopMetal2 line wider than 5 um keeps 5 um from any TopMetal2 line that runs beside it
for more than 50 um (rule TM2.bR), in the straps and the ring as well. Signals route on Metal1 to
Metal5.

The denser TopMetal1 straps of the front-end band end in the middle of a cell row, so that the end of
a strap never cuts a via stack on a follow-pin and stays on the 5 nm drawing grid.

Pad links
~~~~~~~~~

Each VDD and VSS pad joins the core ring through a link across the pad ring's clearance. A pad
carries its supply rails on TopMetal2 only, with the VSS rail nearest the core and the VDD rail
behind it. A VDD link therefore runs on TopMetal2 and reaches 38.5 um into its pad, and a VSS link
reaches 20 um. A VSS link crosses the outer VDD ring line on the other top metal. On the north side
it runs on TopMetal1, and on the east and west sides it starts on TopMetal2 and steps to TopMetal1
3 um past that line. TopVia2 arrays join the two layers where a link overlaps its own ring line or
pad rail.

A link spans its pad's 80 um less 7.5 um at each side, 65 um, so the links of two neighbouring pads
stay at least 15 um apart. TopMetal1 and TopMetal2 wider than 30 um need slits (rule Slt.c), so a
link is laid as parallel strips 5 um apart, in the smallest number that keeps each strip at most
25 um wide. A full link of 65 um becomes three strips of 18.3 um. The 5 um gap also meets the
TopMetal2 spacing for wide lines (rule TM2.bR).

The core straps run on into the outer ring line, so a link across the ring can meet the end of a
strap of the other supply, which shorts VDD to VSS. This happened in run signoff-full1 (see its run
record). A link therefore keeps 5 um across its width from every wire of the other supply on its
layer that reaches into it, and it is laid on the widest part of its width that stays clear. The
power grid stage stops if less than 10 um remain. The narrowed links come out 40 to 62 um wide.

The bond pad cell joins its own metal layers, so the grid puts no TopVia2 inside a bond pad, where
the kit does not allow one under the passivation opening (rule Pad.kR). The vias that the grid
generator places there are removed.

Fill
~~~~

The chip is delivered filled. The rows are filled with plain filler cells (sg13g2_fill_8 down to
sg13g2_fill_1). Decap cells are not used, because they break the Metal1 spacing rule M1.b. After the
GDS is streamed with the seal ring, the flow's own fill draws Activ, GatPoly and Metal1 to Metal5,
and the kit's filler draws TopMetal1 and TopMetal2. The kit's own Activ fill does not finish in
reasonable time on a die of this size.

.. list-table:: Fill rules
   :header-rows: 1
   :widths: 16 34 28 22

   * - Layer
     - Drawn as
     - Kept out of
     - Density to meet
   * - Activ
     - 4 x 4 um squares on a 5 um pitch, in two of every five 50 um fields
     - every cell, pad and macro outline grown by 1.5 um, and 2 um inside the seal ring
     - 35% to 55% globally (AFil.g, AFil.g1), 25% to 65% in every 800 um window (AFil.g2,
       AFil.g3)
   * - GatPoly
     - 5 x 1.4 um strips on a 5.8 x 2.2 um pitch, in the other fields, 1.1 um clear of Activ fill
     - as Activ
     - at least 15% globally (GFil.g)
   * - Metal2, Metal3
     - dense tiles of 2 x 2, 1 x 5, 5 x 1, 1 x 2, 2 x 1 and 1 x 1 um, largest first, 0.45 um
       apart and 0.45 um from drawn metal
     - SRAM, pad and bond pad outlines grown by 1 um, 1 um around transistor gates (TRANS), areas
       marked NoMetFiller, and 3 um inside the seal ring
     - 35% to 60% globally (Mn.j, Mn.k), 25% to 75% in every 800 um window (MFil.h, MFil.k)
   * - Metal1, Metal4, Metal5
     - sparse squares of 2 x 2 um and 1 x 1 um, 1 um apart and 0.5 um from drawn metal
     - as Metal2
     - as Metal2
   * - TopMetal1, TopMetal2
     - the kit's filler
     - the kit's filler rules
     - 25% to 70% globally (TM1.c, TM1.d, TM2.c, TM2.d)

The cell outlines stand in for the devices inside them, so the front-end fill reads no device layer,
and the 1.5 um margin is the kit's largest front-end spacing. The cells bring about 31% Activ and
11% GatPoly, against global minimums of 35% and 15%. Fill of one layer must keep 1.1 um from the
other, so the two cannot share a field. A field at column c and row r takes Activ when (c + 2r)
modulo 5 is 0 or 1, and GatPoly otherwise. An even split left GatPoly at exactly 15.0%, which is why
Activ takes only two fields in five.

Metal fill tiles are placed in each free polygon from that polygon's own origin. Each tile sits in
the middle of a footprint one tile spacing larger, so that neighbours keep exactly that spacing. The
kit's filler sets its tiles on one fixed grid, which in run signoff-full1 left Metal2 under its
global minimum and Metal2 to Metal5 under the window minimum in a few windows. Metal2 and Metal3
are therefore filled densely, at 0.45 um against the kit's minimum spacing of 0.42 um. A dense fill
took Metal4 over its 60% global maximum, and the three other layers are dense enough already, so
they take sparse squares.

A tile placed from its polygon's origin can fall between grid points. Every tile, of the front-end
and the metal fill alike, is snapped to the 5 nm drawing grid, and any metal tile that then breaks a
spacing or width rule is dropped. Off-grid GatPoly fill gave 93,386 markers in run signoff-full1.
The densities reached are given in the record of run backfix-1, and the sign-off DRC runs the kit's
density deck on the filled GDS.

Antenna protection
~~~~~~~~~~~~~~~~~~

The router judges antenna ratios by the LEF views. An SRAM view gives each input's metal on Metal2
only, while the SRAM's own Metal3 lines already bring some input gates to a ratio of about 185
against the limit of 200. The kit's stricter antenna deck, which counts a diffusion as protection
only where it joins the net on the layer being judged or below, found six such SRAM input gates over
200 (up to 257.5) in the layout of release 1.1, though the router found no violation on their nets. The flow therefore puts an sg13g2_antennanp beside every
SRAM input that logic drives, just outside the halo, before global routing. Inputs tied to a tie
cell have short nets and get none, and neither do the gates that SRAM outputs drive, where the
stricter deck found no gate over the limit. The router's own repair then handles the other nets.
Because the router's check reads some long nets up to 2% below the stricter deck and repairs only
where its own check fails, each routing of the ECO stage ends with a pass that puts a diode beside
every logic gate that the router reads over 90% of the limit of 200, and routes those diodes.
The stricter deck runs as a project check on the final GDS and fails on any gate over 200.

Supply limits
~~~~~~~~~~~~~

The hand-off sheet states the supply targets at 1.25 times peak power. Static IR drop and current
density are linear in current, and the targets become limits at the simulated power itself.

.. list-table:: Supply limits
   :header-rows: 1

   * - Target
     - At 1.25 times the power
     - Limit at the simulated power
   * - Static IR drop, per rail
     - 2%
     - 1.6%
   * - Supply EM, each wire, via and pad connection of both rails
     - 60% of the LEF DC limit
     - 48% of the LEF DC limit

The peak workload is the larger of two runs: all subcarriers locked under fast fading with all SRAMs
cycling, and BIST over all SRAMs at once. At about 33 pJ per SRAM access, the BIST run is expected
to draw more in total. The front ends, however, switch fully only in the functional run, so the
larger total alone does not bound the current in the front-end straps.

The sign-off rule is therefore that EM and IR are both checked for both workloads, the functional
peak and BIST. Each workload's currents are scaled to 1.25 times the peak power, the larger of the
two, and judged against the targets (2% drop, 60% of the DC limit). Sign-off passes only if both
rails pass for both workloads. The project's own figures show that BIST is the peak: on the database
of run backfix-1 the BIST run draws 91.7 mW and the functional run 68.8 mW, pads left out (see the
Ibisbill-SIMRX own checks, section BIST activity for power).

Clock tree
----------

core_clk enters at the middle of the north side. A buffer beside the pad drives the root, which runs
straight south to a trunk buffer at the core's centre, from which first-level trunks feed the
regions. The root and first-level trunk
nets use a non-default rule of twice minimum width and spacing (see `Trunk rule`_).

The SRAM clock pins (A_CLK and A_BIST_CLK) are taken off the macro tree and joined to the register
tree about 0.7 ns ahead of the registers beside each macro (see `SRAM clock taps`_).

The ADC, ring and divided clocks have trees of their own behind their clock muxes.

.. list-table:: Clock tree rules
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - Trunk
     - a sg13g2_buf_16 beside the core_clk pad and one at the core centre, root and first-level
       nets at twice minimum width and spacing on every routing layer, each pin segment tapering
       to default width
   * - Leaves
     - clusters of at most 8 sinks (the kit's fanout limit holds on clock nets too) within 60 um,
       clock gates as well as registers, buffers sg13g2_buf_4 and sg13g2_buf_8 at most 120 um
       apart
   * - Divided clock
     - the tree builder moves u_div4_buf to the root of the core_div4 tree, so a sg13g2_buf_8
       beside the divider register drives it
   * - Tree pin slew
     - 150 ps at the typical corner, at register clock pins and at every other judged tree pin (see
       `Tree pin slew`_). Before the branches are balanced, each driver whose loads on a clock net
       exceed 0.13 ns at the slow corner (placement estimate) is repaired: a buffer is upsized, up
       to sg13g2_buf_16, a pad, clock gate or mux gets a sg13g2_buf_8 beside it that takes its
       loads, and a sg13g2_buf_16 has its loads split at their widest gap behind two new buffers,
       a lone far load behind a buffer halfway along its wire. The tree stage repeats this once
       the SRAM taps are in. The ECO repeats it in rounds on the extracted wires at 0.17 ns, since
       a leaf whose wire sets its slew runs only about 1.2 times slower at the slow corner than at
       typical, and a session after the ECO judges the wires that the ECO's own routing left, in
       up to two passes of repair, routing and extraction. The data pins behind a split made
       after routing get hold repaired to 0.15 ns, because their new clock wires are timed
       unrouted.
   * - Gated branches
     - the head of the ungated register tree is delayed by a buffer chain to the mean arrival of
       the gated registers, each buffer placed halfway between the head and its present driver, so
       that no link of the chain is only two abutting pin tapers
   * - SRAM clocks
     - each SRAM's A_CLK and A_BIST_CLK hang on a buffer fed from the tree net whose estimated
       arrival comes nearest 0.7 ns before the mean of the registers within 100 um of its pin edge

The divided clock core_div4 reaches its registers later than core_clk reaches the registers that
feed them, by the divider, the clock mux and a tree of its own. The flow gives each hold endpoint
of core_div4 its own delay cells (sg13g2_dlygate4sd3_1) right ahead of the pin until hold is met at
the slow corner, where a two-corner session gives exact figures. The fast corner needs less, since
the extra latency and the delay cells both shrink there. Paths that only scan shift times, such as
the ADC FIFO pointers into their synchronizers, get hold repair in a stage of their own with the
shift constraints. That stage also gives every delay cell whose net spreads over 400 um a
sg13g2_buf_8 after it and repairs hold again, because hold repair puts delay cells at the head of
the scan enable trunk, and a delay cell's 300 fF limit is passed once such a net is routed. After routing, a second ECO session reads the shift constraints alone and delays
the paths from the scan ports and into the scan data pins that miss hold there. Functional mode
times neither, so these cells cannot reach a functional path. Ahead of that repair, the same session
puts a buffer after every driver that passes its capacitance limit in shift, delay cells included,
because the scan enable tree is constant in functional mode and the functional ECO never sees its
load.

Tree pin slew
~~~~~~~~~~~~~

Every pin of every clock tree has a slew figure for its kind, which it must meet at the typical
corner (typ_1p20V_25C) in every mode. The sign-off command judges the register clock pins alone. The
project's own clock-slew check judges every tree pin against the table below, in func, shift and
bist (Ibisbill-SIMRX physical and timing checks, section Clock tree slew). It reads the slow and
fast corners too, but reports them only.

.. list-table:: Slew figures by kind of tree pin
   :header-rows: 1
   :widths: 30 14 56

   * - Kind of tree pin
     - Typical
     - Reason
   * - Register clock (flop CLK, latch GATE_N)
     - 150 ps
     - the sign-off target for clock pins
   * - SRAM clock (A_CLK, A_BIST_CLK)
     - 150 ps
     - the SRAMs hang on the register tree and are held like its registers
   * - Clock gate input (CLK)
     - 150 ps
     - the gate's latch and output stage switch on this edge, and a slow one spreads the insertion
       delay of the whole gated branch over corners
   * - Buffer or inverter input
     - 300 ps
     - a slow edge inside the tree adds delay that varies with corner and supply noise, but the
       buffer restores the edge for every pin below it, and timing includes its delay at every
       corner. The tree stage builds these inputs to 150 ps with the other tree pins. The routed
       repairs split slow leaves behind new buffers whose input wires are judged only once routed,
       and these inputs reached 0.27 ns in a trial of the flow, so the figure allows for them.
   * - Clock mux data input (A0, A1)
     - 150 ps
     - each input carries a clock in the mode that selects it, so both are judged in every mode
   * - Input of u_div4_buf, on whose output core_div4 is created
     - 150 ps
     - it sets the edge of the divided clock at its source
   * - Input of the out_clk pad (c2p)
     - 150 ps
     - it sets the edge of the forwarded clock, as a buffer input does
   * - Pad and bond pad pins on a clock port's net
     - not judged
     - the SDC's assumed driver sets the slew at a clock input port, and the 10 pF board load sets
       it at out_clk
   * - Input pad output (p2c)
     - not judged
     - the pad drives the root wire, and the first buffer or mux input on that wire is judged
   * - Output of a tree cell
     - not judged
     - a driver's slew is taken on its lumped load, and every input that it drives is judged
   * - Antenna diode on a tree net
     - not judged
     - the diode has no timing arc, and the other inputs on its net are judged

Trunk rule
~~~~~~~~~~

The hand-off sheet asks for the root and first-level clock trunks at least twice minimum width. The
root runs from the core_clk pad through a sg13g2_buf_16 beside it to the trunk buffer (sg13g2_buf_16)
at the core centre, about 590 um straight south. The first level runs from the trunk buffer to the heads of the clock gate
tree and the register tree, through the balance buffers where the tree stage adds them, and it ends
with the net on which the tree first branches. These nets carry the rule clock_trunk, which doubles
the default width and spacing on every routing layer. On Metal3 to Metal5, where clock nets route,
a trunk is therefore 0.40 um wide and keeps 0.42 um from its neighbours. The flow creates this rule
itself and assigns it after the tree is built, because the tree builder's own rule doubles the
spacing only and upsets the later timing repair (ODB-0445).

The router tapers a net with a non-default rule to default width within three track pitches of each
cell pin, so that the pin can be reached without the rule's spacing. These pin-access tapers lie on
Metal2 and Metal3, at the pins of the core_clk pad, the trunk buffer and the buffers that the trunk
nets join, and run 1.3 to 2.1 um. The router has no setting that turns them off. After the detailed
route and antenna repair of each ECO session, the flow therefore lays a path with the trunk rule
over each taper, starting at the taper's own wire point, and the same shape again as a rectangle on
the net's wire. The router and its checker read the ruled path at default width but the rectangle at
its real width, so any later route of that session or of a later one keeps the layer's spacing from
the widened taper. The router's checker then reads the written database in a session of its own and
must find no marker within 5 um of each taper. A net without a rule that a marker names is routed
again beside the widened taper, and a notch that a marker finds within one trunk net is filled with
the net's metal. Where the same marker comes back in the next round, as when the router puts the
neighbour's via landing back at its cell pin, the widened segments of that taper within 0.25 um of
the marker are left at the router's width, and the trunk is routed again and widened again without
them; the later ECO sessions leave the same segments. The flow stops on any marker left after four
rounds. A segment of at most 1 um counts as a via landing, and every longer segment of a trunk net
must be at twice minimum width or lie under a segment of the same net that is. The one exception is
a taper of at most 5 um that ends within 5 um of the core_clk pad's pin: the pad's own Metal2 lies
beside that pin, so the taper keeps the router's width as the pad's pin access.

A trunk that an ECO reads back into the router with its wide rule loses the tapers of its pin
segments, and its repair in place can leave wire pieces out next to the pins without any router
marker. Run signoff-full1 found three trunk nets open in this way. Every net with a non-default
rule is therefore routed afresh together with the nets that an ECO touches. After each detailed
route the flow counts the wire pieces that join each such net's pins, routes a broken net again up
to twice, and stops if one stays open.

SRAM clock taps
~~~~~~~~~~~~~~~

Each SRAM's A_CLK and A_BIST_CLK are taken off the core clock before the tree is built and joined to
it afterwards, so that the macro's clock arrives 0.7 ns before the mean clock arrival of the
registers around it. The lead is derived in `SRAM timing`_. It turns the hold deficit of about
0.6 ns at the SRAM inputs into a small surplus, and the write path keeps about 5 ns of setup.

The registers that set the target are those placed within 100 um of the macro's pin edge and no
more than 20 um beyond its ends, which covers the write and capture registers in the channel. For
each buffered net of the core clock tree, the flow estimates the arrival that a new buffer fed from
that net would give at the macro's clock pins. The estimate is the arrival at the net's driver, plus
0.15 ns for the buffer and 0.2 ps for each micron of wire from the driver. The net whose estimate
comes nearest the target is taken, among the nets with room for one more load under the fanout
limit of 8, with the nearer net winning a tie. Both clock pins then hang on a new sg13g2_buf_8,
placed in the channel 25 um outside the pin edge, just beyond the 20 um halo. After placement each
tap is chosen again twice, with the target corrected by the error of its own estimate.

The tree stage reports the lead of each SRAM. Run flow-2 built leads of 0.66 to 0.78 ns.

Reset constraints
~~~~~~~~~~~~~~~~~

rst_n is asserted asynchronously and released through one ``reset_sync`` per domain (see
`Resets`_). Outside test mode its only loads are the two flops of each of the five synchronizers
(divider, ring, core, ADC and divided clock), and the constraints treat it as an asynchronous input
of those pins alone:

* Its input delay is 0 ns, because the board's reset has no relation to any clock.
* Its path from the pin to each synchronizer flop's RESET_B is bounded by one core_clk period
  (7.1428 ns), ignoring clock latency. Every synchronizer then sees a release within the core cycle
  from which the reset timing in `Resets`_ counts, such as out_clk's first edge on the fourth or
  fifth core_clk edge after rst_n rises.
* Hold and removal at these pins are not checked. The two stages of each synchronizer take a release
  at any phase of their clock, and the sign-off crossing check confirms that rst_n reaches only these
  synchronizers.
* Each synchronizer's release path, from its second flop into the flops of its domain, stays timed
  for recovery and removal in the functional and BIST modes.

In scan shift rst_n is constant. Every ``reset_sync`` passes rst_n straight through while test_mode is
high, so a release then would reach every flop of the chip at once, with no synchronizer between. The
scan procedure therefore holds rst_n high from before test_mode rises until after it falls, through
every shift and capture cycle. To reset the chip during a test, you stop core_clk, pulse rst_n, and
start core_clk again. The shift constraints set rst_n to 1 by case analysis, so no reset path is
timed in shift. This replaces an earlier delay-cell repair of removal in shift, whose cells on rst_n
ate into the functional bound.

Main sizes and margins
----------------------

SRAM timing
~~~~~~~~~~~

At the slow corner the SRAMs give read data 5.13 to 5.26 ns after their clock, against a period of
7.1428 ns, and need up to 0.85 ns of setup and 0.83 to 0.91 ns of hold on their inputs. At the fast
corner the hold is about 0.35 ns. A register's clock-to-output is about 0.3 ns, and an SRAM clocked
with its neighbours would fail hold on over 300 pins per side.

Each SRAM's clocks are therefore tapped about 0.7 ns earlier than the registers around it. Each SRAM
output is captured by a register beside the macro's pin edge before any logic or long wire, and the
combiner and the BIST compare work only from those capture registers. The capture register loads in
the cycle after a read, and read data reach logic two cycles after the read request.

.. list-table:: SRAM margins at the slow corner
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - Read, SRAM pin to capture register
     - 7.14 ns + 0.7 ns early clock - 5.3 ns access - 0.2 ns uncertainty - setup, about 2.2 ns
       for the wire from the pin edge
   * - Write, register to SRAM input
     - 7.14 ns - 0.7 ns - 0.85 ns setup - 0.2 ns uncertainty, about 5.4 ns for clock-to-output
       and wire, which leaves about 5 ns of slack
   * - Hold, register to SRAM input
     - the deficit of about 0.6 ns becomes a surplus of about 0.1 ns before uncertainty, and hold
       repair covers the rest

Hold repair near the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The early SRAM clock leaves the inputs of each SRAM about 0.1 ns of hold surplus before the 0.05 ns
hold uncertainty. What remains is repaired with the rest of the design by the two-corner hold repair
after the tree is built, after global routing and in the ECO on extracted wires, each with a margin
of 0.05 ns. It places buffers and the delay cells sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1 and
sg13g2_dlygate4sd3_1, which are barred in synthesis and serve only hold repair. The SRAM inputs get
no repair of their own.

The delay cells are counted by region on the ECO database. In run flow-2 it held 233 cells of
sg13g2_dlygate4sd3_1 within 60 um of an SRAM, 1,486 in the front-end band and 766 elsewhere.
Without the early clock, over 300 pins per side of every SRAM would need hold cells at its crowded
pin edge.

Port budgets
~~~~~~~~~~~~

The forwarded outputs are launched by core_div4 registers on the rising edge that also launches
out_clk, and the external part samples them on the next rising edge of out_clk. Against the 13 ns
output delay that leaves about 15.5 ns, of which about 14 ns is spare. The output pads' rise and
fall delays differ by up to 0.35 ns at the fast corner and more at the slow one after derating,
which a register's clock-to-output does not cover at 0 ns minimum output delay. About 0.7 ns of hold
repair is budgeted ahead of each forwarded data pad from the spare setup. out_clk and its data use
the same pad cell (sg13g2_IOPadOut16mA) so that their pad delays track.

ring_frame and ring_din have 24 ns of input delay in a 50 ns period, which leaves about 25 ns of
setup spare. At 0 ns minimum input delay they need added delay equal to the ring clock's tree
latency plus 0.1 ns, taken from that spare setup.

The full budget of each port is given in the Ibisbill-SIMRX interface specification, section Ports.

Throughput and occupancy
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Rates at 140 MHz
   :header-rows: 1

   * - Item
     - Figure
   * - Accepted samples
     - 100 MSps, 71% of core cycles
   * - Decimated samples per subcarrier
     - 4 MSps, one per 35 core cycles on average, never closer than 33
   * - Loop engine input at N = 8
     - 8 samples per 35 cycles plus rare second interpolants, 23%
   * - Soft decisions
     - 2 Mb/s at any N, one per about 70 core cycles
   * - Ring read of a core register
     - 40 frame edges and at least 16 gap edges, 2.8 us

Design for test
---------------

Four scan chains of balanced length are stitched by location. No chain ends on the first stage of a
synchronizer, and a lockup latch is placed wherever a chain passes from one clock tree branch to
another between domains. Each chain starts on a flop of the ungated core clock, because its first
flop is the register of its scan_in port, and the port's budget holds only while that register's
clock latency stays near the register tree's mean. scan_in[3:0] drive nothing in the RTL and
scan_out[3:0] are driven low. The flow stitches the chains and drives each scan_out through an AND
with test_mode, which keeps the scan outputs low outside test mode. Shift runs at 25 MHz on the
core_clk pad with test_mode high.

All clock gates take scan_en on their test enable, and all flops shift with scan_en high. The clock
muxes make all domains run on core_clk in test mode, and the reset synchronizers pass rst_n through,
as described in `Resets`_.

BIST is the test of the SRAMs (see `Memory BIST`_). The SRAM BIST ports are driven only by
``mbist``.

Verification plan
-----------------

The specification and a Python reference model come before the RTL. The reference model gives
bit-exact vectors of the front ends, the loop engine and the combiner, and it runs the loop step
responses. The self-checking testbench of ``simrx_top`` is written from this specification and the
interface specification by an engineer other than the RTL's author. It checks the soft decisions
against the transmitted bit stream and against the model's vectors. The cases of clean
subcarriers that go off (reference_fade and search_fade) are judged against the transmitted bits
alone, so that a symbol added or dropped shows even where the model drops it too. From lock on,
every decision must be the bit at one fixed offset with no error, and only a turn of the whole
stream when a new reference starts is accepted. The workload run prints ``FIGURE soft_kbps N``,
the soft decisions per millisecond of simulated time over the locked part of the run, and the goal
is 1,990 in every run that prints it. The workload run also gives the activity for power.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it checks
   * - test=workload
     - all subcarriers locked under fast fading with every SRAM cycling, soft_kbps, the decided bits
       in order, soft values against the model, no subcarrier losing its lock or alignment, fade log
       records read over the ring, power activity
   * - test=subset
     - four of the five subcarriers enabled through CONTROL, the disabled one 6 dB stronger than
       the others, soft_kbps, the decided bits, no enabled subcarrier losing its lock or alignment
       in its fades, and the lock mask in the fade log; then case
       search_fade, in which the reference of two clean subcarriers goes off just before the
       other's periodic search, and every decision must be the transmitted bit at one offset
       across the takeover; then case search_queue, five clean subcarriers restarted by
       rx_reset with the lock-on level out of reach until LOCK_LEVELS is written back mid-stream,
       so that all lock within about one symbol and the four alignment searches run back to
       back, every decision from rx_lock on judged against the transmitted bits
   * - test=ppm
     - a 100 ppm transmit symbol-rate offset, subcarrier delays of several symbols, two groups of
       subcarriers locked in opposite Costas phases, second interpolants that fall together, the
       decided bits in order, no subcarrier losing its lock or alignment; then case ppm_fast at
       +1000 ppm, in which all five subcarriers need a second interpolant in one decimated period,
       with STATUS read every 20 us so that a lost interpolant shows as a dropped lock or
       alignment, and one weighted sum past 2^17 whose decision must sit at the limit; then cases
       lock_edge_0 to lock_edge_5, six lock-ins of subcarrier 3 alone restarted by rx_reset, at
       +1000, +990, -1000 and -990 ppm and several data delays, every decision from rx_lock on
       judged against the transmitted bits; then
       case pilot, subcarrier 1 alone restarted by rx_reset with a carrier component at its own
       frequency that gives its strobes two unequal levels, every decision from rx_lock on judged
       against the transmitted bits
   * - test=relock
     - three subcarriers, one of which fades out and relocks, then is switched off through
       CONTROL for 320 symbols and realigns by 319 symbols onto words still in its SRAM, with no
       wrong decision around either event; then case reference_fade, in which one of five clean
       subcarriers starts with its strobes on the symbol transitions, is swapped onto the centres
       before it locks, goes off for 150 us and takes over from the reference just after its
       return, and every decision must be the transmitted bit at one offset; then case takeover,
       five clean subcarriers at -10.1 ppm restarted by rx_reset, in which subcarrier 0 is off
       for 200 us and takes over when the reference goes off about 50 us after its alignment,
       every decision from rx_lock on judged against the transmitted bits; then case fade_hold,
       subcarrier 3 alone restarted by rx_reset and without signal for 1.5 ms, with rx_lock
       within 250 us of the start and of the return and every decision before the fade and after
       the return judged against the transmitted bits. Its frequency correction in SC_STATUS_3,
       read 20 us before the fade and again 20 us before the return with rx_lock low, must not
       move by more than one unit of the field (256 NCO steps), where a correction that took the
       noise would move by about three.
   * - test=agc_steady
     - a steady sine at 80% of full scale, no over-range sample once settled, the gain held
   * - test=agc_surge
     - an intensity surge of four times, the gain stepped down within the attack time
   * - test=bist
     - BIST over all SRAMs at once from the pads, done and fail at the ring-domain pads, reception
       after rx_reset
   * - test=ring
     - every register, fade log reads, frames of wrong length, writes to read-only registers, reads
       while the core is in reset, the SC_STATUS addresses of absent subcarriers answered at the
       frame's end
   * - test=resets (two seeds)
     - rst_n and rx_reset alone in mid-traffic and at their minimum lengths, together from a random
       start state, an access in the first cycle after each reset ends; then rx_reset while the
       core is still locked on that stream, ahead of case reset_lock, subcarrier 2 alone, whose
       rx_lock must rise within 20 samples of the model's
   * - test=resets_transfer
     - rx_reset and rst_n in each cycle of a ring transfer, every subcarrier locking at its
       programmed frequency
   * - test=test_mode
     - the test clock muxes, the reset bypass and the rx_reset mask

In the first case of test=workload, test=subset and test=ppm, the testbench reads STATUS every
1,000 samples (10 us) from the time every enabled subcarrier is locked and aligned to the end of the
stream, and every enabled subcarrier must stay locked and aligned. The model unlocks none of them
after its lock_index (a subcarrier that it unlocks would be left out of the check). Its lock metric
stays at 146 or more there, and the RTL's at 136 or more, against the lock-off level of 96. A
subcarrier that unlocks in a fade has therefore lost SNR that the model keeps, for example to a
neighbour that its front end does not reject as the frequency plan states. In test=subset the
disabled subcarrier 1 lies 6 dB above its neighbours.

rx_reset returns every core register to its reset value, so a stream received after it is
processed as the model processes it from reset, whatever the core received before. Case reset_lock
checks this by the time of rx_lock, which moves with any state left in the front end or the loop
engine. The front ends take 12 to 14 idle samples ahead of line 0, as the clock phases at the
restart fall, and one sample more or less moves this lock-in by microseconds, so ``run.txt`` gives
the model's rx_lock for every count from 11 to 15 and the nearest one is taken. In 40 bench seeds the
RTL's rx_lock came 5 to 8 samples after the model's, which is the delay of the rx_lock register and of
the bench's sampling on adc_clk, and the limit is 20 samples.

Two more runs of the same testbench sit outside the sign-off bench, whose runs must stay short
because they are repeated at gate level and for mutants. ``make long-fades`` (also a step of
``make ci``) runs them on the RTL with ``scripts/long_fade_sim.sh``:

.. list-table:: Long-fade runs
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it checks
   * - test=long_fade_one
     - subcarrier 3 alone at 60 codes, +177 Hz and +983 ppm with 1 code of noise, restarted by
       rx_reset; its signal goes off for 30 ms from 248.4 us, and the ADC source plays noise alone
       for the span. rx_lock must rise within 250 us of the start, fall in the fade and rise again
       within 250 us of the return, and every decision before the fade and from the new rx_lock on
       must be the transmitted bit at one offset
   * - test=long_fade_all
     - all five subcarriers with that signal, random data delays of up to 12 symbols and carrier
       offsets within 1 kHz at +21.6 ppm, all off for 20 ms from 225.9 us, judged in the same way,
       and every subcarrier locked and aligned again before the stream ends

``scripts/event_compare.sh`` builds the testbench under a wrapper (``tests/events/simrx_event_tb.sv``)
that logs every sample the front ends accept, every decimated sample, symbol event and NCO update
of the loop engine, and the engine's settings, in test=workload, test=ppm and test=subset.
``tests/compare_events.py`` then runs the model's loop engine on the RTL's own decimated samples and
settings and requires every symbol event (soft value, weight, hard decision, lock flag) and every NCO
update to agree, and runs the model's front ends on the RTL's accepted samples and NCO updates and
requires every decimated sample to agree. The model run as the case generator runs it is not
required to agree, for reasons of the testbench and the model's timing, not of the loop rules: the
front ends take 349 (554 in subset) samples before line 0 of signal.hex, the model applies a new
frequency correction on the same sample as the phase step where the NCO takes it one sample later in
most updates, the model delays a second interpolant's update by 15 samples where the RTL takes 8 to
11, and the RTL applies a gain change 1 to 2 samples earlier than the model's gain delay. This is why
the bench compares soft values with the model only within a tolerance.

The RTL carries assertions that no two front ends deliver in one cycle, that a subcarrier has at
most two interpolants in the pipeline, that a midpoint's write-back agrees with the strobe set
pending when its sample arrived, that no pending entry is lost, and that a new sample never arrives
for a subcarrier that is pending or busy.

The installed sign-off command runs all of its checks, at all corners and modes. The project's own
scripts cover only what it does not measure:

* scan shift through all four chains on the final netlist, with patterns of all ones and all zeros,
* BIST on the final netlist, with a faulty SRAM model that fails in the last word read,
* a four-state Icarus run in which no control output is unknown after reset,
* supply EM from the sign-off current files, and IR and EM for the BIST workload as well as the
  functional one,
* clock trunk width, clock-path slew where the SDC limits it, and TopMetal2 spacing,
* the carrier loop latency measured in operation,
* the pinout against the previous part's order, utilization and the floorplan rules.

No result of these runs is stated here. Each figure will be given with the run that produced it.
