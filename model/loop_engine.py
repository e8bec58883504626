# Shared carrier and timing loop engine

from .front_end import saturate, wrap

ONE = 1 << 16
EMA_SHIFT = 5
AMPLITUDE_FLOOR = 16
TIMING_LIMIT = 24576
# Largest detector input that an integrator takes, 1.5 times the normalized amplitude
INPUT_LIMIT = 383
# Level of the average of |In| - |In_mid| that lock-on needs
TIMING_LOCK = 32
# Extra integral shift of the timing loop until lock
ACQUIRE_SHIFT = 2
# Level at or below which an unlocked subcarrier swaps its strobes and midpoints
HANG_LEVEL = -32
AMPLITUDE_RESET = 8192
DEVIATION_RESET = 8192
# Average (shift 7) of the normalized envelope's distance from 256 at strobes, and the level at or
# above which it shows no steady envelope
ENVELOPE_SHIFT = 7
ENVELOPE_RESET = 128 << ENVELOPE_SHIFT
QUIET_LEVEL = 80
# Level of the sum of the magnitudes of the lock metric and the rotated lock metric below which
# the carrier shows no coherence
COHERENCE_LEVEL = 128

RECIPROCAL = [int(65536 / (129 + 2 * j) + 0.5) for j in range(64)]


def weight_entry(i):
    if i == 0:
        return 255
    deviation = 8 * i + 4
    return min(255, int(16384 / (deviation * deviation) + 0.5))


WEIGHT_TABLE = [weight_entry(i) for i in range(32)]

# Core cycles from the delivering sample's acceptance to the symbol event of a new and of a second entry
FIRST_EVENT_CYCLES = 10
SECOND_EVENT_CYCLES = 20

# Accepted samples from the delivering sample to the one whose NCO increment takes the update
FIRST_UPDATE_DELAY = 8
SECOND_UPDATE_DELAY = 15


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def weight_of(deviation_acc):
    return WEIGHT_TABLE[min(deviation_acc >> EMA_SHIFT, 255) >> 3]


def normalize(value, amplitude_acc, enabled=True):
    if not enabled:
        return clamp(value, -512, 511)
    amplitude = max(amplitude_acc >> EMA_SHIFT, AMPLITUDE_FLOOR)
    exponent = amplitude.bit_length() - 1
    mantissa = ((amplitude << (11 - exponent)) >> 5) & 63
    product = value * RECIPROCAL[mantissa]
    return clamp(((product >> exponent) + 1) >> 1, -512, 511)


def large(value):
    return value > INPUT_LIMIT or value < -INPUT_LIMIT


def magnitude(i, q):
    a = abs(i)
    b = abs(q)
    if a < b:
        a, b = b, a
    return a + (b >> 1)


class Subcarrier:
    def __init__(self):
        self.prev_i = 0
        self.prev_q = 0
        self.cur_i = 0
        self.cur_q = 0
        self.mu = 0
        self.timing_integrator = 0
        self.carrier_integrator = 0
        self.amplitude = AMPLITUDE_RESET
        self.deviation = DEVIATION_RESET
        self.envelope = ENVELOPE_RESET
        self.rotated_metric = 0
        self.lock_metric = 0
        self.timing_metric = 0
        self.locked = False
        self.strobe_next = True
        self.mid_i = 0
        self.strobe_i = 0
        self.second_entries = []


class LoopEngine:
    def __init__(self, count, carrier_kp=8, carrier_ki=4, timing_kp=7, timing_ki=15,
                 lock_on=160, lock_off=96, normalize_amplitude=True):
        self.carrier_kp = carrier_kp
        self.carrier_ki = carrier_ki
        self.timing_kp = timing_kp
        self.timing_ki = timing_ki
        self.lock_on = lock_on
        self.lock_off = lock_off
        self.normalize_amplitude = normalize_amplitude
        self.state = [Subcarrier() for _ in range(count)]

    def sample(self, index, sample_index, value_i, value_q):
        """Take one decimated sample; return NCO updates and symbol events."""
        st = self.state[index]
        st.prev_i = st.cur_i
        st.prev_q = st.cur_q
        st.cur_i = value_i
        st.cur_q = value_q
        updates = []
        symbols = []

        # skip the sample when the next interpolant lies beyond it
        if st.mu >= ONE:
            st.mu -= ONE
            return updates, symbols

        mu_next = self.interpolant(st, st.mu, sample_index, False, updates, symbols)

        # a second entry follows once the first has written back
        if mu_next < ONE:
            st.second_entries.append(sample_index)
            st.mu = mu_next
            mu_next = self.interpolant(st, st.mu, sample_index, True, updates, symbols)
        st.mu = mu_next - ONE
        return updates, symbols

    def interpolant(self, st, mu, sample_index, second, updates, symbols):
        fraction = mu & 0xFFFF
        value_i = st.prev_i + ((fraction * (st.cur_i - st.prev_i)) >> 16)
        value_q = st.prev_q + ((fraction * (st.cur_q - st.prev_q)) >> 16)

        # scale by the reciprocal of the amplitude so that both detectors see unit amplitude
        norm_i = normalize(value_i, st.amplitude, self.normalize_amplitude)
        norm_q = normalize(value_q, st.amplitude, self.normalize_amplitude)
        step_integral = st.timing_integrator >> 8

        if not st.strobe_next:
            st.mid_i = norm_i
            st.strobe_next = True
            return mu + ONE + step_integral
        st.strobe_next = False

        # run the Costas detector and the carrier loop, integrating only samples within the limit,
        # and holding the frequency correction of an unlocked subcarrier whose lock metric is below
        # the lock-off level and whose envelope is not steady
        carrier_error = -norm_q if norm_i < 0 else norm_q
        below_off = not st.locked and (st.lock_metric >> EMA_SHIFT) < self.lock_off
        coherence = abs(st.lock_metric >> EMA_SHIFT) + abs(st.rotated_metric >> EMA_SHIFT)
        quiet = below_off and (st.envelope >> ENVELOPE_SHIFT) >= QUIET_LEVEL and coherence < COHERENCE_LEVEL
        carrier_increment = 0 if large(norm_i) or large(norm_q) or quiet else (carrier_error << 8) >> self.carrier_ki
        st.carrier_integrator = clamp(st.carrier_integrator + carrier_increment, -(1 << 31), (1 << 31) - 1)
        phase_step = wrap(carrier_error << self.carrier_kp, 24)
        delay = SECOND_UPDATE_DELAY if second else FIRST_UPDATE_DELAY
        updates.append((sample_index + delay, wrap(st.carrier_integrator >> 8, 24), phase_step))

        # run the Gardner detector and the timing loop
        gardner = st.mid_i * (st.strobe_i - norm_i)
        proportional = clamp(gardner >> self.timing_kp, -4096, 4095)
        # acquire at a quarter of the integral gain, and hold while a detector input is large or
        # while an unlocked subcarrier's lock metric is below the lock-off level
        shift = self.timing_ki + (0 if st.locked else ACQUIRE_SHIFT)
        increment = clamp((gardner << 8) >> shift, -(1 << 21), (1 << 21) - 1)
        inputs_large = large(st.mid_i) or large(st.strobe_i) or large(norm_i)
        if inputs_large or below_off:
            increment = 0
        st.timing_integrator = clamp(st.timing_integrator + increment, -TIMING_LIMIT, TIMING_LIMIT)
        st.strobe_i = norm_i

        # update the amplitude, deviation and lock estimates
        weight = weight_of(st.deviation)
        st.amplitude = st.amplitude - (st.amplitude >> EMA_SHIFT) + magnitude(value_i, value_q)
        st.deviation = st.deviation - (st.deviation >> EMA_SHIFT) + abs(abs(norm_i) - 256)
        st.envelope = st.envelope - (st.envelope >> ENVELOPE_SHIFT) + abs(magnitude(norm_i, norm_q) - 256)
        st.lock_metric = st.lock_metric - (st.lock_metric >> EMA_SHIFT) + abs(norm_i) - abs(norm_q)
        st.rotated_metric = (st.rotated_metric - (st.rotated_metric >> EMA_SHIFT)
                             + abs(norm_i + norm_q) - abs(norm_i - norm_q))
        st.timing_metric = st.timing_metric - (st.timing_metric >> EMA_SHIFT) + abs(norm_i) - abs(st.mid_i)
        level = st.lock_metric >> EMA_SHIFT
        timing_level = st.timing_metric >> EMA_SHIFT
        mu_next = mu + ONE + step_integral + proportional
        if st.locked:
            st.locked = level >= self.lock_off
        else:
            st.locked = level >= self.lock_on and timing_level >= TIMING_LOCK and weight > 0 and not inputs_large

            # move the strobes half a symbol when they sit on the transitions, unless a second
            # interpolant of the same pair follows
            if timing_level <= HANG_LEVEL and (second or mu_next >= ONE):
                st.strobe_next = True
                st.timing_metric = 0

        symbols.append({
            'sample': sample_index,
            'second': second,
            'soft': norm_i >> 2,
            'weight': weight,
            'hard': 1 if norm_i < 0 else 0,
            'locked': st.locked,
            'carrier_error': carrier_error,
            'timing_error': gardner,
        })
        return mu_next
