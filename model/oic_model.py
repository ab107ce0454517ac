from collections import deque
from dataclasses import dataclass

LANES = 8
POWERS = 11
WORDS = 64
ROWS = 256
LATENCY = 24
RESET_CODE = 0x8000


# arithmetic

def rnd12(p, x):
    return (p * x + 2048) >> 12


def rndk(x, j):
    return (x + (1 << (j - 1))) >> j if j > 0 else x


def saturate(value, width):
    low = -(1 << (width - 1))
    return max(low, min(-low - 1, value))


def sat16(value):
    return saturate(value, 16)


def sat12(value):
    return saturate(value, 12)


def sat8(value):
    return saturate(value, 8)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def on_count(code):
    return (code >> 10) & 63


def pole_powers(p):
    """Register values p^1..p^8, p^16, p^24, p^32 in Q0.12, rounded half-up as software writes them."""
    values = []
    for k in list(range(1, 9)) + [16, 24, 32]:
        scale = 4096 ** (k - 1)
        values.append((2 * p ** k + scale) // (2 * scale))
    return values


# buses and coefficient words

def split(bus, width, count=LANES):
    return [(bus >> (width * i)) & ((1 << width) - 1) for i in range(count)]


def join(values, width):
    bus = 0
    for i, value in enumerate(values):
        bus |= (value & ((1 << width) - 1)) << (width * i)
    return bus


def field(word, index):
    return signed(word >> (12 * index), 12)


def set_field(word, index, value):
    shift = 12 * index
    return (word & ~(0xFFF << shift)) | ((value & 0xFFF) << shift)


def pack_word(c0, gains=()):
    word = set_field(0, 0, c0)
    for b, gain in enumerate(gains):
        word = set_field(word, b + 1, gain)
    return word


def unpack_word(word):
    return field(word, 0), [field(word, b + 1) for b in range(4)]


# datapath, steps 1 to 5

@dataclass
class LoopState:
    # per branch, newest first: ps7[m-1..m-3] and S[m-1..m-4]
    partial: list
    block: list
    held_count: int

    @classmethod
    def cleared(cls, branches):
        return cls([[0] * 3 for _ in range(branches)],
                   [[0] * 4 for _ in range(branches)],
                   on_count(RESET_CODE))

    def restart(self):
        self.partial = [[0] * 3 for _ in self.partial]
        self.block = [[0] * 4 for _ in self.block]

    def copy(self):
        return LoopState([list(h) for h in self.partial],
                         [list(h) for h in self.block],
                         self.held_count)


def advance(state, poles, codes):
    """Process one block of eight codes; return on-counts and states[lane][branch], and move state on."""
    counts = [on_count(code) for code in codes]
    changes = [n - previous for n, previous in zip(counts, [state.held_count] + counts[:-1])]
    states = [[0] * len(poles) for _ in range(LANES)]

    for b, powers in enumerate(poles):
        # chain
        partial = []
        ps = 0
        for d in changes:
            ps = rnd12(powers[0], ps) + 64 * d
            partial.append(ps)

        # look-ahead input and block-state loop
        older = state.partial[b]
        history = state.block[b]
        lookahead = partial[7] + sum(rnd12(powers[7 + j], older[j]) for j in range(3))
        block_state = sat16(rnd12(powers[10], history[3]) + lookahead)

        # full state
        for i in range(LANES):
            states[i][b] = sat16(partial[i] + rnd12(powers[i], history[0]))

        state.partial[b] = [partial[7]] + older[:2]
        state.block[b] = [block_state] + history[:3]

    state.held_count = counts[7]
    return counts, states


def correction(word, lane_states):
    c0, gains = unpack_word(word)
    acc = (c0 << 14) + sum(g * s for g, s in zip(gains, lane_states))
    return sat8((acc + (1 << 17)) >> 18)


# lms update

def lms_word(word, error, lane_states, step):
    c0, gains = unpack_word(word)
    word = set_field(word, 0, sat12(c0 + rndk(error, step)))
    for b, s in enumerate(lane_states):
        word = set_field(word, b + 1, sat12(gains[b] + rndk(error * s, step + 8)))
    return word


def replay_states(poles, snapshot, code_rows):
    state = snapshot.copy()
    for codes in code_rows:
        yield advance(state, poles, codes)


def lms_replay(words, poles, snapshot, code_rows, obs_rows, step):
    words = list(words)
    rows = zip(replay_states(poles, snapshot, code_rows), obs_rows)
    for (counts, states), (valid, errors) in rows:
        if valid:
            for n, error, lane_states in zip(counts, errors, states):
                words[n] = lms_word(words[n], error, lane_states, step)
    return words


# capture

class Capture:
    def __init__(self, delay, offset):
        self.delay = delay
        self.offset = offset
        self.snapshot = None
        self.code_rows = []
        self.obs_words = []
        self.invalidated = False

    @property
    def armed(self):
        return self.snapshot is None

    @property
    def complete(self):
        needed = self.delay + ROWS + (1 if self.offset else 0)
        return len(self.code_rows) == ROWS and len(self.obs_words) >= needed

    @property
    def filling(self):
        return not self.armed and not self.complete

    def record(self, codes, obs_valid, obs_samples):
        if len(self.code_rows) < ROWS:
            self.code_rows.append(list(codes))
        self.obs_words.append((bool(obs_valid), list(obs_samples)))

    def obs_rows(self):
        rows = []
        for r in range(ROWS):
            first = self.delay + r
            used = self.obs_words[first:first + (2 if self.offset else 1)]
            samples = [sample for _, word in used for sample in word]
            rows.append((all(valid for valid, _ in used), samples[self.offset:self.offset + LANES]))
        return rows


# block-level model

class Corrector:
    def __init__(self, branches=3):
        if not 2 <= branches <= 4:
            raise ValueError("branch count must be 2 to 4")
        self.branches = branches
        self.words = [0] * WORDS
        self.reset()

    def reset(self):
        """Core reset; the coefficient copies keep their contents."""
        self.poles = [[0] * POWERS for _ in range(self.branches)]
        self.pending_poles = None
        self.state = LoopState.cleared(self.branches)
        self.held_code = RESET_CODE
        self.capture = None
        self.held_update = None
        self.events = 0
        self.counts = None
        self.states = None

    def commit_poles(self, poles):
        """The next block is the switch block."""
        self.pending_poles = [list(powers) for powers in poles[:self.branches]]
        if self.capture is not None and not self.capture.armed:
            self.capture.invalidated = True
            self.events |= 4

    def arm_capture(self, delay=0, offset=0):
        self.capture = Capture(delay, offset)

    def start_update(self, step):
        """Returns 'done', 'held' (runs when the fill completes) or 'refused'."""
        capture = self.capture
        if capture is None or capture.armed or capture.invalidated:
            self.events |= 2
            return "refused"
        if capture.filling:
            self.held_update = step
            return "held"
        self._update(step)
        return "done"

    def _update(self, step):
        capture = self.capture
        self.words = lms_replay(self.words, self.poles, capture.snapshot,
                                capture.code_rows, capture.obs_rows(), step)
        self.capture = None
        self.held_update = None
        self.events |= 1

    def block(self, valid, codes, obs_valid=False, obs_samples=(0,) * LANES):
        """Process one block (one clock cycle); return (valid, codes, correction codes)."""
        if valid:
            codes = list(codes)
            self.held_code = codes[7]
        else:
            codes = [self.held_code] * LANES

        if self.pending_poles is not None:
            self.poles = self.pending_poles
            self.pending_poles = None
            self.state.restart()

        capture = self.capture
        if capture is not None and capture.armed and valid:
            capture.snapshot = self.state.copy()

        self.counts, self.states = advance(self.state, self.poles, codes)
        corrections = [correction(self.words[n], s) + 128 for n, s in zip(self.counts, self.states)]

        if capture is not None and not capture.armed and not capture.complete:
            capture.record(codes, obs_valid, [signed(sample, 12) for sample in obs_samples])
            if capture.complete and self.held_update is not None:
                self._update(self.held_update)
        return bool(valid), codes, corrections


# port view

class PortModel:
    """One call of clock() is one rising edge of clk_core after the core leaves reset."""

    def __init__(self, branches=3):
        self.core = Corrector(branches)
        self.reset()

    def reset(self):
        self.core.reset()
        self.pipeline = deque([(0, None, None)] * LATENCY)

    def clock(self, smp_valid, smp_code, obs_valid=0, obs_data=0):
        """Capture the inputs; return (dac_valid, dac_code, dac_corr) as driven after this edge."""
        valid, codes, corrections = self.core.block(
            smp_valid, split(smp_code, 16), obs_valid, split(obs_data, 12))
        self.pipeline.append((int(valid), join(codes, 16), join(corrections, 8)))
        return self.pipeline.popleft()


# limit monitor

LIMIT_EVENTS = 0x0003
LIMIT_COUNT = 0x000A
LIMIT_EVENTS_RESET = 0x80000000
COUNT_MAX = 0xFFFF


def limit_lanes(dac_valid, dac_corr):
    """Lanes of a sent block whose correction is at 0x00 or 0xFF, as a mask; none when dac_valid is low."""
    if not dac_valid:
        return 0
    return sum(1 << i for i, code in enumerate(split(dac_corr, 8)) if code in (0x00, 0xFF))


class LimitMonitor:
    """LIMIT_EVENTS and LIMIT_COUNT. One call of clock() is one clk_core cycle: the block that the
    DAC output register loads at the edge that begins it, the access the core performs in it, and
    whether the synchronized core reset is asserted in it."""

    def __init__(self):
        self.history = []
        self.reset()

    def reset(self):
        self.events = 0
        self.count = 0
        self.hits = 0

    def read(self, address):
        if address == LIMIT_EVENTS:
            return LIMIT_EVENTS_RESET | self.events
        if address == LIMIT_COUNT:
            return self.count
        return 0

    def clock(self, dac_valid=0, dac_corr=0, write=None, reset=False):
        """Return (LIMIT_EVENTS, LIMIT_COUNT) as a read in this cycle finds them, then take the next edge."""
        held = (self.read(LIMIT_EVENTS), self.read(LIMIT_COUNT))
        self.history.append(held)
        if reset:
            self.reset()
            return held

        # the registers take the hit flags of the block sent one edge before this cycle
        hits = self.hits
        self.hits = limit_lanes(dac_valid, dac_corr)
        address, data = write if write is not None else (None, 0)

        # a set wins over a clear at the same edge, and a loaded count loses that edge's increment
        if address == LIMIT_EVENTS:
            self.events &= ~data & 0xFF
        self.events |= hits
        if address == LIMIT_COUNT:
            self.count = data & COUNT_MAX
        elif hits:
            self.count = min(self.count + 1, COUNT_MAX)
        return held

    def accepts(self, address, value, first, last):
        """A read performed in some cycle from first to last, whichever, may return value."""
        index = 0 if address == LIMIT_EVENTS else 1
        return any(held[index] == value for held in self.history[first:last + 1])
