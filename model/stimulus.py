import os
import random
from collections import Counter, defaultdict

from . import memh
from .pvc import CELLS, PAGES, PASS, STATES, WORDS, Top, beats_from_words, compared_page, states_from_pages

# rough cost of one APB write in clk cycles, for the traffic estimate only
APB_WRITE_CYCLES = 60
BARRIER_CYCLES = 64
PIPELINE_CYCLES = 30


class AmbiguousCase(ValueError):
    pass


def random_pages(rng):
    return [[rng.getrandbits(128) for _ in range(WORDS)] for _ in range(PAGES)]


def fill_words(pages):
    return [word for page in pages for word in page]


def cells_by_state(pages):
    cells = [[] for _ in range(STATES)]
    for cell, state in enumerate(states_from_pages(pages)):
        cells[state].append(cell)
    return cells


def read_beats(pages, page, flipped):
    beats = beats_from_words(pages[compared_page(page)])
    for cell in flipped:
        beats[cell // 32] ^= 1 << (cell % 32)
    return beats


def duplicates(keys):
    return [key for key, count in Counter(keys).items() if count > 1]


class Case:
    def __init__(self, name, seed, generator):
        self.name = name
        self.generator = generator
        self.rng = random.Random(seed)
        self.top = Top()
        self.ops = []
        self.expected = []
        self.records = []
        self.entries = []
        self.cycles = 0
        self.writes = []
        self.fills = []
        self.codewords = defaultdict(list)

    def pages(self, partition, slot):
        # contents as of the last barrier, which is what this segment's reads see
        return self.top.partitions[partition].slots[slot].pages

    def write(self, address, data):
        self.writes.append((address, data))

    def fill(self, partition, slot, words):
        self.fills.append((partition, slot, list(words)))

    def codeword(self, channel, slot, page, ref, data, tags=None):
        tags = tags or [(slot, page, ref)] * len(data)
        self.codewords[channel].append([(*tag, beat) for tag, beat in zip(tags, data)])

    def flip_cells(self, pages, flips, noise=0):
        cells = cells_by_state(pages)
        chosen = set()
        for state, count in flips.items():
            chosen.update(self.rng.sample(cells[state], count))
        free = [cell for cell in range(CELLS) if cell not in chosen]
        chosen.update(self.rng.sample(free, noise))
        return sorted(chosen)

    def read(self, channel, slot, page, ref, flips=None, noise=0):
        pages = self.pages(channel // 2, slot)
        flipped = self.flip_cells(pages, flips or {}, noise)
        self.codeword(channel, slot, page, ref, read_beats(pages, page, flipped))

    def barrier(self):
        self.close_segment(memh.barrier_op())

    def finish(self):
        self.close_segment(memh.end_op())
        self.expected.append(memh.end_item())
        if len(self.ops) > memh.OPS_LINES or len(self.expected) > memh.EXPECTED_LINES:
            raise ValueError(f"{self.name}: {len(self.ops)} ops, {len(self.expected)} expected lines")

    def save(self, directory):
        folder = os.path.join(directory, self.name)
        os.makedirs(folder, exist_ok=True)
        memh.write_memh(os.path.join(folder, "ops.memh"), self.ops, self.generator)
        memh.write_memh(os.path.join(folder, "expected.memh"), self.expected, self.generator)

    # one segment

    def close_segment(self, closing_op):
        fill_beats = [
            (partition, slot, beat == len(words) - 1, word)
            for partition, slot, words in self.fills
            for beat, word in enumerate(words)
        ]
        length = max([len(fill_beats)] + [sum(len(codeword) for codeword in codewords) for codewords in self.codewords.values()])
        channels = sorted(self.codewords)
        streams = {channel: [beat for codeword in self.codewords[channel] for beat in codeword] for channel in channels}
        ends = {channel: set() for channel in channels}
        for channel in channels:
            position = 0
            for codeword in self.codewords[channel]:
                position += len(codeword)
                ends[channel].add(position - 1)

        for address, data in self.writes:
            self.ops.append(memh.apb_op(address, data))
            self.top.apb_write(address, data)

        records = []
        completions = []
        for cycle in range(length):
            if cycle < len(fill_beats):
                partition, slot, last, word = fill_beats[cycle]
                self.ops.append(memh.fill_op(partition, slot, last, word))
                self.top.fill_beat(partition, slot, word, last)
            for channel in channels:
                if cycle >= len(streams[channel]):
                    continue
                slot, page, ref, data = streams[channel][cycle]
                last = cycle in ends[channel]
                self.ops.append(memh.read_op(channel, slot, page, ref, last, data))
                queued = len(self.top.partitions[channel // 2].entries)
                record = self.top.read_beat(channel, slot, page, ref, data, last)
                if record is None:
                    continue
                records.append(record)
                if len(self.top.partitions[channel // 2].entries) > queued:
                    completions.append((record.partition, record.slot))

        self.ops.append(closing_op)
        self.check_segment(records, completions)
        entries = self.top.drain()
        self.expected += [memh.record_item(record.pack()) for record in records]
        self.expected += [memh.entry_item(action, data) for action, data in entries]
        self.records += records
        self.entries += entries
        self.cycles += APB_WRITE_CYCLES * len(self.writes) + length + PIPELINE_CYCLES + BARRIER_CYCLES

        self.writes = []
        self.fills = []
        self.codewords = defaultdict(list)

    def check_segment(self, records, completions):
        filled = [(partition, slot) for partition, slot, _ in self.fills]
        first_beats = [(channel, codeword[0]) for channel, codewords in self.codewords.items() for codeword in codewords]
        read = {(channel // 2, beat[0]) for channel, beat in first_beats}
        pairs = [(channel // 2,) + beat[:3] for channel, beat in first_beats]

        if duplicates(filled):
            raise AmbiguousCase(f"slot filled twice in one segment: {duplicates(filled)}")
        if set(filled) & read:
            raise AmbiguousCase(f"slot filled and read in one segment: {sorted(set(filled) & read)}")
        if duplicates(pairs):
            raise AmbiguousCase(f"pair read twice in one segment: {duplicates(pairs)}")

        # outcomes left open, kept out of the cases
        for record in records:
            where = f"channel {record.channel} slot {record.slot} page {record.page} ref {record.ref}"
            if (record.length_error or record.not_ready) and record.verdict != PASS:
                raise AmbiguousCase(f"{where}: flagged codeword must stay below every threshold")
            if record.length_error and record.repeated:
                raise AmbiguousCase(f"{where}: malformed codeword of a pair already done")
            if record.not_ready and record.fill_error:
                raise AmbiguousCase(f"{where}: fill-error flag of a slot that is not ready")

        # a completing slot must not be released under a codeword that still depends on it
        order = defaultdict(list)
        for record in records:
            order[record.channel].append(((record.partition, record.slot), record.valid))
        for key in completions:
            for channel, sequence in order.items():
                for index, (other, valid) in enumerate(sequence):
                    if other == key and not valid and not any(later == key and counted for later, counted in sequence[index + 1:]):
                        raise AmbiguousCase(f"codeword of slot {key} may follow its release")

        # entries of one partition must complete in a fixed order
        def last_valid(key, sequence):
            positions = [index for index, (other, valid) in enumerate(sequence) if other == key and valid]
            return positions[-1] if positions else None

        by_partition = defaultdict(list)
        for key in completions:
            by_partition[key[0]].append(key)
        for keys in by_partition.values():
            for first, second in zip(keys, keys[1:]):
                for channel, sequence in order.items():
                    earlier = last_valid(first, sequence)
                    later = last_valid(second, sequence)
                    if earlier is not None and (later is None or later < earlier):
                        raise AmbiguousCase(f"completion order of slots {first} and {second} is free")
