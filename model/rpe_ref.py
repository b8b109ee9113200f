from dataclasses import dataclass, field

LINES = 64
MAX_SIZE = 64
PAGE_BYTES = 4096
BEAT_BYTES = 32
PAGE_BEATS = PAGE_BYTES // BEAT_BYTES
META_BYTES = 64
META_BEATS = META_BYTES // BEAT_BYTES
META_BASE = 0x70000
CHANNELS = 8
CHANNEL_BYTES = 0x80000

SIZE_BITS = 7
TAG_LSB = 448
TOTAL_LSB = 472
GEN_LSB = 488
PAGE_MASK = (1 << 24) - 1
TOTAL_MASK = (1 << 13) - 1
GEN_MASK = 0xFF
RESERVED_MASK = (0x7 << 485) | (0xFFFF << 496)

STATUS_OK = 0
STATUS_SIZE_ERROR = 1

HIT_DATA = 0
HIT_RETRY = 1
HIT_RESIZED = 2
HIT_MISS = 3


# page layout

def slot_offsets(sizes):
    offsets = [0]
    for size in sizes:
        offsets.append(offsets[-1] + size)
    return offsets


def page_total(sizes):
    return sum(sizes)


def check_sizes(sizes):
    if len(sizes) != LINES:
        raise ValueError(f"a page has {LINES} slots, got {len(sizes)}")
    for line, size in enumerate(sizes):
        if not 0 <= size <= MAX_SIZE:
            raise ValueError(f"slot {line} size {size} is outside 0..{MAX_SIZE}")


def pack_page(slots):
    sizes = [len(slot) for slot in slots]
    check_sizes(sizes)
    page = bytearray(PAGE_BYTES)
    offset = 0
    for slot in slots:
        page[offset:offset + len(slot)] = slot
        offset += len(slot)
    return bytes(page)


def unpack_page(page, sizes):
    check_sizes(sizes)
    offsets = slot_offsets(sizes)
    return [bytes(page[offsets[i]:offsets[i + 1]]) for i in range(LINES)]


# metadata

@dataclass
class Meta:
    sizes: list
    tag: int
    total: int
    generation: int
    reserved: int = 0


def pack_meta(sizes, tag, generation, total=None):
    check_sizes(sizes)
    if total is None:
        total = page_total(sizes)
    word = 0
    for line, size in enumerate(sizes):
        word |= size << (SIZE_BITS * line)
    word |= (tag & PAGE_MASK) << TAG_LSB
    word |= (total & TOTAL_MASK) << TOTAL_LSB
    word |= (generation & GEN_MASK) << GEN_LSB
    return word


def unpack_meta(word):
    sizes = [(word >> (SIZE_BITS * line)) & 0x7F for line in range(LINES)]
    reserved = word & RESERVED_MASK
    return Meta(sizes=sizes,
                tag=(word >> TAG_LSB) & PAGE_MASK,
                total=(word >> TOTAL_LSB) & TOTAL_MASK,
                generation=(word >> GEN_LSB) & GEN_MASK,
                reserved=reserved)


def meta_to_bytes(word):
    return word.to_bytes(META_BYTES, "little")


def meta_from_bytes(data):
    return int.from_bytes(data, "little")


def meta_beats(word):
    return [(word >> (256 * beat)) & ((1 << 256) - 1) for beat in range(META_BEATS)]


def meta_address(page, meta_base=META_BASE):
    return meta_base + META_BYTES * page


def page_address(page):
    return page << 12


# repack

def repack(page, sizes, line, new_size):
    check_sizes(sizes)
    if not 0 <= new_size <= MAX_SIZE:
        raise ValueError(f"new size {new_size} is outside 0..{MAX_SIZE}")
    slots = unpack_page(page, sizes)
    slots[line] = bytes(new_size)
    new_sizes = list(sizes)
    new_sizes[line] = new_size
    return pack_page(slots), new_sizes


@dataclass
class Job:
    channel: int
    page: int
    generation: int
    line: int
    size: int


@dataclass
class Done:
    channel: int
    page: int
    generation: int
    status: int


class ChannelMemory:

    def __init__(self, meta_base=META_BASE, size=CHANNEL_BYTES):
        self.meta_base = meta_base
        self.data = bytearray(size)

    def read(self, address, length):
        return bytes(self.data[address:address + length])

    def write(self, address, data):
        self.data[address:address + len(data)] = data

    def beat(self, index):
        start = index * BEAT_BYTES
        return int.from_bytes(self.data[start:start + BEAT_BYTES], "little")

    def set_beat(self, index, value):
        start = index * BEAT_BYTES
        self.data[start:start + BEAT_BYTES] = value.to_bytes(BEAT_BYTES, "little")

    def beat_count(self):
        return len(self.data) // BEAT_BYTES

    def read_meta(self, page):
        return meta_from_bytes(self.read(meta_address(page, self.meta_base), META_BYTES))

    def write_meta(self, page, word):
        self.write(meta_address(page, self.meta_base), meta_to_bytes(word))

    def read_page(self, page):
        return self.read(page_address(page), PAGE_BYTES)

    def write_page(self, page, data):
        if len(data) != PAGE_BYTES:
            raise ValueError("a page write is 4096 bytes")
        self.write(page_address(page), data)

    def store_page(self, page, slots, generation):
        self.write_page(page, pack_page(slots))
        sizes = [len(slot) for slot in slots]
        self.write_meta(page, pack_meta(sizes, page, generation))

    def page_beats(self, page):
        first = page_address(page) // BEAT_BYTES
        return range(first, first + PAGE_BEATS)

    def meta_beats(self, page):
        first = meta_address(page, self.meta_base) // BEAT_BYTES
        return range(first, first + META_BEATS)


def check_meta(meta, job):
    # the engine's result is undefined unless the controller keeps its rules
    if meta.tag != job.page:
        raise ValueError(f"page {job.page}: metadata tag is {meta.tag}")
    if meta.generation != job.generation:
        raise ValueError(f"page {job.page}: job generation {job.generation}, "
                         f"metadata generation {meta.generation}")
    if meta.total != page_total(meta.sizes):
        raise ValueError(f"page {job.page}: metadata total {meta.total} does not match its sizes")
    check_sizes(meta.sizes)


def run_job(memory, job, strict=True):
    if job.size > MAX_SIZE:
        return Done(job.channel, job.page, job.generation, STATUS_SIZE_ERROR)

    meta = unpack_meta(memory.read_meta(job.page))
    if strict:
        check_meta(meta, job)
    new_page, new_sizes = repack(memory.read_page(job.page), meta.sizes, job.line, job.size)
    new_generation = (job.generation + 1) & GEN_MASK
    memory.write_page(job.page, new_page)
    memory.write_meta(job.page, pack_meta(new_sizes, job.page, new_generation))
    return Done(job.channel, job.page, new_generation, STATUS_OK)


# metadata cache

class MetaCache:
    """64 entries, direct mapped on page[5:0], hit on equal tag and generation."""

    ENTRIES = 64

    def __init__(self):
        self.entries = [None] * self.ENTRIES

    def lookup(self, page, generation):
        entry = self.entries[page % self.ENTRIES]
        return entry is not None and entry == (page, generation)

    def install(self, page, generation):
        self.entries[page % self.ENTRIES] = (page, generation)

    def clear(self):
        self.entries = [None] * self.ENTRIES

    def access(self, job, done):
        """Return True for a hit and update the entry as the engine does."""
        if done.status != STATUS_OK:
            return None
        hit = self.lookup(job.page, job.generation)
        self.install(job.page, done.generation)
        return hit


# demand hits

@dataclass
class HitBeat:
    status: int
    last: bool
    data: int


def hit_ready_row(sizes, line):
    """Source row that the fill must have written before DATA, or -1 if none is needed."""
    size = sizes[line]
    if size == 0:
        return -1
    return (slot_offsets(sizes)[line] + size - 1) // BEAT_BYTES


def hit_status(sizes, job_line, line, rows_filled, current=True):
    if not current:
        return HIT_MISS
    if line == job_line:
        return HIT_RESIZED
    if rows_filled > hit_ready_row(sizes, line):
        return HIT_DATA
    return HIT_RETRY


def hit_response(page, sizes, job_line, line, status=HIT_DATA):
    """Beats of the response to a hit on a current page (old layout in page)."""
    if line == job_line:
        status = HIT_RESIZED
    if status != HIT_DATA:
        return [HitBeat(status, True, 0)]
    offset = slot_offsets(sizes)[line]
    size = sizes[line]
    data = bytes(page[offset:offset + size]).ljust(2 * BEAT_BYTES, b"\0")
    count = 1 if size <= BEAT_BYTES else 2
    return [HitBeat(HIT_DATA, beat == count - 1,
                    int.from_bytes(data[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES], "little"))
            for beat in range(count)]


# bist

BIST_WRITE = 0
BIST_READ = 1
MARCH_STEPS = 128

# element number, ascending, operations as (op, polarity)
MARCH_C_MINUS = [
    (0, True, [(BIST_WRITE, 0)]),
    (1, True, [(BIST_READ, 0), (BIST_WRITE, 1)]),
    (2, True, [(BIST_READ, 1), (BIST_WRITE, 0)]),
    (3, False, [(BIST_READ, 0), (BIST_WRITE, 1)]),
    (4, False, [(BIST_READ, 1), (BIST_WRITE, 0)]),
    (5, True, [(BIST_READ, 0)]),
]
WALK_WRITE_ELEM = 6
WALK_READ_ELEM = 7


def lfsr_next(state):
    # x^9 + x^5 + 1, shifting towards bit 8
    feedback = ((state >> 8) ^ (state >> 4)) & 1
    return ((state << 1) | feedback) & 0x1FF


def lfsr_states(count, seed=1):
    states = []
    state = seed
    for _ in range(count):
        states.append(state)
        state = lfsr_next(state)
    return states


def lfsr_byte(state):
    return (state >> 1) & 0xFF


def repeat_byte(value, width):
    word = 0
    for lane in range(width // 8):
        word |= value << (8 * lane)
    return word


def solid(polarity, width):
    return (1 << width) - 1 if polarity else 0


def walking_addresses(bits):
    ones = (1 << bits) - 1
    return ([0] + [1 << bit for bit in range(bits)]
            + [ones] + [ones & ~(1 << bit) for bit in range(bits)])


def address_bits(depth):
    return (depth - 1).bit_length()


@dataclass
class BistOp:
    element: int
    op: int
    step: int
    polarity: int
    address: int
    data: int


def march_address(step, depth, ascending):
    if step >= depth:
        return None
    return step if ascending else depth - 1 - step


def bist_operations(depth, width):
    ops = []
    for element, ascending, element_ops in MARCH_C_MINUS:
        for step in range(MARCH_STEPS):
            address = march_address(step, depth, ascending)
            if address is None:
                continue
            for op, polarity in element_ops:
                ops.append(BistOp(element, op, step, polarity, address, solid(polarity, width)))

    walk = walking_addresses(address_bits(depth))
    for element, op in ((WALK_WRITE_ELEM, BIST_WRITE), (WALK_READ_ELEM, BIST_READ)):
        for step, (address, state) in enumerate(zip(walk, lfsr_states(len(walk)))):
            ops.append(BistOp(element, op, step, 0, address, repeat_byte(lfsr_byte(state), width)))
    return ops


@dataclass
class Fault:
    # "data" or "address": pin bit stuck at value
    # "bridge": data bit reads as the OR of itself and the bit above (value unused)
    # "couple": a bit that a write raises in word bit is also set in word value
    kind: str
    bit: int
    value: int


@dataclass
class FaultyMacro:
    depth: int
    width: int
    fault: Fault = None
    cells: list = field(default_factory=list)

    def __post_init__(self):
        self.cells = [0] * self.depth

    def _address(self, address):
        if self.fault and self.fault.kind == "address":
            mask = 1 << self.fault.bit
            address = (address & ~mask) | (mask if self.fault.value else 0)
        return address

    def _data(self, word):
        if self.fault and self.fault.kind == "data":
            mask = 1 << self.fault.bit
            word = (word & ~mask) | (mask if self.fault.value else 0)
        return word

    def write(self, address, word):
        address = self._address(address)
        if self.fault and self.fault.kind == "couple" and address == self.fault.bit:
            self.cells[self.fault.value] |= word & ~self.cells[address]
        self.cells[address] = self._data(word)

    def read(self, address):
        word = self._data(self.cells[self._address(address)])
        if self.fault and self.fault.kind == "bridge":
            word |= (word >> 1) & (1 << self.fault.bit)
        return word


def run_bist(depth, width, fault=None, ops=None):
    """Return the read operations that miscompare."""
    macro = FaultyMacro(depth, width, fault)
    failures = []
    for op in bist_operations(depth, width) if ops is None else ops:
        if op.op == BIST_WRITE:
            macro.write(op.address, op.data)
        elif macro.read(op.address) != op.data:
            failures.append(op)
    return failures


def bist_detects(depth, width, fault, ops=None):
    return bool(run_bist(depth, width, fault, ops))


def single_faults(depth, width):
    faults = []
    for value in (0, 1):
        faults += [Fault("address", bit, value) for bit in range(address_bits(depth))]
        faults += [Fault("data", bit, value) for bit in range(width)]
    return faults
