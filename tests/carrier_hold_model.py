#!/usr/bin/env python3
# Frequency correction of the reference model through long fades and on noise alone

import argparse
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from lock_in_model import ROOT, SUBCARRIER, load_model

AMPLITUDE = 60
PPM = 983.0
OFFSET_HZ = 177.0
FADE_START = 24840
AFTER = 100000
# Samples after the fade starts that the noise statistics leave out, while the estimates settle
SETTLE_SAMPLES = 5000
RELOCK_LIMIT_US = 250.0


def fade_run(args):
    """Subcarrier 3 alone, signal off from FADE_START for fade samples, noise of the given codes."""
    root, fade, noise = args
    loop_engine, simrx_model, stimulus = load_model(root)
    samples = FADE_START + fade + AFTER
    rng = np.random.default_rng(7)
    bits = rng.integers(0, 2, stimulus.bit_count(samples, PPM))
    index = np.arange(samples)
    envelope = np.where((index >= FADE_START) & (index < FADE_START + fade), 0.0, 1.0)
    lanes = [{'amplitude': AMPLITUDE if k == SUBCARRIER else 0, 'delay': 0.0, 'offset': OFFSET_HZ, 'phase': 0.3,
              'freq_word': simrx_model.FREQ_DEFAULT[k], 'envelope': envelope}
             for k in range(simrx_model.NUM_SUBCARRIERS)]
    signal = stimulus.synthesize(samples, bits, lanes, ppm=PPM, noise_codes=noise, rng=rng, rolloff=1.0)
    config = simrx_model.Config(sc_enable=1 << SUBCARRIER, agc_enable=False, manual_gain=16)

    # record the state of every strobe of the subcarrier, and the hold's inputs in the fade
    trace = []
    envelopes = []
    coherences = []
    released = [0]
    errors = []
    interpolant = loop_engine.LoopEngine.interpolant

    def traced(self, st, mu, sample_index, second, updates, symbols):
        if st.strobe_next and FADE_START + SETTLE_SAMPLES <= sample_index < FADE_START + fade:
            envelope_level = st.envelope >> loop_engine.ENVELOPE_SHIFT
            coherence = (abs(st.lock_metric >> loop_engine.EMA_SHIFT)
                         + abs(st.rotated_metric >> loop_engine.EMA_SHIFT))
            envelopes.append(envelope_level)
            coherences.append(coherence)
            below_off = not st.locked and (st.lock_metric >> loop_engine.EMA_SHIFT) < self.lock_off
            if not (below_off and envelope_level >= loop_engine.QUIET_LEVEL
                    and coherence < loop_engine.COHERENCE_LEVEL):
                released[0] += 1
        before = len(symbols)
        result = interpolant(self, st, mu, sample_index, second, updates, symbols)
        if len(symbols) > before:
            trace.append((sample_index, st.locked, st.carrier_integrator >> 8))
            if FADE_START + SETTLE_SAMPLES <= sample_index < FADE_START + fade:
                errors.append(symbols[-1]['carrier_error'])
        return result

    loop_engine.LoopEngine.interpolant = traced
    simrx_model.run(signal, config)

    at_fade = [c for s, _, c in trace if s < FADE_START][-1]
    in_fade = [c for s, _, c in trace if FADE_START <= s < FADE_START + fade]
    relock = [s for s, locked, _ in trace if locked and s >= FADE_START + fade]
    relock_us = (relock[0] - FADE_START - fade) / 100.0 if relock else None
    # what the correction would have taken per ms without the hold, in NCO steps
    taken = sum((e << 8) >> config.carrier_ki for e in errors) / 256.0
    per_ms = taken / ((fade - SETTLE_SAMPLES) / 100000.0)
    return dict(fade=fade, noise=noise, at_fade=at_fade, low=min(in_fade), high=max(in_fade), end=in_fade[-1],
                relock_us=relock_us, strobes=len(envelopes), released=released[0],
                envelope_mean=float(np.mean(envelopes)), envelope_min=int(min(envelopes)),
                coherence_mean=float(np.mean(coherences)), coherence_max=int(max(coherences)),
                costas_mean=float(np.mean(errors)), per_ms=per_ms)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model-root', default=ROOT)
    parser.add_argument('--fade-ms', type=float, nargs='*', default=[30.0])
    parser.add_argument('--noise', type=float, nargs='*', default=[0.3, 1.0, 3.0, 10.0, 20.0, 40.0])
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    jobs = [(args.model_root, int(round(ms * 100000)), noise) for ms in args.fade_ms for noise in args.noise]
    print('carrier_hold_model: subcarrier %d alone, %d codes peak, %+.0f Hz, %+.0f ppm, off from %.1f us, model %s'
          % (SUBCARRIER, AMPLITUDE, OFFSET_HZ, PPM, FADE_START / 100.0, args.model_root), flush=True)
    failed = 0
    with ProcessPoolExecutor(args.jobs) as pool:
        for r in pool.map(fade_run, jobs):
            late = r['relock_us'] is None or r['relock_us'] > RELOCK_LIMIT_US
            failed += late
            print('fade %.1f ms, noise %g codes: correction %d at the fade, %d to %d in it, %d at its end; '
                  'lock again %s after the return; in the fade %d strobes, %d without the hold, '
                  'envelope deviation mean %.1f min %d, coherence mean %.1f max %d, '
                  'Costas output mean %+.2f, which unheld moves the correction by %+.0f NCO steps a ms%s'
                  % (r['fade'] / 100000.0, r['noise'], r['at_fade'], r['low'], r['high'], r['end'],
                     'never' if r['relock_us'] is None else '%.1f us' % r['relock_us'], r['strobes'],
                     r['released'], r['envelope_mean'], r['envelope_min'], r['coherence_mean'],
                     r['coherence_max'], r['costas_mean'], r['per_ms'], ' LATE' if late else ''), flush=True)
    print('carrier_hold_model: %d of %d runs without lock within %.0f us of the return'
          % (failed, len(jobs), RELOCK_LIMIT_US))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
