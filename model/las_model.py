"""Transaction-level reference model of the local attribute store (no clock; latencies in core cycles)."""

VERTICES = 32
WORDS = 32
PAGES = 8
HANDLES = 64
WAVES = 8
BANKS = 8
PARTITIONS = 4
LANES = 16
PENDING_LIMIT = 16
ROWS = PAGES * VERTICES

OK = 0
NO_HANDLE = 1
NO_PAGE = 2
BAD_HANDLE = 3
BAD_WAVE = 4
FULL = 5
ILLEGAL = 6

ALLOC = 1
FREE = 2
OPEN = 3
RETIRE = 4
ENQUEUE = 5

ID_VALUE = 0x4C415302
IDCODE_VALUE = 0x24C41001

REG_ID = 0x00
REG_COMMAND = 0x04
REG_STATUS = 0x08
REG_ERRORS = 0x0C
REG_PAGES = 0x10
REG_HANDLES_LO = 0x14
REG_HANDLES_HI = 0x18
REG_SCOREBOARD = 0x1C
REG_COMPLETION_SELECT = 0x20
REG_COMPLETION = 0x24

READ_LATENCY = 8
CONFLICT_LATENCY = 9
COUNTER_LIMIT = 0xFFFF

# ERRORS is write one to clear, by field
CLEAR_DROPPED = 1 << 0
CLEAR_ZERO_READS = 1 << 16


# layout

def bank_group(vertex):
    return ((vertex >> 2) + 4 * (vertex & 1)) % BANKS


def location(page, vertex, word):
    partition = (word + vertex) % PARTITIONS
    bank = (word // 4 + bank_group(vertex)) % BANKS
    row = page * VERTICES + vertex
    return partition, bank, row


def beat_lanes(partition, slot, vertex_group):
    """Lanes of one beat that a partition receives, as (lane, vertex, bank)."""
    rotation = (partition - slot) % PARTITIONS
    lanes = []
    for j in range(4):
        lane = rotation + 4 * j
        vertex = 16 * vertex_group + lane
        bank = (slot // 4 + 4 * vertex_group + j + 4 * (rotation % 2)) % BANKS
        lanes.append((lane, vertex, bank))
    return lanes


def read_banks(vertex, group):
    """Banks holding words 8k..8k+7 of a vertex in any partition: lo, hi."""
    low = (bank_group(vertex) + 2 * group) % BANKS
    return low, (low + 1) % BANKS


def partition_words(partition, vertex, group):
    """Words of a vertex that one partition returns for a group: lo, hi."""
    low = 8 * group + (partition - vertex) % PARTITIONS
    return low, low + 4


def conflict(vertex_a, vertex_b):
    return (bank_group(vertex_a) - bank_group(vertex_b)) % BANKS in (7, 0, 1)


def read_latency(vertex_a, vertex_b):
    return CONFLICT_LATENCY if conflict(vertex_a, vertex_b) else READ_LATENCY


# command words

def alloc_word(base, count, stage_pair=0):
    return (ALLOC << 28) | ((stage_pair & 0xFF) << 11) | (((count - 1) & 7) << 8) | (base & 0xFF)


def free_word(handle):
    return (FREE << 28) | (handle & 0x3F)


def open_word(handle, wave):
    return (OPEN << 28) | ((wave & 7) << 6) | (handle & 0x3F)


def retire_word(handle, wave):
    return (RETIRE << 28) | ((wave & 7) << 6) | (handle & 0x3F)


def enqueue_word(handle, tag, need):
    return (ENQUEUE << 28) | ((need & 0xFF) << 12) | ((tag & 0x3F) << 6) | (handle & 0x3F)


def status_fields(status):
    return {
        "code": status & 7,
        "handle": (status >> 3) & 0x3F,
        "page": (status >> 9) & 7,
        "opcode": (status >> 12) & 0xF,
    }


class Store:

    def __init__(self):
        self.banks = {}
        self.page_table = [0] * 256
        self.descriptors = [0] * HANDLES
        self.reset_core()

    def reset_core(self):
        # macro contents survive a core reset, flip-flop state does not
        self.desc_valid = [False] * HANDLES
        self.owner = [None] * PAGES
        self.free_pages = set(range(PAGES))
        self.completion = [0] * HANDLES
        self.reports = [set() for _ in range(PAGES)]
        self.pending = []
        self.serial = 0
        self.status = 0
        self.dropped_writes = 0
        self.zero_reads = 0
        self.completion_select = 0

    # allocator

    def page_of(self, handle, wave):
        for page, entry in enumerate(self.owner):
            if entry == (handle, wave):
                return page
        return None

    def wave_count(self, handle):
        return ((self.descriptors[handle] >> 8) & 7) + 1

    def command(self, word):
        opcode = (word >> 28) & 0xF
        handle = word & 0x3F
        wave = (word >> 6) & 7
        page = 0
        if opcode == ALLOC:
            code, handle = self._alloc(word)
        elif opcode == FREE:
            code = self._free(handle)
        elif opcode == OPEN:
            code, page = self._open(handle, wave)
        elif opcode == RETIRE:
            code = self._retire(handle, wave)
        elif opcode == ENQUEUE:
            code = self._enqueue(handle, (word >> 6) & 0x3F, (word >> 12) & 0xFF)
        else:
            code = ILLEGAL
        self.status = code | (handle << 3) | (page << 9) | (opcode << 12)
        return self.status

    def _alloc(self, word):
        for handle in range(HANDLES):
            if not self.desc_valid[handle]:
                self.desc_valid[handle] = True
                self.descriptors[handle] = word & 0x7FFFF
                self.completion[handle] = 0
                return OK, handle
        return NO_HANDLE, 0

    def _free(self, handle):
        if not self.desc_valid[handle]:
            return BAD_HANDLE
        if any(entry is not None and entry[0] == handle for entry in self.owner):
            return BAD_WAVE
        self.desc_valid[handle] = False
        return OK

    def _open(self, handle, wave):
        if not self.desc_valid[handle]:
            return BAD_HANDLE, 0
        if wave >= self.wave_count(handle) or self.page_of(handle, wave) is not None:
            return BAD_WAVE, 0
        if not self.free_pages:
            return NO_PAGE, 0
        page = min(self.free_pages)
        self.free_pages.remove(page)
        self.owner[page] = (handle, wave)
        self.page_table[(self.descriptors[handle] + wave) & 0xFF] = 8 | page
        self.completion[handle] &= ~(1 << wave)
        self.reports[page] = set()
        return OK, page

    def _retire(self, handle, wave):
        if not self.desc_valid[handle]:
            return BAD_HANDLE
        page = self.page_of(handle, wave)
        if page is None:
            return BAD_WAVE
        # staging drain and reads in flight are instantaneous here
        self.owner[page] = None
        self.completion[handle] &= ~(1 << wave)
        self.free_pages.add(page)
        return OK

    def _enqueue(self, handle, tag, need):
        if not self.desc_valid[handle]:
            return BAD_HANDLE
        if len(self.pending) >= PENDING_LIMIT:
            return FULL
        self.pending.append((self.serial, handle, tag, need))
        self.serial += 1
        return OK

    # write port

    def write_beat(self, handle, wave, slot, vertex_group, mask, lanes, last=False):
        """Returns the page written, or None for a dropped beat."""
        page = self.page_of(handle, wave)
        if page is None:
            self.dropped_writes = min(self.dropped_writes + 1, COUNTER_LIMIT)
            return None
        for partition in range(PARTITIONS):
            for lane, vertex, bank in beat_lanes(partition, slot, vertex_group):
                if (mask >> lane) & 1:
                    self.banks[(partition, bank, page * VERTICES + vertex)] = lanes[lane]
        if last:
            for partition in range(PARTITIONS):
                self.partition_report(partition, page)
        return page

    def partition_report(self, partition, page):
        self.reports[page].add(partition)
        if len(self.reports[page]) == PARTITIONS and self.owner[page] is not None:
            handle, wave = self.owner[page]
            self.completion[handle] |= 1 << wave

    # read port

    def read(self, handle, wave, vertex_a, vertex_b, group):
        """Returns (latency, 16 words): A's words 8k..8k+7, then B's."""
        latency = read_latency(vertex_a, vertex_b)
        # the page comes from the owner table: another handle's page-table range may
        # overlap this one's and overwrite its words
        page = self.page_of(handle, wave) if self.desc_valid[handle] else None
        if page is None:
            self.zero_reads = min(self.zero_reads + 1, COUNTER_LIMIT)
            return latency, [0] * 16
        words = []
        for vertex in (vertex_a, vertex_b):
            halves = {}
            for partition in range(PARTITIONS):
                low_bank, high_bank = read_banks(vertex, group)
                low_word, high_word = partition_words(partition, vertex, group)
                row = page * VERTICES + vertex
                halves[low_word] = self.banks.get((partition, low_bank, row))
                halves[high_word] = self.banks.get((partition, high_bank, row))
            words.extend(halves[8 * group + i] for i in range(8))
        return latency, words

    # launch scoreboard

    def ready_entries(self):
        return [entry for entry in self.pending
                if entry[3] & self.completion[entry[1]] == entry[3]]

    def launch(self):
        """Oldest ready consumer wave as (handle, tag), removed; None if none."""
        ready = self.ready_entries()
        if not ready:
            return None
        entry = min(ready)
        self.pending.remove(entry)
        return entry[1], entry[2]

    # registers

    def register_write(self, address, data, write_dropped=False, read_error=False):
        """write_dropped and read_error: error events in the cycle in which the write acts."""
        if address == REG_COMMAND:
            self.command(data)
        elif address == REG_ERRORS:
            if data & CLEAR_DROPPED:
                self.dropped_writes = 0
            if data & CLEAR_ZERO_READS:
                self.zero_reads = 0
        elif address == REG_COMPLETION_SELECT:
            self.completion_select = data & 0x3F
        # an event in the clearing cycle still counts
        if write_dropped:
            self.dropped_writes = min(self.dropped_writes + 1, COUNTER_LIMIT)
        if read_error:
            self.zero_reads = min(self.zero_reads + 1, COUNTER_LIMIT)

    def register_read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.status
        if address == REG_ERRORS:
            return (self.zero_reads << 16) | self.dropped_writes
        if address == REG_PAGES:
            free = sum(1 << page for page in self.free_pages)
            owners = sum(1 << page for page, entry in enumerate(self.owner) if entry is not None)
            return (owners << 8) | free
        if address == REG_HANDLES_LO:
            return sum(1 << h for h in range(32) if self.desc_valid[h])
        if address == REG_HANDLES_HI:
            return sum(1 << (h - 32) for h in range(32, 64) if self.desc_valid[h])
        if address == REG_SCOREBOARD:
            return len(self.pending)
        if address == REG_COMPLETION_SELECT:
            return self.completion_select
        if address == REG_COMPLETION:
            return self.completion[self.completion_select]
        return 0
