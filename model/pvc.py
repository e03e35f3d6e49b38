from collections import deque
from dataclasses import dataclass, field

PARTITIONS = 8
SLOTS = 8
PAGES = 3
STATES = 8
WORDS = 64
CELLS = 8192
BEATS = 256
FILL_BEATS = PAGES * WORDS
COUNT_MAX = 1023
PAIRS_DONE = 0x3F

PASS, REPROGRAM, RELOCATE = 0, 1, 2
FREE, FILLING, READY, VERIFYING = range(4)

REPROGRAM_RESET = 64
RELOCATE_RESET = 256
CHECK_MASK_RESET = 0xFFFF

ADDRESS_ID = 0x000
ADDRESS_CHECK_MASK = 0x010
ADDRESS_COUNTERS = (0x020, 0x024, 0x028)
ADDRESS_FILL_ERR_COUNT = 0x040
ADDRESS_THRESH = 0x100
CFG_ADDRESS_MASK = 16

MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1

# written bits (lower, middle, upper) of states ER, A to G
STATE_BITS = (
    (1, 1, 1),
    (0, 1, 1),
    (0, 0, 1),
    (0, 0, 0),
    (0, 1, 0),
    (1, 1, 0),
    (1, 0, 0),
    (1, 0, 1),
)
STATE_OF_BITS = {bits: state for state, bits in enumerate(STATE_BITS)}


class UnknownContents(ValueError):
    pass


def vt_state(lower, middle, upper):
    return STATE_OF_BITS[(lower, middle, upper)]


def pages_from_states(states):
    pages = [[0] * WORDS for _ in range(PAGES)]
    for cell, state in enumerate(states):
        for page in range(PAGES):
            if STATE_BITS[state][page]:
                pages[page][cell // 128] |= 1 << (cell % 128)
    return pages


def states_from_pages(pages):
    states = []
    for cell in range(CELLS):
        bits = tuple((pages[page][cell // 128] >> (cell % 128)) & 1 for page in range(PAGES))
        states.append(STATE_OF_BITS[bits])
    return states


def beats_from_words(words):
    return [(words[beat // 4] >> (32 * (beat % 4))) & MASK32 for beat in range(BEATS)]


def compared_page(page):
    # page tag 3 is compared against the upper page
    return min(page, 2)


def compare(pages, page, beats):
    counts = [0] * STATES
    one_to_zero = 0
    zero_to_one = 0
    written_page = compared_page(page)

    for beat, data in enumerate(beats[:BEATS]):
        word = beat // 4
        if any(pages[p][word] is None for p in range(PAGES)):
            raise UnknownContents(f"word {word} of the slot was never written")
        shift = 32 * (beat % 4)
        bits = [(pages[p][word] >> shift) & MASK32 for p in range(PAGES)]
        written = bits[written_page]
        flips = data ^ written

        for state, pattern in enumerate(STATE_BITS):
            cells = MASK32
            for p in range(PAGES):
                cells &= bits[p] if pattern[p] else ~bits[p]
            counts[state] += (flips & cells).bit_count()

        one_to_zero += (flips & written).bit_count()
        zero_to_one += (flips & ~written & MASK32).bit_count()

    return counts, one_to_zero, zero_to_one


def codeword_verdict(counts, thresholds, checked):
    # a saturated count relocates whatever the check mask
    if any(count > COUNT_MAX for count in counts):
        return RELOCATE

    verdict = PASS
    for state in range(STATES):
        if not checked[state]:
            continue
        reprogram, relocate = thresholds[state]
        if counts[state] > relocate:
            return RELOCATE
        if counts[state] > reprogram:
            verdict = REPROGRAM
    return verdict


@dataclass
class Record:
    partition: int = 0
    lane: int = 0
    slot: int = 0
    page: int = 0
    ref: int = 0
    verdict: int = PASS
    length_error: bool = False
    not_ready: bool = False
    repeated: bool = False
    saturated: bool = False
    fill_error: bool = False
    counts: list = field(default_factory=lambda: [0] * STATES)
    one_to_zero: int = 0
    zero_to_one: int = 0

    @property
    def channel(self):
        return 2 * self.partition + self.lane

    @property
    def valid(self):
        return not (self.length_error or self.not_ready or self.repeated)

    def pack(self):
        value = self.partition
        value |= self.lane << 3
        value |= self.slot << 4
        value |= self.page << 7
        value |= self.ref << 9
        value |= self.verdict << 10
        value |= int(self.length_error) << 12
        value |= int(self.not_ready) << 13
        value |= int(self.repeated) << 14
        value |= int(self.saturated) << 15
        value |= int(self.fill_error) << 16
        for state, count in enumerate(self.counts):
            value |= count << (17 + 10 * state)
        value |= self.one_to_zero << 97
        value |= self.zero_to_one << 111
        return value

    @classmethod
    def unpack(cls, value):
        return cls(
            partition=value & 7,
            lane=(value >> 3) & 1,
            slot=(value >> 4) & 7,
            page=(value >> 7) & 3,
            ref=(value >> 9) & 1,
            verdict=(value >> 10) & 3,
            length_error=bool((value >> 12) & 1),
            not_ready=bool((value >> 13) & 1),
            repeated=bool((value >> 14) & 1),
            saturated=bool((value >> 15) & 1),
            fill_error=bool((value >> 16) & 1),
            counts=[(value >> (17 + 10 * state)) & 0x3FF for state in range(STATES)],
            one_to_zero=(value >> 97) & 0x3FFF,
            zero_to_one=(value >> 111) & 0x3FFF,
        )


@dataclass
class Slot:
    state: int = FREE
    use: int = 0
    done: int = 0
    worst: int = PASS
    fill_error: bool = False
    pages: list = field(default_factory=lambda: [[None] * WORDS for _ in range(PAGES)])

    @property
    def readable(self):
        return self.state in (READY, VERIFYING)


@dataclass
class Codeword:
    slot: int
    page: int
    ref: int
    ready: bool
    use: int
    beats: list = field(default_factory=list)


def pair_bit(page, ref):
    return 1 << (2 * page + ref)


class Partition:
    def __init__(self):
        self.slots = [Slot() for _ in range(SLOTS)]
        self.thresholds = [[(REPROGRAM_RESET, RELOCATE_RESET)] * STATES for _ in range(2)]
        self.check_mask = CHECK_MASK_RESET
        self.entries = deque()
        self.codewords = [None, None]
        self.fill_slot = None
        self.fill_beat_count = 0

    def configure(self, address, data):
        if address < 16:
            self.thresholds[address >> 3][address & 7] = (data & 0x3FF, (data >> 10) & 0x3FF)
        elif address == CFG_ADDRESS_MASK:
            self.check_mask = data & 0xFFFF

    def checked(self, ref):
        return [bool((self.check_mask >> (8 * ref + state)) & 1) for state in range(STATES)]

    # fill sink

    def fill_beat(self, slot, data, last):
        fill_error_event = False
        if self.fill_slot is None:
            self.fill_slot = slot
            self.fill_beat_count = 0
            entry = self.slots[slot]
            if entry.state == FREE:
                entry.state = FILLING
                entry.use += 1
                entry.done = 0
                entry.worst = PASS
                entry.fill_error = False
            else:
                entry.fill_error = True
                fill_error_event = True

        entry = self.slots[self.fill_slot]
        beat = self.fill_beat_count
        if beat < FILL_BEATS:
            entry.pages[beat // WORDS][beat % WORDS] = data & MASK128
        self.fill_beat_count += 1

        if last:
            if self.fill_beat_count != FILL_BEATS:
                entry.fill_error = True
            if entry.state == FILLING:
                entry.state = READY
            self.fill_slot = None
        return fill_error_event

    # lanes

    def read_beat(self, lane, slot, page, ref, data, last):
        codeword = self.codewords[lane]
        if codeword is None:
            entry = self.slots[slot]
            codeword = Codeword(slot, page, ref, entry.readable, entry.use)
            self.codewords[lane] = codeword
        codeword.beats.append(data & MASK32)
        if not last:
            return None
        self.codewords[lane] = None
        return self.finish(lane, codeword)

    def finish(self, lane, codeword):
        entry = self.slots[codeword.slot]
        counts, one_to_zero, zero_to_one = compare(entry.pages, codeword.page, codeword.beats)

        length_error = len(codeword.beats) != BEATS or codeword.page == 3
        ready = codeword.ready and entry.readable and entry.use == codeword.use
        bit = pair_bit(codeword.page, codeword.ref) if codeword.page < 3 else 0
        repeated = ready and bool(entry.done & bit)
        verdict = codeword_verdict(counts, self.thresholds[codeword.ref], self.checked(codeword.ref))

        if ready and not length_error and not repeated:
            entry.done |= bit
            entry.worst = max(entry.worst, verdict)
            entry.state = VERIFYING
            if entry.done == PAIRS_DONE:
                slot_verdict = RELOCATE if entry.fill_error else entry.worst
                self.entries.append((slot_verdict, codeword.slot))

        return Record(
            lane=lane,
            slot=codeword.slot,
            page=codeword.page,
            ref=codeword.ref,
            verdict=verdict,
            length_error=length_error,
            not_ready=not ready,
            repeated=repeated,
            saturated=any(count > COUNT_MAX for count in counts),
            fill_error=entry.fill_error,
            counts=[min(count, COUNT_MAX) for count in counts],
            one_to_zero=one_to_zero,
            zero_to_one=zero_to_one,
        )

    def release(self):
        verdict, slot = self.entries.popleft()
        self.slots[slot].state = FREE
        return verdict, slot


def entry_data(verdict, partition, slot):
    return (verdict << 6) | (partition << 3) | slot


class Top:
    def __init__(self):
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.fill_error_counts = [0] * PARTITIONS
        self.next_partition = 0

    def apb_write(self, address, data):
        address &= 0xFFC
        if ADDRESS_THRESH <= address < ADDRESS_THRESH + 0x40:
            ref = (address - ADDRESS_THRESH) >> 5
            state = (address >> 2) & 7
            self.configure(8 * ref + state, ((data >> 6) & 0xFFC00) | (data & 0x3FF))
        elif address == ADDRESS_CHECK_MASK:
            self.configure(CFG_ADDRESS_MASK, data & 0xFFFF)
        elif address == ADDRESS_ID or address in ADDRESS_COUNTERS:
            pass
        elif ADDRESS_FILL_ERR_COUNT <= address < ADDRESS_FILL_ERR_COUNT + 4 * PARTITIONS:
            self.fill_error_counts[(address - ADDRESS_FILL_ERR_COUNT) >> 2] = 0
        else:
            return True
        return False

    def configure(self, address, data):
        for partition in self.partitions:
            partition.configure(address, data)

    def fill_beat(self, dest, user, data, last):
        if self.partitions[dest].fill_beat(user, data, last):
            self.fill_error_counts[dest] = min(self.fill_error_counts[dest] + 1, 0xFFFF)

    def read_beat(self, channel, slot, page, ref, data, last):
        partition = channel // 2
        record = self.partitions[partition].read_beat(channel % 2, slot, page, ref, data, last)
        if record is not None:
            record.partition = partition
        return record

    def drain(self):
        # round robin over partitions
        entries = []
        while any(partition.entries for partition in self.partitions):
            index = self.next_partition
            self.next_partition = (index + 1) % PARTITIONS
            if not self.partitions[index].entries:
                continue
            verdict, slot = self.partitions[index].release()
            entries.append((verdict != PASS, entry_data(verdict, index, slot)))
        return entries
