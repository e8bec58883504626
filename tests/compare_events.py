#!/usr/bin/env python3
# Loop engine events of the RTL against the reference model

import argparse
import bisect
import os
import sys
from collections import Counter

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'tests'))
sys.path.insert(0, ROOT)

import gen_cases  # noqa: E402
from model import combiner as combiner_module, simrx_model  # noqa: E402
from model.capture import adc_code, signed_sample  # noqa: E402
from model.front_end import FrontEnd  # noqa: E402
from model.loop_engine import FIRST_UPDATE_DELAY, LoopEngine, Subcarrier  # noqa: E402

N = simrx_model.NUM_SUBCARRIERS
MASK_24 = (1 << 24) - 1

# Events that each enabled subcarrier must compare, in each comparison
MINIMUM_EVENTS = 1000

# Accepted samples searched on either side of a gain change of the model
GAIN_WINDOW = 16


SETTING_NAMES = ('lock_on', 'lock_off', 'carrier_kp', 'carrier_ki', 'timing_kp', 'timing_ki', 'sc_enable')


class LogError(Exception):
    pass


# Read the event log
def new_section(time):
    return {'time': time, 'idle': None, 'samples': [], 'decimated': [[] for _ in range(N)],
            'symbols': [[] for _ in range(N)], 'symbol_samples': [[] for _ in range(N)],
            'updates': [[] for _ in range(N)], 'timing': [[] for _ in range(N)], 'settings': []}


def parse_log(path, section):
    """Read one section of the event log of tests/events/simrx_event_tb.sv.

    A section starts at a line R, when the core starts. Its lines are:
      I idle                       accepted samples ahead of line 0 of signal.hex
      K lock_on lock_off carrier_kp carrier_ki timing_kp timing_ki sc_enable
                                   the engine's settings, at the start and at each change
      A sample                     an accepted sample
      D k i q                      a decimated sample that the engine takes
      S k soft weight hard locked  a symbol event, with the lock flag after it
      U k freq phase step_sample freq_sample
                                   an NCO update, with the first accepted samples that take its
                                   phase step and its frequency
    """
    if not os.path.isfile(path):
        raise LogError('no event log %s' % path)
    sections = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == 'R' and len(fields) == 2:
                    sections.append(new_section(float(fields[1])))
                    continue
                if not sections:
                    raise ValueError('line before the first line R')
                current = sections[-1]
                if kind == 'I' and len(fields) == 2:
                    current['idle'] = int(fields[1])
                elif kind == 'K' and len(fields) == 8:
                    values = [int(x) for x in fields[1:7]] + [int(fields[7], 16)]
                    current['settings'].append((len(current['samples']), dict(zip(SETTING_NAMES, values))))
                elif kind == 'A' and len(fields) == 2:
                    current['samples'].append(int(fields[1]))
                elif kind == 'D' and len(fields) == 4:
                    current['decimated'][int(fields[1])].append((len(current['samples']), int(fields[2]), int(fields[3])))
                elif kind == 'S' and len(fields) == 6:
                    current['symbols'][int(fields[1])].append(tuple(int(x) for x in fields[2:6]))
                    current['symbol_samples'][int(fields[1])].append(len(current['samples']))
                elif kind == 'U' and len(fields) == 6:
                    k = int(fields[1])
                    current['updates'][k].append((int(fields[2], 16), int(fields[3], 16)))
                    current['timing'][k].append((int(fields[4]), int(fields[5])))
                else:
                    raise ValueError('unknown line')
            except (ValueError, IndexError) as error:
                raise LogError('%s line %d: %s: %r' % (path, number, error, line.strip()))
    if not sections:
        raise LogError('%s holds no section' % path)
    if section >= len(sections):
        raise LogError('%s holds %d sections, not section %d' % (path, len(sections), section))
    chosen = sections[section]
    if chosen['idle'] is None:
        raise LogError('%s section %d has no line I, so its stream never started' % (path, section))
    if not chosen['settings'] or chosen['settings'][0][0] != 0:
        raise LogError('%s section %d does not begin with the engine\'s settings (line K)' % (path, section))
    return chosen, len(sections)


def read_signal(name):
    path = os.path.join(gen_cases.CASES, name, 'signal.hex')
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith('//'):
                values.append(int(line, 16))
    return values


def delivering_sample(count, k):
    """Accepted sample with phase k whose period front end k delivers, from the samples accepted by then."""
    return count - 1 - ((count - 1 - k) % 25)


# Run the model
class Recorder:
    """Record what the model's loop engine takes and gives, per subcarrier."""

    def __init__(self):
        self.decimated = [[] for _ in range(N)]
        self.symbols = [[] for _ in range(N)]
        self.updates = [[] for _ in range(N)]
        self.origins = [[] for _ in range(N)]

    def wrap(self, sample):
        def recording_sample(engine, index, sample_index, value_i, value_q):
            updates, symbols = sample(engine, index, sample_index, value_i, value_q)
            self.decimated[index].append((sample_index, value_i, value_q))
            for event in symbols:
                self.symbols[index].append((event['soft'], event['weight'], event['hard'], int(event['locked'])))
            for when, freq, phase in updates:
                self.updates[index].append((freq & MASK_24, phase & MASK_24))
                self.origins[index].append((sample_index, when - sample_index))
            return updates, symbols
        return recording_sample


def releasing(case, config, idle, sample):
    """Return the lock-on level to its reset value from the release sample on, as gen_cases does."""
    if 'release' not in case:
        return sample
    release = case['release'] + idle

    def releasing_sample(engine, index, sample_index, value_i, value_q):
        engine.lock_on = gen_cases.LOCK_ON_RESET if sample_index >= release else config.lock_on
        return sample(engine, index, sample_index, value_i, value_q)

    return releasing_sample


def build_case(name):
    builder, seed = gen_cases.CASE_BUILDERS[name]
    case = builder(np.random.default_rng(seed))

    # Check that the case folder holds the signal that the builder gives
    built = [int(v) & 0xFFFF for v in case['signal']]
    if read_signal(name) != built:
        raise LogError('tests/cases/%s/signal.hex differs from its case builder' % name)
    return case


def run_case_model(case, idle):
    """Run the model on the case as gen_cases generate() does, from the chip's idle samples on."""
    config = case['config']
    recorder = Recorder()
    engine_sample = LoopEngine.sample
    divide = combiner_module.soft_decision
    LoopEngine.sample = recorder.wrap(releasing(case, config, idle, engine_sample))
    try:
        signal = np.concatenate([np.zeros(idle, dtype=case['signal'].dtype), case['signal']])
        if 'outage' in case:
            lane, first, last = case['outage']
            result = gen_cases.run_with_outage(signal, config, (lane, first + idle, last + idle))
        else:
            result = simrx_model.run(signal, config)
    finally:
        LoopEngine.sample = engine_sample
        combiner_module.soft_decision = divide
    return result, recorder


def new_engine(config):
    return LoopEngine(N, config.carrier_kp, config.carrier_ki, config.timing_kp, config.timing_ki,
                      config.lock_on, config.lock_off, config.normalize_amplitude)


class Settings:
    """The engine's settings over a section, by the count of samples accepted before each change."""

    def __init__(self, rtl):
        self.changes = rtl['settings']
        self.positions = [position for position, _ in self.changes]

    def at(self, count):
        return self.changes[bisect.bisect_right(self.positions, count) - 1][1]

    def disabled_after(self, k, count, window):
        """Sample count of the first change within a window after count that disables subcarrier k, or None."""
        for position, values in self.changes:
            if count < position <= count + window and not (values['sc_enable'] >> k) & 1:
                return position
        return None

    def enabled_at(self, k):
        """Sample counts at which subcarrier k is enabled again after being disabled."""
        starts = []
        before = True
        for position, values in self.changes:
            now = bool((values['sc_enable'] >> k) & 1)
            if now and not before:
                starts.append(position)
            before = now
        return starts

    def disabled_between(self, k, first, last):
        """Tell whether subcarrier k was disabled at a change after sample count first and up to last."""
        for position, values in self.changes:
            if first < position <= last and not (values['sc_enable'] >> k) & 1:
                return True
        return False


# Accepted samples after a decimated sample within which its entries can still be in the pipeline
PIPELINE_SAMPLES = 15


def dropped(settings, rtl, k, count):
    """Tell whether the RTL dropped the entries of a decimated sample because its subcarrier was disabled.

    The engine drops the entries in its pipeline of a subcarrier that is disabled. Near that
    boundary the event log decides, by whether the RTL gave a symbol event of the subcarrier after
    the sample and before the change.
    """
    position = settings.disabled_after(k, count, PIPELINE_SAMPLES)
    if position is None:
        return False
    return not any(count < at <= position for at in rtl['symbol_samples'][k])


def forget_last(recorder, k, symbols, updates):
    """Take back the events that the last engine call recorded."""
    del recorder.symbols[k][symbols:]
    del recorder.updates[k][updates:]
    del recorder.origins[k][updates:]


def apply_settings(engine, values):
    engine.carrier_kp = values['carrier_kp']
    engine.carrier_ki = values['carrier_ki']
    engine.timing_kp = values['timing_kp']
    engine.timing_ki = values['timing_ki']
    engine.lock_on = values['lock_on']
    engine.lock_off = values['lock_off']


def replay_engine(config, rtl):
    """Run the model's loop engine on the decimated samples that the RTL's engine took, with its settings."""
    recorder = Recorder()
    settings = Settings(rtl)
    engine = new_engine(config)
    sample = recorder.wrap(LoopEngine.sample)
    for k in range(N):
        previous = 0
        for count, value_i, value_q in rtl['decimated'][k]:
            # Start the row again after the subcarrier was disabled
            if settings.disabled_between(k, previous, count):
                engine.state[k] = Subcarrier()
            previous = count
            apply_settings(engine, settings.at(count))
            symbols = len(recorder.symbols[k])
            updates = len(recorder.updates[k])
            sample(engine, k, delivering_sample(count, k), value_i, value_q)
            if dropped(settings, rtl, k, count):
                forget_last(recorder, k, symbols, updates)
    return recorder


class TimedFrontEnd(FrontEnd):
    """Front end that takes the phase step and the frequency of an update at samples given apart."""

    def __init__(self, index, freq_word, fir_taps):
        super().__init__(index, freq_word, fir_taps)
        self.freq_at = {}
        self.phase_at = {}

    def step(self, sample_index, sample, phase25):
        if sample_index in self.freq_at:
            self.freq_corr = self.freq_at.pop(sample_index)
        if sample_index in self.phase_at:
            self.updates[sample_index] = (self.freq_corr, self.phase_at.pop(sample_index))
        return super().step(sample_index, sample, phase25)


def run_front_ends(config, rtl):
    """Run the model's front ends on the RTL's accepted samples, with the RTL's NCO updates and their timing."""
    settings = Settings(rtl)
    decimated = [[] for _ in range(N)]
    for k in range(N):
        front = TimedFrontEnd(k, config.freq_words[k], config.fir_taps)
        for (freq, phase), (step_sample, freq_sample) in zip(rtl['updates'][k], rtl['timing'][k]):
            front.phase_at[step_sample] = phase
            front.freq_at[freq_sample] = freq
        for n, value in enumerate(rtl['samples']):
            # Hold the front end while its subcarrier is disabled
            if not (settings.at(n)['sc_enable'] >> k) & 1:
                continue
            output = front.step(n, value, n % 25)
            if output is not None:
                decimated[k].append((n, output[0], output[1]))
    return decimated


def update_timing(rtl, replay, enabled):
    """Count the RTL's NCO update timing against the model's, by the accepted samples after the delivering one."""
    offsets = Counter()
    for k in enabled:
        for (step_sample, freq_sample), (sample_index, delay) in zip(rtl['timing'][k], replay.origins[k]):
            kind = 'first' if delay == FIRST_UPDATE_DELAY else 'second'
            offsets[(kind, delay, step_sample - sample_index, freq_sample - sample_index)] += 1
    return offsets


# Compare
SYMBOL_FIELDS = ('soft', 'weight', 'hard', 'locked')
UPDATE_FIELDS = ('freq', 'phase')


def describe(values, fields, hexadecimal):
    if hexadecimal:
        return ' '.join('%s %06x' % (f, v) for f, v in zip(fields, values))
    return ' '.join('%s %d' % (f, v) for f, v in zip(fields, values))


def compare_lists(what, rtl, model, fields, hexadecimal=False):
    """Compare the k-th entries. Return the count that agree before the first mismatch, and the mismatch."""
    count = min(len(rtl), len(model))
    for j in range(count):
        if rtl[j] != model[j]:
            return j, '%s %d: RTL %s, model %s' % (what, j, describe(rtl[j], fields, hexadecimal),
                                                  describe(model[j], fields, hexadecimal))
    return count, None


def first_difference(rtl, model):
    for j in range(min(len(rtl), len(model))):
        if rtl[j] != model[j]:
            return j
    return None


# Output periods after a front end starts again that carry partial filter sums
PARTIAL_PERIODS = 6


def compare_decimated(label, rtl, model, enabled, minimum, restarts=None):
    """Compare the decimated samples, leaving out the partial sums after each restart that restarts gives."""
    failures = []
    counts = {}
    for k in enabled:
        rtl_decimated = [(delivering_sample(v[0], k), v[1], v[2]) for v in rtl['decimated'][k]]
        model_decimated = list(model[k])
        for start in (restarts or {}).get(k, []):
            partial = [j for j, v in enumerate(rtl_decimated) if start <= v[0] < start + 25 * PARTIAL_PERIODS]
            differ = sum(1 for j in partial if j < len(model_decimated) and rtl_decimated[j] != model_decimated[j])
            print('%s: subcarrier %d: %d decimated samples with partial sums after its restart at sample %d left out,'
                  ' %d of them differ' % (label, k, len(partial), start, differ))
            for j in partial:
                if j < len(model_decimated):
                    model_decimated[j] = rtl_decimated[j]
        miss = first_difference(rtl_decimated, model_decimated)
        count = min(len(rtl_decimated), len(model_decimated))
        counts[k] = count if miss is None else miss
        if miss is not None:
            differ = sum(1 for a, b in zip(rtl_decimated, model_decimated) if a != b)
            failures.append('%s: subcarrier %d: first difference at decimated sample %d: RTL %s, model %s'
                            ' (accepted sample, I, Q), %d of %d differ'
                            % (label, k, miss, rtl_decimated[miss], model_decimated[miss], differ, count))
        else:
            print('%s: subcarrier %d: %d decimated samples agree' % (label, k, count))
            if count < 2 * minimum:
                failures.append('%s: subcarrier %d: %d decimated samples compared, fewer than %d'
                                % (label, k, count, 2 * minimum))
    return failures, counts


def check_disabled(rtl, enabled):
    """Allow a disabled subcarrier events only while the core takes idle samples ahead of the stream.

    The case's sc_enable write can reach the core after it starts, so a subcarrier that the case
    disables can run on the idle samples until then.
    """
    failures = []
    notes = []
    for k in range(N):
        if k in enabled or not rtl['symbols'][k]:
            continue
        late = [count for count in rtl['symbol_samples'][k] if count > rtl['idle']]
        if late:
            failures.append('subcarrier %d is disabled but gave %d symbol events in the stream, the first after line %d'
                            % (k, len(late), late[0] - rtl['idle']))
        else:
            notes.append('subcarrier %d, disabled by the case, gave %d symbol events on the idle samples ahead of line 0'
                         ', before the case\'s sc_enable reached the core' % (k, len(rtl['symbols'][k])))
    return failures, notes


def compare_events(label, rtl, model, enabled, minimum):
    """Compare symbol events and NCO updates per subcarrier. Return failures and counts compared."""
    failures = []
    counts = {}
    for k in enabled:
        symbols, symbol_miss = compare_lists('symbol event', rtl['symbols'][k], model.symbols[k], SYMBOL_FIELDS)
        updates, update_miss = compare_lists('NCO update', rtl['updates'][k], model.updates[k], UPDATE_FIELDS, True)
        counts[k] = min(symbols, updates)
        print('%s: subcarrier %d: RTL %d symbol events and %d NCO updates, model %d and %d, %d and %d agree'
              % (label, k, len(rtl['symbols'][k]), len(rtl['updates'][k]), len(model.symbols[k]),
                 len(model.updates[k]), symbols, updates))
        for miss in (symbol_miss, update_miss):
            if miss is not None:
                failures.append('%s: subcarrier %d: first mismatch at %s' % (label, k, miss))
        if symbols < minimum or updates < minimum:
            failures.append('%s: subcarrier %d: %d symbol events and %d NCO updates compared, fewer than %d'
                            % (label, k, symbols, updates, minimum))

        # Allow the RTL one event fewer, from a decimated sample still in the pipeline at the end
        if len(model.symbols[k]) - len(rtl['symbols'][k]) > 1:
            failures.append('%s: subcarrier %d: RTL gave %d symbol events, model %d'
                            % (label, k, len(rtl['symbols'][k]), len(model.symbols[k])))
    return failures, counts


def gain_timing(case, idle, rtl, result, config):
    """Find where the RTL's samples take each gain change of the model, against the model's sample."""
    signal = [int(v) for v in case['signal']]
    offsets = Counter()
    unmatched = 0
    previous = 16 if config.agc_enable else config.manual_gain
    for change, gain in result.gain_changes:
        old = previous
        previous = gain
        first = None
        for m in range(max(change - GAIN_WINDOW, idle), min(change + GAIN_WINDOW, len(rtl['samples']))):
            level = signal[m - idle]
            new_value = signed_sample(adc_code(level, gain)[0])
            old_value = signed_sample(adc_code(level, old)[0])
            if new_value != old_value and rtl['samples'][m] == new_value:
                first = m
                break
        if first is None:
            unmatched += 1
            continue
        model_first = change
        while signed_sample(adc_code(signal[model_first - idle], gain)[0]) == signed_sample(adc_code(signal[model_first - idle], old)[0]):
            model_first += 1
        offsets[first - model_first] += 1
    return offsets, unmatched


def by_subcarrier(counts):
    return ' '.join('sc%d=%d' % (k, counts[k]) for k in sorted(counts))


def main():
    parser = argparse.ArgumentParser(description='Compare the loop engine events of a bench run with the model.')
    parser.add_argument('case', help='case folder under tests/cases')
    parser.add_argument('log', help='event log of the bench (+event_log=PATH)')
    parser.add_argument('--section', type=int, default=0,
                        help='section of the log, counted from 0 at each start of the core (default 0)')
    parser.add_argument('--minimum', type=int, default=MINIMUM_EVENTS,
                        help='symbol events that each enabled subcarrier must compare (default %d)' % MINIMUM_EVENTS)
    parser.add_argument('--strict', action='store_true',
                        help='fail also where the run as generated departs from the RTL')
    args = parser.parse_args()
    name = args.case

    # Read the log and run the model as generated
    try:
        if name not in gen_cases.CASE_BUILDERS:
            raise LogError('unknown case %s' % name)
        rtl, sections = parse_log(args.log, args.section)
        idle = rtl['idle']
        print('%s: section %d of %d, %d idle samples ahead of line 0' % (name, args.section, sections, idle))
        case = build_case(name)
        print('%s: running the model as generated, from %d idle samples' % (name, idle), flush=True)
        result, model = run_case_model(case, idle)
    except LogError as error:
        print('COMPARE FAIL %s: %s' % (name, error))
        return 1
    config = case['config']
    enabled = [k for k in range(N) if (config.sc_enable >> k) & 1]
    failures = []
    notes = []
    if 'idle' in case and case['idle'] != idle:
        print('%s: the case gives %d idle samples, the RTL took %d' % (name, case['idle'], idle))

    # Check that the log holds this case's stream
    stream = rtl['samples'][idle:]
    model_stream = [signed_sample(c) for c in result.codes[idle:]]
    agree = sum(1 for a, b in zip(stream[:1000], model_stream[:1000]) if a == b)
    if len(stream) < 1000 or agree < 990:
        failures.append('samples: the log does not hold this case\'s stream (%d of its first 1000 samples agree)' % agree)
    busy = sum(1 for value in rtl['samples'][:idle] if value != 0)
    if busy:
        notes.append('case: %d of the %d samples ahead of line 0 are not idle (code 512), so the run as generated'
                     ' starts from other front-end and engine states' % (busy, idle))

    # Compare the settings at line 0 with the case's
    start = Settings(rtl).at(idle)
    expected = dict(zip(SETTING_NAMES, (config.lock_on, config.lock_off, config.carrier_kp, config.carrier_ki,
                                        config.timing_kp, config.timing_ki, config.sc_enable)))
    if start != expected:
        notes.append('case: the engine\'s settings at line 0 are %s, the case gives %s' % (start, expected))
    for position, values in rtl['settings'][1:]:
        if position > idle:
            print('%s: settings change at line %d: %s' % (name, position - idle, values))

    disabled_failures, disabled_notes = check_disabled(rtl, enabled)
    failures += disabled_failures
    for line in disabled_notes:
        print('%s: %s' % (name, line))

    # Run the model's engine on the RTL's decimated samples, which isolates the loop rules
    print('%s: running the model\'s loop engine on the RTL\'s decimated samples' % name, flush=True)
    replay = replay_engine(config, rtl)
    engine_failures, engine_counts = compare_events('engine', rtl, replay, enabled, args.minimum)
    failures += engine_failures

    # Run the model's front ends on the RTL's samples and NCO updates
    print('%s: running the model\'s front ends on the RTL\'s accepted samples and NCO updates' % name, flush=True)
    restarts = {k: Settings(rtl).enabled_at(k) for k in enabled}
    front_failures, front_counts = compare_decimated('front end', rtl, run_front_ends(config, rtl), enabled,
                                                     args.minimum, restarts)
    failures += front_failures
    for (kind, delay, step, freq), count in sorted(update_timing(rtl, replay, enabled).items()):
        print('timing: %d NCO updates of %s interpolants: model takes step and frequency at +%d, RTL the step at +%d'
              ' and the frequency at +%d accepted samples' % (count, kind, delay, step, freq))

    # Compare the run as generated
    sample_miss = first_difference(rtl['samples'], [signed_sample(c) for c in result.codes])
    if sample_miss is not None:
        notes.append('case: first difference in the accepted samples at line %d: RTL %d, model %d'
                     % (sample_miss - idle, rtl['samples'][sample_miss], signed_sample(result.codes[sample_miss])))
        gain_offsets, unmatched = gain_timing(case, idle, rtl, result, config)
        notes.append('case: the RTL takes the model\'s gain changes at offsets (accepted samples: count) %s, %d not found'
                     % (', '.join('%+d: %d' % item for item in sorted(gain_offsets.items())), unmatched))
    notes += compare_decimated('case', rtl, model.decimated, enabled, args.minimum)[0]
    case_failures, case_counts = compare_events('case', rtl, model, enabled, args.minimum)
    notes += case_failures
    if args.strict:
        failures += notes
        notes = []

    for line in notes:
        print('note: %s' % line)
    for line in failures:
        print('mismatch: %s' % line)
    verdict = 'PASS' if not failures else 'FAIL'
    print('COMPARE %s %s: %d mismatches; symbol events and NCO updates in agreement %s; decimated samples %s;'
          ' run as generated, events in agreement before its first departure %s'
          % (verdict, name, len(failures), by_subcarrier(engine_counts), by_subcarrier(front_counts),
             by_subcarrier(case_counts)))
    return 0 if not failures else 1


if __name__ == '__main__':
    sys.exit(main())
