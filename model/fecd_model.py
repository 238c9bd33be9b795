#!/usr/bin/env python3
import argparse
import math
import random
import sys
from dataclasses import dataclass, field

POLY = 0x409
ORDER = 1023
LENGTH = 1020
HALF = 510
ROWS = 510
WORDS = 128
MASK10 = 0x3FF


# field tables

EXP = [0] * (2 * ORDER)
LOG = [-1] * (ORDER + 1)
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x400:
        _value ^= POLY
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^10)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


# syndromes

def pack(s1, s3, s5):
    return (s1 & MASK10) | (s3 & MASK10) << 10 | (s5 & MASK10) << 20


def unpack(packed):
    return packed & MASK10, (packed >> 10) & MASK10, (packed >> 20) & MASK10


# SYNDROME[i] is the packed syndrome of a single error at exponent i,
# including the shortened exponents 1020..1022
SYNDROME = [pack(EXP[i], EXP[(3 * i) % ORDER], EXP[(5 * i) % ORDER])
            for i in range(ORDER)]


def syndromes(positions):
    """Packed syndrome of an error pattern; a position listed twice cancels."""
    total = 0
    for position in positions:
        total ^= SYNDROME[position]
    return total


# decoder: berlekamp-massey, then a search over every exponent

def _locator(s1, s3, s5):
    s = [0, s1, gf_mul(s1, s1), s3, 0, s5, gf_mul(s3, s3)]
    s[4] = gf_mul(s[2], s[2])
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last = 1
    for n in range(6):
        discrepancy = s[n + 1]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf_mul(locator[i], s[n + 1 - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, last)
        update = [0] * shift + [gf_mul(scale, c) for c in previous]
        new = [a ^ b for a, b in zip(locator + [0] * len(update),
                                     update + [0] * len(locator))]
        while len(new) > 1 and new[-1] == 0:
            new.pop()
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            last = discrepancy
            shift = 1
        else:
            shift += 1
        locator = new
    return locator, length


def _roots(locator):
    logs = [(degree, LOG[c]) for degree, c in enumerate(locator) if c and degree]
    found = []
    for position in range(ORDER):
        value = 1
        for degree, log_c in logs:
            value ^= EXP[(log_c - degree * position) % ORDER]
        if value == 0:
            found.append(position)
    return found


_decode_memo = {}


def decode(packed, shortened=True):
    """Decode one packed syndrome.

    Returns () for a zero syndrome, the sorted error positions (weight 1..3)
    when exactly one such pattern has this syndrome, and None on failure.
    With shortened=False, exponents 1020..1022 are accepted as positions.
    """
    if packed == 0:
        return ()
    key = (packed, shortened)
    if key in _decode_memo:
        return _decode_memo[key]
    result = None
    locator, length = _locator(*unpack(packed))
    if length <= 3 and len(locator) == length + 1:
        positions = _roots(locator)
        limit = LENGTH if shortened else ORDER
        if (len(positions) == length and all(p < limit for p in positions)
                and syndromes(positions) == packed):
            result = tuple(positions)
    _decode_memo[key] = result
    return result


class SearchDecoder:
    """Exhaustive decoder over weight 1..3 patterns by table look-up.

    It shares nothing with decode() but the field tables, and is used to
    check it. Building the pair table takes about a second.
    """

    def __init__(self, limit=LENGTH):
        self.limit = limit
        self.single = {SYNDROME[i]: i for i in range(limit)}
        self.pair = {}
        for i in range(limit):
            si = SYNDROME[i]
            for j in range(i + 1, limit):
                self.pair[si ^ SYNDROME[j]] = (i, j)

    def __call__(self, packed):
        if packed == 0:
            return ()
        if packed in self.single:
            return (self.single[packed],)
        if packed in self.pair:
            return self.pair[packed]
        for i in range(self.limit):
            rest = self.pair.get(packed ^ SYNDROME[i])
            if rest is not None and i not in rest:
                return tuple(sorted((i,) + rest))
        return None


# lanes, beats and flips

def word_lanes(data):
    return [(data >> (32 * index)) & 0x3FFFFFFF for index in range(4)]


def flip_word(stream, block, row, column):
    return (stream & 3) << 21 | (block & 7) << 18 | (row & 0x1FF) << 9 | (column & 0x1FF)


def flip_fields(word):
    return (word >> 21) & 3, (word >> 18) & 7, (word >> 9) & 0x1FF, word & 0x1FF


# syndrome generator

def error_set(errors):
    """Normalize block errors to a set of (row, column).

    Takes an iterable of (row, column) pairs, or a list of row bitmaps
    (integer bit c of entry r is the bit at row r, column c).
    """
    if errors is None:
        return set()
    errors = list(errors)
    if errors and isinstance(errors[0], int):
        result = set()
        for row, bitmap in enumerate(errors):
            column = 0
            while bitmap:
                if bitmap & 1:
                    result.add((row, column))
                bitmap >>= 1
                column += 1
        return result
    result = set()
    for row, column in errors:
        result ^= {(row, column)}
    return result


def codeword_syndromes(previous, current):
    """Syndromes of the 510 codewords of block k.

    Codeword r holds column r of block k-1 at positions 0..509 and row r of
    block k at positions 510..1019.
    """
    syndrome = [0] * ROWS
    for row, column in error_set(previous):
        syndrome[column] ^= SYNDROME[row]
    for row, column in error_set(current):
        syndrome[row] ^= SYNDROME[HALF + column]
    return syndrome


def block_words(syndrome, rng=None):
    """Pack 510 codeword syndromes into the 128 ingress words.

    With rng, the spare lanes (word 127, lanes 2 and 3) and bits 31:30 of
    every lane carry random values that the block must ignore.
    """
    words = []
    for index in range(WORDS):
        data = 0
        for slot in range(4):
            row = 4 * index + slot
            value = syndrome[row] if row < ROWS else 0
            if rng is not None:
                if row >= ROWS:
                    value = rng.getrandbits(32) | 1
                else:
                    value |= rng.getrandbits(2) << 30
            data |= (value & 0xFFFFFFFF) << (32 * slot)
        words.append(data)
    return words


class Channel:
    """Turns the error bits of consecutive blocks into ingress words."""

    def __init__(self, previous=None):
        self.previous = error_set(previous)

    def block(self, errors, rng=None):
        errors = error_set(errors)
        words = block_words(codeword_syndromes(self.previous, errors), rng)
        self.previous = errors
        return words


# events

@dataclass
class Beat:
    block: int
    row: int
    data: int


@dataclass
class Block:
    """Beats of rows 0..len(words)-1; fewer than 128 words leave it open."""
    number: int
    words: list


@dataclass
class Timer:
    pass


@dataclass
class Enable:
    on: bool


@dataclass
class Passes:
    value: int


@dataclass
class Phases:
    count: int


# results

@dataclass
class Record:
    stream: int
    window: int
    block: int
    none: bool
    phases: int
    missed: bool
    corrections: int
    uncorrected: int


@dataclass
class Window:
    number: int
    phases: list = field(default_factory=list)
    record: Record = None


@dataclass
class DecodeEvent:
    window: int
    phase: int
    age: int
    block: int
    codeword: int
    syndrome: int
    outcome: str
    positions: tuple


@dataclass
class Counts:
    retired: int = 0
    missed: int = 0
    errors: int = 0
    discards: int = 0


def _saturate(value):
    return min(value, 0xFFFF)


class Stream:
    """State of one stream: window, sets, ingress and counters."""

    def __init__(self, index, passes=2, trace=False, late_updates=0):
        self.index = index
        self.enable = False
        self.passes_register = passes
        self.passes = max(passes, 1)
        self.active = False
        self.newest = 0
        self.unretired = [False] * 5
        self.sets = [None] * 4
        self.ingress = "idle"
        self.expected = 0
        self.arriving = None
        self.counts = Counts()
        self.windows = []
        self.records = 0
        self.trace = [] if trace else None
        self.late_updates = late_updates
        self.late = []
        self.result = []
        self._open_window()

    # window bookkeeping

    def _open_window(self):
        self.window = Window(number=self.records)
        self.phases_made = 0
        self.failures_a = {}

    def _present(self, age):
        return self.unretired[age + 1]

    def _block_of(self, age):
        return (self.newest - 3 + age) % 8

    def _close_window(self, moving=True):
        self._apply_late()
        had_block = any(self.unretired)
        flips = sum(len(phase) for phase in self.window.phases)
        if not had_block:
            if flips:
                raise AssertionError("flips in a window that holds no block")
            return
        held_present = any(self.unretired[1:])
        last_a = max((p for p in range(self.phases_made) if p % 2 == 0), default=None)
        record = Record(
            stream=self.index,
            window=self.records,
            block=(self.newest - 4) % 8,
            none=not (moving and self.unretired[0]),
            phases=self.phases_made,
            missed=held_present and self.phases_made < 2 * self.passes,
            corrections=_saturate(flips),
            uncorrected=self.failures_a.get(last_a, 0),
        )
        self.window.record = record
        self.windows.append(self.window)
        self.records += 1
        if not record.none:
            self.counts.retired = (self.counts.retired + 1) & 0xFFFF
        if record.missed:
            self.counts.missed = _saturate(self.counts.missed + 1)

    def _take_config(self):
        if self.active and not self.enable:
            self.active = False
        self.passes = max(self.passes_register, 1)

    def boundary(self):
        if self.arriving is not None:
            raise ValueError("stream %d: boundary while a block arrives" % self.index)
        self._close_window()
        self.unretired = self.unretired[1:] + [False]
        self.sets = self.sets[1:] + [None]
        self.newest = (self.newest + 1) % 8
        self._take_config()
        self._open_window()

    def refill(self):
        # a late block fills the age 3 position that the timer already
        # passed: the window does not move, but it restarts, so that its
        # result still depends only on its syndromes and its phases
        if self.arriving is not None:
            raise ValueError("stream %d: boundary while a block arrives" % self.index)
        self._close_window(moving=False)
        self._take_config()
        self._open_window()

    def _restart(self, block):
        self._close_window()
        self.newest = block
        self.unretired = [False] * 5
        self.sets = [None] * 4
        self._take_config()
        self._open_window()

    # ingress

    def beat(self, block, row, data):
        block &= 7
        if not self.active:
            if row == 0 and self.enable and not any(self.unretired):
                self.active = True
                self._restart(block)
                self._accept_first(block, data)
            else:
                self.counts.discards = _saturate(self.counts.discards + 1)
            return

        # every beat that an active stream drops counts as an ingress error
        if self.ingress == "receive":
            if row == self.expected and block == self.arriving_block:
                self._store(row, data)
                return
            self.arriving = None
            self._error()
            return

        if row != 0:
            self._error()
            return

        if not any(self.unretired):
            self._restart(block)
            if not self.active:
                self.counts.discards = _saturate(self.counts.discards + 1)
                return
            self._accept_first(block, data)
            return

        if not self.enable:
            self.boundary()
            self.counts.discards = _saturate(self.counts.discards + 1)
            return

        distance = (block - self.newest) % 8
        if distance == 0:
            if self._present(3):
                self._error()
                return
            self.refill()
        else:
            for _ in range(distance):
                self.boundary()
        self._accept_first(block, data)

    def _error(self):
        self.counts.errors = _saturate(self.counts.errors + 1)
        self.ingress = "drop"

    def _accept_first(self, block, data):
        self.arriving = [0] * ROWS
        self.arriving_block = block
        self.ingress = "receive"
        self.expected = 0
        self._store(0, data)

    def _store(self, row, data):
        for slot, value in enumerate(word_lanes(data)):
            codeword = 4 * row + slot
            if codeword < ROWS:
                self.arriving[codeword] = value
        if row == WORDS - 1:
            self.sets[3] = self.arriving
            self.unretired[4] = True
            self.arriving = None
            self.ingress = "idle"
        else:
            self.expected = row + 1

    def timer(self):
        if not any(self.unretired):
            raise ValueError("stream %d: timer boundary with no unretired block" % self.index)
        self.boundary()

    def set_enable(self, on):
        self.enable = bool(on)

    # phases

    def phases(self, count):
        if self.arriving is not None:
            raise ValueError("stream %d: phase while a block arrives" % self.index)
        for _ in range(count):
            if self.phases_made >= 2 * self.passes:
                raise ValueError("stream %d: more than %d phases in a window"
                                 % (self.index, 2 * self.passes))
            self._phase()

    def _phase(self):
        index = self.phases_made
        ages = (0, 2) if index % 2 == 0 else (1, 3)

        # every decode of the phase reads the sets as they stand now
        snapshot = {age: list(self.sets[age]) for age in ages if self._present(age)}
        self._apply_late()

        results = []
        for age in ages:
            if age not in snapshot:
                continue
            for codeword, packed in enumerate(snapshot[age]):
                if packed:
                    results.append((age, codeword, packed, decode(packed)))

        flips = []
        failures = 0
        issued = [(age, word) for age in ages if age in snapshot for word in range(WORDS)]
        late_words = set(issued[len(issued) - self.late_updates:]) if self.late_updates else set()
        for age, codeword, packed, positions in results:
            if positions is None:
                outcome = "failed"
                if age == 0:
                    failures += 1
            elif self._discarded(age, positions):
                outcome = "discarded"
            else:
                outcome = "corrected"
                late = (age, codeword >> 2) in late_words
                flips.extend(self._correct(age, codeword, positions, late))
            if self.trace is not None:
                self.trace.append(DecodeEvent(self.records, index, age, self._block_of(age),
                                              codeword, packed, outcome, positions))
        if index % 2 == 0:
            self.failures_a[index] = failures
        self.window.phases.append(frozenset(flips))
        self.phases_made += 1

    def _discarded(self, age, positions):
        row_half = any(p >= HALF for p in positions)
        column_half = any(p < HALF for p in positions)
        if row_half and (age == 3 or not self._present(age + 1)):
            return True
        if column_half and not self.unretired[age]:
            return True
        return False

    def _correct(self, age, codeword, positions, late):
        block = self._block_of(age)
        flips = []
        self.sets[age][codeword] = 0
        for position in positions:
            if position >= HALF:
                column = position - HALF
                flips.append(flip_word(self.index, block, codeword, column))
                update = (age + 1, column, SYNDROME[codeword])
            else:
                flips.append(flip_word(self.index, block - 1, position, codeword))
                update = (age - 1, position, SYNDROME[HALF + codeword]) if age else None
            if update is None:
                continue
            if late:
                self.late.append(update)
            else:
                self._update(*update)
        return flips

    def _update(self, age, codeword, delta):
        self.sets[age][codeword] ^= delta

    def _apply_late(self):
        for update in self.late:
            self._update(*update)
        self.late = []

    # results

    def finish(self):
        result = list(self.windows)
        if any(len(phase) for phase in self.window.phases):
            result.append(self.window)
        return result


def run_stream(events, index=0, passes=2, trace=False, late_updates=0):
    """Run one stream's events; returns the Stream with windows, counts and trace.

    late_updates > 0 lets the crossing updates of that many last words of
    each phase land after the next phase has read its sets. This stands for
    a design that starts a phase before the previous one drains, and serves
    only to show that a case can tell the two apart.
    """
    stream = Stream(index, passes, trace, late_updates)
    for event in events:
        if isinstance(event, Beat):
            stream.beat(event.block, event.row, event.data)
        elif isinstance(event, Block):
            for row, data in enumerate(event.words):
                stream.beat(event.number, row, data)
        elif isinstance(event, Timer):
            stream.timer()
        elif isinstance(event, Enable):
            stream.set_enable(event.on)
        elif isinstance(event, Passes):
            stream.passes_register = event.value & 7
        elif isinstance(event, Phases):
            stream.phases(event.count)
        else:
            raise TypeError("unknown event %r" % (event,))
    stream.result = stream.finish()
    return stream


def run(streams, passes=2, trace=False, late_updates=0):
    """Run a dict of stream number -> event list."""
    return {index: run_stream(events, index, passes, trace, late_updates)
            for index, events in streams.items()}


def traffic(blocks, phases=4, first=0):
    """Events for blocks sent back to back after an enable, then drained.

    blocks is a list of 128-word lists; block i gets number (first + i) mod 8.
    Every window with a present set makes `phases` phases, and five timer
    boundaries retire the last block.
    """
    events = [Enable(True)]
    for offset, words in enumerate(blocks):
        events.append(Block((first + offset) % 8, words))
        events.append(Phases(phases))
    # after the fourth timer boundary only the age -1 block is left, and a
    # stream with no present set makes no phase
    for count in range(5):
        events.append(Timer())
        if count < 4:
            events.append(Phases(phases if count < 3 else 0))
    return events


# admission

PHASE_CYCLES = 640
PHASE_WORDS = 256
LOAD_LIMIT = 0.8
EXTENSION = 384
QUEUE_LIMIT = 888
BLOCK_PORT_CYCLES = 136
OFFSET_CYCLES = 96
PERIOD_LIMIT = 0xFFFF

CONDITIONS = ("the array load", "the period of each stream", "coinciding first phases",
              "the timer's allowance")


def window_deadline(period, queue_time=0, active=True):
    """Timer value by which the phases of a window must have ended.

    A timer boundary has no queue time. A draining stream keeps PERIOD, so
    that its phases end before its own timer boundaries.
    """
    if not active:
        return period
    return period + EXTENSION - min(queue_time, QUEUE_LIMIT)


def update_excess(rate):
    # an engine makes one correction in two cycles, and the first phase A makes nearly all of a block's
    return max(0.0, 2 * ROWS * ROWS * rate - 2 * PHASE_WORDS)


def longest_port_wait(streams):
    # a drain that ends by the extension, then one block of every other stream
    return EXTENSION + BLOCK_PORT_CYCLES * (streams - 1)


def admission_faults(passes, periods, rates):
    """Numbers (1 to 4) of the admission conditions that the enabled streams break."""
    passes = max(passes, 1)
    streams = len(periods)
    faults = []
    if not streams:
        return faults

    load = sum(2 * passes * PHASE_WORDS / period for period in periods)
    if load > LOAD_LIMIT + 1e-9:
        faults.append(1)

    excess = [update_excess(rate) for rate in rates]
    if any(period < (2 * passes + 1) * PHASE_CYCLES + e for period, e in zip(periods, excess)):
        faults.append(2)

    # the later phases of every stream between the end of the first heavy phase and the last deadline. With
    # an odd count the last phases cannot pair up on the two parities, and one parity idles for a phase.
    least = min(period - PHASE_CYCLES - e for period, e in zip(periods, excess))
    later_words = streams * (2 * passes - 1) * PHASE_WORDS + streams % 2 * PHASE_WORDS
    if later_words > LOAD_LIMIT * (least + 128 * (streams - 1)) + 1e-9:
        faults.append(3)

    if any(period // 4 < longest_port_wait(streams) + OFFSET_CYCLES for period in periods):
        faults.append(4)
    return faults


def shortest_period(passes, streams, rate, condition=None):
    """Least PERIOD, common to the streams, that meets one condition or all of them."""
    for period in range(1, PERIOD_LIMIT + 1):
        faults = admission_faults(passes, [period] * streams, [rate] * streams)
        if condition is not None:
            faults = [fault for fault in faults if fault == condition]
        if not faults:
            return period
    return None


def admission(rate):
    print("shortest admissible PERIOD at p = %.1e, the same for every stream (E = %.1f cycles)"
          % (rate, update_excess(rate)))
    print("%-8s %-7s %8s %8s %8s %8s %8s  %s"
          % ("streams", "PASSES", "load", "each", "coincide", "allow", "PERIOD", "binds"))
    for streams in range(1, 5):
        for passes in range(1, 4):
            least = [shortest_period(passes, streams, rate, condition) for condition in range(1, 5)]
            period = shortest_period(passes, streams, rate)
            binds = ", ".join(CONDITIONS[c] for c in range(4) if least[c] == period)
            print("%-8d %-7d %8d %8d %8d %8d %8d  %s"
                  % ((streams, passes) + tuple(least) + (period, binds)))


# self-test

def _random_positions(rng, weight, limit=LENGTH):
    return sorted(rng.sample(range(limit), weight))


def self_test(verbose=True):
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)
            if verbose:
                print("FAIL", message)

    rng = random.Random(20240611)

    # field
    check(sorted(EXP[:ORDER]) == list(range(1, ORDER + 1)),
          "x^10 + x^3 + 1 is not primitive in the tables")
    check(all(gf_mul(a, gf_div(1, a)) == 1 for a in range(1, ORDER + 1)),
          "inverse table")

    # correctable patterns
    for weight in range(4):
        for _ in range(600):
            positions = _random_positions(rng, weight)
            result = decode(syndromes(positions))
            check(result == tuple(positions),
                  "weight %d pattern %s decoded as %s" % (weight, positions, result))
    for positions in ([0], [1019], [0, 1019], [0, 1, 1019], [1017, 1018, 1019], [0, 509, 510]):
        check(decode(syndromes(positions)) == tuple(positions),
              "edge pattern %s" % positions)

    # shortened exponents never decode
    for _ in range(300):
        weight = rng.randint(1, 3)
        positions = _random_positions(rng, weight - 1) + [rng.randint(LENGTH, ORDER - 1)]
        check(decode(syndromes(positions)) is None,
              "pattern %s with a shortened position decoded" % positions)

    # against the exhaustive search
    search = SearchDecoder()
    trials = [syndromes(_random_positions(rng, rng.randint(4, 9))) for _ in range(1500)]
    trials += [rng.getrandbits(30) for _ in range(500)]
    outcomes = {"failed": 0, "corrected": 0}
    for packed in trials:
        result = decode(packed)
        expected = search(packed)
        check(result == expected, "syndrome %08x: decode %s, search %s" % (packed, result, expected))
        if result is not None:
            check(0 < len(result) <= 3 and syndromes(result) == packed,
                  "syndrome %08x: result %s does not reproduce it" % (packed, result))
            outcomes["corrected"] += 1
        else:
            outcomes["failed"] += 1
    check(outcomes["corrected"] > 0 and outcomes["failed"] > 0,
          "search comparison saw only one outcome")

    # window model: a clean start at low error rate must correct every bit
    # of every block that has a successor, and none of the last block
    for passes in (1, 2):
        blocks = []
        channel = Channel()
        injected = []
        for _ in range(7):
            errors = {(rng.randrange(ROWS), rng.randrange(ROWS)) for _ in range(120)}
            injected.append(errors)
            blocks.append(channel.block(errors))
        stream = run_stream(traffic(blocks, phases=2 * passes), passes=passes)
        residual = [set(errors) for errors in injected]
        for window in stream.result:
            for phase in window.phases:
                for word in phase:
                    _, block, row, column = flip_fields(word)
                    residual[block] ^= {(row, column)}
        check(all(not r for r in residual[:-1]),
              "passes %d: blocks left with errors: %s"
              % (passes, [len(r) for r in residual]))
        check(residual[-1] == injected[-1], "passes %d: last block changed" % passes)
        records = [window.record for window in stream.result]
        check(len(records) == 11 and stream.counts.retired == 7 and stream.counts.missed == 0,
              "passes %d: records %d retired %d missed %d"
              % (passes, len(records), stream.counts.retired, stream.counts.missed))
        check(sum(r.corrections for r in records) == sum(len(e) for e in injected[:-1]),
              "passes %d: record corrections do not add up" % passes)

    # window model: at a high error rate, every stored syndrome must stay
    # equal to the syndrome of the errors left in its codeword
    channel = Channel()
    stream = Stream(0)
    stream.set_enable(True)
    residual = {7: set()}
    mismatches = []

    def compare(when):
        for age in range(4):
            if stream._present(age):
                block = stream._block_of(age)
                wanted = codeword_syndromes(residual[(block - 1) % 8], residual[block])
                if stream.sets[age] != wanted:
                    mismatches.append("%s, age %d" % (when, age))

    flips_seen = 0
    for number in range(7):
        errors = {divmod(bit, ROWS) for bit in _bernoulli_bits(rng, 3e-3, ROWS * ROWS)}
        residual[number] = set(errors)
        for row, data in enumerate(channel.block(errors)):
            stream.beat(number, row, data)
        compare("block %d arrived" % number)
        for phase in range(4):
            stream.phases(1)
            for word in stream.window.phases[-1]:
                _, block, row, column = flip_fields(word)
                residual[block] ^= {(row, column)}
                flips_seen += 1
            compare("block %d, phase %d" % (number, phase))
    check(not mismatches and flips_seen > 3000,
          "stored syndromes drift from the errors left: %s" % mismatches[:3])

    # admission: the specification's table and shortest periods at 3e-3
    for streams, passes, period, faults in ((4, 2, 5202, []), (4, 1, 2970, [4]), (4, 1, 3552, []),
                                            (3, 3, 5760, [3])):
        found = admission_faults(passes, [period] * streams, [3e-3] * streams)
        check(found == faults, "%d streams at PASSES %d and PERIOD %d break conditions %s, not %s"
              % (streams, passes, period, found, faults))
    for streams, passes, period in ((4, 1, 3552), (4, 2, 5145), (4, 3, 7705), (3, 2, 4633), (3, 3, 6553)):
        found = shortest_period(passes, streams, 3e-3)
        check(found == period, "%d streams at PASSES %d: shortest PERIOD %s, not %d"
              % (streams, passes, found, period))

    # admission against the deadline rule, for every stream count and PASSES
    for streams in range(1, 5):
        for passes in range(1, 8):
            period = shortest_period(passes, streams, 3e-3)
            earliest = window_deadline(period, QUEUE_LIMIT + 1)
            check(earliest - 2 * passes * PHASE_CYCLES - update_excess(3e-3) >= BLOCK_PORT_CYCLES,
                  "%d streams at PASSES %d: the earliest deadline leaves no block" % (streams, passes))
            check(128 * (streams - 1) <= window_deadline(period) - period,
                  "%d streams: the third condition counts past the latest deadline" % streams)
            wait = longest_port_wait(streams)
            check(wait <= QUEUE_LIMIT and wait + OFFSET_CYCLES <= period // 4,
                  "%d streams at PASSES %d: a first beat's wait outruns its queue time or the allowance"
                  % (streams, passes))
    check(window_deadline(3552, 100, active=False) == 3552, "a draining stream's deadline moves")

    if verbose:
        print("self-test: %d decoder trials (%d corrected, %d failed), %s"
              % (len(trials), outcomes["corrected"], outcomes["failed"],
                 "FAILED (%d)" % len(failures) if failures else "passed"))
    return not failures


# figures

def _bernoulli_bits(rng, rate, count):
    # gaps between errors are geometric
    positions = []
    position = -1
    scale = 1.0 / math.log(1.0 - rate)
    while True:
        position += 1 + int(math.log(1.0 - rng.random()) * scale)
        if position >= count:
            return positions
        positions.append(position)


def simulate(rate, blocks=16, seed=1):
    """Blocks of iid bit errors through windows of four phases.

    Averages cover windows 4 .. blocks-2, which hold four present sets and
    end on a block arrival, and the blocks that spend their whole life in
    such windows.
    """
    rng = random.Random(seed)
    channel = Channel()
    injected = []
    words = []
    for _ in range(blocks):
        errors = {divmod(bit, ROWS) for bit in _bernoulli_bits(rng, rate, ROWS * ROWS)}
        injected.append(errors)
        words.append(channel.block(errors))
    windows = run_stream(traffic(words)).result
    steady = range(4, blocks - 1)

    # replay the flips, weighing codewords just before their first decodes:
    # set n - 1 at age 2 in phase 0 and set n at age 3 in phase 1 of window n
    residual = [set(errors) for errors in injected]
    over = {2: 0, 3: 0}
    for number, window in enumerate(windows):
        for phase, flips in enumerate(window.phases):
            if number in steady and phase < 2:
                block = number - 1 + phase
                weight = [0] * ROWS
                for row, column in residual[block - 1]:
                    weight[column] += 1
                for row, column in residual[block]:
                    weight[row] += 1
                over[3 - (phase == 0)] += sum(w > 3 for w in weight)
            for word in flips:
                _, block, row, column = flip_fields(word)
                residual[_absolute(block, number)] ^= {(row, column)}

    def mean(values):
        values = list(values)
        return sum(values) / len(values)

    retired = range(4, blocks - 5)
    return {
        "errors": mean(len(injected[k]) for k in steady),
        "flips": mean(sum(len(p) for p in windows[n].phases) for n in steady),
        "first_pass": mean(len(windows[n].phases[0]) + len(windows[n].phases[1]) for n in steady),
        "second_pass": mean(len(windows[n].phases[2]) + len(windows[n].phases[3]) for n in steady),
        "over3_age3": over[3] / (ROWS * len(steady)),
        "over3_age2": over[2] / (ROWS * len(steady)),
        "left": mean(len(residual[k]) for k in retired),
        "uncorrected": mean(windows[n].record.uncorrected for n in steady),
    }


def _absolute(block, window):
    # window n holds blocks n - 4 .. n, so the number mod 8 names exactly one
    for candidate in range(window, window - 5, -1):
        if candidate >= 0 and candidate % 8 == block:
            return candidate
    raise AssertionError("flip of block %d outside window %d" % (block, window))


def binomial_tail(n, p, k):
    below = sum(math.comb(n, i) * p ** i * (1 - p) ** (n - i) for i in range(k + 1))
    return 1.0 - below


def figures():
    payload = 244800
    clock = 1.0625e9
    period = payload / 50e9
    print("block period at 50 Gb/s: %.3f us, %.1f cycles at 1.0625 GHz"
          % (period * 1e6, period * clock))
    print("%-44s %10s %10s" % ("bit error rate", "3.0e-3", "4.5e-3"))
    results = [simulate(rate) for rate in (3e-3, 4.5e-3)]
    rows = [
        ("errors per block", "errors", "%.1f"),
        ("flips per window (per retired block)", "flips", "%.1f"),
        ("flips in pass 1 (phases 0, 1)", "first_pass", "%.1f"),
        ("flips in pass 2 (phases 2, 3)", "second_pass", "%.1f"),
        ("codewords over 3 errors at age 3 decode", "over3_age3", "%.4f"),
        ("codewords over 3 errors at first age 2 decode", "over3_age2", "%.4f"),
        ("errors left per retired block", "left", "%.1f"),
        ("uncorrected per window record", "uncorrected", "%.1f"),
    ]
    print("%-44s %10.4f %10.4f" % ("codewords over 3 errors on the channel",
                                  binomial_tail(LENGTH, 3e-3, 3), binomial_tail(LENGTH, 4.5e-3, 3)))
    for label, key, form in rows:
        print("%-44s %10s %10s" % (label, form % results[0][key], form % results[1][key]))


def main(argv=None):
    parser = argparse.ArgumentParser(description="fecd reference model")
    parser.add_argument("--self-test", action="store_true", help="run the consistency checks")
    parser.add_argument("--figures", action="store_true", help="print the derived figures")
    parser.add_argument("--syndromes", nargs="+", type=int, metavar="POSITION",
                        help="print S1, S3, S5 of an error pattern")
    parser.add_argument("--decode", nargs=3, metavar=("S1", "S3", "S5"),
                        help="decode a syndrome given in hex")
    parser.add_argument("--admission", action="store_true",
                        help="print the shortest admissible periods and the condition that binds")
    parser.add_argument("--rate", type=float, default=3e-3,
                        help="bit error rate that the streams are designed for (--admission)")
    args = parser.parse_args(argv)

    if not (args.self_test or args.figures or args.syndromes or args.decode or args.admission):
        parser.print_help()
        return 2
    status = 0
    if args.syndromes:
        s1, s3, s5 = unpack(syndromes(args.syndromes))
        print("S1 %03x  S3 %03x  S5 %03x" % (s1, s3, s5))
    if args.decode:
        s1, s3, s5 = (int(value, 16) for value in args.decode)
        result = decode(pack(s1, s3, s5))
        print("failure" if result is None else " ".join(map(str, result)) or "no error")
    if args.figures:
        figures()
    if args.admission:
        admission(args.rate)
    if args.self_test and not self_test():
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
