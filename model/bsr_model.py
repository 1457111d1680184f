#!/usr/bin/env python3
import argparse
import copy
import os
import sys
from dataclasses import dataclass, field

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import tables

AGC_DELAY = 8
FOLD_AT = 32
OFFSET_LIMIT = 8191
DEFAULT_TAPS = 8
LOAD_SPACING = 64  # pairs (128 samples of each chain)
EARLY_FIRST = 4
EARLY_LAST = 16

SINE = tables.sine_quarter()
ATAN = tables.cordic_atan()


class Uncertain(ValueError):
    pass


# FIXED-POINT ARITHMETIC

def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def usat(value, width):
    return min(max(value, 0), (1 << width) - 1)


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def signed_field(word, lsb, width):
    return wrap(word >> lsb, width)


# REGISTERS

@dataclass
class Registers:
    ctrl: int = 0x3F
    sched_len: int = 1
    fft_cfg: int = 0x0120_0002
    agc_cfg: int = 0x0008_2000
    freq_cfg: int = 0x0000_0604
    time_cfg: int = 0x0000_0604
    cp_thresh: int = 0x0000_0400

    @property
    def agc_en(self):
        return (self.ctrl >> 1) & 1

    @property
    def freq_en(self):
        return (self.ctrl >> 2) & 1

    @property
    def time_en(self):
        return (self.ctrl >> 3) & 1

    @property
    def length(self):
        value = self.sched_len & 0x1FF
        return value if value else 1

    @property
    def log2n(self):
        return 10 + min(self.fft_cfg & 3, 2)

    @property
    def cp_len(self):
        return (self.fft_cfg >> 16) & 0x3FF

    @property
    def agc_target(self):
        return self.agc_cfg & 0xFFFF

    @property
    def agc_shift(self):
        return (self.agc_cfg >> 16) & 0xF

    @property
    def freq_kp(self):
        return self.freq_cfg & 0x1F

    @property
    def freq_ki(self):
        return (self.freq_cfg >> 8) & 0x1F

    @property
    def time_kp(self):
        return self.time_cfg & 0x1F

    @property
    def time_ki(self):
        return (self.time_cfg >> 8) & 0x1F

    @property
    def threshold(self):
        return self.cp_thresh & 0x7FFF


# LOOP STATE AND CONTEXT WORD

@dataclass
class LoopState:
    g: int = 0x1000
    p: int = 0
    fq: int = 0
    fi: int = 0
    mu: int = 0
    ti: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(g=word & 0xFFFF,
                   p=(word >> 16) & 0xFFFFFF,
                   fq=signed_field(word, 40, 24),
                   fi=signed_field(word, 64, 24),
                   mu=(word >> 88) & 0xFFFF,
                   ti=signed_field(word, 104, 24))

    def pack(self):
        word = self.g & 0xFFFF
        word |= (self.p & 0xFFFFFF) << 16
        word |= (self.fq & 0xFFFFFF) << 40
        word |= (self.fi & 0xFFFFFF) << 64
        word |= (self.mu & 0xFFFF) << 88
        word |= (self.ti & 0xFFFFFF) << 104
        return word


@dataclass
class Bank:
    loop: LoopState = field(default_factory=LoopState)
    valid: bool = False
    state: int = 0


# SAMPLE ARITHMETIC

def sine_cosine(theta):
    index = (theta >> 14) & 0x3FF
    quadrant = index >> 8
    r = index & 0xFF
    if quadrant == 0:
        return SINE[r], SINE[256 - r]
    if quadrant == 1:
        return SINE[256 - r], -SINE[r]
    if quadrant == 2:
        return -SINE[r], -SINE[256 - r]
    return -SINE[256 - r], SINE[r]


def rotate(x_i, x_q, gain, theta):
    sine, cosine = sine_cosine(theta)
    cr = (gain * cosine) >> 12
    ci = (gain * sine) >> 12
    y_i = sat((x_i * cr - x_q * ci + 1024) >> 11, 16)
    y_q = sat((x_i * ci + x_q * cr + 1024) >> 11, 16)
    return y_i, y_q


def interpolate(row, history):
    """history[j] = y(n - j) as (I, Q); returns the FFT port value (I, Q)."""
    sum_i = sum(h * y[0] for h, y in zip(row, history))
    sum_q = sum(h * y[1] for h, y in zip(row, history))
    z_i = sat(sum_i >> 8, 20)
    z_q = sat(sum_q >> 8, 20)
    return sat((z_i + 8) >> 4, 18), sat((z_q + 8) >> 4, 18)


def agc_delta(regs, y_i, y_q):
    power = usat((y_i * y_i + y_q * y_q) >> 15, 16)
    if not regs.agc_en:
        return 0
    return (regs.agc_target - power) >> regs.agc_shift


def cp_code(value, threshold):
    magnitude = 3 if abs(value) >= threshold else 1
    return -magnitude if value < 0 else magnitude


def cordic_angle(cr, cq):
    if cr == 0 and cq == 0:
        return 0
    x = wrap(cr, 20) << 2
    y = wrap(cq, 20) << 2
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        x = wrap(x, 20)
        y = wrap(y, 20)
    return wrap(z, 16)


def fold(regs, loop, estimate):
    """Applies one symbol's estimates to a loop state; returns True when MU clamps."""
    clamped = False
    if regs.freq_en:
        theta = cordic_angle(estimate.cr, estimate.cq)
        error = wrap(theta >> (regs.log2n - 8), 24)
        loop.fi = sat(loop.fi - (error >> regs.freq_ki), 24)
        loop.fq = sat(loop.fi - (error >> regs.freq_kp), 24)
    if regs.time_en:
        error = sat(estimate.te >> 6, 16)
        loop.ti = sat(loop.ti + (error >> regs.time_ki), 24)
        step = sat((loop.ti >> 8) + (error >> regs.time_kp), 16)
        total = loop.mu + step
        loop.mu = usat(total, 16)
        clamped = total != loop.mu
    return clamped


# ONE CHAIN

@dataclass
class Estimate:
    cr: int = 0
    cq: int = 0
    te: int = 0
    has: bool = False


class Chain:
    def __init__(self, number, regs, taps):
        self.number = number
        self.regs = regs
        self.coefficients = tables.interp_table(taps)
        self.active = Bank()
        self.shadow = Bank()
        self.writeback = Bank()
        self.writeback_pending = False
        self.writeback_folded = False
        self.generation = 0
        self.deltas = []
        self.history = [(0, 0)] * taps
        self.count = 0
        self.in_symbol = False
        self.offset = 0
        self.midpoint = False
        self.symbol_swapped = False
        self.cp_buffer = [(0, 0)] * (1 << regs.log2n)
        self.current = Estimate()
        self.latched = Estimate()
        self.recent = []
        self.mu_clamped = False
        self.outputs = []

    def sample(self, x_i, x_q, tag, swap):
        regs = self.regs
        n = self.count

        # symbol start
        if tag:
            if swap:
                self.writeback = copy.deepcopy(self.active)
                self.writeback_pending = self.writeback.valid
                self.writeback_folded = False
                self.active = copy.deepcopy(self.shadow)
                self.generation += 1
            self.latched = self.current
            self.latched.has = self.in_symbol
            self.current = Estimate()
            self.in_symbol = True
            self.offset = 0
            self.midpoint = False
            self.symbol_swapped = swap
            self.recent = []
        elif self.in_symbol:
            self.offset = min(self.offset + 1, OFFSET_LIMIT)
            self.midpoint = not self.midpoint

        # per-symbol fold
        if self.in_symbol and self.offset == FOLD_AT:
            target = self.writeback if self.symbol_swapped else self.active
            if self.latched.has:
                if fold(regs, target.loop, self.latched):
                    self.mu_clamped = True
            if self.symbol_swapped:
                self.writeback_folded = True

        # gain update from sample n - D
        if n >= AGC_DELAY:
            delta, generation = self.deltas[n - AGC_DELAY]
            if generation == self.generation:
                self.active.loop.g = usat(self.active.loop.g + delta, 16)
            elif generation == self.generation - 1:
                self.writeback.loop.g = usat(self.writeback.loop.g + delta, 16)

        # sample path
        loop = self.active.loop
        y_i, y_q = rotate(x_i, x_q, loop.g, loop.p)
        self.history = [(y_i, y_q)] + self.history[:-1]
        row = self.coefficients[(loop.mu >> 11) & 0x1F]
        f_i, f_q = interpolate(row, self.history)
        self.outputs.append((f_i, f_q, 1 if tag else 0))
        loop.p = (loop.p + loop.fq) & 0xFFFFFF

        self.deltas.append((agc_delta(regs, y_i, y_q), self.generation))
        if self.in_symbol:
            self.estimate(y_i, y_q, f_i, f_q)
        self.count += 1

    def estimate(self, y_i, y_q, f_i, f_q):
        regs = self.regs
        size = 1 << regs.log2n
        u = self.offset
        code = (cp_code(y_i, regs.threshold), cp_code(y_q, regs.threshold))
        if u < size:
            self.cp_buffer[u] = code
        elif u < size + regs.cp_len:
            stored = self.cp_buffer[u - size]
            self.current.cr = wrap(self.current.cr + code[0] * stored[0] + code[1] * stored[1], 16)
            self.current.cq = wrap(self.current.cq + code[1] * stored[0] - code[0] * stored[1], 16)

        # Gardner product on each midpoint (odd u), taken when the next strobe sample arrives
        self.recent = (self.recent + [(f_i >> 10, f_q >> 10)])[-3:]
        if len(self.recent) == 3 and not self.midpoint:
            before, middle, after = self.recent
            error = middle[0] * (after[0] - before[0]) + middle[1] * (after[1] - before[1])
            self.current.te = wrap(self.current.te + error, 32)

    def final_writeback(self):
        """Returns the write-back word and state if one is due."""
        if not self.writeback_pending:
            return None
        self.writeback_pending = False
        return self.writeback.state, self.writeback.loop.pack()


# EVENT COUNTERS

class EventCounter:
    """OVF0, OVF1 or REFUSE_COUNT, stepped once for each core edge.

    A clear loads the event of its own edge, so that event is counted after the clear.
    """

    LIMIT = 0xFFFF

    def __init__(self, value=0):
        self.value = value

    def step(self, event, clear=False):
        if clear:
            self.value = int(bool(event))
        elif event and self.value != self.LIMIT:
            self.value += 1
        return self.value


# STATUS REGISTER

STATUS_DROPPED = 1 << 6


def status_word(refused, mu_clamped, overflows=(0, 0), core_in_reset=False):
    """STATUS as read over AXI, for the bits that the model follows.

    Bit 6 is set while OVF0 or OVF1 is non-zero, and never while bit 1 shows a core reset,
    because the counters keep their values for two core edges after bit 1 rises.
    """
    word = int(bool(refused))
    word |= int(bool(core_in_reset)) << 1
    word |= int(bool(mu_clamped[0])) << 4
    word |= int(bool(mu_clamped[1])) << 5
    if any(overflows) and not core_in_reset:
        word |= STATUS_DROPPED
    return word


# CONTEXT ENGINE AND BLOCK

@dataclass
class Result:
    outputs: list
    contexts: list
    refusals: int
    swaps: int
    tags: int
    pointer: int
    pending: bool
    priors: list
    mu_clamped: list
    decisions: list
    unwritten: list


def plan_tags(regs, schedule, strobe_pairs, run_pair=0, sched_sets=()):
    """Engine decisions, which depend only on where the tags fall, never on sample values.

    Returns the decisions as (pair, schedule entry, outcome), the final pointer and
    whether a SCHED_SET request is still pending.
    """
    pending_sets = sorted(sched_sets)
    pointer = 0
    set_index = None
    active_state = None
    last_tag = None
    last_swap = None
    decisions = []
    for pair in sorted(set(strobe_pairs)):
        while pending_sets and pending_sets[0][0] <= pair:
            set_index = pending_sets.pop(0)[1] & 0xFF

        state = schedule[pointer] & 0x3F
        if not shadow_ready(pair, run_pair, last_tag, last_swap):
            outcome = "refused"
        elif state == active_state:
            outcome = "same"
        else:
            outcome = "swap"
            active_state = state
            last_swap = pair
        decisions.append((pair, pointer, outcome))
        last_tag = (pair, outcome)

        if set_index is not None:
            pointer = set_index
            set_index = None
        else:
            pointer = (pointer + 1) % regs.length
    if pending_sets:
        set_index = pending_sets[-1][1] & 0xFF
    return decisions, pointer, set_index is not None


def run(regs, schedule, contexts, profiles, samples, strobe_pairs, run_pair=0,
        sched_sets=(), taps=DEFAULT_TAPS):
    """Runs both chains from core reset.

    schedule: 256 ints; contexts: 2 x 64 ints (256 bit); profiles: 2 x 256 ints (128 bit);
    samples: 2 lists of (I, Q); strobe_pairs: pair index of each tag (repeats merge);
    sched_sets: (pair, index), written before the read of that pair.
    """
    count = len(samples[0])
    if len(samples[1]) != count or count % 2:
        raise ValueError("both chains need the same even number of samples")
    if strobe_pairs and max(strobe_pairs) >= count // 2:
        raise ValueError("strobe after the last sample pair")
    decisions, pointer, pending = plan_tags(regs, schedule, strobe_pairs, run_pair, sched_sets)
    by_pair = {pair: (entry, outcome) for pair, entry, outcome in decisions}
    contexts = [list(store) for store in contexts]
    chains = [Chain(number, regs, taps) for number in range(2)]
    priors = []

    def write_back(chain):
        due = chain.final_writeback()
        if due is not None:
            state, word = due
            contexts[chain.number][state] = word

    for pair in range(count // 2):
        tag = pair in by_pair
        swap = False
        if tag:
            for chain in chains:
                write_back(chain)
            entry, outcome = by_pair[pair]
            state = schedule[entry] & 0x3F
            swap = outcome == "swap"
            if swap:
                for chain in chains:
                    word = contexts[chain.number][state]
                    chain.shadow = Bank(LoopState.unpack(word), True, state)
            if outcome != "refused" and (schedule[entry] >> 8) & 1:
                for chain in chains:
                    for index in range(4):
                        priors.append((chain.number, state, index,
                                       profiles[chain.number][state * 4 + index]))

        for offset in range(2):
            for chain in chains:
                x_i, x_q = samples[chain.number][2 * pair + offset]
                chain.sample(x_i, x_q, tag and offset == 0, swap and offset == 0)

    # drain: a write-back is due only once its fold sample has passed
    unwritten = []
    for chain in chains:
        if chain.writeback_pending and chain.writeback_folded:
            write_back(chain)
        elif chain.writeback_pending:
            unwritten.append((chain.number, chain.writeback.state))

    outcomes = [outcome for _, _, outcome in decisions]
    refusals = EventCounter()
    for outcome in outcomes:
        refusals.step(outcome == "refused")
    return Result(outputs=[chain.outputs for chain in chains], contexts=contexts,
                  refusals=refusals.value, swaps=outcomes.count("swap"),
                  tags=len(decisions), pointer=pointer, pending=pending, priors=priors,
                  mu_clamped=[chain.mu_clamped for chain in chains],
                  decisions=decisions, unwritten=unwritten)


def shadow_ready(pair, run_pair, last_tag, last_swap):
    """Strobe outcome at sample-pair level; raises where the cycle timing would decide."""
    if pair < run_pair:
        return False
    if last_tag is None or last_tag[0] < run_pair:
        return True
    if pair - last_tag[0] >= LOAD_SPACING:
        return True
    if last_tag[1] == "swap" and EARLY_FIRST <= pair - last_swap <= EARLY_LAST:
        return False
    raise Uncertain(f"strobe at pair {pair} is {pair - last_tag[0]} pairs after a "
                    f"{last_tag[1]} tag, so its outcome depends on cycle timing")


# SELF-CHECK

def selftest():
    checks = []

    def expect(name, got, want):
        checks.append((name, got, want, got == want))

    sine = tables.sine_quarter()
    expect("sine Q[0]", sine[0], 0)
    expect("sine Q[1]", sine[1], 13)
    expect("sine Q[128]", sine[128], 1447)
    expect("sine Q[256]", sine[256], 2047)
    expect("sine at quarter turn", sine_cosine(0x400000), (2047, 0))
    expect("sine at half turn", sine_cosine(0x800000), (0, -2047))

    expect("rotator, quarter turn, unity gain", rotate(100, 50, 0x1000, 0x400000), (-50, 100))
    expect("rotator, zero phase, double gain", rotate(-7, 3, 0x2000, 0), (-14, 6))

    expect("atan table start", tables.cordic_atan()[:3], [8192, 4836, 2555])
    expect("cordic 45 degrees", cordic_angle(1000, 1000), 8191)
    expect("cordic small vector", cordic_angle(1, 0), -1797)
    expect("cordic zero vector", cordic_angle(0, 0), 0)

    row = tables.interp_table(4)[16]
    expect("interpolator 4-tap phase 16", row, [-58, 2195, 2017, -58])
    history = [(1000, -500), (2000, 0), (0, 0), (-1000, 0)]
    expect("interpolator output", interpolate(row, history), (1072, 7))
    expect("interpolator phase 0 row", tables.interp_table(6)[0], [0, 0, 4095, 0, 0, 0])

    counter = EventCounter()
    expect("counter, three events", [counter.step(True) for _ in range(3)], [1, 2, 3])
    expect("counter, clear alone", counter.step(False, clear=True), 0)
    counter = EventCounter(5)
    expect("counter, event at the clear edge", counter.step(True, clear=True), 1)
    expect("counter, event after the clear", counter.step(True), 2)
    counter = EventCounter(EventCounter.LIMIT)
    expect("counter, saturated", counter.step(True), 0xFFFF)
    expect("counter, clear when saturated", counter.step(False, clear=True), 0)

    expect("status, refused and chain 1 clamped", status_word(True, [False, True]), 0x21)
    expect("status, drop on chain 1", status_word(False, [False, False], (0, 1)), 0x40)
    expect("status, saturated OVF0", status_word(False, [False, False], (0xFFFF, 0)), 0x40)
    expect("status, drop in a core reset", status_word(False, [False, False], (3, 0), True), 0x02)

    failed = 0
    for name, got, want, good in checks:
        print(f"{'ok  ' if good else 'FAIL'} {name}: got {got}, expected {want}")
        failed += not good
    if failed:
        print(f"SELFTEST FAILED: {failed} of {len(checks)} checks")
        return 1
    print(f"selftest passed: {len(checks)} checks")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
