# Transmitter and channel model

import math

import numpy as np

SAMPLE_RATE = 100e6
SYMBOL_RATE = 2e6
ROLLOFF = 0.5
PULSE_SPAN = 4
PREROLL = 8


def raised_cosine(t, rolloff=ROLLOFF):
    """Raised-cosine pulse, t in symbols."""
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    pulse = np.sinc(t) * np.cos(math.pi * rolloff * t) / safe
    limit = (math.pi / 4) * np.sinc(1.0 / (2.0 * rolloff))
    pulse = np.where(singular, limit, pulse)
    return np.where(np.abs(t) <= PULSE_SPAN, pulse, 0.0)


def bit_count(samples, ppm):
    duration = samples / SAMPLE_RATE
    return int(duration * SYMBOL_RATE * (1 + ppm * 1e-6)) + PREROLL + 2 * PULSE_SPAN + 2


def baseband(bits, samples, delay, ppm, rolloff=ROLLOFF):
    """Shaped BPSK symbols of one subcarrier, delayed by delay samples."""
    symbols = 1.0 - 2.0 * np.asarray(bits, dtype=float)
    rate = SYMBOL_RATE * (1 + ppm * 1e-6)
    position = (np.arange(samples) - delay) / SAMPLE_RATE * rate + PREROLL
    nearest = np.floor(position).astype(int)
    wave = np.zeros(samples)
    for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
        index = nearest + offset
        valid = (index >= 0) & (index < len(symbols))
        wave += np.where(valid, symbols[np.clip(index, 0, len(symbols) - 1)], 0.0) * raised_cosine(position - index, rolloff)
    return wave


def first_bit_at(sample, delay, ppm):
    rate = SYMBOL_RATE * (1 + ppm * 1e-6)
    return (sample - delay) / SAMPLE_RATE * rate + PREROLL


def fade_envelope(samples, fades):
    """Product of raised-cosine dips, each (centre sample, full width in samples, depth in dB)."""
    log_gain = np.zeros(samples)
    n = np.arange(samples)
    for centre, width, depth in fades:
        half = width / 2.0
        inside = np.abs(n - centre) < half
        log_gain -= np.where(inside, depth * 0.5 * (1 + np.cos(math.pi * (n - centre) / half)), 0.0)
    return 10.0 ** (log_gain / 20.0)


def random_fades(rng, samples, per_ms, depth_range, width_range):
    count = max(1, int(round(per_ms * samples / 100000.0)))
    fades = []
    slot = samples / count
    for i in range(count):
        centre = (i + rng.uniform(0.2, 0.8)) * slot
        fades.append((centre, rng.uniform(*width_range), rng.uniform(*depth_range)))
    return fades


def scintillation(rng, samples, sigma_db, correlation_samples):
    """Slow log-normal intensity variation, sigma in dB."""
    coarse = samples // 100 + 2
    white = rng.standard_normal(coarse + 200)
    length = max(1, int(correlation_samples / 100))
    kernel = np.exp(-0.5 * (np.arange(-3 * length, 3 * length + 1) / length) ** 2)
    smooth = np.convolve(white, kernel, mode='same')[100:100 + coarse]
    smooth *= sigma_db / max(np.std(smooth), 1e-12)
    fine = np.interp(np.arange(samples) / 100.0, np.arange(coarse), smooth)
    return 10.0 ** (fine / 20.0)


def carrier_frequency(freq_word, offset_hz):
    return freq_word * SAMPLE_RATE / (1 << 24) + offset_hz


def synthesize(samples, bits, lanes, ppm=0.0, scint=None, step=None, noise_codes=0.0, rng=None, tones=(),
               rolloff=ROLLOFF):
    """Optical signal s in 1/64 ADC code at gain 16, clipped to 16 bits."""
    n = np.arange(samples)
    total = np.zeros(samples)
    for lane in lanes:
        wave = baseband(bits, samples, lane['delay'], ppm, rolloff)
        frequency = carrier_frequency(lane['freq_word'], lane['offset'])
        carrier = np.cos(2 * math.pi * frequency * n / SAMPLE_RATE + lane['phase'])
        envelope = lane.get('envelope')
        amplitude = lane['amplitude'] * (envelope if envelope is not None else 1.0)
        total += amplitude * wave * carrier
    for frequency, amplitude in tones:
        total += amplitude * np.cos(2 * math.pi * frequency * n / SAMPLE_RATE)
    if scint is not None:
        total *= scint
    if step is not None:
        total *= step
    if noise_codes > 0:
        total += noise_codes * rng.standard_normal(samples)
    s = np.round(total * 64.0)
    return np.clip(s, -32768, 32767).astype(np.int64)
