#!/usr/bin/env python3
import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fecd_model as model

PERIOD = 5202
GAP = PERIOD - model.WORDS
STREAM = 0
HALF = model.HALF


def row_bits(row, positions):
    return {(row, position - HALF) for position in positions}


def column_bits(column, positions):
    return {(position, column) for position in positions}


def peterson_branch(packed):
    s1, s3, s5 = model.unpack(packed)
    if packed == 0:
        return "zero"
    p = model.gf_mul(model.gf_mul(s1, s1), s1) ^ s3
    if p == 0:
        return "p=0"
    sigma2 = model.gf_div(model.gf_mul(model.gf_mul(s1, s1), s3) ^ s5, p)
    if p ^ model.gf_mul(s1, sigma2) == 0:
        return "sigma3=0"
    return "cubic"


class Case:
    def __init__(self, name, first=0, junk=None):
        self.name = name
        self.first = first
        self.junk = junk
        self.previous = set()
        self.blocks = collections.defaultdict(set)

    def add(self, block, bits):
        if block < 0:
            self.previous ^= set(bits)
        else:
            self.blocks[block] ^= set(bits)

    def words(self):
        rng = random.Random(self.junk) if self.junk is not None else None
        channel = model.Channel(self.previous)
        count = max(self.blocks) + 1
        return [channel.block(self.blocks[index], rng) for index in range(count)]

    def run(self, late_updates=0):
        events = model.traffic(self.words(), first=self.first)
        return model.run_stream(events, STREAM, trace=True, late_updates=late_updates)


# trace checks

def decodes_of(stream, window, phase, age, codeword):
    return [d for d in stream.trace
            if (d.window, d.phase, d.age, d.codeword) == (window, phase, age, codeword)]


def expect(stream, window, phase, age, codeword, outcome, positions=None, syndrome=None):
    found = decodes_of(stream, window, phase, age, codeword)
    got = found[0].outcome if found else "clean"
    where = "window %d phase %d age %d codeword %d" % (window, phase, age, codeword)
    if got != outcome:
        raise AssertionError("%s: %s, expected %s" % (where, got, outcome))
    if positions is not None and tuple(found[0].positions) != tuple(sorted(positions)):
        raise AssertionError("%s: positions %s, expected %s"
                             % (where, found[0].positions, sorted(positions)))
    if syndrome is not None and found and found[0].syndrome != syndrome:
        raise AssertionError("%s: syndrome differs from the intended pattern" % where)
    return found[0] if found else None


def phase_flips(stream, window, phase):
    return set(stream.result[window].phases[phase])


def flip(case, block, row, column):
    return model.flip_word(STREAM, case.first + block, row, column)


# decoder case

# row-half patterns, each checked at its first decode at age 2 (window block + 1)
PATTERNS = [
    (0, 50, [600, 701, 950], "corrected", None),
    (1, 60, [515, 1015], "corrected", None),
    (2, 40, [587, 675, 712, 995], "failed", None),
    (2, 41, [673, 686, 885, 970], "failed", "p=0"),
    (2, 42, [620], "corrected", "p=0"),
    (2, 43, [520, 1000], "corrected", "sigma3=0"),
    (2, 44, [530, 760, 1010], "corrected", None),
    (3, 100, [542, 790, 798, 874], "miscorrected", None),
    (3, 101, [558, 697, 784, 808], "miscorrected", None),
    (3, 102, [533, 559, 583, 756], "failed", "shortened"),
    (3, 103, [700, 811, 884, 899], "miscorrected", "S1=0"),
    (4, 200, [555, 571, 600, 646, 1013], "failed", None),
    (4, 201, [537, 561, 625, 675, 703], "miscorrected", None),
    (4, 202, [546, 633, 764, 919, 958], "failed", "sigma3=0"),
    (4, 203, [513, 622, 691, 905, 914], "miscorrected", "sigma3=0"),
    (5, 300, [531, 643, 692, 727, 757, 907], "failed", None),
    (5, 301, [523, 617, 661, 819, 928, 973], "miscorrected", None),
    (5, 302, [538, 542, 762, 790, 798, 833, 874], "clean", "zero"),
    (5, 508, [511, 760, 1019], "corrected", None),
    (5, 509, [512, 1018], "corrected", None),
    (6, 508, [587, 675, 712, 995], "failed", None),
    (6, 509, [1019], "corrected", None),
    (7, 10, [515, 900], "discarded", None),
]


def has_property(positions, name):
    packed = model.syndromes(positions)
    if name == "S1=0":
        return model.unpack(packed)[0] == 0 and packed != 0
    if name == "shortened":
        nearest = model.decode(packed, shortened=False)
        return nearest is not None and max(nearest) >= model.LENGTH
    return peterson_branch(packed) == name


# Codeword 7 of set 1 fails until window 4, so its three bits of block 0 are
# corrected only once that block has age -1. Set 0 never corrects them because
# each of their set 0 codewords also holds a bit of block -1.
OLDEST_ROWS = [76, 99, 107]
OLDEST_COLUMN = 7
CHAIN_COLUMN = 150
CHAIN_ROWS = [251, 272, 283]
CHAIN_COLUMNS = [400, 401, 402]
FAILING_COLUMN = 30
FAILING_ROWS = [215, 229, 249, 253]


def decoder_case():
    case = Case("decoder", first=6, junk=1)

    # first set after the enable
    for offset, row in enumerate(OLDEST_ROWS):
        case.add(-1, {(300 + offset, row)})
        case.add(0, {(row, OLDEST_COLUMN)})
    case.add(-1, column_bits(FAILING_COLUMN, FAILING_ROWS))

    # positions 0, 1, 1018 and 1019 of set 1
    case.add(-1, {(310, 0), (311, 1)})
    case.add(0, {(0, 20), (1, 21)})
    case.add(1, {(20, 509), (21, 508), (21, 300)})

    # chain that ends in the oldest set
    case.add(1, {(OLDEST_COLUMN, CHAIN_COLUMN)})
    case.add(2, {(CHAIN_COLUMN, row) for row in CHAIN_ROWS})
    case.add(3, set(zip(CHAIN_ROWS, CHAIN_COLUMNS)))

    for block, row, positions, _, _ in PATTERNS:
        case.add(block, row_bits(row, positions))
    return case


def check_decoder(case, stream):
    counts = collections.Counter()

    for block, row, positions, intended, special in PATTERNS:
        if special and not has_property(positions, special):
            raise AssertionError("block %d row %d is not %s" % (block, row, special))
        window = block + 1
        syndrome = model.syndromes(positions)
        if intended == "corrected":
            expect(stream, window, 0, 2, row, "corrected", positions, syndrome)
        elif intended == "miscorrected":
            found = expect(stream, window, 0, 2, row, "corrected", syndrome=syndrome)
            if set(found.positions) & set(positions):
                raise AssertionError("block %d row %d: not a miscorrection" % (block, row))
        elif intended == "failed":
            expect(stream, window, 0, 2, row, "failed", syndrome=syndrome)
        elif intended == "clean":
            expect(stream, window, 0, 2, row, "clean")
            for position in positions:
                expect(stream, window, 1, 3, position - HALF, "corrected", [row])
        elif intended == "discarded":
            expect(stream, block, 1, 3, row, "discarded", positions)
            expect(stream, block + 1, 0, 2, row, "discarded", positions)
        counts[intended] += 1

    # the newest set never corrects in its row half
    for block, row, positions, intended, _ in PATTERNS:
        if intended == "corrected" and block < 7:
            expect(stream, block, 1, 3, row, "discarded", positions)

    # first set after the enable keeps its column half
    for offset, row in enumerate(OLDEST_ROWS):
        for window, phase, age in ((1, 0, 2), (2, 1, 1), (3, 0, 0)):
            expect(stream, window, phase, age, row, "discarded",
                   [300 + offset, HALF + OLDEST_COLUMN])
    expect(stream, 3, 2, 0, FAILING_COLUMN, "failed")
    if stream.result[3].record.uncorrected < 1:
        raise AssertionError("window 3 reports no uncorrected codeword")

    # positions next to the shortened ones
    expect(stream, 1, 1, 3, 20, "discarded", [0, 1019])
    expect(stream, 2, 0, 2, 20, "corrected", [0, 1019])
    expect(stream, 2, 0, 2, 21, "corrected", [1, 1018, 810])

    # chain into the oldest set
    for window, phase, age in ((1, 1, 3), (2, 0, 2), (3, 1, 1), (4, 0, 0)):
        expect(stream, window, phase, age, OLDEST_COLUMN, "failed")
    expect(stream, 3, 0, 2, CHAIN_COLUMN, "failed")
    for row in CHAIN_ROWS:
        expect(stream, 3, 1, 3, row, "discarded")
        expect(stream, 4, 0, 2, row, "corrected")
    expect(stream, 4, 1, 1, CHAIN_COLUMN, "corrected", [OLDEST_COLUMN])
    expect(stream, 4, 2, 0, OLDEST_COLUMN, "corrected", OLDEST_ROWS)
    oldest = {flip(case, 0, row, OLDEST_COLUMN) for row in OLDEST_ROWS}
    if not oldest <= phase_flips(stream, 4, 2):
        raise AssertionError("oldest set column flips missing in window 4 phase 2")
    if stream.result[4].record.block != case.first % 8 or stream.result[4].record.none:
        raise AssertionError("window 4 does not retire block 0")

    # every branch of the direct solution is reached, corrected and failed
    branches = collections.Counter()
    for event in stream.trace:
        outcome = "failed" if event.outcome == "failed" else "decoded"
        branches[(peterson_branch(event.syndrome), outcome)] += 1
    for branch in ("p=0", "sigma3=0", "cubic"):
        for outcome in ("decoded", "failed"):
            if not branches[(branch, outcome)]:
                raise AssertionError("no %s decode on branch %s" % (outcome, branch))
    if not any(model.unpack(d.syndrome)[0] == 0 for d in stream.trace):
        raise AssertionError("no syndrome with S1 = 0")
    return "patterns %s; branches %s" % (
        dict(counts), ", ".join("%s %s %d" % (b, o, n) for (b, o), n in sorted(branches.items())))


# hazard case

# In FORWARD the last word of a phase A clears word 0 of the first set of the
# next phase B. In REVERSE the last word of a phase B clears word 0 of the
# only set of the next phase A (window 2, where age 0 is still empty).
FORWARD = [(0, 1, [106, 120, 183], [400, 401, 402, 403]),
           (2, 3, [347, 359, 378], [410, 411, 412, 413])]
REVERSE = (1, 2, [114, 147, 160])
LAST_ROW = 508


def hazard_case():
    case = Case("hazard", first=3)
    for block, row, columns, partners in FORWARD:
        rows = [LAST_ROW] + columns
        case.add(block, {(row, column) for column in rows})
        case.add(block + 1, set(zip(rows, partners)))
    block, row, columns = REVERSE
    case.add(block, {(row, column) for column in [LAST_ROW] + columns})
    case.add(4, set())
    return case


def check_hazard(case, stream):
    for block, row, columns, _ in FORWARD:
        window = block + 2
        expect(stream, window - 1, 0, 2, row, "failed")
        for codeword in [LAST_ROW] + columns:
            expect(stream, window - 1, 1, 3, codeword, "discarded")
            expect(stream, window, 0, 2, codeword, "corrected")
        expect(stream, window, 1, 1, row, "clean")
    block, row, columns = REVERSE
    expect(stream, 2, 0, 2, row, "failed")
    for codeword in [LAST_ROW] + columns:
        expect(stream, 2, 1, 3, codeword, "corrected", [row])
    expect(stream, 2, 2, 2, row, "clean")

    # early start of the next phase
    early = case.run(late_updates=1)
    differences = []
    for window, phase in ((2, 1), (2, 2), (4, 1)):
        if phase_flips(stream, window, phase) == phase_flips(early, window, phase):
            raise AssertionError("window %d phase %d does not see the hazard" % (window, phase))
        differences.append("w%d p%d +%d" % (window, phase, len(
            phase_flips(early, window, phase) - phase_flips(stream, window, phase))))
    return "early start adds flips: " + ", ".join(differences)


# worked case

WORKED_BLOCK = 0
WORKED_ROW = 17
WORKED_POSITIONS = [530, 777, 1001]


def worked_case():
    case = Case("worked", first=0)
    case.add(WORKED_BLOCK, row_bits(WORKED_ROW, WORKED_POSITIONS))
    case.add(WORKED_BLOCK + 1, set())
    return case


def check_worked(case, stream):
    expect(stream, 0, 1, 3, WORKED_ROW, "discarded", WORKED_POSITIONS)
    expect(stream, 1, 0, 2, WORKED_ROW, "corrected", WORKED_POSITIONS)
    flips = [word for window in stream.result for phase in window.phases for word in phase]
    expected = sorted(flip(case, WORKED_BLOCK, WORKED_ROW, p - HALF) for p in WORKED_POSITIONS)
    if sorted(flips) != expected:
        raise AssertionError("worked case flips %s" % flips)
    s1, s3, s5 = model.unpack(model.syndromes(WORKED_POSITIONS))
    word, slot = divmod(WORKED_ROW, 4)
    return ("codeword %d of block %d, positions %s (columns %s), S1 %03x S3 %03x S5 %03x, "
            "lane %d of word %d = %08x, branch %s"
            % (WORKED_ROW, WORKED_BLOCK, WORKED_POSITIONS,
               [p - HALF for p in WORKED_POSITIONS], s1, s3, s5, slot, word,
               model.syndromes(WORKED_POSITIONS), peterson_branch(model.pack(s1, s3, s5))))


# case list

CASES = [
    # decoder paths, discard rule, oldest set, spare lanes ignored
    ("decoder", decoder_case, check_decoder),
    # crossing updates from the last words of a phase into the first words of the next
    ("hazard", hazard_case, check_hazard),
    # the three-error codeword quoted in the specification
    ("worked", worked_case, check_worked),
]


# files

def beat_lines(case):
    lines = []
    for index, words in enumerate(case.words()):
        number = (case.first + index) % 8
        for row, data in enumerate(words):
            gap = GAP if index and row == 0 else 0
            value = gap << 144 | STREAM << 140 | number << 137 | row << 130 | data
            lines.append("%040x" % value)
    lines.append("f" * 40)
    return lines


def expect_lines(stream):
    lines = []
    for window in stream.result:
        if window.record is None:
            raise AssertionError("window %d ends without a record" % window.number)
        for phase, flips in enumerate(window.phases):
            for word in sorted(flips):
                value = 1 << 60 | STREAM << 58 | window.number << 42 | phase << 38 | word
                lines.append("%016x" % value)
        record = window.record
        value = (2 << 60 | STREAM << 58 | window.number << 42 | record.phases << 38
                 | int(record.none) << 37 | record.block << 34 | record.corrections << 18
                 | record.uncorrected << 9 | int(record.missed) << 8)
        lines.append("%016x" % value)
    lines.append("f" + "0" * 15)
    return lines


def main(argv=None):
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser = argparse.ArgumentParser(description="write the directed case files")
    parser.add_argument("--out", default=default, help="output folder")
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    total = 0
    for name, build, check in CASES:
        case = build()
        stream = case.run()
        note = check(case, stream)
        beats = beat_lines(case)
        expected = expect_lines(stream)
        for suffix, lines in (("beats", beats), ("expect", expected)):
            path = os.path.join(args.out, "%s.%s.hex" % (name, suffix))
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            total += os.path.getsize(path)
        flips = sum(len(p) for w in stream.result for p in w.phases)
        records = [w.record for w in stream.result]
        counts = stream.counts
        print("%-8s %5d beats %4d flips %3d records (retired %d, missed %d, errors %d, discards %d)"
              % (name, len(beats) - 1, flips, len(records), counts.retired, counts.missed,
                 counts.errors, counts.discards))
        print("         " + note)
    print("%d bytes in %s" % (total, os.path.normpath(args.out)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
