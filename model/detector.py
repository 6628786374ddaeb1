# ============================================================================
# detector.py
# Magnitude, noise floor, pulses, groups, retune choice and keyer
# ============================================================================

from dataclasses import dataclass, field

BINS = 32
M_LIMIT = 16383
FRAME_CYCLES = 44.8


# ----------------------------------------------------------------------------
# Per-bin arithmetic
# ----------------------------------------------------------------------------

def magnitude(x):
    a, b = abs(x[0]), abs(x[1])
    return max(a, b) + ((3 * min(a, b)) >> 3)


def m_code(x):
    return min(magnitude(x) >> 6, M_LIMIT)


def peak_code(m):
    if m == 0:
        return 0
    e = m.bit_length() - 1
    mant = (m >> (e - 2)) & 3 if e >= 2 else (m << (2 - e)) & 3
    return 4 * e + mant + 1


def fraction(ml, mc, mr):
    n = mr - ml
    d = ml + mc + mr
    q0 = 0 if d == 0 else min(4 * abs(n) // d, 3)
    return 4 + q0 if n >= 0 else 4 - q0


def state_word(s, is_open, width, pk, frac):
    return s | (is_open << 17) | (width << 18) | (pk << 23) | (frac << 29)


def unpack_state(word):
    return (word & 0x1FFFF, (word >> 17) & 1, (word >> 18) & 0x1F, (word >> 23) & 0x3F, (word >> 29) & 7)


def cal_address(b, frac):
    return (b << 3) | frac


RELEASES = ("1.0", "1.1", "1.2")

# Longest play phase of a reply from release 1.2, in core cycles (1 ms)
TRANSMIT_LIMIT = 140000


def has_transmit_limit(release):
    return RELEASES.index(release) >= RELEASES.index("1.2")


def holdoff_frames(taps):
    # delay-line fill, then eight frames of history
    return 2 * taps + 7


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass
class Config:
    detect_en: int = 0
    coef_bank: int = 0
    keyer_en: int = 0
    floor_k: int = 0
    peak_fraction: int = 0
    width_min: int = 1
    width_max: int = 31
    start_delay: int = 0
    lock_timeout: int = 0x100
    lock_blank: int = 0x20
    code_start: int = 0

    def registers(self):
        return [
            (0x01, "CONTROL", self.detect_en | (self.coef_bank << 1) | (self.keyer_en << 2)),
            (0x02, "FLOOR_K", self.floor_k),
            (0x03, "PEAK_FRACTION", self.peak_fraction),
            (0x04, "WIDTH_LIMITS", self.width_min | (self.width_max << 8)),
            (0x05, "START_DELAY", self.start_delay),
            (0x06, "LOCK_TIMEOUT", self.lock_timeout),
            (0x07, "LOCK_BLANK", self.lock_blank),
            (0x08, "CODE_START", self.code_start),
        ]


# ----------------------------------------------------------------------------
# Frame results
# ----------------------------------------------------------------------------

@dataclass
class Run:
    bins: list
    peak: int
    width: int
    pk: int
    frac: int
    onset: int
    accepted: bool
    word: int = 0
    tuned: bool = False


@dataclass
class FrameResult:
    frame: int
    m: list
    q: list
    frac: list
    floor_pass: list
    mmax: int
    holdoff: bool
    states: list = field(default_factory=list)
    runs: list = field(default_factory=list)
    candidate: object = None
    retunes: list = field(default_factory=list)
    descriptors: list = field(default_factory=list)
    absorbed: dict = field(default_factory=dict)
    moves: list = field(default_factory=list)
    uncertain: bool = False


# ----------------------------------------------------------------------------
# Detector with its history and state memories
# ----------------------------------------------------------------------------

class Detector:
    def __init__(self, config, cal_ram, taps=4, release="1.0"):
        if release not in RELEASES:
            raise ValueError("release {} is not one of {}".format(release, ", ".join(RELEASES)))
        self.config = config
        self.release = release
        self.cal_ram = list(cal_ram)
        self.holdoff = holdoff_frames(taps)
        self.clear()

    def clear(self):
        self.hist_ram = [0] * 256
        self.state_ram = [0] * 256
        self.frame = 0

    def lookup(self, b, frac):
        return self.cal_ram[cal_address(b, frac)] & 0xFFF

    def process(self, x_slots):
        cfg = self.config
        frame = self.frame
        holdoff = frame < self.holdoff
        enabled = bool(cfg.detect_en) and not holdoff
        m = [m_code(x) for x in x_slots]
        mmax = max(m)
        padded = [0] + m + [0]
        fracs = [fraction(padded[b], padded[b + 1], padded[b + 2]) for b in range(BINS)]
        slot = frame & 7

        floor_pass, q, open_at_start = [], [], []
        for b in range(BINS):
            s, is_open, _, _, _ = unpack_state(self.state_ram[b])
            open_at_start.append(is_open)
            floor_ok = enabled and (cfg.floor_k == 0 or m[b] * 32 > s * cfg.floor_k)
            peak_ok = m[b] * 256 >= cfg.peak_fraction * mmax
            floor_pass.append(int(floor_ok))
            q.append(int(floor_ok and peak_ok))
        result = FrameResult(frame, m, q, fracs, floor_pass, mmax, holdoff)

        # retune candidate from the floor test alone
        best = None
        b = 0
        while b < BINS:
            if not floor_pass[b]:
                b += 1
                continue
            start = b
            while b < BINS and floor_pass[b]:
                b += 1
            members = range(start, b)
            if any(open_at_start[i] for i in members):
                continue
            peak = max(members, key=lambda i: (m[i], -i))
            if best is None or m[peak] > m[best]:
                best = peak
        if best is not None and m[best] * 256 >= cfg.peak_fraction * mmax:
            result.candidate = best

        # pulse update
        closed = {}
        for b in range(BINS):
            s, is_open, width, pk, frac = unpack_state(self.state_ram[b])
            h = self.hist_ram[(slot << 5) | b]
            closes = False
            if q[b]:
                if not is_open:
                    is_open, width, pk, frac = 1, 1, peak_code(m[b]), fracs[b]
                else:
                    width = min(width + 1, 31)
                    if peak_code(m[b]) > pk:
                        pk, frac = peak_code(m[b]), fracs[b]
                if width >= cfg.width_max:
                    closes = True
                    onset = frame - width + 1
            elif is_open:
                closes = True
                onset = frame - width
            if closes:
                closed[b] = (width, pk, frac, onset & 0xFFFFFF)
                is_open, width, pk, frac = 0, 0, 0, 0
            if q[b] and not closes:
                self.hist_ram[(slot << 5) | b] = h
            else:
                self.hist_ram[(slot << 5) | b] = m[b]
                s = s - h + m[b]
            self.state_ram[b] = state_word(s, is_open, width, pk, frac)
        result.states = self.state_ram[:BINS]

        # groups of adjacent active bins
        active = [open_at_start[b] or q[b] for b in range(BINS)]
        b = 0
        while b < BINS:
            if not active[b]:
                b += 1
                continue
            start = b
            while b < BINS and active[b]:
                b += 1
            members = list(range(start, b))
            remaining = [i for i in members if i not in closed]
            if not remaining:
                peak = max(members, key=lambda i: (closed[i][1], -i))
                width, pk, frac, onset = closed[peak]
                accepted = cfg.width_min <= width <= cfg.width_max
                run = Run(members, peak, width, pk, frac, onset, accepted, self.lookup(peak, frac))
                result.runs.append(run)
                continue

            # A closing bin beside one that stays open is spread from that
            # pulse, so it is dropped and points at the group's strongest bin.
            # From release 1.1 the bins that closed at the width limit give
            # one run at the strongest of them instead.
            dropped = [i for i in members if i in closed]
            limit = [i for i in dropped if q[i]]
            if self.release != "1.0" and limit:
                peak = max(limit, key=lambda i: (closed[i][1], -i))
                width, pk, frac, onset = closed[peak]
                accepted = cfg.width_min <= width <= cfg.width_max
                result.runs.append(Run(limit, peak, width, pk, frac, onset, accepted, self.lookup(peak, frac)))
                dropped = [i for i in dropped if not q[i]]
            target = max(remaining, key=lambda i: (unpack_state(self.state_ram[i])[3], -i))
            for i in dropped:
                result.absorbed[i] = target

        self.frame += 1
        return result

    def open_bins(self):
        return [b for b in range(BINS) if unpack_state(self.state_ram[b])[1]]


# ----------------------------------------------------------------------------
# Keyer, event level
# ----------------------------------------------------------------------------

IDLE, WAIT, REPLY = "idle", "wait", "reply"


def code_cycles(code_ram, start):
    # core cycles from the first element to the end of the last one
    total = 0
    address = start
    for _ in range(256):
        word = code_ram[address]
        total += max(word & 0x3FFF, 1) * 16
        if (word >> 14) & 1:
            return total
        address = (address + 1) & 0xFF
    raise ValueError("code_ram holds no last element from CODE_START")


# ----------------------------------------------------------------------------
# Reply elements
# ----------------------------------------------------------------------------

def element_cycles(word):
    return max(word & 0x3FFF, 1) * 16


@dataclass
class CodeWrite:
    # A ring write to code_ram during a reply, which completes between the
    # play cycles first and deadline, counted from the rise of synth_pa_en
    reply: int
    first: int
    deadline: int
    address: int
    word: int


@dataclass
class Reply:
    frame: int
    bin: int
    elements: list
    cycles: int
    timed_out: bool

    def keying(self):
        # (key level, core cycles) with equal neighbours merged
        segments = []
        for _, word, cycles in self.elements:
            level = (word >> 15) & 1
            if segments and segments[-1][0] == level:
                segments[-1][1] += cycles
            else:
                segments.append([level, cycles])
        return [tuple(segment) for segment in segments]


def fetched_word(memory, address, index, starts, writes):
    # An element is fetched at some cycle between the start of the element
    # before it and its own start, so a write that may complete in that span
    # leaves the word undecided.
    word = memory[address]
    for write in writes:
        if write.address != address or write.word == word:
            continue
        earliest = starts[index - 1] if index > 0 else None
        if earliest is not None and write.deadline <= earliest:
            word = write.word
        elif write.first <= starts[index]:
            raise ValueError("code_ram write to {:02x} may land while element {} is fetched".format(
                address, index))
    return word


def play_reply(code_ram, start, release, writes=()):
    # elements as (address, word, cycles), the last one cut at the time-out
    limit = TRANSMIT_LIMIT if has_transmit_limit(release) else None
    elements = []
    starts = []
    cycle = 0
    address = start
    while True:
        if limit is None and len(elements) == 256:
            raise ValueError("code_ram holds no last element from CODE_START")
        starts.append(cycle)
        word = fetched_word(code_ram, address, len(elements), starts, writes)
        cycles = element_cycles(word)
        if limit is not None and cycle + cycles > limit:
            if cycle < limit:
                elements.append((address, word, limit - cycle))
            return elements, limit, True
        elements.append((address, word, cycles))
        cycle += cycles
        if (word >> 14) & 1:
            return elements, cycle, False
        address = (address + 1) & 0xFF


class Keyer:
    # Frame f's retune choice and acceptances happen at time (f + 1) * 44.8
    # core cycles. A reply occupies reply_cycles from its acceptance; a
    # choice that falls within guard cycles of the reply's end cannot be
    # told by this model and marks the frame, and every later one, uncertain.
    def __init__(self, config, reply_cycles, guard=90.0, plan=None):
        self.config = config
        self.reply_cycles = reply_cycles
        self.guard = guard
        self.plan = plan
        self.replies = []
        self.state = IDLE
        self.awaited = None
        self.reply_end = 0.0
        self.port_word = None
        self.uncertain = False

    def idle_at(self, now, wanted):
        if self.state == REPLY:
            if wanted and abs(now - self.reply_end) < self.guard:
                self.uncertain = True
            if now >= self.reply_end:
                self.state = IDLE
        return self.state == IDLE

    def start_reply(self, now, frame=None, run=None):
        self.state = REPLY
        self.awaited = None
        cycles = self.reply_cycles
        if self.plan is not None:
            cycles, reply = self.plan(len(self.replies), frame, run.peak)
            self.replies.append(reply)
        self.reply_end = now + cycles

    def step(self, detector, result):
        cfg = self.config
        now = (result.frame + 1) * FRAME_CYCLES
        idle = self.idle_at(now, cfg.keyer_en and result.candidate is not None)

        if idle and cfg.keyer_en and result.candidate is not None:
            c = result.candidate
            word = detector.lookup(c, result.frac[c])
            result.retunes.append(("tune", c, result.frac[c], word))
            self.port_word = word
            self.state = WAIT
            self.awaited = c

        if self.state == WAIT and self.awaited in result.absorbed:
            target = result.absorbed[self.awaited]
            result.moves.append((self.awaited, target))
            self.awaited = target

        if self.state == WAIT:
            tuned = next((run for run in result.runs if self.awaited in run.bins), None)
            if tuned is not None:
                accepted = [run for run in result.runs if run.accepted]
                if tuned.accepted:
                    tuned.tuned = True
                    if tuned.word != self.port_word:
                        result.retunes.append(("reload", tuned.peak, tuned.frac, tuned.word))
                        self.port_word = tuned.word
                    self.start_reply(now, result.frame, tuned)
                elif accepted:
                    best = max(accepted, key=lambda run: (run.pk, -run.peak))
                    best.tuned = True
                    result.retunes.append(("accepted", best.peak, best.frac, best.word))
                    self.port_word = best.word
                    self.start_reply(now, result.frame, best)
                else:
                    candidates = detector.open_bins()
                    if candidates:
                        states = {b: unpack_state(detector.state_ram[b]) for b in candidates}
                        b = max(candidates, key=lambda i: (states[i][3], -i))
                        frac = states[b][4]
                        word = detector.lookup(b, frac)
                        result.retunes.append(("open", b, frac, word))
                        self.port_word = word
                        self.awaited = b
                    else:
                        self.state = IDLE
                        self.awaited = None

        result.uncertain = self.uncertain
        return result


# ----------------------------------------------------------------------------
# Descriptor log
# ----------------------------------------------------------------------------

class DescriptorLog:
    def __init__(self):
        self.log_ram = [0] * 256
        self.count = 0

    def write(self, run):
        word = (run.word
                | (run.frac << 12)
                | (run.peak << 15)
                | (run.width << 20)
                | (run.pk << 25)
                | (int(run.tuned) << 31)
                | (run.onset << 32)
                | ((self.count & 0xFF) << 56))
        self.log_ram[self.count & 0xFF] = word
        self.count += 1
        return word

    def log_frame(self, result):
        for run in result.runs:
            if run.accepted:
                result.descriptors.append(self.write(run))
        return result
