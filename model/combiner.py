# Alignment store and SNR-weighted combining

TAG_MODULO = 512
WINDOW = 32
WINDOW_START = 16
ACCEPT = 28
SEARCH_TIMER = 48
RECHECK_TIMER = 255
SEARCH_CYCLES = 35


def passed(count, tag):
    return ((count - 1 - tag) % TAG_MODULO) < 256


def before(tag, first_tag):
    return 1 <= (first_tag - tag) % TAG_MODULO <= 256


def negate(soft):
    return 127 if soft == -128 else -soft


def soft_decision(total, weights):
    if weights == 0:
        return 0
    magnitude = min((abs(total) + 8 * weights) // (16 * weights), 15)
    return -min(magnitude, 8) if total < 0 else min(magnitude, 7)


class Lane:
    def __init__(self):
        self.count = 0
        self.history = 0
        self.aligned = False
        self.inverted = False
        self.first_tag = 0
        self.fresh = False
        self.timer = 0
        self.memory = [None] * 256
        self.lock = False


class Combiner:
    """Cycle model of the combiner, fed with symbol events and lock changes by core cycle."""

    def __init__(self, count, enable_mask, first_tag_rule=True):
        self.count = count
        self.lanes = [Lane() for _ in range(count)]
        self.enabled = [(enable_mask >> k) & 1 == 1 for k in range(count)]
        self.first_tag_rule = first_tag_rule
        self.ref = 0
        self.ref_valid = False
        self.release_tag = 0
        self.released_count = 0
        self.search = None
        self.release = None
        self.search_idle_from = 0
        self.decisions = []
        self.log = []

    def eff_lock(self, k):
        return self.lanes[k].lock and self.enabled[k]

    def cycle(self, time, event, lock_changes):
        lanes = self.lanes
        event_lane = event['index'] if event is not None else None
        ref_valid = self.ref_valid
        ref = self.ref
        aligned = [lane.aligned for lane in lanes]
        timers = [lane.timer for lane in lanes]

        # follow the reference on this cycle's register values
        if ref_valid and not self.eff_lock(ref):
            successor = None
            for j in range(self.count):
                if j != ref and self.eff_lock(j) and aligned[j]:
                    successor = j
                    break
            if successor is None:
                self.ref_valid = False
                self.log.append((time, 'reference lost', ref))
            else:
                self.ref = successor
                self.log.append((time, 'reference', successor))
        elif not ref_valid:
            for k in range(self.count):
                if self.eff_lock(k):
                    lane = lanes[k]
                    self.ref_valid = True
                    self.ref = k
                    lane.aligned = True
                    lane.inverted = False
                    lane.fresh = True
                    lane.first_tag = (lane.count + (1 if event_lane == k else 0)) % TAG_MODULO
                    self.release_tag = lane.first_tag
                    self.log.append((time, 'reference', k))
                    break
        for k in range(self.count):
            if not self.eff_lock(k):
                lanes[k].aligned = False
                lanes[k].fresh = False
                lanes[k].timer = 0

        # find a search that finishes in this cycle
        finished = None
        if self.search is not None:
            k = self.search['index']
            if not self.eff_lock(k) or not ref_valid or ref != self.search['ref']:
                self.search['dropped'] = True
            if time == self.search['done']:
                if not self.search['dropped']:
                    finished = self.search
                self.search = None
                self.search_idle_from = time + 1

        # start the lowest requested search when the engine is idle
        if self.search is None and finished is None and ref_valid and time >= self.search_idle_from:
            for k in range(self.count):
                if not self.eff_lock(k) or k == ref:
                    continue
                if (not aligned[k] and timers[k] >= SEARCH_TIMER) or (aligned[k] and timers[k] == RECHECK_TIMER):
                    self.start_search(time, k, ref)
                    break

        # decide the release on this cycle's values
        self.step_release(time, event is not None, finished is not None, ref_valid)

        # store this cycle's event with the count and inversion before any update
        if event is not None:
            lane = lanes[event_lane]
            soft = negate(event['soft']) if lane.inverted else event['soft']
            lane.memory[lane.count % 256] = (lane.count, event['weight'], soft)
            lane.history = ((lane.history << 1) | event['hard']) & ((1 << 64) - 1)
            lane.count = (lane.count + 1) % TAG_MODULO
            if self.eff_lock(event_lane):
                lane.timer = min(255, lane.timer + 1)
        if finished is not None:
            self.apply_search(time, finished, event_lane == finished['index'])

        # lock changes from the engine show from the next cycle
        for k, locked in lock_changes:
            if locked != lanes[k].lock:
                self.log.append((time + 1, 'lock' if locked else 'unlock', k))
            lanes[k].lock = locked

    def start_search(self, time, k, ref):
        lane = self.lanes[k]
        reference = self.lanes[ref]
        window = [(lane.history >> (WINDOW_START + j)) & 1 for j in range(WINDOW)]
        bits = [((reference.history >> p) & 1) ^ (1 if reference.inverted else 0) for p in range(63)]
        peak_offset = None
        peak_corr = 0
        for offset in range(-16, 16):
            shift = offset + 16
            disagree = sum(1 for j in range(WINDOW) if window[j] != bits[j + shift])
            corr = WINDOW - 2 * disagree
            if peak_offset is None or abs(corr) > abs(peak_corr):
                peak_offset = offset
                peak_corr = corr
        self.search = {
            'index': k, 'ref': ref, 'done': time + SEARCH_CYCLES, 'dropped': False,
            'offset': peak_offset, 'corr': peak_corr,
            'base': (reference.count - lane.count) % TAG_MODULO,
        }

    def apply_search(self, time, search, has_event):
        k = search['index']
        lane = self.lanes[k]
        increment = 1 if has_event else 0
        if abs(search['corr']) >= ACCEPT:
            delta = (search['base'] - search['offset']) % TAG_MODULO
            negative = search['corr'] < 0
            changed = (not lane.aligned) or delta != 0 or negative != lane.inverted
            lane.count = (lane.count + delta) % TAG_MODULO
            lane.aligned = True
            lane.inverted = negative
            if changed:
                lane.first_tag = lane.count
                lane.fresh = True
                self.log.append((time, 'align', k, (delta + 256) % TAG_MODULO - 256, negative))
        else:
            self.log.append((time, 'search rejected', k))
        lane.timer = increment

    def step_release(self, time, has_event, search_applied, ref_valid):
        if self.release is not None:
            if not ref_valid:
                self.release = None
            elif time == self.release['output']:
                self.finish_release(time)
            return
        if not ref_valid or has_event or search_applied:
            return
        tag = self.release_tag
        members = [k for k in range(self.count) if self.eff_lock(k) and self.lanes[k].aligned]
        if not all(passed(self.lanes[k].count, tag) for k in members):
            return
        total = 0
        weights = 0
        for k in members:
            lane = self.lanes[k]
            word = lane.memory[tag % 256]
            if word is None or word[0] != tag:
                continue
            if self.first_tag_rule and lane.fresh and before(tag, lane.first_tag):
                continue
            total += word[1] * word[2]
            weights += word[1]
        self.release = {'tag': tag, 'output': time + 14 + self.count,
                        'value': soft_decision(total, weights), 'members': tuple(members)}

    def finish_release(self, time):
        release = self.release
        self.release = None
        tag = release['tag']
        self.decisions.append((tag, release['value'], time, release['members']))
        self.release_tag = (tag + 1) % TAG_MODULO
        self.released_count = (self.released_count + 1) & 0xFFFF
        for lane in self.lanes:
            if lane.fresh and not before(tag, lane.first_tag):
                lane.fresh = False
