#!/usr/bin/env python3
"""Stimulus and expected results of the mersey_nsd bench runs, from the reference model."""

import argparse
import bisect
import copy
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

import model.nsd_model as nsd_model  # noqa: E402
from model.nsd_model import (CARRIERS, Block, Settings, covariance_update, impulse_hit,  # noqa: E402
                             maxlog, pack_channel, pack_fft, residual, sat, unpack_channel,
                             unpack_fft, whiten_qr)

COMMAND = "python3 model/gen_cases.py"

# register map
CTRL = 0x000
STATUS = 0x004
IMP_THRESH = 0x008
IMP_COUNT = 0x00C
FORGET = 0x010
COV_INIT = 0x014
LLR_SCALE = 0x018
SYMBOLS = 0x020
IMPULSES = 0x024
FRAME_ERRORS = 0x028
OVERRUNS = 0x02C
MASK0 = 0x040
MASKS = [MASK0 + 4 * index for index in range(16)]
COUNTERS = [SYMBOLS, IMPULSES, FRAME_ERRORS, OVERRUNS]
SETTINGS = [IMP_THRESH, IMP_COUNT, FORGET, LLR_SCALE] + MASKS

RESET_VALUE = {CTRL: 0, IMP_THRESH: 0x4000, IMP_COUNT: 0x20, FORGET: 0x24, COV_INIT: 0x100,
               LLR_SCALE: 0x10, SYMBOLS: 0, IMPULSES: 0, FRAME_ERRORS: 0, OVERRUNS: 0}
RESET_VALUE.update({address: 0xFFFFFFFF for address in MASKS})
WRITABLE = {CTRL: 0x3, IMP_THRESH: 0xFFFF, IMP_COUNT: 0x3FF, FORGET: 0xFF, COV_INIT: 0xFFFF,
            LLR_SCALE: 0xFF, SYMBOLS: 0xFFFF, IMPULSES: 0xFFFF, FRAME_ERRORS: 0xFFFF,
            OVERRUNS: 0xFFFF}
WRITABLE.update({address: 0xFFFFFFFF for address in MASKS})
MAPPED = set(WRITABLE) | {STATUS}
PLAIN = [address for address in WRITABLE if address != CTRL]

# STATUS bits
INIT_BUSY, APPLY_PENDING, INGEST_ACTIVE, DETECT_ACTIVE, IMPULSE = range(5)

# Timing that the interface leaves open is bounded here with a margin, in clk cycles. A case
# whose outcome would change anywhere within these bounds stops the generator with Ambiguous.
PERIOD_NS = 12.5
PCLK_NS = 25.0
APB_SPAN = 16
APB_LAND = 8
DECISION_SPAN = 12
WRITEBACK_MIN = 8
WRITEBACK_MAX = 9 + 200
LLR_SLACK = 250
SWEEP = 512
SWEEP_START = 2
EDGE = 4
PRODUCT_GAP = 446

# bench record codes
RESP_OKAY, RESP_ERROR, RESP_ABANDON = 1, 2, 4
CMP_NONE, CMP_EQUAL, CMP_EITHER, CMP_RANGE = range(4)
PRESET, CORE, BOTH = 1, 2, 3
SCAN = 4
MODE_EXACT, MODE_CHOOSE, MODE_FOLLOW = range(3)


class Ambiguous(Exception):
    pass


# stimulus

class Source:
    """Channels and received symbols of a 2x2 powerline link."""

    def __init__(self, seed, amplitude=300, sigma=300.0):
        self.rng = random.Random(seed)
        self.amplitude = amplitude
        self.sigma = sigma
        self.floor = [2.0 ** self.rng.uniform(-1.5, 1.5) for _ in range(CARRIERS)]
        for index in self.rng.sample(range(CARRIERS), 6):
            self.floor[index] *= 6.0

    def gauss(self, sigma):
        return int(round(self.rng.gauss(0.0, sigma)))

    def matrix(self):
        amplitude = self.amplitude
        return [[(self.rng.randint(-amplitude, amplitude), self.rng.randint(-amplitude, amplitude))
                 for _ in range(2)] for _ in range(2)]

    def channel(self):
        return [pack_channel(self.matrix()) for _ in range(CARRIERS)]

    def symbol(self, channel, impulse=None, strength=20000.0):
        """One symbol of words; impulse is a (first, last) band of carriers hit by a burst."""
        words = []
        for index in range(CARRIERS):
            h = unpack_channel(channel[index])
            x = [(self.rng.choice((1, -1)), self.rng.choice((1, -1))) for _ in range(2)]
            sigma = self.sigma * self.floor[index]
            n1 = (self.gauss(sigma), self.gauss(sigma))
            n2 = (n1[0] // 2 + self.gauss(0.85 * sigma), n1[1] // 2 + self.gauss(0.85 * sigma))
            y = [[real + noise[0], imag + noise[1]] for (real, imag), noise in zip(received(h, x), (n1, n2))]
            if impulse and impulse[0] <= index <= impulse[1]:
                size = self.rng.uniform(0.5, 1.0) * strength
                phase = self.rng.uniform(0.0, 2 * math.pi)
                for row in range(2):
                    y[row][0] += int(size * math.cos(phase + row))
                    y[row][1] += int(size * math.sin(phase + row))
            words.append(pack_fft([(sat(y[0][0], 16), sat(y[0][1], 16)),
                                   (sat(y[1][0], 16), sat(y[1][1], 16))]))
        return words

    def poison(self):
        return self.rng.getrandbits(64)

    def sample_near(self, power):
        """A complex sample whose power (|y|^2 >> 8) lies within a few units of power."""
        radius = math.sqrt(power * 256 + 128)
        phase = self.rng.uniform(0.0, 2 * math.pi)
        return (int(round(radius * math.cos(phase))), int(round(radius * math.sin(phase))))

    def edge_symbol(self, words, indices, threshold, cov):
        """Words with both ports of the given carriers at the impulse threshold of a fresh sweep."""
        limit = (cov * threshold) >> 4
        words = list(words)
        for index in indices:
            y = [self.sample_near(limit + self.rng.randint(-3, 3)) for _ in range(2)]
            if self.rng.random() < 0.3:
                y[self.rng.randint(0, 1)] = self.sample_near(4 * limit)
            words[index] = pack_fft([(sat(y[0][0], 16), sat(y[0][1], 16)), (sat(y[1][0], 16), sat(y[1][1], 16))])
        return words

    def threshold_pair_symbol(self, channel, cov, low, high, between):
        """A symbol on a fresh sweep in which only carrier 0 can tell two thresholds apart.

        Forty carriers hit at both thresholds and the others at neither. Carrier 0 lies between
        the two when between is set, and above both otherwise.
        """
        low_limit = (cov * low) >> 4
        high_limit = (cov * high) >> 4
        assert 2 * low_limit < high_limit
        words = self.symbol(channel)
        strong = set(self.rng.sample(range(1, CARRIERS), 40))
        for index, word in enumerate(words):
            if index == 0:
                power = 2 * low_limit if between else 2 * high_limit
            elif index in strong:
                power = 2 * high_limit
            elif impulse_hit(unpack_fft(word), cov, cov, low):
                power = low_limit // 2
            else:
                continue
            words[index] = pack_fft([self.sample_near(power), self.sample_near(power)])
        return words

    def alternating_symbol(self, channel, cov, shift):
        """A symbol on a fresh sweep whose residuals leave neighbouring carriers with R11, d22 and
        the column norm in different powers of four.

        Odd carriers get a large residual on both ports, larger on port 2, and even ones almost
        none. A carrier is redrawn until its three rsqrt exponents for the next symbol all differ
        from its neighbour's. Returns the words and, for each exponent, the number of neighbours
        that differ in it.
        """
        prior = (cov, cov, (0, 0))
        words = []
        previous = None
        apart = [0, 0, 0]
        for index in range(CARRIERS):
            h = unpack_channel(channel[index])
            for _ in range(60):
                x = [(self.rng.choice((1, -1)), self.rng.choice((1, -1))) for _ in range(2)]
                if index % 2:
                    error = [polar(self.rng, self.rng.uniform(700, 1300)),
                             polar(self.rng, self.rng.uniform(3000, 5000))]
                else:
                    error = [(self.gauss(20), self.gauss(20)) for _ in range(2)]
                y = [(sat(real + noise[0], 16), sat(imag + noise[1], 16))
                     for (real, imag), noise in zip(received(h, x), error)]
                qr, _ = whiten_qr(y, h, prior)
                _, decision = maxlog(qr, 0x10)
                after = covariance_update(prior, residual(y, h, decision), shift)
                _, debug = whiten_qr([(0, 0), (0, 0)], h, after)
                exponents = (debug["ea"], debug["eb"], debug["eg"])
                if previous is None or all(mine != theirs for mine, theirs in zip(exponents, previous)):
                    break
            if previous is not None:
                apart = [count + (mine != theirs) for count, mine, theirs in zip(apart, exponents, previous)]
            previous = exponents
            words.append(pack_fft(y))
        return words, apart

    def full_scale(self, words, indices):
        """Words near the negative end of the sample range, to drive the whitening into saturation."""
        words = list(words)
        for index in indices:
            y = [(-32768 + self.rng.randint(0, 600), self.rng.choice((-1, 1)) * self.rng.randint(20000, 32767))
                 for _ in range(2)]
            words[index] = pack_fft(y)
        return words


def received(h, x):
    """4 H x for a 2x2 channel and one QPSK symbol per stream."""
    return [(sum(4 * (h[row][col][0] * x[col][0] - h[row][col][1] * x[col][1]) for col in range(2)),
             sum(4 * (h[row][col][0] * x[col][1] + h[row][col][1] * x[col][0]) for col in range(2)))
            for row in range(2)]


def polar(rng, size, limit=32767):
    """A complex sample of the given size at a random phase, clipped to the signed range of limit."""
    phase = rng.uniform(0.0, 2 * math.pi)
    parts = (size * math.cos(phase), size * math.sin(phase))
    return tuple(max(-limit - 1, min(limit, int(round(part)))) for part in parts)


# saturating steps of the whitening and QR

# whiten_qr() saturates every value through sat(), in this order
SATURATIONS = (["l21"] * 2 + ["w"] * 2 + ["u2"] * 2 + ["w"] * 2
               + (["hw"] * 2 + ["u2"] * 2 + ["hw"] * 2) * 2
               + ["q"] * 4 + ["r11"] + ["r12"] * 2 + ["z1"] * 2 + ["r22"] * 2 + ["z2"] * 2)
SATURATION_WINDOWS = {"beyond -32768": (-33280, -32769), "inside -32768": (-32768, -32257),
                      "inside 32767": (32256, 32767), "beyond 32767": (32768, 33279)}

# |q| is at most 2^14 (plus the rsqrt error), and r11 is half the root of a norm of at most
# 2^32, which the model's root keeps within 0 to 32767.
SATURATION_UNREACHABLE = ({("q", window) for window in SATURATION_WINDOWS}
                          | {("r11", "beyond -32768"), ("r11", "inside -32768"), ("r11", "beyond 32767")})


def unsaturated(y, h, cov):
    """(step, value) for every saturation of whiten_qr(), with the value before it saturates."""
    # The model's own arithmetic gives the values: sat() is wrapped for one call so that it
    # records what it is given.
    seen = []
    plain = nsd_model.sat

    def record(value, bits):
        seen.append(value)
        return plain(value, bits)

    nsd_model.sat = record
    try:
        nsd_model.whiten_qr(y, h, cov)
    finally:
        nsd_model.sat = plain
    return list(zip(SATURATIONS, seen, strict=True))


def edge_part(rng, limit, knee):
    """Full scale, just below the knee where a whitening gain saturates, or anywhere."""
    size = rng.random()
    if size < 0.6:
        magnitude = limit + 1
    elif size < 0.8:
        magnitude = rng.uniform(0.94, 1.0) * knee
    else:
        magnitude = rng.uniform(0.3, 1.0) * limit
    return max(-limit - 1, min(limit, int(rng.choice((-1, 1)) * magnitude)))


def saturation_carriers(rng, cov, trials=40000):
    """Carriers that put every reachable step just beyond and just inside both saturation bounds.

    A carrier is a channel and its samples in two symbols that follow a sweep to cov with
    FORGET 0: the first symbol's residual becomes the covariance that the second one whitens
    with. Half the trials have a near-zero residual and channel and samples at or near the
    knees of the whitening gains, the others random sizes over the whole range.
    Returns {(step, window): (value, h, first y, second y)}.
    """
    sweep = (cov, cov, (0, 0))
    wanted = {(step, window) for step in set(SATURATIONS) for window in SATURATION_WINDOWS}
    wanted -= SATURATION_UNREACHABLE
    found = {}
    for _ in range(trials):
        if len(found) == len(wanted):
            break
        if rng.random() < 0.5:
            h = [[(edge_part(rng, 2047, 1024), edge_part(rng, 2047, 1024)) for _ in range(2)] for _ in range(2)]
            error = [polar(rng, rng.uniform(0, 16)) for _ in range(2)]
            second = [(edge_part(rng, 32767, 4096), edge_part(rng, 32767, 4096)) for _ in range(2)]
        else:
            h = [[polar(rng, 2 ** rng.uniform(0, 11.5), 2047) for _ in range(2)] for _ in range(2)]
            error = [polar(rng, 2 ** rng.uniform(0, 15.5)) for _ in range(2)]
            second = [polar(rng, 2 ** rng.uniform(0, 15.5)) for _ in range(2)]
        x = [(rng.choice((1, -1)), rng.choice((1, -1))) for _ in range(2)]
        first = [(sat(real + noise[0], 16), sat(imag + noise[1], 16))
                 for (real, imag), noise in zip(received(h, x), error)]
        qr, _ = whiten_qr(first, h, sweep)
        _, decision = maxlog(qr, 0x10)
        after = covariance_update(sweep, residual(first, h, decision), 0)
        for step, value in unsaturated(second, h, after):
            for window, (low, high) in SATURATION_WINDOWS.items():
                key = (step, window)
                if low <= value <= high and key in wanted and key not in found:
                    found[key] = (value, h, first, second)
    missing = sorted(wanted - set(found))
    if missing:
        raise RuntimeError(f"no carrier found for {missing} in {trials} trials")
    return dict(sorted(found.items()))


def mask_words(active):
    words = [0] * 16
    for index in active:
        words[index // 32] |= 1 << (index % 32)
    return words


def mask_without(*gaps):
    removed = set()
    for first, last in gaps:
        removed.update(range(first, last + 1))
    return [index for index in range(CARRIERS) if index not in removed]


WORKLOAD_MASK = mask_without((0, 15), (120, 149), (260, 289), (380, 399), (496, 511))


def product_times(start, count=CARRIERS):
    """Carrier arrival cycles at 6.4 cycles a carrier."""
    return [start + (32 * index) // 5 for index in range(count)]


def even_times(start, spacing, count=CARRIERS):
    return [start + spacing * index for index in range(count)]


def settings_from(registers):
    settings = Settings()
    settings.threshold = registers[IMP_THRESH] & 0xFFFF
    settings.count = registers[IMP_COUNT] & 0x3FF
    settings.forget_background = registers[FORGET] & 0xF
    settings.forget_impulse = (registers[FORGET] >> 4) & 0xF
    settings.llr_scale = registers[LLR_SCALE] & 0xFF
    settings.mask = [(registers[MASKS[index // 32]] >> (index % 32)) & 1 for index in range(CARRIERS)]
    return settings


# stimulus records

class Access:
    def __init__(self, cycle, write, address, data=0, span=APB_SPAN, follow=False, allowed=None,
                 inject=0, inject_cycle=0, inject_ns=10, length_ns=100.0, stretch_ns=0,
                 race=False, at=None, after=None, setup_delay=0, exact=False):
        self.cycle = cycle
        self.write = write
        self.address = address
        self.data = data & 0xFFFFFFFF
        self.span = span
        self.follow = follow
        self.allowed = allowed
        self.explicit = allowed is not None
        self.inject = inject
        self.inject_cycle = inject_cycle
        self.inject_ns = inject_ns
        self.length_ns = length_ns
        self.stretch_ns = stretch_ns
        self.race = race
        self.at = cycle if at is None else at
        self.after = after
        self.setup_delay = setup_delay
        self.exact = exact
        self.compare = CMP_NONE
        self.values = (0, 0)
        self.mask = 0
        self.edges = None

    @property
    def end(self):
        return self.cycle + self.span

    @property
    def window(self):
        return self.at + 2, self.at + self.span - 1

    @property
    def timed(self):
        return not (self.follow or self.inject or self.explicit)


class ChannelWord:
    def __init__(self, cycle, deadline, index, word, random_valid=False, variant=False):
        self.cycle = cycle
        self.deadline = deadline
        self.index = index
        self.word = word
        self.random_valid = random_valid
        self.variant = variant


class Detection:
    def __init__(self, symbol, t511, active, extra):
        self.symbol = symbol
        self.t511 = t511
        self.active = active
        self.extra = extra
        last = max(len(active) - 1, 0)
        self.end_lo = t511 + 6 * last + WRITEBACK_MIN
        self.end_hi = t511 + 6 * last + WRITEBACK_MAX + extra
        self.entries = []

    def writeback(self, index):
        """Earliest and latest write-back of the active carriers up to index, or None."""
        rank = bisect.bisect_right(self.active, index) - 1
        if rank < 0:
            return None
        return (self.t511 + 6 * rank + WRITEBACK_MIN,
                self.t511 + 6 * rank + WRITEBACK_MAX + self.extra)


def edge_after(time_ns):
    """First clk edge after an instant; edge n rises at (n - 0.5) periods."""
    return math.floor(time_ns / PERIOD_NS + 0.5) + 1


def pulse_edges(cycle, offset_ns, length_ns):
    """First edges that see a pulse started offset_ns after edge cycle low and high again."""
    fall_ns = (cycle - 0.5) * PERIOD_NS + offset_ns
    return edge_after(fall_ns), edge_after(fall_ns + length_ns)


class Run:
    def __init__(self, name, seed, release=12):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.source = Source(seed * 7919 + 1)
        self.release = release
        self.carriers = []
        self.channel_words = []
        self.accesses = []
        self.pulses = []
        self.stalls = []
        self.tag_count = 0
        self.deadlines = True
        self.figures = False
        self.ready_random = (0, 0, 256)
        self.pclk_phase_ns = 7.3
        self.end_cycle = 0
        self.notes = []

    def carrier(self, cycle, index, data, tag=None, outcome=None, extra=0):
        self.carriers.append(dict(cycle=cycle, index=index, data=data, tag=tag, outcome=outcome,
                                  extra=extra))

    def symbol(self, times, words, outcome=None, extra=0, indices=None):
        """Carriers of one symbol attempt; returns the cycle of its last carrier."""
        self.tag_count += 1
        indices = list(range(CARRIERS)) if indices is None else indices
        for cycle, index in zip(times, indices):
            self.carrier(cycle, index, words[index], self.tag_count, outcome, extra)
        return times[len(indices) - 1]

    def channel(self, cycle, words, indices=None, per_word=3):
        indices = list(range(CARRIERS)) if indices is None else indices
        for count, index in enumerate(indices):
            deadline = cycle + per_word * (count + 1) + 12
            self.channel_words.append(ChannelWord(cycle, deadline, index, words[index]))
        return cycle + per_word * len(indices) + 12

    def access(self, *args, **kwargs):
        access = Access(*args, **kwargs)
        self.accesses.append(access)
        return access

    def write(self, cycle, address, data, **kwargs):
        return self.access(cycle, True, address, data, **kwargs)

    def read(self, cycle, address, **kwargs):
        return self.access(cycle, False, address, **kwargs)

    def writes(self, cycle, pairs):
        for address, data in pairs:
            cycle = self.write(cycle, address, data).end
        return cycle

    def reads(self, cycle, addresses):
        for address in addresses:
            cycle = self.read(cycle, address).end
        return cycle

    def pulse(self, cycle, kind, offset_ns=3.0, length_ns=100.0):
        self.pulses.append(dict(cycle=cycle, kind=kind, offset_ns=offset_ns, length_ns=length_ns))
        return pulse_edges(cycle, offset_ns, length_ns)

    def stall(self, entry, delta, from_plusarg=True):
        self.stalls.append((entry, int(from_plusarg), delta))

    @staticmethod
    def settings_pairs(threshold, count, forget, scale, active):
        pairs = [(IMP_THRESH, threshold), (IMP_COUNT, count), (FORGET, forget), (LLR_SCALE, scale)]
        return pairs + list(zip(MASKS, mask_words(active)))


# what the specification says the block does, event by event

class Device:
    def __init__(self, run):
        self.run = run
        self.registers = dict(RESET_VALUE)
        self.counters = {address: (0, 0) for address in COUNTERS}
        self.counter_events = {address: [] for address in COUNTERS}
        self.race = {}
        self.apply_pending = False
        self.ingest = "discard"
        self.attempt = None
        self.next_index = 0
        self.skip_tag = None
        self.ingest_copy = Settings()
        self.blocks = [Block()]
        self.split = set()
        self.detection = None
        self.symbols = 0
        self.resets = 0
        self.reset_spans = []
        self.sweep = None
        self.sweep_guards = []
        self.channel_valid_from = 0
        self.timeline = {}
        self.core_uses = []
        self.apb_uses = []
        self.entries = []
        self.decisions = {}
        self.summary = []

    # timelines and conflicts

    def change(self, key, lo, hi, value):
        self.timeline.setdefault(key, []).append((lo, hi, value))

    def status(self, bit, lo, hi, value):
        self.change(("status", bit), lo, hi, value)

    def core_use(self, key, lo, hi, what):
        self.core_uses.append((key, lo, hi, what))

    def value_over(self, key, start, end, initial):
        value = initial
        for lo, hi, new in sorted(self.timeline.get(key, []), key=lambda item: item[0]):
            if hi < start:
                value = new
            elif lo > end:
                break
            else:
                return None
        return value

    def value_before(self, key, time, initial):
        value = initial
        for lo, _, new in sorted(self.timeline.get(key, []), key=lambda item: item[0]):
            if lo < time:
                value = new
        return value

    def in_reset(self, start, end):
        return any(lo <= end and start <= hi for lo, hi in self.reset_spans)

    # core reset and sweep

    def core_reset(self, fall, rise, number, margin=EDGE, bypass=False):
        """A core reset first seen low at edge fall and high at rise, known to within margin.

        With bypass (test_mode high) the core leaves reset with rst_n, up to SWEEP_START
        edges before the synchronizer would release it, so the sweep may end that much earlier.
        """
        lo, hi = fall - margin, fall + margin
        detection = self.detection
        if detection is not None and lo <= detection.end_hi:
            if lo - DECISION_SPAN <= detection.t511 <= hi and (margin or detection.t511 >= fall):
                raise Ambiguous(f"core reset at {fall} too close to a decision at {detection.t511}")
            for entry in detection.entries:
                entry["cut"] = number
        self.detection = None
        self.reset_spans.append((lo, rise + 3))
        for address, value in RESET_VALUE.items():
            if address in COUNTERS:
                self.counters[address] = (0, 0)
                self.change(address, lo, hi, (0, 0))
            else:
                self.registers[address] = value
                self.change(address, lo, hi, value)
        for bit in range(5):
            self.status(bit, lo, hi, 0)
        self.change(("ctrl", 0), lo, hi, 0)
        self.apply_pending = False
        self.ingest_copy = Settings()
        self.channel_valid_from = hi + 1
        early = SWEEP_START if bypass else 0
        self.start_sweep(lo, rise + SWEEP_START, RESET_VALUE[COV_INIT],
                         (rise - early + SWEEP - 12, rise + SWEEP))

    def start_sweep(self, lo, hi, cov_init, end=None):
        if end is None:
            self.core_use(COV_INIT, lo, hi, "sweep start")
        end_lo, end_hi = end if end else (lo + SWEEP - 4, hi + SWEEP + 4)
        self.blocks = [Block(cov_init)]
        self.split = set()
        self.sweep = (lo, end_hi)
        self.sweep_guards += [(lo - 1, hi), (end_lo, end_hi)]
        self.status(INIT_BUSY, lo, hi, 1)
        self.status(INIT_BUSY, end_lo, end_hi, 0)
        self.change(("ctrl", 1), lo, hi, 1)
        self.change(("ctrl", 1), end_lo, end_hi, 0)
        self.ingest = "discard"
        self.attempt = None

    # counters

    def count(self, address, lo, hi):
        self.counter_events[address].append((lo, hi))
        low, high = self.counters[address]
        race_end = self.race.get(address)
        if race_end is not None and lo <= race_end:
            low -= 1
        self.counters[address] = (min(low + 1, 0xFFFF), min(high + 1, 0xFFFF))
        self.change(address, lo, hi, self.counters[address])
        self.core_use(address, lo, hi, "counter event")

    # ingest

    def busy_state(self, time):
        if self.ingest == "inside" or self.attempt is not None:
            return True
        detection = self.detection
        if detection is None or time > detection.end_hi:
            return False
        if time < detection.end_lo:
            return True
        raise Ambiguous(f"busy state unknown at {time}")

    def set_ingest(self, lo, hi, value, why):
        self.status(INGEST_ACTIVE, lo, hi, value)
        self.core_use("busy", lo, hi, why)

    def overrun_check(self, time, index):
        detection = self.detection
        if detection is None or time > detection.end_hi:
            return "ok"
        span = detection.writeback(index)
        if span is None:
            # No active carrier up to index in the symbol in detection, so none is ever
            # written back, and the carrier may be taken at once, even before the decision.
            return "ok"
        if time < span[0]:
            return "overrun"
        if time > span[1]:
            return "ok"
        return "ambiguous"

    def later_overrun(self, carrier):
        """Cycle of a later carrier of the same attempt that certainly overruns, or None."""
        for other in self.run.attempts.get(carrier["tag"], []):
            if other["cycle"] > carrier["cycle"] and self.overrun_check(other["cycle"], other["index"]) == "overrun":
                return other["cycle"]
        return None

    def drop(self, time, until=None, counter=None):
        until = until or time
        if counter is not None:
            self.count(counter, time, until + 4)
        self.set_ingest(time, until + 4, 0, "attempt dropped")
        self.ingest = "discard"
        self.attempt = None

    def overrun(self, carrier, until):
        if carrier["index"] == 0 and self.apply_pending:
            raise Ambiguous(f"an apply is pending at an uncertain symbol start at {carrier['cycle']}")
        self.drop(carrier["cycle"], until, OVERRUNS)
        self.skip_tag = carrier["tag"]
        return False

    def take(self, carrier):
        """Apply the overrun rule to a carrier that ingest is about to take."""
        time, index, outcome = carrier["cycle"], carrier["index"], carrier["outcome"]
        if outcome == "ok":
            return True
        if outcome == "overrun":
            last = max(item["cycle"] for item in self.run.attempts[carrier["tag"]])
            return self.overrun(carrier, last)
        state = self.overrun_check(time, index)
        if state == "ok":
            return True
        if state == "overrun":
            return self.overrun(carrier, time)
        certain = self.later_overrun(carrier)
        if certain is None:
            raise Ambiguous(f"carrier {index} at {time} may or may not overrun")
        return self.overrun(carrier, certain)

    def start_attempt(self, carrier):
        time = carrier["cycle"]
        if self.apply_pending:
            self.core_use("settings", time - 1, time + 3, "apply copies the settings")
            self.ingest_copy = settings_from(self.registers)
            self.apply_pending = False
            self.status(APPLY_PENDING, time - 1, time + 3, 0)
            self.change(("ctrl", 0), time - 1, time + 3, 0)
        self.core_use("apply", time - 1, time + 3, "symbol start")
        self.attempt = dict(settings=self.ingest_copy.copy(), words=[None] * CARRIERS,
                            extra=carrier["extra"])
        self.attempt["words"][0] = carrier["data"]
        self.ingest = "inside"
        self.next_index = 1
        self.set_ingest(time, time + 3, 1, "symbol start")

    def on_carrier(self, carrier):
        time, index = carrier["cycle"], carrier["index"]
        if self.skip_tag is not None:
            if carrier["tag"] == self.skip_tag:
                return
            self.skip_tag = None
        if self.in_reset(time, time):
            return
        if self.sweep is not None:
            if time <= self.sweep[1]:
                if index == 0 and any(lo <= time <= hi for lo, hi in self.sweep_guards):
                    raise Ambiguous(f"carrier 0 at {time} next to the edge of a sweep")
                return
            self.sweep = None
        if self.ingest == "inside":
            if index == self.next_index:
                if self.take(carrier):
                    self.attempt["words"][index] = carrier["data"]
                    self.next_index += 1
                    if index == CARRIERS - 1:
                        self.complete(time)
                return
            self.count(FRAME_ERRORS, time, time + 4)
            self.drop(time)
            if index != 0:
                return
        elif index != 0:
            if self.ingest == "idle":
                self.count(FRAME_ERRORS, time, time + 4)
            self.ingest = "discard"
            return
        if self.take(carrier):
            self.start_attempt(carrier)

    # a complete symbol

    def channel_for(self, index, window):
        """Channel word of a carrier detected within window: (old, new record or None)."""
        lo, hi = window
        current = None
        candidate = None
        for record in self.run.channel_by_index.get(index, []):
            if record.cycle < self.channel_valid_from:
                if record.deadline >= self.channel_valid_from - 2 * EDGE:
                    current = None
                continue
            if record.deadline < lo:
                current = record
            elif record.cycle > hi:
                break
            elif candidate is None and record.variant:
                candidate = record
            else:
                raise Ambiguous(f"channel word {index} lands while its carrier is detected at {lo}")
        if current is None:
            raise Ambiguous(f"channel word {index} undefined for its detection at {lo}")
        return current.word, candidate

    def complete(self, time):
        attempt = self.attempt
        settings = attempt["settings"]
        words = attempt["words"]
        extra = attempt["extra"]
        active = [index for index in range(CARRIERS) if settings.mask[index]]
        symbol = self.symbols
        self.symbols += 1
        detection = Detection(symbol, time, active, extra)
        self.ingest = "idle"
        self.attempt = None
        self.set_ingest(time, time + 3, 0, "carrier 511")
        self.core_use("busy", detection.end_lo, detection.end_hi, "detection end")
        self.status(DETECT_ACTIVE, time, time + DECISION_SPAN, 1)
        self.status(DETECT_ACTIVE, detection.end_lo, detection.end_hi, 0)

        cut = min([fall for fall in self.run.reset_falls if fall > time], default=None)
        old, new = {}, {}
        for rank, index in enumerate(active):
            window = (time + 6 * rank + 1, time + 6 * rank + WRITEBACK_MAX + extra)
            if cut is not None and window[0] > cut - EDGE:
                old[index] = 0
                continue
            if cut is not None:
                window = (window[0], min(window[1], cut + EDGE))
            old[index], record = self.channel_for(index, window)
            if record is not None:
                new[index] = record

        if not new and not self.split:
            impulse, out = self.blocks[0].symbol(words, settings, lambda index: old[index])
            pairs = [(item, item) for item in out]
            modes = [MODE_EXACT] * len(out)
        else:
            impulse, pairs, modes = self.split_symbol(words, settings, old, new)

        deadline = 0
        if self.run.deadlines and extra == 0 and active:
            deadline = time + 9 + 6 * (len(active) - 1) + LLR_SLACK
        for (first, second), mode in zip(pairs, modes):
            index, last, data = first
            entry = dict(mode=mode, cut=0, symbol=symbol, index=index, last=int(last),
                         deadline=deadline if last else 0, d0=data, d1=second[2])
            self.entries.append(entry)
            detection.entries.append(entry)
        self.detection = detection
        self.decisions[time] = (symbol, int(impulse))
        self.count(SYMBOLS, time + 1, time + DECISION_SPAN)
        if impulse:
            self.count(IMPULSES, time + 1, time + DECISION_SPAN)
        self.status(IMPULSE, time + 1, time + DECISION_SPAN, int(impulse))
        kind = "impulse" if impulse else "background"
        self.summary.append(f"symbol {symbol}: carrier 511 at {time}, {kind}, {len(active)} active"
                            + (f", {len(new)} with either channel" if new else ""))

    def split_symbol(self, words, settings, old, new):
        """A symbol whose carriers may each use the old or the new channel word."""
        if len(self.blocks) == 1:
            self.blocks = [self.blocks[0], copy.deepcopy(self.blocks[0])]
        for _ in range(40):
            trial = [copy.deepcopy(block) for block in self.blocks]
            hits = []
            for block in trial:
                row = []
                for index in range(CARRIERS):
                    r11, r22, _ = block.background[index]
                    row.append(bool(settings.mask[index])
                               and impulse_hit(unpack_fft(words[index]), r11, r22, settings.threshold))
                hits.append(row)
            fewest = sum(min(a, b) for a, b in zip(*hits))
            most = sum(max(a, b) for a, b in zip(*hits))
            if (fewest >= settings.count) != (most >= settings.count):
                raise Ambiguous("a decision depends on which channel word each carrier used")
            second = {index: (new[index].word if index in new else old[index]) for index in old}
            impulse, out_a = trial[0].symbol(words, settings, lambda index: old[index])
            impulse_b, out_b = trial[1].symbol(words, settings, lambda index: second[index])
            assert impulse == impulse_b
            chosen = "impulse" if impulse else "background"
            retry = []
            for first, other in zip(out_a, out_b):
                index = first[0]
                if index in new and first[2] == other[2]:
                    if getattr(trial[0], chosen)[index] != getattr(trial[1], chosen)[index]:
                        retry.append(index)
            if not retry:
                break
            for index in retry:
                new[index].word = pack_channel(self.run.source.matrix())
        else:
            raise Ambiguous("no channel rewrite could be told apart")
        self.blocks = trial
        pairs = list(zip(out_a, out_b))
        modes = []
        for first, other in pairs:
            index = first[0]
            if index in new:
                modes.append(MODE_CHOOSE)
                self.split.add(index)
            elif first[2] != other[2]:
                assert index in self.split
                modes.append(MODE_FOLLOW)
            else:
                modes.append(MODE_EXACT)
        return impulse, pairs, modes

    # register accesses

    def on_access(self, access):
        """The effect of an access at its nominal landing cycle."""
        address = access.address
        start, end = access.window
        if access.inject & CORE:
            if access.exact:
                self.exact_core_reset(access)
                return
            access.allowed = RESP_OKAY | RESP_ERROR | (RESP_ABANDON if access.inject & PRESET else 0)
            return
        if access.explicit:
            if not access.allowed & RESP_OKAY:
                return
        elif self.in_reset(start, end):
            raise Ambiguous(f"access at {start} overlaps a core reset")
        maybe = bool(access.inject & PRESET)
        if access.allowed is None:
            access.allowed = RESP_OKAY | (RESP_ABANDON if maybe else 0)
        if address not in MAPPED or (access.write and address == STATUS):
            access.allowed = RESP_ERROR | (RESP_ABANDON if maybe else 0)
            return
        if not access.write:
            return
        self.apb_uses.append((address, start, end, access))
        if address == CTRL:
            self.write_ctrl(access, maybe)
            return
        value = access.data & WRITABLE[address]
        if address in COUNTERS:
            previous = self.counters[address]
            if access.race:
                early = sum(1 for lo, hi in self.counter_events[address] if start <= hi and lo <= end)
                self.counters[address] = (value, min(value + early, 0xFFFF))
                self.race[address] = end
            elif maybe:
                self.counters[address] = (min(previous[0], value), max(previous[1], value))
            else:
                self.counters[address] = (value, value)
            self.change(address, start, end, self.counters[address])
            return
        previous = self.registers[address]
        if maybe and previous != value:
            value = frozenset((previous, value))
        self.registers[address] = value
        self.change(address, start, end, value)

    @staticmethod
    def exact_core_reset(access):
        """An access whose setup cycle meets a rising pclk edge near an injected rst_n fall.

        rst_n falls inject_ns after the injector's edge P(c) and the setup cycle starts at
        P(d), so at the (d - c)th rising edge after the fall (an edge before it when d - c is
        0 or less). The APB side sees the core in reset from the second edge after the fall,
        an access in progress then ends at the third, and one whose setup cycle starts at the
        second is refused and ends at the third too. Its acknowledge cannot have been seen by
        the second edge, P(c + 2), as that would bring pready by then, and with no reset an
        access takes 6 pclk cycles or 7, with pready from P(d + 5) at the earliest. So it ends
        with PSLVERR, and pready rises at the third edge.
        """
        first = access.setup_delay - access.inject_cycle
        if not (access.inject == CORE and access.stretch_ns == 0 and -2 <= first <= 2
                and 3 <= access.inject_ns <= 22):
            raise Ambiguous(f"access at {access.cycle}: its end is not fixed by the rst_n fall")
        access.allowed = RESP_ERROR

    def write_ctrl(self, access, maybe):
        start, end = access.window
        if maybe:
            raise Ambiguous("CTRL written under presetn")
        if access.data & 2:
            self.core_use("init", start, end, "INIT")
            if self.busy_state(start + APB_LAND):
                access.allowed = RESP_ERROR
                return
            self.start_sweep(start, end, self.registers[COV_INIT] & 0xFFFF)
        if access.data & 1:
            self.apply_pending = True
            self.status(APPLY_PENDING, start, end, 1)
            self.change(("ctrl", 0), start, end, 1)
            self.apb_uses.append(("apply", start, end, access))

    def on_read(self, access):
        """Expected read data, once every event of the run is known."""
        if access.write or not access.allowed & RESP_OKAY:
            return
        address = access.address
        start, end = access.window
        access.mask = 0xFFFFFFFF
        if address not in MAPPED:
            return
        if address in (STATUS, CTRL):
            value = 0
            bits = 5 if address == STATUS else 2
            for bit in range(bits):
                key = ("status", bit) if address == STATUS else ("ctrl", bit)
                state = self.value_over(key, start, end, 0)
                if access.inject & CORE:
                    state = self.value_before(key, start, 0)
                if state is None:
                    access.mask &= ~(1 << bit)
                else:
                    value |= state << bit
            access.compare, access.values = CMP_EQUAL, (value, value)
            return
        initial = (0, 0) if address in COUNTERS else RESET_VALUE[address]
        if access.inject & CORE:
            state = self.value_before(address, start, initial)
        else:
            state = self.value_over(address, start, end, initial)
        if state is None:
            raise Ambiguous(f"register {address:#x} changes while read at {start}")
        if address in COUNTERS:
            access.compare = CMP_EQUAL if state[0] == state[1] else CMP_RANGE
            access.values = state
        elif isinstance(state, frozenset):
            access.compare, access.values = CMP_EITHER, tuple(sorted(state))
        else:
            access.compare, access.values = CMP_EQUAL, (state, state)

    def check_conflicts(self):
        for key, lo, hi, what in self.core_uses:
            for address, start, end, access in self.apb_uses:
                if not (lo <= end and start <= hi):
                    continue
                if key == "apply" and address == "apply":
                    raise Ambiguous(f"APPLY at {start} meets a symbol start at {lo}")
                if key == "settings" and address in SETTINGS:
                    raise Ambiguous(f"setting {address:#x} written at {start} while copied at {lo}")
                if key == address and key in COUNTERS and not access.race:
                    raise Ambiguous(f"counter {address:#x} written at {start} meets an event at {lo}")
                if key == COV_INIT and address == COV_INIT:
                    raise Ambiguous(f"COV_INIT written at {start} while a sweep latches it")
        inits = [(lo, hi) for key, lo, hi, _ in self.core_uses if key == "init"]
        for key, lo, hi, what in self.core_uses:
            if key == "busy" and any(lo <= end and start <= hi for start, end in inits):
                raise Ambiguous(f"INIT meets a change of the busy state at {lo} ({what})")


def simulate(run):
    run.channel_by_index = {}
    for record in sorted(run.channel_words, key=lambda item: item.cycle):
        run.channel_by_index.setdefault(record.index, []).append(record)
    run.attempts = {}
    for carrier in run.carriers:
        if carrier["tag"] is not None:
            run.attempts.setdefault(carrier["tag"], []).append(carrier)
    cycles = [carrier["cycle"] for carrier in run.carriers]
    if len(set(cycles)) != len(cycles) or min(cycles, default=2) < 2:
        raise Ambiguous("two carriers in one cycle")

    device = Device(run)
    device.core_reset(0, run.release + 1, 0)
    run.reset_falls = []
    events = []
    for pulse in run.pulses:
        pulse["edges"] = pulse_edges(pulse["cycle"], pulse["offset_ns"], pulse["length_ns"])
        if pulse["kind"] & CORE:
            events.append((pulse["edges"][0], 0, "reset", pulse["edges"] + (0, bool(pulse["kind"] & SCAN))))
            run.reset_falls.append(pulse["edges"][0])
    for access in run.accesses:
        if access.inject & CORE:
            delay = (access.inject_cycle + 1) * PCLK_NS + access.inject_ns + access.stretch_ns
            low = access.cycle + int(delay // PERIOD_NS)
            access.edges = (low, low + int(math.ceil(access.length_ns / PERIOD_NS)) + 1)
            events.append((low, 0, "reset", access.edges + (EDGE, False)))
            run.reset_falls.append(low)
    for access in run.accesses:
        if access.after is not None and access.after.edges is not None:
            access.at = access.after.edges[1] + 2
        events.append((access.at + APB_LAND, 1, "access", access))
    for carrier in run.carriers:
        events.append((carrier["cycle"], 2, "carrier", carrier))
    events.sort(key=lambda item: (item[0], item[1]))
    for _, _, kind, payload in events:
        if kind == "reset":
            device.resets += 1
            device.core_reset(payload[0], payload[1], device.resets, payload[2], payload[3])
        elif kind == "access":
            device.on_access(payload)
        else:
            device.on_carrier(payload)
    for access in run.accesses:
        device.on_read(access)
    device.check_conflicts()
    return device


# writers

def header(run, what):
    return f"// {what} of run {run.name}, generated by {COMMAND}\n"


def write_run(run, device, folder):
    folder.mkdir(parents=True, exist_ok=True)
    carriers = sorted(run.carriers, key=lambda item: item["cycle"])
    with open(folder / "fft.hex", "w") as handle:
        handle.write(header(run, "FFT carriers: cycle, symbol, flags, index, data"))
        for carrier in carriers:
            symbol, flags = 0, 0
            if carrier["index"] == CARRIERS - 1 and carrier["cycle"] in device.decisions:
                symbol, impulse = device.decisions[carrier["cycle"]]
                flags = 1 | (impulse << 1)
            handle.write(f"{carrier['cycle']:08x}{symbol:04x}{flags:04x}{carrier['index']:04x}"
                         f"{carrier['data']:016x}\n")
    records = sorted(run.channel_words, key=lambda item: item.cycle)
    with open(folder / "chan.hex", "w") as handle:
        handle.write(header(run, "channel words: cycle, deadline, flags, index, data"))
        for record in records:
            handle.write(f"{record.cycle:08x}{record.deadline:08x}{int(record.random_valid):04x}"
                         f"{record.index:04x}{record.word:024x}\n")
    with open(folder / "llr.hex", "w") as handle:
        handle.write(header(run, "LLR words: mode, cut, symbol, index, last, deadline, data, other data"))
        for entry in device.entries:
            handle.write(f"{entry['mode']:02x}{entry['cut']:02x}{entry['symbol']:04x}{entry['index']:04x}"
                         f"{entry['last']:04x}{entry['deadline']:08x}{entry['d0']:08x}{entry['d1']:08x}\n")
    accesses = sorted(run.accesses, key=lambda item: item.cycle)
    with open(folder / "apb.hex", "w") as handle:
        handle.write(header(run, "accesses: cycle, deadline, control, address, write data, values, mask, "
                                 "reset length"))
        for access in accesses:
            check = access.timed
            assert 0 <= access.setup_delay <= 3 and 0 <= int(access.inject_ns) < 128
            control = (int(access.write) | (int(access.follow) << 1) | (access.allowed << 2)
                       | (access.compare << 5) | (access.inject << 7) | (access.inject_cycle << 9)
                       | (int(check) << 13) | (access.setup_delay << 14) | (int(access.inject_ns) << 16)
                       | (int(access.exact) << 23) | (int(access.stretch_ns) << 24))
            deadline = access.end + int(math.ceil(access.stretch_ns / PERIOD_NS)) if check else 0
            handle.write(f"{access.cycle:08x}{deadline:08x}{control:08x}{access.address:08x}"
                         f"{access.data:08x}{access.values[0]:08x}{access.values[1]:08x}{access.mask:08x}"
                         f"{int(access.length_ns * 1000):08x}\n")
    pulses = sorted(run.pulses, key=lambda item: item["cycle"])
    with open(folder / "pulse.hex", "w") as handle:
        handle.write(header(run, "reset pulses: cycle, kind, offset ps, length ps"))
        for pulse in pulses:
            handle.write(f"{pulse['cycle']:08x}{pulse['kind']:08x}{int(pulse['offset_ns'] * 1000):08x}"
                         f"{int(pulse['length_ns'] * 1000):08x}\n")
    with open(folder / "stall.hex", "w") as handle:
        handle.write(header(run, "llr_ready stalls: entry, length from +stall_cycles, extra cycles"))
        for entry, base, delta in run.stalls:
            handle.write(f"{entry:08x}{base:08x}{delta & 0xFFFFFFFF:08x}\n")
    last = max([run.end_cycle] + [carrier["cycle"] for carrier in carriers]
               + [access.end for access in run.accesses] + [record.deadline for record in records])
    if device.entries:
        last = max(last, device.detection.end_hi if device.detection else 0)
    params = [len(carriers), len(records), len(device.entries), len(accesses), len(pulses),
              len(run.stalls), last + 100, last + 20000, int(run.pclk_phase_ns * 1000),
              run.ready_random[0], run.ready_random[1], run.ready_random[2], run.seed,
              int(run.figures), run.release]
    with open(folder / "run.hex", "w") as handle:
        handle.write(header(run, "parameters: counts of fft, chan, llr, apb, pulse and stall records, "
                                 "end cycle, watchdog cycle, pclk phase in ps, llr_ready random from, to, "
                                 "high in 256, seed, figures, release cycle"))
        for value in params:
            handle.write(f"{value & 0xFFFFFFFF:08x}\n")
    return last + 100


# runs

def start_up(run, channel, settings=None, first_symbol=600):
    """Channel and settings after power-up; returns the first cycle free for a symbol."""
    cycle = run.release + 6
    run.channel(cycle, channel)
    if settings:
        cycle = run.writes(cycle, settings + [(CTRL, 1)])
    return max(cycle + 40, first_symbol)


def final_reads(run, cycle, extra=()):
    return run.reads(cycle, COUNTERS + [STATUS, CTRL] + list(extra))


def build_workload():
    run = Run("workload", 1)
    run.figures = True
    channel = run.source.channel()
    settings = run.settings_pairs(0x4000, 0x20, 0x24, 0x10, WORKLOAD_MASK)
    start = start_up(run, channel, settings)
    # The product's symbol period is even, so one gap is a cycle longer to bring carrier
    # 511 onto every phase of the detection slot.
    for index, impulse in enumerate([None, (20, 300), None, (150, 470), None, (0, 511), None]):
        last = run.symbol(product_times(start), run.source.symbol(channel, impulse))
        start = last + PRODUCT_GAP + (1 if index == 2 else 0)
    final_reads(run, last + 3000, MASKS[:2])
    return run


def build_stall():
    run = Run("stall", 2)
    source = run.source
    channel = source.channel()
    start = start_up(run, channel)

    # random back-pressure over a whole symbol
    times = product_times(start)
    run.symbol(times, source.symbol(channel), extra=64)
    run.ready_random = (times[-1], times[-1] + 3600, 128)

    # a stall at the longest lossless length: nothing lost
    times = product_times(times[-1] + PRODUCT_GAP)
    run.stall(CARRIERS, 0)
    run.symbol(times, source.symbol(channel, (40, 400)), extra=400)
    times = product_times(times[-1] + PRODUCT_GAP)
    run.symbol(times, source.symbol(channel), outcome="ok")

    # a longer stall: the next symbol overruns, this one stays intact
    times = product_times(times[-1] + PRODUCT_GAP)
    run.stall(3 * CARRIERS, 24)
    run.symbol(times, source.symbol(channel, (100, 450)), extra=400)
    times = product_times(times[-1] + PRODUCT_GAP)
    run.symbol(times, source.symbol(channel), outcome="overrun")
    times = product_times(times[-1] + PRODUCT_GAP)
    last = run.symbol(times, source.symbol(channel))
    final_reads(run, last + 3300)
    return run


def build_burst():
    run = Run("burst", 3)
    source = run.source
    channel = source.channel()
    start = start_up(run, channel, run.settings_pairs(0x4000, 0x20, 0x24, 0x10, WORKLOAD_MASK))

    # a symbol, then a burst of one carrier a cycle
    last = run.symbol(product_times(start), source.symbol(channel))
    last = run.symbol(even_times(last + 1, 1), [source.poison() for _ in range(CARRIERS)])

    # a symbol, then a stray index while idle
    last = run.symbol(product_times(last + PRODUCT_GAP), source.symbol(channel, (50, 450)))
    run.carrier(last + 20, 300, source.poison())
    for offset, index in enumerate(range(301, 306)):
        run.carrier(last + 40 + 6 * offset, index, source.poison())

    # a carrier out of order
    words = source.symbol(channel)
    times = product_times(last + PRODUCT_GAP)
    run.symbol(times[:100], words, indices=list(range(100)))
    run.carrier(times[100], 101, source.poison())
    run.symbol(times[101:], words, indices=list(range(102, CARRIERS)))

    # index 0 inside a symbol starts a new one
    times = product_times(times[-1] + PRODUCT_GAP, 200)
    run.symbol(times, source.symbol(channel), indices=list(range(200)))
    last = run.symbol(product_times(times[-1] + 7), source.symbol(channel, (30, 330)))

    # an all-masked symbol, then the mask back
    cycle = run.writes(last + 2700, list(zip(MASKS, [0] * 16)) + [(CTRL, 1)])
    last = run.symbol(even_times(cycle + 40, 2), source.symbol(channel))
    cycle = run.writes(last + 40, list(zip(MASKS, mask_words(WORKLOAD_MASK))) + [(CTRL, 1)])
    cycle = run.reads(cycle, [STATUS, SYMBOLS, FRAME_ERRORS, OVERRUNS])
    last = run.symbol(product_times(cycle + 40), source.symbol(channel))
    final_reads(run, last + 3000)
    return run


def build_channel():
    run = Run("channel", 4)
    source = run.source
    first = source.channel()
    second = source.channel()
    start = start_up(run, first)
    last = run.symbol(product_times(start), source.symbol(first))
    last = run.symbol(product_times(last + PRODUCT_GAP), source.symbol(first))

    # every word rewritten while this symbol is detected: far ahead, around, and behind detection
    last = run.symbol(product_times(last + PRODUCT_GAP), source.symbol(first))
    ahead = list(range(320, CARRIERS))
    chase = list(range(168, 320, 8))
    behind = [index for index in range(320) if index not in chase]
    offsets = [-20, -8, -3, 0, 2, 5, 12, 40, 150]
    cycle = last + 2
    for count, index in enumerate(ahead):
        run.channel_words.append(ChannelWord(cycle, cycle + 5 * (count + 1) + 20, index, second[index],
                                             True, True))
    for count, index in enumerate(chase):
        cycle = last + 7 + 6 * index + offsets[count % len(offsets)]
        run.channel_words.append(ChannelWord(cycle, cycle + 200, index, second[index], True, True))
    cycle = last + 7 + 6 * chase[-1] + 160
    for count, index in enumerate(behind):
        run.channel_words.append(ChannelWord(cycle, cycle + 5 * (count + 1) + 20, index, second[index],
                                             True, True))

    last = run.symbol(product_times(last + PRODUCT_GAP), source.symbol(second))
    last = run.symbol(product_times(last + PRODUCT_GAP), source.symbol(second, (100, 420)))
    last = run.symbol(product_times(last + PRODUCT_GAP), source.symbol(second))
    final_reads(run, last + 3300)
    return run


def random_settings(rng, active_count):
    threshold = rng.choice([0x4000, 0x2000, 0x6000, 0x3000])
    count = rng.choice([0x20, 0x40, 0x10])
    forget = rng.randint(1, 6) | (rng.randint(0, 4) << 4)
    scale = rng.choice([0x08, 0x10, 0x18, 0x0C, 0x20])
    removed = set()
    for first in rng.sample(range(CARRIERS), 6):
        removed.update(range(first, min(CARRIERS, first + rng.randint(10, 60))))
    active = [index for index in range(CARRIERS) if index not in removed]
    if active_count:
        active = sorted(rng.sample(active, min(active_count, len(active))))
    return threshold, count, forget, scale, active


def build_settings():
    run = Run("settings", 5)
    rng = run.rng
    source = run.source
    channel = source.channel()
    start = start_up(run, channel, Run.settings_pairs(*random_settings(rng, None)))

    # symbol 0 on the first set; a second set applied during its ingest
    times = product_times(start)
    run.symbol(times, source.symbol(channel))
    run.writes(times[40], Run.settings_pairs(*random_settings(rng, 300)) + [(CTRL, 1)])

    # symbol 1 on the second set; a full third set written before its detection
    times = product_times(times[-1] + PRODUCT_GAP)
    run.symbol(times, source.symbol(channel, (60, 460)))
    third = Run.settings_pairs(0x2000, 0x10, 0x35, 0x1C, mask_without((0, 40), (200, 230)))
    cycle = run.writes(times[300], third)
    run.reads(cycle, [CTRL, STATUS, IMP_THRESH])
    run.write(times[-1] + 80, CTRL, 1)

    # symbol 2 on the third set; writes at random times while it runs
    times = product_times(times[-1] + PRODUCT_GAP)
    run.symbol(times, source.symbol(channel))
    cycle = times[20]
    for address, value in Run.settings_pairs(*random_settings(rng, 200)):
        cycle += rng.randint(APB_SPAN, 60)
        run.write(cycle, address, value)
    cycle = run.write(times[-1] + 60, CTRL, 1).end
    fifth = Run.settings_pairs(*random_settings(rng, 350))
    for address, value in rng.sample(fifth, 8):
        cycle = run.write(cycle + rng.randint(0, 12), address, value).end

    # symbols 3 and 4
    times = product_times(times[-1] + PRODUCT_GAP)
    run.symbol(times, source.symbol(channel, (0, 300)))
    cycle = times[100]
    for address, value in rng.sample(fifth, 10):
        cycle += rng.randint(APB_SPAN, 80)
        run.write(cycle, address, value)
    run.write(times[-1] + 200, CTRL, 1)
    last = run.symbol(product_times(times[-1] + PRODUCT_GAP), source.symbol(channel))

    # After a sweep, a symbol whose residuals leave neighbouring carriers with their covariance
    # in different powers of four, then one detected with it. FORGET 0 would leave a covariance
    # of rank one, whose d22 is 1 on nearly every carrier, so the shift is 1.
    cycle = run.write(last + 3400, CTRL, 2).cycle
    start = cycle + SWEEP + 60
    run.writes(cycle + 40, Run.settings_pairs(0x4000, 0x3FF, 0x11, 0x04, range(CARRIERS)) + [(CTRL, 1)])
    words, apart = source.alternating_symbol(channel, RESET_VALUE[COV_INIT], 1)
    run.notes.append("neighbours with different exponents of R11, d22 and the norm: "
                     + ", ".join(f"{count} of {CARRIERS - 1}" for count in apart))
    last = run.symbol(even_times(start, 1), words)
    last = run.symbol(product_times(last + PRODUCT_GAP), source.symbol(channel))
    final_reads(run, last + 3300, SETTINGS)
    return run


def hits(words, threshold, cov):
    return sum(impulse_hit(unpack_fft(word), cov, cov, threshold) for word in words)


def build_init():
    run = Run("init", 6, release=14)
    source = run.source
    channel = source.channel()
    for index in source.rng.sample(range(CARRIERS), 24):
        channel[index] = pack_channel([[(source.rng.choice((-2048, 2047)), source.rng.randint(-2048, 2047))
                                        for _ in range(2)] for _ in range(2)])
    run.pclk_phase_ns = 3.1
    rise = run.release + 1

    # carriers from the first cycle after reset and through the sweep
    junk = [source.poison() for _ in range(CARRIERS)]
    run.symbol(even_times(rise, 1, 400), junk, indices=list(range(400)))
    run.carrier(rise + 450, 0, source.poison())
    run.channel(rise + 4, channel)
    run.reads(rise + 8, [CTRL, STATUS])

    # a symbol right after the sweep; INIT refused while it runs
    times = even_times(rise + SWEEP + 8, 6)
    run.symbol(times, source.symbol(channel))
    cycle = run.write(times[100], IMP_THRESH, 0x0100).end
    cycle = run.write(cycle, CTRL, 3).end
    run.reads(cycle, [CTRL, STATUS])
    cycle = run.write(times[-1] + 400, CTRL, 2).end
    run.reads(cycle, [CTRL, STATUS])

    # INIT while idle, with a new COV_INIT; the next symbol needs exactly as many hits as it has
    edge = sorted(source.rng.sample(range(CARRIERS), 160))
    words = source.edge_symbol(source.symbol(channel, (0, 40)), edge, 0x2000, 0x300)
    cycle = run.write(times[-1] + 3700, COV_INIT, 0x0300).end
    cycle = run.writes(cycle, [(IMP_THRESH, 0x2000), (IMP_COUNT, hits(words, 0x2000, 0x300)), (CTRL, 3)])
    cycle = run.reads(cycle, [CTRL, STATUS])
    cycle = run.write(cycle, COV_INIT, 0x0040).end
    for offset in range(5):
        run.carrier(cycle + 20 + 30 * offset, 7 * (offset % 2), source.poison())
    times = even_times(cycle + SWEEP + 40, 6)
    run.symbol(times, words)

    # a second INIT takes the COV_INIT written during the first sweep; one hit short of an impulse
    edge = sorted(source.rng.sample(range(CARRIERS), 160))
    words = source.edge_symbol(source.symbol(channel), edge, 0x2000, 0x40)
    words = source.full_scale(words, [index for index in range(400, 440) if index not in edge])
    cycle = run.writes(times[-1] + 3700, [(IMP_COUNT, hits(words, 0x2000, 0x40) + 1), (CTRL, 3)])
    last = run.symbol(even_times(cycle + SWEEP + 40, 6), words)

    # An apply just before a symbol, whose carrier 0 hits under either the new or the old threshold
    # or mask, not both. IMP_COUNT is one more than the hits of the other carriers, so carrier 0
    # decides the symbol. The sweep before each symbol makes every background variance COV_INIT.
    cov = 0x0400
    cycle = run.write(last + 3400, COV_INIT, cov).end
    old = (0x2000, 1)
    for threshold, first in [(0x0800, 1), (0x2000, 1), (0x2000, 0), (0x2000, 1)]:
        words = source.threshold_pair_symbol(channel, cov, 0x0800, 0x2000, threshold != old[0])
        others = sum(impulse_hit(unpack_fft(word), cov, cov, threshold) for word in words[1:])
        counted = first and impulse_hit(unpack_fft(words[0]), cov, cov, threshold)
        assert counted != (old[1] and impulse_hit(unpack_fft(words[0]), cov, cov, old[0]))
        start = run.write(cycle, CTRL, 2).cycle + SWEEP + 60
        run.writes(start - SWEEP, [(IMP_THRESH, threshold), (IMP_COUNT, others + 1), (MASK0, 0xFFFFFFFE | first)])
        run.write(start - 20, CTRL, 1)
        last = run.symbol(even_times(start, 1), words)
        cycle = last + 3400
        old = (threshold, first)

    # every saturating step of the whitening and QR just beyond and just inside its bounds, on
    # two symbols that IMP_COUNT keeps on the background set
    cov = 0x0100
    targets = saturation_carriers(random.Random(run.seed), cov)
    indices = sorted(source.rng.sample(range(CARRIERS), len(targets)))
    edge_channel = list(channel)
    before = source.symbol(channel)
    after = source.symbol(channel)
    for index, ((step, window), (value, h, first, second)) in zip(indices, targets.items()):
        edge_channel[index] = pack_channel(h)
        before[index] = pack_fft(first)
        after[index] = pack_fft(second)
        run.notes.append(f"carrier {index}: {step} {value} ({window})")
    cycle = run.writes(cycle, [(COV_INIT, cov), (CTRL, 2)])
    start = cycle + SWEEP + 40
    run.channel(cycle, edge_channel, indices=indices)
    run.writes(cycle + 150, [(FORGET, 0x00), (IMP_COUNT, 0x3FF), (LLR_SCALE, 0x01), (CTRL, 1)])
    last = run.symbol(even_times(start, 1), before)
    last = run.symbol(product_times(last + PRODUCT_GAP), after)
    final_reads(run, last + 3300, [COV_INIT, IMP_THRESH, IMP_COUNT, MASK0])
    return run


def next_slot(start, after):
    while start < after:
        start += 3716
    return start


def build_core_reset():
    run = Run("core_reset", 7)
    source = run.source
    channel = source.channel()
    run.pclk_phase_ns = 11.9
    settings = Run.settings_pairs(0x3000, 0x18, 0x13, 0x14, WORKLOAD_MASK)
    start = start_up(run, channel, settings)
    last = run.symbol(product_times(start), source.symbol(channel, (0, 250)))
    last = run.symbol(product_times(last + PRODUCT_GAP), source.symbol(channel))

    # rst_n during detection, with the next symbol in ingest
    run.symbol(product_times(last + PRODUCT_GAP), source.symbol(channel))
    low, high = run.pulse(last + 1500, CORE, 4.7, 100.0)
    run.read(low + 2, IMP_THRESH, follow=True, at=high + 2, span=18)
    cycle = run.reads(high + 24, [CTRL, STATUS] + SETTINGS + COUNTERS + [COV_INIT])
    second = source.channel()
    run.channel(high + 6, second)

    # the next symbols from a fresh start, first with reset settings
    start = next_slot(last + PRODUCT_GAP, high + SWEEP + 30)
    last = run.symbol(product_times(start), source.symbol(second))
    run.writes(last + 40, settings + [(CTRL, 1)])
    last = run.symbol(product_times(last + PRODUCT_GAP), source.symbol(second, (10, 400)))

    # rst_n during an access, with traffic running
    run.symbol(product_times(last + PRODUCT_GAP), source.symbol(second))
    access = run.write(last + 1200, IMP_COUNT, 0x77, inject=CORE, inject_cycle=2, inject_ns=9, span=30)
    run.read(last + 1204, IMP_COUNT, follow=True, after=access, span=18)
    third = source.channel()
    run.channel(last + 1300, third)
    run.read(last + 1320, IMP_COUNT)

    # a long reset right after carrier 511, with accesses that end with an error
    start = next_slot(last + PRODUCT_GAP, last + 1250 + SWEEP + 30)
    last = run.symbol(product_times(start), source.symbol(third))
    fall = run.symbol(product_times(last + PRODUCT_GAP), source.symbol(third, (0, 300)))
    low, high = run.pulse(fall, CORE, 3.0, 600.0)
    run.read(low + 2, SYMBOLS, allowed=RESP_ERROR, span=18)
    run.write(low + 22, LLR_SCALE, 0x3F, allowed=RESP_ERROR, span=18)
    run.read(high + 20, LLR_SCALE)
    run.channel(high + 40, third)
    start = next_slot(last + PRODUCT_GAP, high + SWEEP + 30)
    last = run.symbol(product_times(start), source.symbol(third, (0, 511)))

    # rst_n in each cycle from a carrier 511 to its decision, then a symbol on a sparse mask
    sparse = list(range(0, CARRIERS, 8))
    cycle = last + 3400
    for delay in range(-1, 8):
        dropped = run.symbol(even_times(cycle, 1), source.symbol(third, (0, 511)))
        _, high = run.pulse(dropped + delay, CORE, 3.0, 100.0)
        run.channel(high + 6, third, indices=sparse)
        cycle = run.reads(high + 24, [SYMBOLS, IMPULSES, STATUS])
        cycle = run.writes(cycle, list(zip(MASKS, mask_words(sparse))) + [(CTRL, 1)])
        band = (0, 300) if delay % 2 else None
        last = run.symbol(even_times(max(cycle, high + SWEEP) + 30, 1), source.symbol(third, band))
        cycle = run.reads(last + 20, [SYMBOLS, IMPULSES, STATUS])
        cycle = max(cycle, last + 6 * len(sparse) + 260)

    # rst_n falls between two pclk edges during the first three pclk cycles of a read and of
    # a write, or one or two edges before its setup cycle: PSLVERR, with pready low until the
    # third rising pclk edge after the fall and high from it. Each register was written
    # first, and the next access, in the first pclk cycle that the APB side sees the core
    # running, reads its reset value. Each reset waits for the sweep of the one before.
    rng = run.rng
    cycle += 40
    reads = [IMP_THRESH, SYMBOLS, STATUS, MASK0 + 12, LLR_SCALE]
    writes = [IMP_COUNT, LLR_SCALE, FORGET, MASK0 + 40, IMP_THRESH]
    for write, addresses in ((False, reads), (True, writes)):
        for address, (inject_cycle, setup_delay) in zip(addresses, ((2, 0), (1, 0), (0, 0), (0, 1), (0, 2))):
            if address in WRITABLE:
                cycle = run.write(cycle, address, rng.getrandbits(32)).end
            access = run.access(cycle, write, address, rng.getrandbits(32), inject=CORE,
                                inject_cycle=inject_cycle, inject_ns=rng.randint(3, 22),
                                setup_delay=setup_delay, exact=True, span=30)
            run.read(cycle + 4, address if address in WRITABLE else IMP_THRESH, follow=True, after=access,
                     span=18)
            cycle = run.reads(cycle + SWEEP + 60, [STATUS, CTRL])
    cycle = final_reads(run, cycle + 40)

    # rst_n in scan capture
    # test_mode is high and scan_en low, so the clocks and clock gates run as in functional
    # mode and the core reset follows rst_n without the synchronizer. The counters, COV_INIT,
    # four settings and MASK7 first get values other than their reset values, and an apply
    # is left pending. The bench checks the ports at once after the fall, and the reads after
    # the release must see the reset values and the sweep.
    held = []
    for address in COUNTERS + [IMP_THRESH, IMP_COUNT, FORGET, COV_INIT, LLR_SCALE, MASK0 + 28]:
        value = rng.getrandbits(32)
        while (value & WRITABLE[address]) in (0, RESET_VALUE[address] & WRITABLE[address]):
            value = rng.getrandbits(32)
        held.append((address, value))
    cycle = run.writes(cycle, held + [(CTRL, 1)])
    cycle = run.reads(cycle, [STATUS, CTRL])
    _, high = run.pulse(cycle + 20, CORE | SCAN, 3.0, 100.0)
    final_reads(run, high + 24, [address for address, _ in held if address not in COUNTERS])
    return run


def build_apb_reset():
    run = Run("apb_reset", 8)
    source = run.source
    rng = run.rng
    channel = source.channel()
    run.pclk_phase_ns = 17.7
    settings = Run.settings_pairs(0x4000, 0x20, 0x24, 0x18, WORKLOAD_MASK)
    known = dict(RESET_VALUE)
    known.update(dict(settings))
    start = start_up(run, channel, settings)
    times = product_times(start)
    run.symbol(times, source.symbol(channel))

    # presetn alone, with no access running
    cycle = times[30]
    run.pulse(cycle, PRESET, 6.0, 100.0)
    cycle = run.read(cycle + 2, IMP_THRESH, follow=True, at=cycle + 14, span=30).end

    # presetn in each cycle of a write and of a read
    targets = [COV_INIT, IMP_COUNT, FORGET, IMP_THRESH, LLR_SCALE, MASK0 + 8, MASK0 + 60]
    for step in range(14):
        write = step < 7
        address = targets[step % 7] if write else rng.choice([COV_INIT, MASK0 + 8, CTRL, SYMBOLS])
        access = run.access(cycle, write, address, rng.getrandbits(32), inject=PRESET, inject_cycle=step % 7,
                            inject_ns=rng.randint(2, 22), stretch_ns=rng.randint(0, 23), span=30)
        run.read(cycle + 4, MASKS[step], follow=True, after=access, at=cycle + 30, span=18)
        cycle += 48
        if write:
            cycle = run.read(cycle, address).end
            cycle = run.write(cycle, address, known[address]).end
            cycle = run.read(cycle, address).end

    # traffic goes on
    times = product_times(times[-1] + PRODUCT_GAP)
    run.symbol(times, source.symbol(channel, (200, 500)))
    last = run.symbol(product_times(times[-1] + PRODUCT_GAP), source.symbol(channel))
    final_reads(run, last + 3300, SETTINGS + [COV_INIT])
    return run


def build_reset_cross():
    run = Run("reset_cross", 9)
    rng = run.rng
    cycle = run.release + 8
    candidates = [IMP_THRESH, IMP_COUNT, FORGET, COV_INIT, LLR_SCALE, FRAME_ERRORS, MASK0 + 20]
    for kind in (PRESET, CORE, BOTH):
        for write in (True, False):
            for step in range(7):
                target, witness = rng.sample(candidates, 2)
                for address in (target, witness):
                    cycle = run.write(cycle, address, rng.getrandbits(32)).end
                access = run.access(cycle, write, target, rng.getrandbits(32), inject=kind,
                                    inject_cycle=step, inject_ns=rng.randint(1, 23),
                                    stretch_ns=rng.randint(0, 24), span=32)
                run.read(cycle + 2, witness, follow=True, after=access, at=cycle + 32, span=18)
                cycle = run.reads(cycle + 52, [target, witness])
                cycle = run.write(cycle, target, rng.getrandbits(32)).end
                cycle = run.read(cycle, target).end
    run.end_cycle = cycle + 600
    return run


def build_apb():
    run = Run("apb", 10)
    source = run.source
    run.pclk_phase_ns = 9.4
    cycle = run.release + 8

    # reset values, every writable bit, read-only STATUS
    cycle = run.reads(cycle, [CTRL] + PLAIN)
    for address in PLAIN:
        for pattern in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A):
            cycle = run.write(cycle, address, pattern).end
            cycle = run.read(cycle, address).end
        cycle = run.write(cycle, address, RESET_VALUE[address]).end
    cycle = run.write(cycle, STATUS, 0xFFFFFFFF).end
    cycle = run.reads(cycle, [STATUS, CTRL])

    # unmapped and misaligned addresses
    holes = [0x01C, 0x030, 0x034, 0x038, 0x03C, 0x080, 0x084, 0x0C0, 0x0FC, 0x100, 0x200, 0x400,
             0x440, 0x800, 0x840, 0xFFC]
    odd = [0x001, 0x002, 0x003, 0x009, 0x00A, 0x00B, 0x02D, 0x041, 0x07E]
    for address in holes + odd:
        cycle = run.write(cycle, address, 0x12345678).end
        cycle = run.read(cycle, address).end
    cycle = run.reads(cycle, PLAIN)

    # APPLY stays pending without traffic; INIT runs a sweep
    cycle = run.write(cycle, CTRL, 1).end
    cycle = run.reads(cycle, [CTRL, STATUS])
    cycle = run.write(cycle, CTRL, 2).end
    cycle = run.reads(cycle + 20, [CTRL, STATUS])
    cycle = run.reads(cycle + SWEEP + 20, [CTRL, STATUS])

    # SYMBOLS and IMPULSES saturate on all-masked impulse symbols
    pairs = list(zip(MASKS, [0] * 16)) + [(IMP_COUNT, 0), (SYMBOLS, 0xFFFE), (IMPULSES, 0xFFFD)]
    cycle = run.writes(cycle, pairs)
    for _ in range(3):
        cycle = run.symbol(even_times(cycle + 30, 1), [source.poison() for _ in range(CARRIERS)])
        cycle = run.reads(cycle + 20, [SYMBOLS, IMPULSES, STATUS])

    # FRAME_ERRORS saturates on repeated carrier 0
    cycle = run.write(cycle, FRAME_ERRORS, 0xFFFE).end
    for offset in range(4):
        run.carrier(cycle + 10 + offset, 0, source.poison())
    cycle = run.read(cycle + 30, FRAME_ERRORS).end
    cycle = run.write(cycle, FRAME_ERRORS, 0x1234).end
    for offset in range(3):
        run.carrier(cycle + 10 + 3 * offset, 0, source.poison())
    cycle = run.reads(cycle + 30, [FRAME_ERRORS, STATUS])

    # a write against a framing error in every cycle
    cycle = run.write(cycle, FRAME_ERRORS, 0).end
    for offset in range(80):
        run.carrier(cycle + offset, 0, source.poison())
    run.write(cycle + 30, FRAME_ERRORS, 0x0100, race=True)
    cycle = run.read(cycle + 100, FRAME_ERRORS).end

    # OVERRUNS saturates behind a one-carrier symbol
    channel = source.channel()
    run.channel(cycle, channel, indices=[0])
    pairs = [(MASK0, 1), (IMP_COUNT, 0x20), (CTRL, 1), (OVERRUNS, 0xFFFE)]
    cycle = run.writes(cycle + 20, pairs)
    cycle = run.symbol(even_times(cycle + 40, 1), source.symbol(channel)) + 1
    for offset in range(3):
        run.carrier(cycle + offset, 0, source.poison())
    cycle = run.reads(cycle + 400, [OVERRUNS, SYMBOLS, IMPULSES, FRAME_ERRORS, STATUS])
    run.end_cycle = cycle + 100
    return run


def build_spacing():
    run = Run("spacing", 11)
    source = run.source
    rng = run.rng
    channel = source.channel()
    run.pclk_phase_ns = 5.5
    start = start_up(run, channel)

    # spacings of 6 and 6.4 cycles
    times = even_times(start, 6)
    run.symbol(times, source.symbol(channel))
    times = product_times(times[-1] + PRODUCT_GAP)
    run.symbol(times, source.symbol(channel, (0, 400)))

    # single carriers at random gaps
    times = [times[-1] + PRODUCT_GAP]
    for _ in range(CARRIERS - 1):
        times.append(times[-1] + rng.choice([1, 2, 6, 7, 9, 13, 40]))
    run.symbol(times, source.symbol(channel))

    # 40 cycles apart, then a lone last carrier after a long pause
    start = times[-1] + 600
    times = even_times(start, 40, 64) + [start + 40 * 64 + 6 * index for index in range(447)]
    times.append(times[-1] + 1000)
    last = run.symbol(times, source.symbol(channel, (100, 500)))
    times = even_times(last + 3600, 6)
    run.symbol(times, source.symbol(channel))
    final_reads(run, times[-1] + 3400)
    return run


def build_masked_start():
    """Symbols whose carrier 0 comes 1 to 8 cycles after the previous carrier 511, with the
    lowest carriers masked, so that no carrier up to it is ever written back."""
    run = Run("masked_start", 12)
    source = run.source
    channel = source.channel()
    run.pclk_phase_ns = 4.4
    cycle = start_up(run, channel)
    # every delay from 1 to 8, and 1 and 8 on each mask; with F 510 and 511 the first active
    # carrier is in the buffer stage or the port register when the symbol ends
    pairs = {1: (1, 4, 7, 8), 37: (1, 2, 5, 8), 300: (1, 3, 6, 8), 510: (1, 8), 511: (1, 8)}
    for pair, (first, delay) in enumerate((first, delay) for first in pairs for delay in pairs[first]):
        active = list(range(first, CARRIERS))
        if delay == 1:
            cycle = run.writes(cycle, list(zip(MASKS, mask_words(active))) + [(CTRL, 1)]) + 20
        # symbol n on consecutive cycles, then symbol n+1 from carrier 0 at delay cycles after
        # its carrier 511: the carriers below the first active one at once, one a cycle, and
        # every other carrier k after the latest write-back of the active carriers up to k
        bands = [None, (first, min(CARRIERS - 1, first + 150))]
        last = run.symbol(even_times(cycle, 1), source.symbol(channel, bands[pair % 2]))
        times = [last + delay]
        for index in range(1, CARRIERS):
            time = times[-1] + 1
            if index >= first:
                time = max(time, last + 6 * (index - first) + WRITEBACK_MAX + 1)
            times.append(time)
        last = run.symbol(times, source.symbol(channel, bands[1 - pair % 2]))
        run.reads(last + 20, [OVERRUNS, SYMBOLS, FRAME_ERRORS])
        cycle = last + 6 * (len(active) - 1) + WRITEBACK_MAX + 40
    final_reads(run, cycle)
    return run


BUILDERS = [build_workload, build_stall, build_burst, build_channel, build_settings, build_init,
            build_core_reset, build_apb_reset, build_reset_cross, build_apb, build_spacing,
            build_masked_start]


def build_bad_llr():
    """The apb run with one bit of its only expected LLR word flipped: the bench must fail on it."""
    run = build_apb()
    run.name = "bad_llr"
    return run


BUILDERS.append(build_bad_llr)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args()
    out = Path(args.out)
    for builder in BUILDERS:
        name = builder.__name__.replace("build_", "")
        if args.runs and name not in args.runs:
            continue
        run = builder()
        device = simulate(run)
        if run.name == "bad_llr":
            device.entries[0]["d0"] ^= 1
        cycles = write_run(run, device, out / run.name)
        print(f"{run.name}: {device.symbols} decided symbols, {len(device.entries)} LLR words, "
              f"{len(run.accesses)} accesses, {cycles} cycles")
        for line in device.summary + run.notes:
            print("  " + line)


if __name__ == "__main__":
    main()
