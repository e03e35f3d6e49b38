import argparse
import sys

from .pvc import (
    ADDRESS_CHECK_MASK,
    ADDRESS_THRESH,
    BEATS,
    PASS,
    RELOCATE,
    RELOCATE_RESET,
    REPROGRAM,
    REPROGRAM_RESET,
    pages_from_states,
)
from .stimulus import Case, fill_words, random_pages, read_beats

GENERATOR = "python3 -m model.cases (make vectors)"

PAIRS = [(page, ref) for page in range(3) for ref in range(2)]


def thresh_address(ref, state):
    return ADDRESS_THRESH + 0x20 * ref + 4 * state


def thresh_data(reprogram, relocate):
    return (relocate << 16) | reprogram


def flips_for(case, target):
    state = case.rng.randrange(8)
    if target == REPROGRAM:
        return {state: case.rng.randint(65, 200)}, case.rng.randint(0, 40)
    if target == RELOCATE:
        return {state: case.rng.randint(257, 600)}, case.rng.randint(0, 40)
    return {}, case.rng.randint(0, 60)


def build_basic():
    case = Case("basic", 11, GENERATOR)
    slots = {0: (0, 5), 3: (2, 7), 5: (1, 4)}
    plans = [
        [PASS] * 6,
        [PASS, PASS, REPROGRAM, PASS, PASS, PASS],
        [PASS, REPROGRAM, PASS, RELOCATE, PASS, PASS],
        [PASS, PASS, PASS, PASS, REPROGRAM, REPROGRAM],
        [RELOCATE, PASS, PASS, PASS, PASS, PASS],
        [PASS] * 6,
    ]

    for partition, chosen in slots.items():
        for slot in chosen:
            case.fill(partition, slot, fill_words(random_pages(case.rng)))
    case.barrier()

    # lane 0 and lane 1 each take half of every slot, first slot first
    plan = iter(plans)
    for partition, chosen in slots.items():
        for slot in chosen:
            order = case.rng.sample(PAIRS, 6)
            targets = next(plan)
            for index, (page, ref) in enumerate(order):
                flips, noise = flips_for(case, targets[index])
                case.read(2 * partition + index // 3, slot, page, ref, flips, noise)
    case.finish()

    verdicts = {record.verdict for record in case.records}
    actions = {data >> 6 for _, data in case.entries}
    assert verdicts == actions == {PASS, REPROGRAM, RELOCATE}, (verdicts, actions)
    return case


# skewed populations, so that states 0 and 6 can hold more than 1023 flips
POPULATION = [2048, 768, 768, 768, 768, 768, 1536, 768]

LIMIT_THRESHOLDS = {
    (0, 0): (0, 1023),
    (0, 1): (299, 1023),
    (0, 2): (300, 1023),
    (0, 3): (301, 1023),
    (0, 4): (1023, 299),
    (0, 5): (0, 300),
    (1, 0): (1022, 1023),
    (1, 1): (0, 0),
    (1, 3): (500, 700),
}

# state 6 unchecked at reference 0, state 2 at reference 1
LIMIT_CHECK_MASK = 0xFFFF & ~(1 << 6) & ~(1 << (8 + 2))

LIMIT_READS = {
    0: [
        ({0: 1}, REPROGRAM),
        ({}, PASS),
        ({0: 1023}, REPROGRAM),
        ({0: 1024}, RELOCATE),
        ({1: 300}, REPROGRAM),
        ({2: 300, 3: 300}, PASS),
        ({4: 300}, RELOCATE),
        ({5: 300}, REPROGRAM),
        ({6: 1100}, RELOCATE),
        ({7: 64}, PASS),
        ({7: 65}, REPROGRAM),
        ({2: 301, 6: 700}, REPROGRAM),
    ],
    1: [
        ({0: 1022}, PASS),
        ({0: 1023}, REPROGRAM),
        ({0: 1024}, RELOCATE),
        ({1: 1}, RELOCATE),
        ({7: 257}, RELOCATE),
        ({3: 500}, PASS),
        ({3: 501}, REPROGRAM),
        ({3: 701}, RELOCATE),
        ({6: 1536}, RELOCATE),
        ({7: 256}, REPROGRAM),
        ({2: 768}, PASS),
        ({4: 40, 5: 60, 6: 200}, REPROGRAM),
    ],
}


def masked_over_thresholds(record):
    for state, count in enumerate(record.counts):
        if LIMIT_CHECK_MASK >> (8 * record.ref + state) & 1:
            continue
        reprogram, relocate = LIMIT_THRESHOLDS.get((record.ref, state), (REPROGRAM_RESET, RELOCATE_RESET))
        if count > max(reprogram, relocate):
            return True
    return False


def build_limits():
    case = Case("limits", 23, GENERATOR)
    partitions = [(0, 1), (2, 3), (6, 6), (7, 0)]

    for (ref, state), (reprogram, relocate) in LIMIT_THRESHOLDS.items():
        case.write(thresh_address(ref, state), thresh_data(reprogram, relocate))
    case.write(ADDRESS_CHECK_MASK, LIMIT_CHECK_MASK)
    case.barrier()

    for partition, slot in partitions:
        states = [state for state, count in enumerate(POPULATION) for _ in range(count)]
        case.rng.shuffle(states)
        case.fill(partition, slot, fill_words(pages_from_states(states)))
    case.barrier()

    # reference r of every slot on lane r, pages in order
    intended = []
    for ref, reads in LIMIT_READS.items():
        for index, (flips, verdict) in enumerate(reads):
            partition, slot = partitions[index // 3]
            case.read(2 * partition + ref, slot, index % 3, ref, flips)
            intended.append(((partition, ref, slot, index % 3), verdict))
    case.finish()

    seen = {(r.partition, r.ref, r.slot, r.page): r.verdict for r in case.records}
    for key, verdict in intended:
        assert seen[key] == verdict, (key, seen[key], verdict)
    assert any(masked_over_thresholds(r) and not r.saturated and r.verdict == PASS for r in case.records)
    assert {data >> 6 for _, data in case.entries} == {REPROGRAM, RELOCATE}
    return case


def malformed_beats(case, partition, slot, page, count):
    pages = case.pages(partition, slot)
    flipped = case.flip_cells(pages, {}, 30)
    beats = read_beats(pages, page, flipped)
    if count > BEATS:
        beats += [case.rng.getrandbits(32) for _ in range(count - BEATS)]
    return beats[:count]


def build_hazards():
    case = Case("hazards", 37, GENERATOR)

    # segment 1: first fills (slots are named partition/slot below)
    for partition, slot in [(1, 3), (2, 0), (2, 6), (4, 1), (4, 5), (5, 2)]:
        case.fill(partition, slot, fill_words(random_pages(case.rng)))
    case.barrier()

    # segment 2: full reads of 1/3 and 4/1, partial reads, malformed codewords,
    # a fill into READY slot 2/0 and a 193-beat packet into 1/5
    case.fill(2, 0, fill_words(random_pages(case.rng)))
    long_packet = fill_words(random_pages(case.rng)) + [case.rng.getrandbits(128)]
    case.fill(1, 5, long_packet)

    for index, (page, ref) in enumerate(case.rng.sample(PAIRS, 6)):
        flips, noise = flips_for(case, [PASS, REPROGRAM, PASS, PASS, PASS, PASS][index])
        case.read(2 + index // 3, 3, page, ref, flips, noise)
    for index, (page, ref) in enumerate(case.rng.sample(PAIRS, 6)):
        case.read(8 + index // 3, 1, page, ref, noise=20)
    case.read(8, 5, 0, 0, noise=10)
    case.read(9, 5, 1, 0, noise=10)
    case.read(4, 6, 0, 0, noise=10)
    case.read(4, 6, 0, 1, noise=10)

    case.codeword(10, 2, 0, 0, malformed_beats(case, 5, 2, 0, BEATS - 1))
    case.codeword(10, 2, 1, 1, malformed_beats(case, 5, 2, 1, BEATS + 1))
    case.codeword(10, 2, 3, 0, malformed_beats(case, 5, 2, 3, BEATS))
    case.read(11, 2, 0, 1, noise=10)
    case.read(11, 2, 2, 0, noise=10)
    case.barrier()

    # segment 3: a 191-beat packet into released slot 1/3, a fill into
    # VERIFYING slot 2/6, reads of 2/0 and 1/5 with the fill-error flag,
    # a read of free slot 4/1, a repeated read and the rereads of 5/2
    short_packet = fill_words(random_pages(case.rng))[:-1]
    case.fill(1, 3, short_packet)
    case.fill(2, 6, fill_words(random_pages(case.rng)))

    for index, (page, ref) in enumerate(case.rng.sample(PAIRS, 6)):
        case.read(4 + index // 3, 0, page, ref, noise=20)
    for index, (page, ref) in enumerate(case.rng.sample(PAIRS, 6)):
        case.read(2 + index // 3, 5, page, ref, noise=20)

    case.read(8, 1, 2, 1, noise=25)
    case.read(8, 5, 2, 0, noise=10)
    case.read(8, 5, 2, 1, noise=10)
    case.read(9, 5, 0, 0, {4: 120}, 10)
    case.read(9, 5, 0, 1, noise=10)
    case.read(9, 5, 1, 1, noise=10)

    case.read(10, 2, 0, 0, noise=10)
    case.read(10, 2, 1, 1, noise=10)
    case.read(11, 2, 1, 0, noise=10)
    case.read(11, 2, 2, 1, noise=10)
    case.barrier()

    # segment 4: reads after the short packet and after the fill into a busy
    # slot, one of them with other tags after its first beat
    for index, (page, ref) in enumerate(case.rng.sample(PAIRS, 6)):
        case.read(2 + index // 3, 3, page, ref, noise=20)
    pages = case.pages(2, 6)
    tags = [(6, 1, 0)] + [(case.rng.randrange(8), case.rng.randrange(4), case.rng.randrange(2)) for _ in range(BEATS - 1)]
    case.codeword(4, 6, 1, 0, read_beats(pages, 1, case.flip_cells(pages, {}, 15)), tags)
    case.read(4, 6, 1, 1, noise=10)
    case.read(5, 6, 2, 0, noise=10)
    case.read(5, 6, 2, 1, noise=10)
    case.finish()

    flags = [(r.length_error, r.not_ready, r.repeated, r.fill_error) for r in case.records]
    assert sum(f[0] for f in flags) == 3 and sum(f[1] for f in flags) == 1 and sum(f[2] for f in flags) == 1
    relocated = {data & 0x3F for _, data in case.entries if data >> 6 == RELOCATE}
    assert relocated == {(2 << 3) | 0, (2 << 3) | 6, (1 << 3) | 3, (1 << 3) | 5}, relocated
    assert (False, (4 << 3) | 5) in case.entries
    return case


BUILDERS = {"basic": build_basic, "limits": build_limits, "hazards": build_hazards}


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the vector cases")
    parser.add_argument("directory")
    parser.add_argument("cases", nargs="*", default=sorted(BUILDERS))
    arguments = parser.parse_args(argv)

    for name in arguments.cases:
        case = BUILDERS[name]()
        case.save(arguments.directory)
        print(f"{name}: {len(case.ops)} ops, {len(case.expected)} expected, about {case.cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
