import os
import tempfile
import unittest

from . import memh
from .cases import BUILDERS, GENERATOR
from .pvc import (
    BEATS,
    CELLS,
    FREE,
    PASS,
    READY,
    RELOCATE,
    REPROGRAM,
    VERIFYING,
    Partition,
    Record,
    Top,
    beats_from_words,
    codeword_verdict,
    pages_from_states,
    vt_state,
)
from .stimulus import Case, AmbiguousCase

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PAIRS = [(page, ref) for page in range(3) for ref in range(2)]


def uniform_pages(state):
    return pages_from_states([state] * CELLS)


def fill(partition, slot, pages, beats=192):
    words = [word for page in pages for word in page]
    words += [(1 << 128) - 1] * (beats - len(words))
    event = False
    for index, word in enumerate(words[:beats]):
        event |= partition.fill_beat(slot, word, index == beats - 1)
    return event


def read(partition, lane, slot, page, ref, beats):
    record = None
    for index, data in enumerate(beats):
        record = partition.read_beat(lane, slot, page, ref, data, index == len(beats) - 1)
    return record


def flipped(pages, page, cells, length=BEATS):
    beats = beats_from_words(pages[min(page, 2)])
    for cell in cells:
        beats[cell // 32] ^= 1 << (cell % 32)
    beats += [0xFFFFFFFF] * (length - BEATS)
    return beats[:length]


def read_all(partition, slot, pages, skip=()):
    return [
        read(partition, 0, slot, page, ref, flipped(pages, page, []))
        for page, ref in PAIRS
        if (page, ref) not in skip
    ]


class StateMapTest(unittest.TestCase):
    table = {
        (1, 1, 1): 0,
        (0, 1, 1): 1,
        (0, 0, 1): 2,
        (0, 0, 0): 3,
        (0, 1, 0): 4,
        (1, 1, 0): 5,
        (1, 0, 0): 6,
        (1, 0, 1): 7,
    }

    def test_table(self):
        for bits, state in self.table.items():
            self.assertEqual(vt_state(*bits), state)

    def test_neighbours_differ_in_one_bit(self):
        bits = {state: key for key, state in self.table.items()}
        for state in range(7):
            self.assertEqual(sum(a != b for a, b in zip(bits[state], bits[state + 1])), 1)

    def test_one_flip_in_each_state_and_page(self):
        for state in range(8):
            pages = uniform_pages(state)
            for page in range(3):
                partition = Partition()
                fill(partition, 2, pages)
                record = read(partition, 0, 2, page, 0, flipped(pages, page, [4000]))
                expected = [0] * 8
                expected[state] = 1
                self.assertEqual(record.counts, expected)
                written = pages[page][4000 // 128] >> (4000 % 128) & 1
                self.assertEqual((record.one_to_zero, record.zero_to_one), (1, 0) if written else (0, 1))

    def test_cell_numbering(self):
        # lower word 1 bit 5 is cell 133: state F there, state C elsewhere
        pages = [[0] * 64 for _ in range(3)]
        pages[0][1] = 1 << 5
        partition = Partition()
        fill(partition, 0, pages)
        beats = [0] * BEATS
        record = read(partition, 1, 0, 0, 0, beats)
        self.assertEqual(record.counts, [0, 0, 0, 0, 0, 0, 1, 0])
        self.assertEqual(record.one_to_zero, 1)

        beats[4] = 1 << 5
        beats[255] = 1 << 31
        record = read(partition, 1, 0, 0, 1, beats)
        self.assertEqual(record.counts, [0, 0, 0, 1, 0, 0, 0, 0])
        self.assertEqual((record.one_to_zero, record.zero_to_one), (0, 1))


class VerdictTest(unittest.TestCase):
    checked = [True] * 8

    def verdict(self, state, count, reprogram, relocate, checked=None):
        counts = [0] * 8
        counts[state] = count
        thresholds = [(1023, 1023)] * 8
        thresholds[state] = (reprogram, relocate)
        return codeword_verdict(counts, thresholds, checked or self.checked)

    def test_threshold_zero(self):
        self.assertEqual(self.verdict(3, 0, 0, 1023), PASS)
        self.assertEqual(self.verdict(3, 1, 0, 1023), REPROGRAM)
        self.assertEqual(self.verdict(3, 1, 0, 0), RELOCATE)

    def test_threshold_1023(self):
        self.assertEqual(self.verdict(5, 1023, 1023, 1023), PASS)
        self.assertEqual(self.verdict(5, 1024, 1023, 1023), RELOCATE)
        self.assertEqual(self.verdict(5, 1023, 1022, 1023), REPROGRAM)

    def test_count_against_t_and_t_plus_one(self):
        self.assertEqual(self.verdict(1, 300, 300, 500), PASS)
        self.assertEqual(self.verdict(1, 301, 300, 500), REPROGRAM)
        self.assertEqual(self.verdict(1, 500, 300, 500), REPROGRAM)
        self.assertEqual(self.verdict(1, 501, 300, 500), RELOCATE)

    def test_relocate_wins_over_reprogram(self):
        counts = [70, 0, 0, 0, 0, 0, 0, 300]
        self.assertEqual(codeword_verdict(counts, [(64, 256)] * 8, self.checked), RELOCATE)

    def test_check_mask(self):
        unchecked = [True] * 8
        unchecked[6] = False
        self.assertEqual(self.verdict(6, 1023, 0, 0, unchecked), PASS)
        self.assertEqual(self.verdict(6, 2000, 0, 0, unchecked), RELOCATE)
        self.assertEqual(self.verdict(5, 1, 0, 0, unchecked), RELOCATE)

    def test_saturated_state_whatever_the_mask(self):
        counts = [0, 0, 1024, 0, 0, 0, 0, 10]
        thresholds = [(1023, 1023)] * 8
        thresholds[7] = (9, 1023)
        for checked in ([True] * 8, [False] * 8, [state != 2 for state in range(8)]):
            self.assertEqual(codeword_verdict(counts, thresholds, checked), RELOCATE)
        counts[2] = 1023
        self.assertEqual(codeword_verdict(counts, thresholds, [state != 2 for state in range(8)]), REPROGRAM)

    def test_mask_per_reference(self):
        top = Top()
        top.apb_write(0x010, 0xFFFF & ~(1 << 8))
        pages = uniform_pages(0)
        partition = top.partitions[0]
        fill(partition, 1, pages)
        ref0 = read(partition, 0, 1, 0, 0, flipped(pages, 0, range(100)))
        ref1 = read(partition, 0, 1, 0, 1, flipped(pages, 0, range(100)))
        self.assertEqual((ref0.verdict, ref1.verdict), (REPROGRAM, PASS))
        self.assertEqual(ref1.counts[0], 100)


class SaturationTest(unittest.TestCase):
    def test_1023_and_1024_flips(self):
        pages = uniform_pages(7)
        partition = Partition()
        partition.configure(8 + 7, (1023 << 10) | 1023)
        fill(partition, 4, pages)

        record = read(partition, 0, 4, 2, 1, flipped(pages, 2, range(1023)))
        self.assertEqual(record.counts[7], 1023)
        self.assertFalse(record.saturated)
        self.assertEqual(record.verdict, PASS)

        record = read(partition, 0, 4, 1, 1, flipped(pages, 1, range(1024)))
        self.assertEqual(record.counts[7], 1023)
        self.assertTrue(record.saturated)
        self.assertEqual(record.verdict, RELOCATE)
        self.assertEqual(record.zero_to_one, 1024)

    def test_saturated_unchecked_state(self):
        pages = uniform_pages(2)
        partition = Partition()
        partition.configure(16, 0xFFFF & ~(1 << 2))
        fill(partition, 0, pages)
        record = read(partition, 1, 0, 0, 0, flipped(pages, 0, range(5000)))
        self.assertTrue(record.saturated)
        self.assertEqual(record.verdict, RELOCATE)
        self.assertEqual(record.zero_to_one, 5000)


class SaturatedMaskTest(unittest.TestCase):
    # cells 0 to 4095 in state ER, masked at both references; cells 4096 to 8191 in state C
    masked = 0
    checked = 3
    check_mask = 0xFFFF & ~(1 << 0) & ~(1 << 8)

    def setUp(self):
        self.pages = pages_from_states([self.masked] * 4096 + [self.checked] * 4096)
        self.partition = Partition()
        self.partition.configure(16, self.check_mask)
        for ref in range(2):
            self.partition.configure(8 * ref + self.masked, 0)
            self.partition.configure(8 * ref + self.checked, (1023 << 10) | 100)
        fill(self.partition, 2, self.pages)

    def cells(self, masked_flips, checked_flips):
        return list(range(masked_flips)) + list(range(4096, 4096 + checked_flips))

    def codeword(self, lane, page, ref, masked_flips, checked_flips, length=BEATS):
        beats = flipped(self.pages, page, self.cells(masked_flips, checked_flips), length)
        return read(self.partition, lane, 2, page, ref, beats)

    def test_verdicts(self):
        reads = [
            (1024, 100, RELOCATE, True),
            (1024, 101, RELOCATE, True),
            (1023, 100, PASS, False),
            (1023, 101, REPROGRAM, False),
            (0, 1024, RELOCATE, True),
            (0, 1023, REPROGRAM, False),
        ]
        for lane in range(2):
            for ref in range(2):
                for index, (masked_flips, checked_flips, verdict, saturated) in enumerate(reads):
                    record = self.codeword(lane, index % 2, ref, masked_flips, checked_flips)
                    self.assertEqual((record.verdict, record.saturated), (verdict, saturated), (lane, ref, index))
                    self.assertEqual(record.counts[self.masked], min(masked_flips, 1023))

    def test_malformed_codeword(self):
        for lane in range(2):
            for ref in range(2):
                for page, length in ((0, BEATS - 1), (1, BEATS + 1), (3, BEATS)):
                    record = self.codeword(lane, page, ref, 1100, 0, length)
                    self.assertTrue(record.length_error)
                    self.assertEqual(record.verdict, RELOCATE)
        slot = self.partition.slots[2]
        self.assertEqual((slot.state, slot.done, slot.worst), (READY, 0, PASS))
        read_all(self.partition, 2, self.pages)
        self.assertEqual(list(self.partition.entries), [(PASS, 2)])

    def test_slot_with_one_such_codeword(self):
        for lane in range(2):
            for ref in range(2):
                top = Top()
                top.apb_write(0x010, self.check_mask)
                partition = top.partitions[4]
                fill(partition, 2, self.pages)
                for page, other in PAIRS:
                    flips = self.cells(1024, 0) if (page, other) == (1, ref) else []
                    read(partition, lane, 2, page, other, flipped(self.pages, page, flips))
                self.assertEqual(top.drain(), [(True, (RELOCATE << 6) | (4 << 3) | 2)])


class RecordTest(unittest.TestCase):
    def test_field_positions(self):
        counts = [0] * 8
        counts[0] = 1
        counts[7] = 1023
        record = Record(5, 1, 6, 2, 1, RELOCATE, True, False, False, True, True, counts, 0x2000, 0x3FFF)
        value = record.pack()
        self.assertEqual(value & 0x7, 5)
        self.assertEqual(value >> 3 & 1, 1)
        self.assertEqual(value >> 4 & 7, 6)
        self.assertEqual(value >> 7 & 3, 2)
        self.assertEqual(value >> 9 & 1, 1)
        self.assertEqual(value >> 10 & 3, 2)
        self.assertEqual(value >> 12 & 0x1F, 0b11001)
        self.assertEqual(value >> 17 & 0x3FF, 1)
        self.assertEqual(value >> 87 & 0x3FF, 1023)
        self.assertEqual(value >> 97 & 0x3FFF, 0x2000)
        self.assertEqual(value >> 111, 0x3FFF)
        self.assertEqual(Record.unpack(value), record)
        self.assertEqual(record.channel, 11)


class FillTest(unittest.TestCase):
    def test_short_packet(self):
        old = uniform_pages(0)
        new = uniform_pages(3)
        partition = Partition()
        fill(partition, 5, old)
        read_all(partition, 5, old)
        partition.release()

        self.assertFalse(fill(partition, 5, new, 191))
        slot = partition.slots[5]
        self.assertEqual((slot.state, slot.fill_error), (READY, True))
        self.assertEqual(slot.pages[2][63], old[2][63])
        self.assertEqual(slot.pages[2][62], new[2][62])

        expected = [row[:] for row in new]
        expected[2][63] = old[2][63]
        records = read_all(partition, 5, expected)
        self.assertTrue(all(r.fill_error and r.verdict == PASS and r.valid for r in records))
        self.assertEqual(list(partition.entries), [(RELOCATE, 5)])

    def test_long_packet(self):
        pages = uniform_pages(4)
        partition = Partition()
        fill(partition, 1, pages, 193)
        self.assertEqual(partition.slots[1].pages[0][0], pages[0][0])
        self.assertTrue(partition.slots[1].fill_error)
        records = read_all(partition, 1, pages)
        self.assertTrue(all(sum(r.counts) == 0 and r.fill_error for r in records))
        self.assertEqual(list(partition.entries), [(RELOCATE, 1)])

    def test_fill_into_ready_slot(self):
        first = uniform_pages(1)
        second = uniform_pages(6)
        top = Top()
        partition = top.partitions[3]
        fill(partition, 2, first)
        use = partition.slots[2].use
        for index, word in enumerate(w for page in second for w in page):
            top.fill_beat(3, 2, word, index == 191)
        self.assertEqual(top.fill_error_counts[3], 1)
        slot = partition.slots[2]
        self.assertEqual((slot.state, slot.use, slot.fill_error), (READY, use, True))
        records = read_all(partition, 2, second)
        self.assertTrue(all(sum(r.counts) == 0 and r.fill_error and r.valid for r in records))
        self.assertEqual(list(partition.entries), [(RELOCATE, 2)])

    def test_fill_into_verifying_slot_keeps_mask(self):
        first = uniform_pages(1)
        second = uniform_pages(2)
        partition = Partition()
        fill(partition, 0, first)
        early = read_all(partition, 0, first, skip=PAIRS[2:])
        self.assertFalse(any(r.fill_error for r in early))
        self.assertTrue(fill(partition, 0, second))
        self.assertEqual(partition.slots[0].state, VERIFYING)
        late = read_all(partition, 0, second, skip=PAIRS[:2])
        self.assertTrue(all(r.fill_error and r.valid for r in late))
        self.assertEqual(list(partition.entries), [(RELOCATE, 0)])

    def test_new_use_clears_slot(self):
        pages = uniform_pages(0)
        partition = Partition()
        fill(partition, 3, pages, 193)
        records = read_all(partition, 3, pages)
        partition.release()
        self.assertEqual(partition.slots[3].state, FREE)
        use = partition.slots[3].use
        fill(partition, 3, pages)
        slot = partition.slots[3]
        self.assertEqual((slot.use, slot.done, slot.worst, slot.fill_error), (use + 1, 0, PASS, False))
        self.assertTrue(all(r.fill_error for r in records))


class CodewordTest(unittest.TestCase):
    def setUp(self):
        self.pages = uniform_pages(5)
        self.partition = Partition()
        fill(self.partition, 6, self.pages)

    def test_short_codeword(self):
        record = read(self.partition, 0, 6, 0, 0, flipped(self.pages, 0, [0, 8159, 8160], BEATS - 1))
        self.assertTrue(record.length_error)
        self.assertEqual(record.counts[5], 2)
        self.assertEqual(self.partition.slots[6].done, 0)
        self.assertEqual(self.partition.slots[6].state, READY)

    def test_long_codeword(self):
        beats = flipped(self.pages, 1, [10, 8191], BEATS + 1)
        beats[256] = 0x12345678
        record = read(self.partition, 1, 6, 1, 1, beats)
        self.assertTrue(record.length_error)
        self.assertEqual(record.counts[5], 2)
        self.assertEqual(self.partition.slots[6].done, 0)

    def test_page_three_uses_upper_page(self):
        record = read(self.partition, 0, 6, 3, 0, flipped(self.pages, 2, range(70)))
        self.assertEqual((record.page, record.length_error, record.verdict), (3, True, REPROGRAM))
        self.assertEqual(record.counts[5], 70)
        self.assertEqual(self.partition.slots[6].done, 0)

    def test_tags_of_later_beats_ignored(self):
        beats = flipped(self.pages, 2, [])
        for index, data in enumerate(beats):
            tags = (6, 2, 1) if index == 0 else (index % 8, index % 4, index % 2)
            record = self.partition.read_beat(0, *tags, data, index == BEATS - 1)
        self.assertEqual((record.slot, record.page, record.ref, record.valid), (6, 2, 1, True))
        self.assertEqual(self.partition.slots[6].done, 1 << 5)

    def test_slot_not_ready(self):
        read_all(self.partition, 6, self.pages)
        self.partition.release()
        record = read(self.partition, 0, 6, 2, 0, flipped(self.pages, 2, [1]))
        self.assertTrue(record.not_ready)
        self.assertFalse(record.repeated)
        self.assertEqual(record.counts[5], 1)

    def test_filling_slot_not_ready(self):
        read_all(self.partition, 6, self.pages)
        self.partition.release()
        for word in self.pages[0]:
            self.partition.fill_beat(6, word, False)
        record = read(self.partition, 0, 6, 0, 0, flipped(self.pages, 0, []))
        self.assertTrue(record.not_ready)
        self.assertEqual(self.partition.slots[6].done, 0)

    def test_use_changes_under_codeword(self):
        # lane 0 starts on the slot, which then completes, is released and refilled
        beats = flipped(self.pages, 0, [])
        for data in beats[:10]:
            self.partition.read_beat(0, 6, 0, 0, data, False)
        for page, ref in PAIRS:
            read(self.partition, 1, 6, page, ref, flipped(self.pages, page, []))
        self.partition.release()
        fill(self.partition, 6, self.pages)
        for index, data in enumerate(beats[10:], 10):
            record = self.partition.read_beat(0, 6, 0, 0, data, index == BEATS - 1)
        self.assertTrue(record.not_ready)
        self.assertEqual(self.partition.slots[6].state, READY)

    def test_codeword_across_two_refills(self):
        # lane 0 starts on the slot, which is released and refilled twice before its last beat
        second = uniform_pages(1)
        third = uniform_pages(2)
        beats = flipped(self.pages, 2, [])
        for data in beats[:10]:
            self.partition.read_beat(0, 6, 2, 1, data, False)
        for written, refill in ((self.pages, second), (second, third)):
            for page, ref in PAIRS:
                self.assertTrue(read(self.partition, 1, 6, page, ref, flipped(written, page, [])).valid)
            self.assertEqual(self.partition.release(), (PASS, 6))
            fill(self.partition, 6, refill)

        for index, data in enumerate(beats[10:], 10):
            record = self.partition.read_beat(0, 6, 2, 1, data, index == BEATS - 1)
        self.assertEqual((record.not_ready, record.repeated, record.saturated), (True, False, True))
        slot = self.partition.slots[6]
        self.assertEqual((slot.state, slot.done, slot.worst), (READY, 0, PASS))

        records = read_all(self.partition, 6, third)
        self.assertTrue(all(r.valid and r.verdict == PASS for r in records))
        self.assertEqual(list(self.partition.entries), [(PASS, 6)])

    def test_repeated_read(self):
        first = read(self.partition, 0, 6, 1, 0, flipped(self.pages, 1, []))
        second = read(self.partition, 1, 6, 1, 0, flipped(self.pages, 1, range(300)))
        self.assertTrue(first.valid)
        self.assertTrue(second.repeated)
        self.assertFalse(second.not_ready)
        self.assertEqual(second.verdict, RELOCATE)
        self.assertEqual(self.partition.slots[6].worst, PASS)
        read_all(self.partition, 6, self.pages, skip=[(1, 0)])
        self.assertEqual(list(self.partition.entries), [(PASS, 6)])


class EntryTest(unittest.TestCase):
    def test_action_before_release(self):
        top = Top()
        pages = uniform_pages(0)
        verdicts = {(1, 2): REPROGRAM, (4, 7): PASS, (6, 0): RELOCATE}
        for (partition, slot), verdict in verdicts.items():
            fill(top.partitions[partition], slot, pages)
            for page, ref in PAIRS:
                flips = range(100 if verdict == REPROGRAM else 400 if verdict == RELOCATE else 0)
                beats = flipped(pages, page, flips if (page, ref) == (1, 1) else [])
                for index, data in enumerate(beats):
                    record = top.read_beat(2 * partition + 1, slot, page, ref, data, index == BEATS - 1)
                self.assertEqual((record.partition, record.lane), (partition, 1))
        entries = top.drain()
        self.assertEqual(
            sorted(entries),
            sorted([(True, (1 << 6) | (1 << 3) | 2), (False, (4 << 3) | 7), (True, (2 << 6) | (6 << 3) | 0)]),
        )
        self.assertEqual(top.partitions[1].slots[2].state, FREE)

    def test_completion_order(self):
        partition = Partition()
        pages = uniform_pages(3)
        fill(partition, 4, pages)
        fill(partition, 1, pages)
        read_all(partition, 4, pages, skip=[(2, 1)])
        read_all(partition, 1, pages)
        read_all(partition, 4, pages, skip=PAIRS[:5])
        self.assertEqual(list(partition.entries), [(PASS, 1), (PASS, 4)])
        self.assertEqual(partition.slots[4].state, VERIFYING)
        self.assertTrue(fill(partition, 4, pages))
        self.assertEqual(partition.release(), (PASS, 1))
        self.assertEqual(partition.release(), (PASS, 4))
        self.assertEqual(partition.slots[4].state, FREE)


class RegisterTest(unittest.TestCase):
    def test_thresh_and_mask(self):
        top = Top()
        self.assertFalse(top.apb_write(0x100 + 0x20 + 4 * 3, (700 << 16) | 500 | 0xFC00FC00))
        self.assertFalse(top.apb_write(0x013, 0x1234FF0F))
        for partition in top.partitions:
            self.assertEqual(partition.thresholds[1][3], (500, 700))
            self.assertEqual(partition.thresholds[0][3], (64, 256))
            self.assertEqual(partition.check_mask, 0xFF0F)

    def test_other_addresses(self):
        top = Top()
        self.assertFalse(top.apb_write(0x000, 0))
        self.assertFalse(top.apb_write(0x024, 0))
        self.assertTrue(top.apb_write(0x140, 0))
        self.assertTrue(top.apb_write(0x014, 0))
        self.assertEqual(top.partitions[0].thresholds, [[(64, 256)] * 8] * 2)
        self.assertEqual(top.partitions[0].check_mask, 0xFFFF)


class MemhTest(unittest.TestCase):
    def test_op_layout(self):
        self.assertEqual(f"{memh.read_op(15, 7, 3, 1, True, 0xFFFFFFFF):040x}", "3" + "0" * 4 + "ffd" + "0" * 24 + "f" * 8)
        self.assertEqual(f"{memh.fill_op(5, 2, True, 1):040x}", "2" + "0" * 5 + "55" + "0" * 31 + "1")
        self.assertEqual(f"{memh.apb_op(0x13C, 0x12345678):040x}", "1" + "0" * 28 + "13c12345678")
        self.assertEqual(f"{memh.entry_item(True, 0x8B):040x}", "2" + "0" * 36 + "18b")

    def test_round_trip(self):
        ops = [memh.apb_op(0x10, 0xFFFF), memh.fill_op(7, 7, True, (1 << 128) - 1), memh.read_op(3, 1, 2, 0, False, 0xA5A5A5A5), memh.barrier_op(), memh.end_op()]
        items = [memh.record_item((1 << 125) - 1), memh.entry_item(False, 0x3F), memh.end_item()]
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "ops.memh")
            memh.write_memh(path, ops, GENERATOR)
            with open(path) as stream:
                lines = stream.read().splitlines()
            self.assertTrue(lines[0].startswith("// generated by "))
            self.assertTrue(all(len(line) == 40 for line in lines[1:]))
            self.assertEqual(memh.read_memh(path), ops)
            memh.write_memh(path, items, GENERATOR)
            self.assertEqual(memh.read_memh(path), items)

        self.assertEqual(memh.decode_op(ops[2]), (memh.OP_READ, {"channel": 3, "slot": 1, "page": 2, "ref": 0, "last": 0, "data": 0xA5A5A5A5}))
        self.assertEqual(memh.decode_op(ops[1])[1]["dest"], 7)
        self.assertEqual(memh.decode_item(items[1]), (memh.KIND_ENTRY, (0, 0x3F)))


class SegmentRuleTest(unittest.TestCase):
    def filled_case(self, *slots):
        case = Case("rules", 1, GENERATOR)
        for partition, slot in slots:
            case.fill(partition, slot, [0] * 192)
        case.barrier()
        return case

    def test_fill_and_read_of_one_slot(self):
        case = self.filled_case((0, 0))
        case.fill(0, 0, [0] * 192)
        case.read(0, 0, 0, 0)
        with self.assertRaises(AmbiguousCase):
            case.barrier()

    def test_pair_twice(self):
        case = self.filled_case((0, 0))
        case.read(0, 0, 1, 1)
        case.read(1, 0, 1, 1)
        with self.assertRaises(AmbiguousCase):
            case.barrier()

    def test_completion_order_free(self):
        case = self.filled_case((2, 0), (2, 1))
        for page, ref in PAIRS:
            case.read(4, 0, page, ref)
            case.read(5, 1, page, ref)
        with self.assertRaises(AmbiguousCase):
            case.barrier()

    def test_flagged_codeword_over_threshold(self):
        case = self.filled_case((0, 0))
        for page, ref in PAIRS:
            case.read(0, 0, page, ref)
        case.barrier()
        case.read(0, 0, 0, 0, {3: 100})
        with self.assertRaises(AmbiguousCase):
            case.barrier()

    def test_unwritten_slot(self):
        case = self.filled_case()
        with self.assertRaises(ValueError):
            case.codeword(0, 0, 0, 0, [0] * BEATS)
            case.barrier()

    def test_segment_output(self):
        case = self.filled_case((0, 0))
        for page, ref in PAIRS:
            case.read(page % 2, 0, page, ref)
        case.finish()
        kinds = [item >> 156 for item in case.expected]
        self.assertEqual(kinds, [1] * 6 + [2, 0])
        self.assertEqual([op >> 156 for op in case.ops].count(memh.OP_BARRIER), 1)
        self.assertEqual(case.ops[-1], memh.end_op())


class CommittedCasesTest(unittest.TestCase):
    def test_cases_are_current(self):
        for name, build in BUILDERS.items():
            case = build()
            folder = os.path.join(REPO, "tests", "cases", name)
            self.assertEqual(memh.read_memh(os.path.join(folder, "ops.memh")), case.ops, name)
            self.assertEqual(memh.read_memh(os.path.join(folder, "expected.memh")), case.expected, name)


if __name__ == "__main__":
    unittest.main()
