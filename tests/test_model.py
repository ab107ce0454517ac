import random
from collections import deque
from fractions import Fraction

import pytest

from model.oic_model import (LANES, LATENCY, LIMIT_COUNT, LIMIT_EVENTS, LIMIT_EVENTS_RESET, RESET_CODE, ROWS,
                             Corrector, LimitMonitor, LoopState, PortModel, advance, correction, join,
                             limit_lanes, lms_word, on_count, pack_word, pole_powers, replay_states, rnd12,
                             rndk, sat8, sat12, sat16, split, unpack_word)

BRANCHES = (2, 3, 4)


def counts_block(*counts):
    return [n << 10 for n in counts]


def switched(branches, poles, first=None):
    """Corrector after reset, optionally one block of traffic, then a commit of one pole per branch."""
    corrector = Corrector(branches)
    if first is not None:
        corrector.block(True, first)
    corrector.commit_poles([pole_powers(p) for p in poles])
    return corrector


class Walk:
    def __init__(self, rng, step, count=32):
        self.rng = rng
        self.step = step
        self.count = count

    def block(self):
        codes = []
        for _ in range(LANES):
            self.count += self.rng.randint(-self.step, self.step)
            self.count = abs(self.count)
            self.count = 126 - self.count if self.count > 63 else self.count
            codes.append((self.count << 10) | self.rng.randrange(1024))
        return codes


def required(word, lane_states):
    c0, gains = unpack_word(word)
    return (c0 << 14) + sum(g * s for g, s in zip(gains, lane_states))


def residual(word, lane_states, corr):
    return sat12(rndk(required(word, lane_states) - ((corr - 128) << 18), 14))


# steps by hand

def test_rounding_is_half_up():
    assert rnd12(2048, 3) == 2
    assert rnd12(2048, -3) == -1
    assert rnd12(2048, -1) == 0
    assert rnd12(2048, -5) == -2
    assert rnd12(1, -2048) == 0
    assert rnd12(1, -2049) == -1
    assert rnd12(4095, 32767) == 32759
    assert rnd12(4095, -32768) == -32760
    assert rndk(16, 5) == 1
    assert rndk(-16, 5) == 0
    assert rndk(-17, 5) == -1
    assert rndk(-7, 0) == -7


def test_saturation_limits():
    assert [sat16(v) for v in (-40000, -32769, -32768, 32767, 32768)] == [-32768, -32768, -32768, 32767, 32767]
    assert [sat8(v) for v in (-129, -128, 127, 128)] == [-128, -128, 127, 127]
    assert [sat12(v) for v in (-2049, -2048, 2047, 2048)] == [-2048, -2048, 2047, 2047]


def test_pole_registers():
    assert pole_powers(2048) == [2048, 1024, 512, 256, 128, 64, 32, 16, 0, 0, 0]
    assert pole_powers(4095)[7:] == [4088, 4080, 4072, 4064]
    assert pole_powers(3584) == [3584, 3136, 2744, 2401, 2101, 1838, 1608, 1407, 484, 166, 57]
    assert pole_powers(0) == [0] * 11


def test_word_layout():
    word = pack_word(-1, [1, -2, 3, -4])
    assert word & 0xFFF == 0xFFF
    assert (word >> 12) & 0xFFF == 1
    assert (word >> 24) & 0xFFF == 0xFFE
    assert (word >> 36) & 0xFFF == 3
    assert (word >> 48) & 0xFFF == 0xFFC
    assert word >> 60 == 0
    assert unpack_word(word | (0xA << 60)) == (-1, [1, -2, 3, -4])


def test_correction_rounding_and_saturation():
    assert correction(pack_word(8), [0, 0]) == 1
    assert correction(pack_word(-8), [0, 0]) == 0
    assert correction(pack_word(-24), [0, 0]) == -1
    assert correction(pack_word(2039), [0, 0]) == 127
    assert correction(pack_word(2040), [0, 0]) == 127
    assert correction(pack_word(-2048, [-1]), [1, 0]) == -128
    assert correction(pack_word(-2048, [-2048]), [100, 0]) == -128
    assert correction(pack_word(0, [1024]), [4032, 0]) == 16
    assert correction(pack_word(0, [0, 2047]), [0, 16400]) == 127
    assert correction(pack_word(0, [0, 2047]), [0, -16500]) == -128
    assert correction(pack_word(0, [0, 0, 0, 2047]), [1000, 1000, 1000]) == 0


def test_lms_word_fields():
    word = pack_word(100, [10, 20, 30, 40]) | (0x5 << 60)
    updated = lms_word(word, 64, [4096, -4096], 5)
    assert unpack_word(updated) == (102, [42, -12, 30, 40])
    assert updated >> 60 == 0x5
    assert unpack_word(lms_word(pack_word(2040, [-2040]), 1000, [-4096, 0], 2)) == (2047, [-2048, 0, 0, 0])
    assert unpack_word(lms_word(pack_word(0), -16, [0, 0], 5))[0] == 0
    assert unpack_word(lms_word(pack_word(0), -17, [0, 0], 5))[0] == -1
    assert unpack_word(lms_word(pack_word(0), -16, [0, 0], 0))[0] == -16


@pytest.mark.parametrize("branches", BRANCHES)
def test_full_scale_step_through_chain(branches):
    corrector = switched(branches, [2048] + [0] * (branches - 1), first=counts_block(*[0] * 8))
    corrector.words[63] = pack_word(16, [1024, 64])

    # switch block: lane 5 steps from 0 to 63 on-counts
    _, _, corr = corrector.block(True, counts_block(0, 0, 0, 0, 0, 63, 63, 63))
    assert [s[0] for s in corrector.states] == [0, 0, 0, 0, 0, 4032, 2016, 1008]
    assert [s[1] for s in corrector.states] == [0, 0, 0, 0, 0, 4032, 0, 0]
    assert corrector.state.block[0][0] == 1008
    assert corr == [128] * 5 + [146, 137, 133]

    _, _, corr = corrector.block(True, counts_block(*[63] * 8))
    assert [s[0] for s in corrector.states] == [504, 252, 126, 63, 32, 16, 8, 4]
    assert [s[1] for s in corrector.states] == [0] * 8
    assert corrector.state.block[0][0] == 4
    assert corr == [131, 130, 129, 129, 129, 129, 129, 129]

    corrector.block(True, counts_block(*[63] * 8))
    assert [s[0] for s in corrector.states] == [2, 1, 1, 0, 0, 0, 0, 0]

    # the same step downwards rounds the halves towards plus infinity
    corrector.block(True, counts_block(*[63] * 8))
    corrector.block(True, counts_block(63, 63, 63, 63, 63, 0, 0, 0))
    assert [s[0] for s in corrector.states] == [0, 0, 0, 0, 0, -4032, -2016, -1008]
    corrector.block(True, counts_block(*[0] * 8))
    assert [s[0] for s in corrector.states] == [-504, -252, -126, -63, -31, -16, -8, -4]
    corrector.block(True, counts_block(*[0] * 8))
    assert [s[0] for s in corrector.states] == [-2, -1, 0, 0, 0, 0, 0, 0]


@pytest.mark.parametrize("rising", [True, False])
def test_state_saturation(rising):
    # deliberately inconsistent powers: chain pole 0, every other power 4095
    powers = [0] + [4095] * 7 + [0, 0, 4095]
    corrector = Corrector(2)
    corrector.commit_poles([powers, powers])
    counts = [0] * 7 + [63] if rising else [63] * 7 + [0]
    for _ in range(40):
        corrector.block(True, counts_block(*counts))
    limit = 32767 if rising else -32768
    assert [history[0] for history in corrector.state.block] == [limit, limit]
    assert corrector.states[7] == [limit, limit]
    assert corrector.states[6] == ([32759] * 2 if rising else [-32760] * 2)


# block form against the sample recursion

def rounding_bound(p):
    a = Fraction(p, 4096)
    powers = pole_powers(p)
    exponents = list(range(1, 9)) + [16, 24, 32]
    quantization = [abs(Fraction(value, 4096) - a ** k) for value, k in zip(powers, exponents)]
    largest = 4032
    half = Fraction(1, 2)
    chain = [half * sum(a ** j for j in range(i)) for i in range(LANES)]
    local = chain[7] + half + quantization[10] * largest
    for j in range(3):
        local += Fraction(powers[7 + j], 4096) * chain[7] + half + quantization[7 + j] * largest
    block = local / (1 - Fraction(powers[10], 4096))
    return max(chain[i] + Fraction(powers[i], 4096) * block + half + quantization[i] * largest
               for i in range(LANES))


@pytest.mark.parametrize("p", [0, 1024, 2048, 3072, 3584, 4000])
def test_block_form_follows_exact_recursion(p):
    # Each rounding is at most half an LSB and each power register is within half an LSB
    # of the true power; exact states and partial sums never exceed 63 on-counts. The loop
    # sums the per-block error with gain p^32, which gives rounding_bound.
    rng = random.Random(p)
    corrector = switched(2, [p, p])
    a = Fraction(p, 4096)
    exact = Fraction(0)
    previous = on_count(RESET_CODE)
    worst = 0
    for _ in range(40):
        codes = [rng.randrange(65536) for _ in range(LANES)]
        corrector.block(True, codes)
        for i, code in enumerate(codes):
            exact = a * exact + 64 * (on_count(code) - previous)
            previous = on_count(code)
            worst = max(worst, abs(corrector.states[i][0] - exact))
    assert worst <= rounding_bound(p)
    if p == 0:
        assert worst == 0


def test_slow_pole_step_decays_to_one_count():
    corrector = switched(2, [4095, 4095], first=counts_block(*[0] * 8))
    a = 4095 / 4096
    # After the step every input is zero, so only the loop rounds: half an LSB plus the
    # p^32 register's 0.12/4096 of the state per pass, summed by the loop's gain of
    # 4064/4096 to less than 80 LSB. The lanes settle at 64 LSB, one on-count.
    sample = 0
    for m in range(4500):
        corrector.block(True, counts_block(*[63] * 8))
        for i in range(LANES):
            assert abs(corrector.states[i][0] - 4032 * a ** sample) < 81
            sample += 1
    assert corrector.states == [[64, 64]] * LANES
    assert 4032 * a ** sample < 1

    plain = 4032
    for _ in range(sample):
        plain = rnd12(4095, plain)
    assert plain == 2048


# pole switch

@pytest.mark.parametrize("branches", BRANCHES)
def test_pole_commit_restarts_branches(branches):
    corrector = Corrector(branches)
    corrector.words[63] = pack_word(32, [800, -600, 400, 300])
    corrector.block(True, counts_block(*[0] * 8))
    corrector.block(True, counts_block(0, 0, 0, 0, 0, 0, 0, 63))
    for _ in range(3):
        corrector.block(True, counts_block(*[63] * 8))
    assert corrector.state.block == [[0, 0, 0, 4032]] * branches
    stale = corrector.state.copy()

    # the input stays constant, so a fresh start gives zero states and the static term only
    slow = [pole_powers(4095)] * branches
    corrector.commit_poles(slow)
    fresh = LoopState.cleared(branches)
    fresh.held_count = 63
    for _ in range(2100):
        _, _, corr = corrector.block(True, counts_block(*[63] * 8))
        assert (corrector.counts, corrector.states) == advance(fresh, slow, counts_block(*[63] * 8))
        assert corr == [130] * LANES

    # without the restart the new p^32 would carry the old S[m-4] into the switch block
    advance(stale, slow, counts_block(*[63] * 8))
    assert [history[0] for history in stale.block] == [4001] * branches
    _, states = advance(stale, slow, counts_block(*[63] * 8))
    assert correction(corrector.words[63], states[0]) != 2


# replay

@pytest.mark.parametrize("branches", BRANCHES)
def test_replay_states_equal_lane_states(branches):
    rng = random.Random(branches)
    walk = Walk(rng, 8)
    corrector = switched(branches, [4095, 4088, 4064, 3968][:branches], first=walk.block())
    for _ in range(300):
        corrector.block(rng.random() > 0.2, walk.block())

    corrector.arm_capture()
    for _ in range(3):
        corrector.block(False, walk.block())
    lanes = []
    while len(lanes) < ROWS:
        corrector.block(rng.random() > 0.1, walk.block())
        if not corrector.capture.armed:
            lanes.append((corrector.counts, corrector.states))

    capture = corrector.capture
    assert list(replay_states(corrector.poles, capture.snapshot, capture.code_rows)) == lanes

    cold = LoopState.cleared(branches)
    cold.held_count = capture.snapshot.held_count
    assert list(replay_states(corrector.poles, cold, capture.code_rows)) != lanes


def test_capture_arming_and_snapshot():
    corrector = switched(3, [3000, 3500, 4000])
    for count in range(10):
        corrector.block(True, counts_block(*[count] * 8))
    corrector.arm_capture()
    corrector.block(False, counts_block(*[50] * 8))
    assert corrector.capture.armed
    held = corrector.state.copy()
    corrector.block(True, counts_block(*[20] * 8))
    capture = corrector.capture
    assert capture.snapshot == held
    assert capture.snapshot.held_count == 9
    assert capture.code_rows == [counts_block(*[20] * 8)]

    # a commit before the first captured block makes that block the switch block
    corrector.arm_capture()
    corrector.commit_poles([pole_powers(4095)] * 3)
    assert corrector.events == 0
    corrector.block(True, counts_block(*[21] * 8))
    assert corrector.capture.snapshot == LoopState([[0] * 3] * 3, [[0] * 4] * 3, 20)


def test_capture_control():
    corrector = switched(2, [2048, 4000])
    assert corrector.start_update(5) == "refused"
    assert corrector.events == 2

    corrector.arm_capture()
    assert corrector.start_update(5) == "refused"
    corrector.block(True, counts_block(*[40] * 8))
    assert corrector.start_update(5) == "held"
    for _ in range(ROWS - 2):
        corrector.block(True, counts_block(*[40] * 8), True, [16] * LANES)
    assert corrector.capture.filling
    corrector.block(True, counts_block(*[40] * 8), True, [16] * LANES)
    assert corrector.capture is None
    assert corrector.events == 3
    assert unpack_word(corrector.words[40])[0] == (ROWS - 1) * LANES

    # a commit during the fill invalidates the capture
    corrector.events = 0
    corrector.arm_capture()
    corrector.block(True, counts_block(*[40] * 8))
    corrector.commit_poles([pole_powers(1000)] * 2)
    assert corrector.events == 4
    for _ in range(ROWS):
        corrector.block(True, counts_block(*[40] * 8))
    assert corrector.capture.complete
    assert corrector.start_update(5) == "refused"
    assert corrector.events == 6

    corrector.arm_capture()
    corrector.block(True, counts_block(*[40] * 8))
    corrector.reset()
    assert corrector.capture is None
    assert unpack_word(corrector.words[40])[0] == (ROWS - 1) * LANES


# port view

@pytest.mark.parametrize("branches", BRANCHES)
def test_port_latency_and_held_blocks(branches):
    rng = random.Random(10 + branches)
    port = PortModel(branches)
    reference = Corrector(branches)
    words = [pack_word(rng.randrange(-2048, 2048), [rng.randrange(-2048, 2048) for _ in range(4)])
             for _ in range(64)]
    poles = [pole_powers(rng.randrange(4096)) for _ in range(branches)]
    for corrector in (port.core, reference):
        corrector.words = list(words)
        corrector.commit_poles(poles)

    expected = deque()
    last = RESET_CODE
    for t in range(200):
        valid = t > 5 and rng.random() > 0.25
        codes = [rng.randrange(65536) for _ in range(LANES)]
        dac_valid, dac_code, dac_corr = port.clock(valid, join(codes, 16))
        out_valid, out_codes, corrections = reference.block(valid, codes)
        expected.append((int(out_valid), join(out_codes, 16), join(corrections, 8)))
        if t < LATENCY:
            assert (dac_valid, dac_code, dac_corr) == (0, None, None)
        else:
            assert (dac_valid, dac_code, dac_corr) == expected.popleft()
        if t == LATENCY:
            assert split(dac_code, 16) == [RESET_CODE] * LANES
            assert split(dac_corr, 8) == [correction(words[32], [0] * branches) + 128] * LANES
        if valid:
            last = codes[7]
        else:
            assert split(expected[-1][1], 16) == [last] * LANES


@pytest.mark.parametrize("branches", BRANCHES)
def test_observation_offset_aligns_odd_loop_delay(branches):
    rng = random.Random(20 + branches)
    port = PortModel(branches)
    port.core.words = [pack_word(rng.randrange(-2048, 2048), [rng.randrange(-2048, 2048) for _ in range(4)])
                       for _ in range(64)]
    port.core.commit_poles([pole_powers(3500)] * branches)

    # the external loop returns a mark of each output sample 5 * 8 + 3 samples later
    loop = deque([0] * (5 * LANES + 3))
    marks = []
    dropped = 300
    start = None
    for t in range(450):
        if t == 100:
            port.core.arm_capture(delay=LATENCY + 5, offset=3)
        words = [loop.popleft() for _ in range(LANES)]
        codes = [rng.randrange(65536) for _ in range(LANES)]
        _, dac_code, dac_corr = port.clock(rng.random() > 0.2, join(codes, 16), t != dropped, join(words, 12))
        marks.append([] if dac_code is None else
                     [sat12(c - (r << 4)) for c, r in zip(split(dac_code, 16), split(dac_corr, 8))])
        loop.extend(marks[-1] or [0] * LANES)
        if start is None and port.core.capture is not None and not port.core.capture.armed:
            start = t

    capture = port.core.capture
    assert capture.complete
    delay = LATENCY + 5
    for r, (valid, observed) in enumerate(capture.obs_rows()):
        assert observed == marks[start + r + LATENCY]
        assert valid == (start + delay + r not in (dropped - 1, dropped))
    assert sum(not valid for valid, _ in capture.obs_rows()) == 2


# lms

def closed_loop(corrector, truth, windows, step, rng, observe=residual):
    delay = 3
    walk = Walk(rng, 3)
    loop = deque([(False, [0] * LANES)] * delay)
    history = []
    for _ in range(windows):
        corrector.arm_capture(delay)
        residuals = []
        while not corrector.capture.complete:
            _, _, corr = corrector.block(rng.random() > 0.05, walk.block(), *loop.popleft())
            lanes = list(zip(corrector.counts, corrector.states, corr))
            loop.append((rng.random() > 0.03, [observe(truth[n], s, c) for n, s, c in lanes]))
            residuals += [residual(truth[n], s, c) for n, s, c in lanes]
        assert corrector.start_update(step) == "done"
        history.append(residuals)
    return history


def plant(branches):
    return [pack_word(20 * (n - 32), [150 + 2 * n, -250 + n, 400 - 2 * n, 50][:branches]) for n in range(64)]


@pytest.mark.parametrize("branches", BRANCHES)
def test_lms_converges_to_one_lsb(branches):
    # Per-sample rounding of the update leaves c0 still once the residual is below
    # 2^(k-1)/16 LSB, so k = 5 is the largest step shift that reaches one LSB. The gains
    # keep a dither of about one LSB on rare on-counts, hence the 99% figure.
    truth = plant(branches)
    corrector = switched(branches, [1024, 2048, 3072, 3584][:branches])
    history = closed_loop(corrector, truth, 30, 5, random.Random(30 + branches))
    first, last = history[0], history[-1]
    assert max(map(abs, first)) > 30 * 16
    assert sum(abs(e) <= 16 for e in last) >= 0.99 * len(last)
    assert max(map(abs, last)) <= 3 * 16


def test_correct_words_are_not_driven_down():
    truth = plant(3)
    corrector = switched(3, [1024, 2048, 3072])
    corrector.words = list(truth)
    for residuals in closed_loop(corrector, truth, 8, 6, random.Random(40)):
        assert max(map(abs, residuals)) <= 8
    assert [unpack_word(word)[0] for word in corrector.words] == [unpack_word(word)[0] for word in truth]

    # an error read as observation minus predicted correction settles at half the correction
    misread = switched(3, [1024, 2048, 3072])
    misread.words = list(truth)
    closed_loop(misread, truth, 8, 6, random.Random(40),
                lambda word, s, corr: sat12(residual(word, s, corr) - 16 * (corr - 128)))
    for word, true_word in zip(misread.words, truth):
        c0, true_c0 = unpack_word(word)[0], unpack_word(true_word)[0]
        assert abs(c0 - true_c0 / 2) <= 3 * 16
        assert abs(true_c0) < 200 or abs(c0 - true_c0) > 4 * 16


# limit monitor

def limit_bus(*codes):
    return join(list(codes) + [0x80] * (LANES - len(codes)), 8)


def test_limit_lanes_are_the_range_ends_of_valid_blocks():
    assert limit_lanes(1, limit_bus(0x00, 0xFF, 0x01, 0xFE, 0x80, 0x7F, 0x00, 0xFF)) == 0b11000011
    assert limit_lanes(0, limit_bus(0x00, 0xFF, 0x00, 0xFF, 0x00, 0xFF, 0x00, 0xFF)) == 0
    for lane in range(LANES):
        codes = [0x80] * LANES
        codes[lane] = 0xFF if lane % 2 else 0x00
        assert limit_lanes(1, join(codes, 8)) == 1 << lane


def test_range_ends_are_reached_with_and_without_saturation():
    zero = [0, 0, 0, 0]
    unsaturated = [((c0 << 14) + (1 << 17)) >> 18 for c0 in (-2048, 2030, 2047, -2032, 2015)]
    assert unsaturated == [-128, 127, 128, -127, 126]
    assert [correction(pack_word(c0), zero) + 128 for c0 in (-2048, 2030, 2047, -2032, 2015)] == \
        [0x00, 0xFF, 0xFF, 0x01, 0xFE]
    assert correction(pack_word(-2048, [-2048] * 4), [64] * 4) + 128 == 0x00
    assert ((-2048 << 14) - 2048 * 64 * 4 + (1 << 17)) >> 18 < -128


def test_limit_read_reflects_blocks_sent_two_edges_before():
    monitor = LimitMonitor()
    reads = [monitor.clock(1, limit_bus(0x80, 0x80, 0xFF)) if edge == 2 else monitor.clock()
             for edge in range(6)]
    assert [events for events, _ in reads] == [LIMIT_EVENTS_RESET] * 4 + [LIMIT_EVENTS_RESET | 0b100] * 2
    assert [count for _, count in reads] == [0, 0, 0, 0, 1, 1]


@pytest.mark.parametrize("offset, kept", [(-2, False), (-1, True), (0, True)])
def test_limit_clear_meets_set(offset, kept):
    monitor = LimitMonitor()
    for edge in range(16):
        sent = (1, limit_bus(0xFF)) if edge == 10 + offset else (0, 0)
        monitor.clock(*sent, write=(LIMIT_EVENTS, 0xFF) if edge == 10 else None)
    assert monitor.read(LIMIT_EVENTS) == LIMIT_EVENTS_RESET | int(kept)


@pytest.mark.parametrize("offset, count", [(-2, 100), (-1, 100), (0, 101)])
def test_limit_count_write_meets_increment(offset, count):
    monitor = LimitMonitor()
    for edge in range(16):
        sent = (1, limit_bus(0x00)) if edge == 10 + offset else (0, 0)
        monitor.clock(*sent, write=(LIMIT_COUNT, 0xABCD0064) if edge == 10 else None)
    assert monitor.read(LIMIT_COUNT) == count


def test_limit_count_saturates_from_a_loaded_value():
    monitor = LimitMonitor()
    monitor.clock(write=(LIMIT_COUNT, 0x1234FFFC))
    counts = [monitor.clock(1, limit_bus(0xFF, 0x00))[1] for _ in range(8)]
    assert counts == [0xFFFC, 0xFFFC, 0xFFFD, 0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF]
    monitor.clock(1, limit_bus(0xFF), write=(LIMIT_COUNT, 0xFFFF))
    assert [monitor.clock(1, limit_bus(0xFF))[1] for _ in range(4)] == [0xFFFF] * 4
    monitor.clock(1, limit_bus(0x00), write=(LIMIT_COUNT, 0))
    assert [monitor.clock()[1] for _ in range(3)] == [0, 1, 1]


def test_limit_writes_ignore_read_only_and_reserved_bits():
    monitor = LimitMonitor()
    monitor.clock(1, join([0xFF, 0x00] * 4, 8))
    monitor.clock()
    assert monitor.clock() == (LIMIT_EVENTS_RESET | 0xFF, 1)
    monitor.clock(write=(LIMIT_EVENTS, 0xFFFFFF00))
    assert monitor.clock()[0] == LIMIT_EVENTS_RESET | 0xFF
    monitor.clock(write=(LIMIT_EVENTS, 0x000000AA))
    assert monitor.clock()[0] == LIMIT_EVENTS_RESET | 0x55
    monitor.clock(write=(LIMIT_COUNT, 0xFFFF0007))
    assert monitor.clock()[1] == 7
    assert monitor.read(0x0002) == 0


def test_limit_core_reset_clears_blocks_in_flight():
    monitor = LimitMonitor()
    monitor.clock(1, limit_bus(0xFF))
    monitor.clock(1, limit_bus(0x80, 0x00))
    assert monitor.clock(reset=True) == (LIMIT_EVENTS_RESET | 1, 1)
    for _ in range(8):
        assert monitor.clock(0, limit_bus(*[0xFF] * LANES), reset=True) == (LIMIT_EVENTS_RESET, 0)

    # after the reset invalid blocks at the range ends leave both registers at their reset values
    for _ in range(30):
        assert monitor.clock(0, limit_bus(*[0xFF] * LANES)) == (LIMIT_EVENTS_RESET, 0)
    for _ in range(3):
        monitor.clock(1, limit_bus(0x80, 0x80, 0x80, 0x00))
    monitor.clock()
    assert monitor.clock() == (LIMIT_EVENTS_RESET | 0b1000, 3)


@pytest.mark.parametrize("branches", BRANCHES)
def test_limit_monitor_on_port_model_outputs(branches):
    rng = random.Random(50 + branches)
    port = PortModel(branches)
    words = [pack_word(rng.randrange(-1200, 1200), [rng.randrange(-16, 16) for _ in range(4)]) for _ in range(64)]
    words[40] = pack_word(2047)
    words[41] = pack_word(2030)
    words[42] = pack_word(-2048)
    words[43] = pack_word(-2048, [-2048] * 4)
    words[44] = pack_word(2015)
    words[45] = pack_word(-2032)
    port.core.words = words

    monitor = LimitMonitor()
    sent = []
    for t in range(600):
        valid = t > 5 and rng.random() > 0.3
        codes = [rng.choice([20, 20, 40, 41, 42, 43, 44, 45]) << 10 | rng.randrange(1024) for _ in range(LANES)]
        dac_valid, dac_code, dac_corr = port.clock(valid, join(codes, 16))
        dac_valid, dac_corr = (0, 0) if dac_code is None else (dac_valid, dac_corr)
        monitor.clock(dac_valid, dac_corr)
        sent.append((dac_valid, split(dac_corr, 8)))
    monitor.clock()
    monitor.clock()

    hits = [lane for valid, corr in sent if valid for lane, code in enumerate(corr) if code in (0x00, 0xFF)]
    blocks = sum(1 for valid, corr in sent if valid and {0x00, 0xFF} & set(corr))
    assert monitor.read(LIMIT_COUNT) == blocks
    assert monitor.read(LIMIT_EVENTS) == LIMIT_EVENTS_RESET | sum(1 << lane for lane in set(hits))
    assert set(hits) == set(range(LANES))
    assert any(not valid and {0x00, 0xFF} & set(corr) for valid, corr in sent)
    assert any(valid and {0x01, 0xFE} & set(corr) for valid, corr in sent)


def test_limit_read_window_rejects_a_wrong_value():
    monitor = LimitMonitor()
    for edge in range(12):
        monitor.clock(1, limit_bus(0xFF) if edge % 3 == 0 else limit_bus(0x80, 0x00))
    first, last = 4, 8
    counts = {count for _, count in monitor.history[first:last + 1]}
    assert len(counts) > 1
    assert all(monitor.accepts(LIMIT_COUNT, count, first, last) for count in counts)
    assert not monitor.accepts(LIMIT_COUNT, max(counts) + 1, first, last)
    assert not monitor.accepts(LIMIT_COUNT, min(counts) - 1, first, last)

    # a release 1.1 block reads zero at both addresses
    assert monitor.accepts(LIMIT_EVENTS, LIMIT_EVENTS_RESET | 0b11, first, last)
    assert not monitor.accepts(LIMIT_EVENTS, 0b11, first, last)
    assert not monitor.accepts(LIMIT_EVENTS, LIMIT_EVENTS_RESET | 0b10, first, last)
