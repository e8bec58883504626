#!/usr/bin/env python3
# Lock-ins of the reference model across the timing tolerance

import argparse
import math
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUBCARRIER = 3
SAMPLES = 60000
FADE_START = 30000


def load_model(root):
    sys.path.insert(0, root)
    from model import loop_engine, simrx_model, stimulus
    return loop_engine, simrx_model, stimulus


def judge(simrx_model, values, bits):
    """Decision errors against the bits at the offset of the first 40 decisions."""
    first, inverted, _ = simrx_model.match_bits(values[:40], bits)
    decided = np.array([1 if v < 0 else 0 for v in values])
    sent = np.asarray(bits[first:first + len(values)]) ^ (1 if inverted else 0)
    length = min(len(decided), len(sent))
    return int(np.sum(decided[:length] != sent[:length]))


def lock_in(args):
    root, ppm, seed, fade, offset = args
    loop_engine, simrx_model, stimulus = load_model(root)
    count = simrx_model.NUM_SUBCARRIERS

    # record the timing integrator and lock flag of every strobe
    trace = []
    interpolant = loop_engine.LoopEngine.interpolant

    def traced(self, st, mu, sample_index, second, updates, symbols):
        before = len(symbols)
        result = interpolant(self, st, mu, sample_index, second, updates, symbols)
        if len(symbols) > before:
            trace.append((sample_index, st.timing_integrator, st.locked))
        return result

    loop_engine.LoopEngine.interpolant = traced

    # one clean subcarrier with a random data delay and carrier offset, off for the fade
    samples = SAMPLES + fade
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, stimulus.bit_count(samples, ppm))
    delay = float(rng.uniform(0, 600))
    index = np.arange(samples)
    envelope = np.where((index >= FADE_START) & (index < FADE_START + fade), 0.0, 1.0)
    lanes = []
    for k in range(count):
        lanes.append({'amplitude': 60 if k == SUBCARRIER else 0, 'delay': delay,
                      'offset': float(rng.uniform(-offset, offset)), 'phase': float(rng.uniform(0, 2 * math.pi)),
                      'freq_word': simrx_model.FREQ_DEFAULT[k], 'envelope': envelope})
    signal = stimulus.synthesize(samples, bits, lanes, ppm=ppm, noise_codes=1.0, rng=rng, rolloff=1.0)
    config = simrx_model.Config(sc_enable=1 << SUBCARRIER, agc_enable=False, manual_gain=16)
    result = simrx_model.run(signal, config)

    # Judge the decisions before the fade and those after the return each at its own offset,
    # since the count starts again when the only subcarrier locks again. Those released in the
    # fade before the subcarrier unlocks decide noise and are not judged.
    segments = [[d[1] for d in result.decisions if not fade or d[2] < simrx_model.core_cycle(FADE_START)]]
    if fade:
        segments.append([d[1] for d in result.decisions if d[2] >= simrx_model.core_cycle(FADE_START + fade)])
    if any(len(values) < 60 for values in segments):
        return ppm, seed, None, 0, 0, 0
    errors = sum(judge(simrx_model, values, bits) for values in segments)

    # distance of the integrator from the transmitter's rate from lock-on
    need = -ppm * 1e-6 * 2 ** 24 / (1 + ppm * 1e-6)
    locked = [i for i, (_, _, flag) in enumerate(trace) if flag]
    distance = max(abs(value - need) for _, value, _ in trace[locked[0]:])
    return ppm, seed, trace[locked[0]][0], sum(len(values) for values in segments), errors, int(distance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model-root', default=ROOT)
    parser.add_argument('--ppm', type=float, nargs='*', default=[1000, -1000, 990, -990, 500, -500, -10])
    parser.add_argument('--seeds', type=int, default=60)
    parser.add_argument('--first-seed', type=int, default=1000)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--fade', type=int, default=0, help='samples off from sample 30,000')
    parser.add_argument('--offset', type=float, default=1000, help='largest carrier offset in Hz')
    args = parser.parse_args()

    jobs = [(args.model_root, ppm, seed, args.fade, args.offset) for ppm in args.ppm
            for seed in range(args.first_seed, args.first_seed + args.seeds)]
    print('lock_in_model: %d lock-ins of %s, fade of %d samples, carrier offsets within %g Hz'
          % (len(jobs), args.model_root, args.fade, args.offset), flush=True)
    failed = 0
    unlocked = 0
    widest = 0
    lock_ons = []
    with ProcessPoolExecutor(args.jobs) as pool:
        for ppm, seed, lock_sample, decisions, errors, distance in pool.map(lock_in, jobs):
            if lock_sample is None:
                unlocked += 1
                print('%+7.0f ppm seed %d: no lock' % (ppm, seed), flush=True)
                continue
            failed += errors > 0
            widest = max(widest, distance)
            lock_ons.append(lock_sample)
            print('%+7.0f ppm seed %d: lock-on at sample %d, %d decisions, %d errors, integrator within %d'
                  % (ppm, seed, lock_sample, decisions, errors, distance), flush=True)
    lock_ons.sort()
    print('lock_in_model: %d runs with errors, %d without lock, integrator within %d of the rate from lock-on, '
          'lock-on at sample %d (median) and %d (last)'
          % (failed, unlocked, widest, lock_ons[len(lock_ons) // 2] if lock_ons else 0, lock_ons[-1] if lock_ons else 0))
    return 1 if failed or unlocked else 0


if __name__ == '__main__':
    sys.exit(main())
