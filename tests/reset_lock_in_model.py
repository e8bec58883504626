#!/usr/bin/env python3
# Lock-ins of the reference model with five subcarriers like the workload case and NCO words offset
# as the resets test programs them

import argparse
import math
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from lock_in_model import ROOT, load_model

SAMPLES = 60000
AMPLITUDE = 55
NOISE_CODES = 10.0
ROLLOFF = 0.5
CARRIER_OFFSET_HZ = 2000.0
# NCO word offset of the resets test, added on even subcarriers and taken off on odd ones
WORD_OFFSET = 768
# The resets test waits 400 us for every subcarrier to lock and align
LOCK_LIMIT_US = 400.0


def lock_in(args):
    root, seed = args
    loop_engine, simrx_model, stimulus = load_model(root)
    count = simrx_model.NUM_SUBCARRIERS
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, stimulus.bit_count(SAMPLES, 0))
    lanes = [{'amplitude': AMPLITUDE, 'delay': float(rng.uniform(0, 600)),
              'offset': float(rng.uniform(-CARRIER_OFFSET_HZ, CARRIER_OFFSET_HZ)),
              'phase': float(rng.uniform(0, 2 * math.pi)), 'freq_word': simrx_model.FREQ_DEFAULT[k],
              'envelope': np.ones(SAMPLES)} for k in range(count)]
    signal = stimulus.synthesize(SAMPLES, bits, lanes, ppm=0.0, noise_codes=NOISE_CODES, rng=rng, rolloff=ROLLOFF)
    words = [simrx_model.FREQ_DEFAULT[k] + (WORD_OFFSET if k % 2 == 0 else -WORD_OFFSET) for k in range(count)]
    config = simrx_model.Config(freq_words=words)

    # first strobe after which each subcarrier is locked
    first = [None] * count
    interpolant = loop_engine.LoopEngine.interpolant

    def traced(self, st, mu, sample_index, second, updates, symbols):
        result = interpolant(self, st, mu, sample_index, second, updates, symbols)
        k = self.state.index(st)
        if st.locked and first[k] is None:
            first[k] = sample_index
        return result

    loop_engine.LoopEngine.interpolant = traced
    simrx_model.run(signal, config)
    return seed, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model-root', default=ROOT)
    parser.add_argument('--seeds', type=int, default=16)
    parser.add_argument('--first-seed', type=int, default=0)
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    jobs = [(args.model_root, seed) for seed in range(args.first_seed, args.first_seed + args.seeds)]
    print('reset_lock_in_model: %d runs of five subcarriers, %d codes peak, %g codes of noise, roll-off %g, '
          'carrier offsets within %g Hz, NCO words offset by +-%d, model %s'
          % (len(jobs), AMPLITUDE, NOISE_CODES, ROLLOFF, CARRIER_OFFSET_HZ, WORD_OFFSET, args.model_root), flush=True)
    lasts = []
    late = 0
    with ProcessPoolExecutor(args.jobs) as pool:
        for seed, first in pool.map(lock_in, jobs):
            times = [None if f is None else f / 100.0 for f in first]
            last = None if None in times else max(times)
            late += last is None or last > LOCK_LIMIT_US
            if last is not None:
                lasts.append(last)
            print('seed %d: lock-on at %s us' % (seed, ', '.join('none' if t is None else '%.0f' % t for t in times)),
                  flush=True)
    lasts.sort()
    print('reset_lock_in_model: %d of %d runs with a subcarrier unlocked at %.0f us; last of five locked at '
          '%s us (median) and %s us (latest)'
          % (late, len(jobs), LOCK_LIMIT_US, '%.0f' % lasts[len(lasts) // 2] if lasts else '-',
             '%.0f' % lasts[-1] if lasts else '-'))
    return 1 if late else 0


if __name__ == '__main__':
    sys.exit(main())
