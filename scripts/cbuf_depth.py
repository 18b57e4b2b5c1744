#!/usr/bin/env python3
"""Client buffer depth over all calendars"""

import argparse
import itertools
import random
import sys
import time

SLOTS = 40
BANKS = 8
QUEUE_BLOCKS = 256
CHUNK_BLOCKS = 8
FLOOR_CHUNKS = 3
FOURTH_CHUNK = FLOOR_CHUNKS * CHUNK_BLOCKS + 1
NEVER = 10 ** 9

# A word that holds the end of one round and the start of the next is rotated with the old round offset,
# so the new round's slots in it keep that offset. Words hold whole pairs and at most eight lanes, so
# 0, 2, 4 or 6 slots of a round are held back, and the valid pattern decides how many in each round.
RULES = {
    "slot0": (0,),
    "word": (0, 2, 4, 6),
}
RULE_NAMES = {
    "slot0": "offset changes at slot 0",
    "word": "offset latched per word, worst word boundary",
}
HELD_SLOTS = max(RULES["word"])

CALENDARS = [
    ("All 40 slots", [range(SLOTS)]),
    ("Slots 0 to 3 of every eight", [[s for s in range(SLOTS) if s % 8 < 4]]),
    ("Every even slot", [range(0, SLOTS, 2)]),
    ("Slots 0 to 9", [range(10)]),
    ("One slot from 0 to 5", [[s] for s in range(HELD_SLOTS)]),
    ("One slot from 6 to 39", [[s] for s in range(HELD_SLOTS, SLOTS)]),
    ("Slots c, c + 8, c + 16, c + 24 and c + 32, c from 0 to 5",
     [range(c, SLOTS, BANKS) for c in range(HELD_SLOTS)]),
    ("The same, c = 6 or 7",
     [range(c, SLOTS, BANKS) for c in range(HELD_SLOTS, BANKS)]),
]

CHECK_UNIVERSES = [
    [0, 1, 2, 3, 4, 5, 13, 29, 39],
    [3, 4, 5, 11, 12, 13, 19, 27, 39],
]


def bank_of(slot, phase, held):
    return (slot + phase - (slot < held)) % BANKS


# Count block by block
#
# The round offset at the start of a fill only renames the banks, so every fill starts in a round of
# offset 0. Nothing is read while the client is withheld, so a block's bank depends only on its slot,
# its round and the number of slots that its round holds back. The holding of one round moves only
# that round's blocks, so the worst case takes the best choice for the chosen bank in each round.
def simulate(slots, rule):
    """Most blocks in one bank among 256 of the client's own, and the earliest 25th block in a bank."""
    slots = sorted(set(slots))
    choices = RULES[rule]
    rounds = [[[bank_of(s, phase, held) for s in slots] for held in choices] for phase in range(BANKS)]
    full = [[max(banks.count(bank) for banks in rounds[phase]) for bank in range(BANKS)]
            for phase in range(BANKS)]
    most = 0
    first = NEVER
    for start in range(len(slots)):

        # Fill 256 blocks
        counts = [0] * BANKS
        left = QUEUE_BLOCKS
        phase = 0
        while left > 0:
            choice = [banks[start:] if phase == 0 else banks for banks in rounds[phase % BANKS]]
            take = min(left, len(choice[0]))
            if phase > 0 and take == len(slots):
                gains = full[phase % BANKS]
            else:
                gains = [max(banks[:take].count(bank) for banks in choice) for bank in range(BANKS)]
            counts = [count + gain for count, gain in zip(counts, gains)]
            left -= take
            phase += 1
        most = max(most, max(counts))

        # Find the first 25th block in a bank
        counts = [0] * BANKS
        done = 0
        phase = 0
        while first > done:
            choice = [banks[start:] if phase == 0 else banks for banks in rounds[phase % BANKS]]
            gains = [max(banks.count(bank) for banks in choice) for bank in range(BANKS)]
            for bank in range(BANKS):
                if counts[bank] + gains[bank] < FOURTH_CHUNK:
                    continue
                for banks in choice:
                    seen = counts[bank]
                    for index, block_bank in enumerate(banks):
                        seen += block_bank == bank
                        if seen == FOURTH_CHUNK:
                            first = min(first, done + index + 1)
                            break
            if first <= done + len(choice[0]):
                break
            counts = [count + gain for count, gain in zip(counts, gains)]
            done += len(choice[0])
            phase += 1
    return most, first


def count_in(low, high, residue):
    """Rounds j with low <= j <= high and j = residue modulo 8."""
    if high < low:
        return 0
    return (high - residue) // BANKS - (low - 1 - residue) // BANKS


def window_ends(residue):
    """Slots that can hold the first or last block of a window in the bank."""
    ends = [(slot, False) for slot in range(residue, SLOTS, BANKS)]
    if (residue + 1) % BANKS < HELD_SLOTS:
        ends.append(((residue + 1) % BANKS, True))
    return ends


def least_weights(items, top):
    """Least weight that reaches a value of at least v, for v up to top."""
    least = [0] + [NEVER] * top
    reach = 0
    for weight, value, _ in items:
        reach = min(top, reach + value)
        for target in range(reach, 0, -1):
            candidate = least[target - value if target > value else 0] + weight
            if candidate < least[target]:
                least[target] = candidate
    return least


def pick(items, need):
    """Items of least weight whose values reach need."""
    tables = [[0] + [NEVER] * need]
    for weight, value, _ in items:
        last = tables[-1]
        tables.append([min(last[target], last[max(0, target - value)] + weight)
                       for target in range(need + 1)])
    chosen = []
    target = need
    for index in range(len(items), 0, -1):
        if tables[index][target] != tables[index - 1][target]:
            weight, value, slot = items[index - 1]
            chosen.append(slot)
            target = max(0, target - value)
    return chosen


def upper_bounds(weights, values, moves):
    """Bounds on the most blocks within 256 and on the least blocks that reach 25 in the bank."""
    weights = sorted(weights)
    values = sorted(values, reverse=True)
    moves = sorted(moves, reverse=True)
    fit = 0
    total = 0
    for weight in weights:
        if total + weight > QUEUE_BLOCKS:
            break
        total += weight
        fit += 1
    most = sum(values[:fit]) + sum(moves[:min(fit, 4)])
    first = NEVER
    total = 0
    for count in range(1, len(weights) + 1):
        total += weights[count - 1]
        if sum(values[:count]) + sum(moves[:min(count, 4)]) >= FOURTH_CHUNK:
            first = total
            break
    return most, first


# Search every calendar
#
# Any window of a client's blocks can be cut down to one that starts and ends with a block in the bank
# being counted, without losing a block of that bank. A fill that starts elsewhere only reaches its 25th
# block later. So it is enough to look at windows that start and end on a block of bank 0. Such a window
# runs from round 0 to round "last" of the fill. In round j of the window, bank 0 takes the slots of
# residue a - j modulo 8, where a is the residue of the window's first slot, and, where the round holds
# slots back, a held slot of residue a - j + 1. The first block is then a slot of residue a, or a held
# slot of residue a + 1, and the last block likewise for round "last". This gives 8 residues, at most
# 6 start slots, at most 6 end slots and 0 to 257 for "last". A window of 256 blocks spans fewer rounds,
# since each slot of the client lies in every round but the two at the ends, and a window that reaches
# a 25th block is shorter still (one slot reaches it by block 193).
#
# For one such window, every slot adds a fixed number of blocks (the rounds in which it lies inside the
# window) and a fixed number of bank 0 blocks (those rounds whose residue matches). For the slots from 6
# up, which no round holds back, the calendar is then a 0/1 knapsack, solved exactly for the least blocks
# that reach each bank count. The slots 0 to 5 are taken as every one of their 64 subsets. A round j
# that holds back slot x moves it one bank down, which puts it into bank 0 when a - j + 1 = x modulo 8.
# The same round also moves slot x - 1 out of bank 0, and no other slot in or out, so holding pays in
# such a round only when slot x - 1 is not among the window's blocks of that round.
#
# A window is skipped only when a bound shows that it cannot beat the best found so far: at most "fit"
# slots fit in 256 blocks, each adds at most its own bank 0 blocks, and at most four slots gain from
# holding (one per run of slots within 0 to 5, and the window's first slot).
def search(universe=range(SLOTS), report=None):
    """Worst figures of each rule over every calendar made of slots in universe."""
    universe = sorted(set(universe))
    low = [slot for slot in universe if slot < HELD_SLOTS]
    high = [slot for slot in universe if slot >= HELD_SLOTS]
    best = {}
    for rule in RULES:
        best[rule, "most"] = [0, None]
        best[rule, "first"] = [NEVER, None]
    windows = 0
    solved = 0
    started = time.time()

    for last in range(QUEUE_BLOCKS + 2):
        for residue in range(BANKS):
            for start, start_held in window_ends(residue):
                for end, end_held in window_ends((residue - last) % BANKS):
                    if last == 0 and end < start:
                        continue
                    windows += 1

                    # Rounds of the window that each slot lies in
                    span = {}
                    for slot in universe:
                        span[slot] = (0 if slot >= start else 1, last if slot <= end else last - 1)

                    # Blocks and bank 0 blocks of each slot
                    items = []
                    for slot in high:
                        low_round, high_round = span[slot]
                        value = count_in(low_round, high_round, (residue - slot) % BANKS)
                        if value:
                            items.append((high_round - low_round + 1, value, slot))
                    lows = {}
                    for slot in low:
                        low_round, high_round = span[slot]
                        moved_residue = (residue + 1 - slot) % BANKS
                        shared = 0
                        if slot - 1 in span:
                            below_low, below_high = span[slot - 1]
                            shared = count_in(max(low_round, below_low), min(high_round, below_high),
                                              moved_residue)
                        lows[slot] = (max(0, high_round - low_round + 1),
                                      count_in(low_round, high_round, (residue - slot) % BANKS),
                                      count_in(low_round, high_round, moved_residue),
                                      shared)

                    # Bound each rule, and solve the knapsack once for those that may improve
                    work = []
                    top = FOURTH_CHUNK
                    for rule, choices in RULES.items():
                        holds = max(choices) > 0
                        if (start_held or end_held) and not holds:
                            continue
                        useful = [x for x in low if lows[x][1] or (holds and lows[x][2])]
                        most_bound, first_bound = upper_bounds(
                            [item[0] for item in items] + [lows[x][0] for x in useful],
                            [item[1] for item in items] + [lows[x][1] for x in useful],
                            [lows[x][2] for x in useful] if holds else [])
                        if most_bound > best[rule, "most"][0] or first_bound < best[rule, "first"][0]:
                            work.append((rule, holds, useful))
                            top = max(top, most_bound)
                    if not work:
                        continue
                    solved += 1
                    least = least_weights(items, top)
                    reach = []
                    value = 0
                    for capacity in range(QUEUE_BLOCKS + 1):
                        while value < top and least[value + 1] <= capacity:
                            value += 1
                        reach.append(value)

                    # Combine with every subset of the slots 0 to 5
                    for rule, holds, useful in work:
                        for size in range(len(useful) + 1):
                            for members in itertools.combinations(useful, size):
                                weight = sum(lows[x][0] for x in members)
                                value = sum(lows[x][1] for x in members)
                                if holds:
                                    for x in members:
                                        value += lows[x][2] - (lows[x][3] if x - 1 in members else 0)
                                if weight <= QUEUE_BLOCKS:
                                    most = value + reach[QUEUE_BLOCKS - weight]
                                    if most > best[rule, "most"][0]:
                                        best[rule, "most"] = [most, (items, members, most - value)]
                                first = weight + least[max(0, FOURTH_CHUNK - value)]
                                if first < best[rule, "first"][0]:
                                    best[rule, "first"] = [first, (items, members, FOURTH_CHUNK - value)]

        if report and (last + 1) % 32 == 0:
            report("  windows up to %3d rounds: %6d windows, %5d knapsacks, %s, %.1f s"
                   % (last + 1, windows, solved,
                      ", ".join("%s %d/%d" % (rule, best[rule, "most"][0], best[rule, "first"][0])
                                for rule in RULES),
                      time.time() - started))

    # Rebuild the worst calendars
    result = {}
    for key, (value, found) in best.items():
        items, members, need = found
        slots = sorted(list(members) + pick(items, max(0, need)))
        result[key] = (value, slots)
    return result


def brute_force(universe):
    """Worst figures of each rule over every nonempty calendar within universe, block by block."""
    result = {}
    for rule in RULES:
        result[rule, "most"] = (0, None)
        result[rule, "first"] = (NEVER, None)
    for size in range(1, len(universe) + 1):
        for slots in itertools.combinations(universe, size):
            for rule in RULES:
                most, first = simulate(slots, rule)
                if most > result[rule, "most"][0]:
                    result[rule, "most"] = (most, list(slots))
                if first < result[rule, "first"][0]:
                    result[rule, "first"] = (first, list(slots))
    return result


def compare(found, expected, where):
    return ["%s: %s %s is %d, block by block %d" % (where, rule, figure, found[rule, figure][0],
                                                    expected[rule, figure][0])
            for rule in RULES for figure in ("most", "first")
            if found[rule, figure][0] != expected[rule, figure][0]]


def check_samples(result, samples):
    """Calendars that beat the worst figures of the search."""
    failures = []
    for slots in samples:
        for rule in RULES:
            most, first = simulate(slots, rule)
            if most > result[rule, "most"][0] or first < result[rule, "first"][0]:
                failures.append("%s on slots %s gives %d and %d, beyond the search's %d and %d"
                                % (rule, sorted(slots), most, first, result[rule, "most"][0],
                                   result[rule, "first"][0]))
    return failures


def check_worst(result):
    """Worst calendars of the search that do not give their figure block by block."""
    failures = []
    for (rule, figure), (value, slots) in result.items():
        counted = simulate(slots, rule)[0 if figure == "most" else 1]
        if counted != value:
            failures.append("%s %s: slots %s give %d block by block, not %d"
                            % (rule, figure, slots, counted, value))
    return failures


# Check the held slots against the word rotation
#
# Words of 1 to 4 pairs are rotated by (first slot + r) mod 8, with r the round offset at the word's
# first lane. Each block's bank must equal the bank that the held-slot rule gives it. The converse needs
# no check: word sizes can put the last word boundary of a round at slot 34, 36 or 38, and the next at
# slot 0, 2, 4 or 6, in any round, so every choice of held slots occurs with some valid pattern.
def check_rotation(generator, rounds=200):
    failures = []
    position = 0
    held = {}
    banks = []
    while position < rounds * SLOTS:
        lanes = 2 * generator.randint(1, 4)
        rotation = (position % SLOTS + position // SLOTS) % BANKS
        for lane in range(lanes):
            block = position + lane
            banks.append((block, (rotation + lane) % BANKS))
            if block // SLOTS != position // SLOTS:
                held[block // SLOTS] = block % SLOTS + 1
        position += lanes
    for block, bank in banks:
        round_held = held.get(block // SLOTS, 0)
        if round_held not in RULES["word"]:
            failures.append("round %d holds back %d slots" % (block // SLOTS, round_held))
        if bank != bank_of(block % SLOTS, block // SLOTS, round_held):
            failures.append("block %d is in bank %d, not %d"
                            % (block, bank, bank_of(block % SLOTS, block // SLOTS, round_held)))
    return failures


def calendar_figures():
    """Figures of each rule for the calendars of the table, the worst over each row's variants."""
    rows = []
    for name, variants in CALENDARS:
        figures = {}
        for rule in RULES:
            counted = [simulate(slots, rule) for slots in variants]
            figures[rule] = (max(most for most, _ in counted), min(first for _, first in counted))
        rows.append((name, figures))
    return rows


def print_rst(rows, result):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Calendar")
    print("     - Most blocks in one bank among 256")
    print("     - First block that is the 25th in a bank")
    for name, figures in rows:
        print("   * - %s" % name)
        print("     - %d" % figures["word"][0])
        print("     - %d" % figures["word"][1])
    print("   * - Worst calendar")
    for figure in ("most", "first"):
        value, slots = result["word", figure]
        print("     - %d (slots %s)" % (value, ", ".join(map(str, slots))))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--random", type=int, default=400, help="random calendars to count block by block")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rst", action="store_true", help="print the depth table for the specification")
    args = parser.parse_args(argv)
    started = time.time()
    failures = []

    # Search every calendar
    print("searching every calendar, round offset and start", flush=True)
    result = search(report=lambda line: print(line, flush=True))

    # Count the table's calendars
    rows = calendar_figures()
    print()
    print("%-60s %17s %17s" % ("calendar", "slot0 most/first", "word most/first"))
    for name, figures in rows:
        print("%-60s %17s %17s" % (name, "%d / %d" % figures["slot0"], "%d / %d" % figures["word"]))
    for rule in RULES:
        print("worst, %s:" % RULE_NAMES[rule])
        print("  most blocks in one bank of 256: %d, slots %s" % tuple(result[rule, "most"]))
        print("  first block that is the 25th in a bank: %d, slots %s" % tuple(result[rule, "first"]))
    print(flush=True)

    # Check the rotation rule and the worst calendars
    print("checking the held slots against the word rotation", flush=True)
    failures += check_rotation(random.Random(args.seed))
    print("checking the worst calendars block by block", flush=True)
    failures += check_worst(result)

    # Compare with every calendar of a few small slot sets
    for universe in CHECK_UNIVERSES:
        print("comparing with every calendar within slots %s" % universe, flush=True)
        failures += compare(search(universe), brute_force(universe), "slots %s" % universe)

    # Count random calendars block by block
    print("counting %d random calendars block by block" % args.random, flush=True)
    generator = random.Random(args.seed)
    samples = [generator.sample(range(SLOTS), generator.randint(1, SLOTS)) for _ in range(args.random)]
    samples += [variant for _, variants in CALENDARS for variant in variants]
    failures += check_samples(result, samples)

    if args.rst:
        print()
        print_rst(rows, result)
    print()
    for failure in failures:
        print("FAIL", failure)
    print("%s in %.0f s" % ("failed" if failures else "passed", time.time() - started))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
