import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rpe_ref as ref


def slots_of(sizes, first=1):
    value = first
    slots = []
    for size in sizes:
        slots.append(bytes((value + k) & 0xFF or 0xFF for k in range(size)))
        value += 0x10
    return slots


def sizes_with(pairs):
    sizes = [0] * ref.LINES
    for line, size in pairs.items():
        sizes[line] = size
    return sizes


# page layout

def test_offsets_and_total():
    sizes = sizes_with({0: 3, 1: 0, 2: 64, 5: 7, 63: 1})
    offsets = ref.slot_offsets(sizes)
    assert offsets[0] == 0
    assert offsets[1] == 3
    assert offsets[2] == 3
    assert offsets[3] == 67
    assert offsets[5] == 67
    assert offsets[6] == 74
    assert offsets[63] == 74
    assert offsets[64] == 75
    assert ref.page_total(sizes) == 75


def test_pack_page_places_slots_back_to_back():
    slots = [b""] * ref.LINES
    slots[0] = b"\xaa\xbb"
    slots[2] = b"\x01\x02\x03"
    slots[63] = b"\x7f"
    page = ref.pack_page(slots)
    assert page[:7] == b"\xaa\xbb\x01\x02\x03\x7f\x00"
    assert page[7:] == bytes(ref.PAGE_BYTES - 7)
    assert ref.unpack_page(page, [len(slot) for slot in slots]) == slots


def test_full_page_has_no_spare_room():
    slots = slots_of([64] * ref.LINES)
    page = ref.pack_page(slots)
    assert ref.page_total([64] * ref.LINES) == 4096
    assert page[4032:4096] == slots[63]


def test_bad_sizes_are_refused():
    with pytest.raises(ValueError):
        ref.check_sizes([65] + [0] * 63)
    with pytest.raises(ValueError):
        ref.check_sizes([0] * 63)


# metadata

def test_meta_fields_by_hand():
    sizes = sizes_with({0: 5, 1: 64, 63: 64})
    word = ref.pack_meta(sizes, tag=0xABCDEF, generation=0x5A)
    expected = 5 | (64 << 7) | (64 << 441) | (0xABCDEF << 448) | (133 << 472) | (0x5A << 488)
    assert word == expected
    assert word >> 496 == 0
    assert (word >> 485) & 7 == 0

    meta = ref.unpack_meta(word)
    assert meta.sizes == sizes
    assert (meta.tag, meta.total, meta.generation, meta.reserved) == (0xABCDEF, 133, 0x5A, 0)


def test_meta_total_of_full_page_needs_13_bits():
    word = ref.pack_meta([64] * ref.LINES, tag=1, generation=0)
    assert (word >> 472) & 0x1FFF == 4096
    assert ref.unpack_meta(word).total == 4096


def test_meta_beats_low_half_first():
    word = ref.pack_meta(sizes_with({0: 1}), tag=3, generation=2)
    low, high = ref.meta_beats(word)
    assert low == 1
    assert high == (3 << 192) | (1 << 216) | (2 << 232)
    assert ref.meta_to_bytes(word)[:32] == low.to_bytes(32, "little")
    assert ref.meta_address(3) == 0x70000 + 3 * 64


# repack

def test_repack_grow_by_hand():
    sizes = sizes_with({0: 2, 1: 3, 2: 1})
    page = ref.pack_page([b"\x11\x12", b"\x21\x22\x23", b"\x31"] + [b""] * 61)
    new_page, new_sizes = ref.repack(page, sizes, line=1, new_size=5)
    assert new_sizes == sizes_with({0: 2, 1: 5, 2: 1})
    assert new_page[:9] == b"\x11\x12\x00\x00\x00\x00\x00\x31\x00"
    assert new_page[8:] == bytes(4088)


def test_repack_shrink_by_hand():
    sizes = sizes_with({0: 2, 1: 3, 2: 1, 63: 2})
    page = ref.pack_page([b"\x11\x12", b"\x21\x22\x23", b"\x31"] + [b""] * 60 + [b"\xf1\xf2"])
    new_page, new_sizes = ref.repack(page, sizes, line=0, new_size=0)
    assert new_sizes == sizes_with({1: 3, 2: 1, 63: 2})
    assert new_page[:7] == b"\x21\x22\x23\x31\xf1\xf2\x00"
    assert new_page[6:] == bytes(4090)


def test_repack_last_line_grow_from_0_to_64():
    sizes = sizes_with({0: 4})
    page = ref.pack_page([b"\x01\x02\x03\x04"] + [b""] * 63)
    new_page, new_sizes = ref.repack(page, sizes, line=63, new_size=64)
    assert ref.page_total(new_sizes) == 68
    assert new_page[:4] == b"\x01\x02\x03\x04"
    assert new_page[4:] == bytes(4092)


def test_repack_line_0_shrink_from_64_on_full_page():
    sizes = [64] * ref.LINES
    slots = slots_of(sizes)
    new_page, new_sizes = ref.repack(ref.pack_page(slots), sizes, line=0, new_size=0)
    assert ref.page_total(new_sizes) == 4032
    assert new_page[:4032] == b"".join(slots[1:])
    assert new_page[4032:] == bytes(64)


def test_repack_fills_page_to_4096():
    sizes = [64] * ref.LINES
    sizes[5] = 0
    slots = slots_of(sizes)
    new_page, new_sizes = ref.repack(ref.pack_page(slots), sizes, line=5, new_size=64)
    assert ref.page_total(new_sizes) == 4096
    assert new_page[320:384] == bytes(64)
    assert new_page[384:] == b"".join(slots[6:])


@pytest.mark.parametrize("seed", range(20))
def test_repack_moves_later_slots_by_delta(seed):
    rng = random.Random(seed)
    sizes = [rng.randint(0, 64) for _ in range(ref.LINES)]
    slots = [bytes(rng.randint(1, 255) for _ in range(size)) for size in sizes]
    page = ref.pack_page(slots)
    line = rng.randrange(ref.LINES)
    new_size = rng.choice([0, 1, 31, 32, 33, 63, 64, rng.randint(0, 64)])
    new_page, new_sizes = ref.repack(page, sizes, line, new_size)

    delta = new_size - sizes[line]
    old_offsets = ref.slot_offsets(sizes)
    start = old_offsets[line]
    old_total = old_offsets[64]
    assert new_page[:start] == page[:start]
    assert new_page[start:start + new_size] == bytes(new_size)
    moved = page[old_offsets[line + 1]:old_total]
    assert new_page[start + new_size:old_total + delta] == moved
    assert new_page[old_total + delta:] == bytes(4096 - old_total - delta)


# jobs and completions

def make_memory(sizes, page, generation, meta_base=ref.META_BASE):
    memory = ref.ChannelMemory(meta_base)
    memory.store_page(page, slots_of(sizes), generation)
    return memory


def test_job_ok_writes_page_and_metadata():
    sizes = sizes_with({0: 2, 1: 3, 2: 1})
    memory = make_memory(sizes, page=9, generation=4)
    done = ref.run_job(memory, ref.Job(6, 9, 4, 2, 33))
    assert done == ref.Done(6, 9, 5, ref.STATUS_OK)
    meta = ref.unpack_meta(memory.read_meta(9))
    assert meta.sizes == sizes_with({0: 2, 1: 3, 2: 33})
    assert (meta.tag, meta.total, meta.generation) == (9, 38, 5)
    assert memory.read_page(9)[5:38] == bytes(33)


def test_generation_wraps():
    memory = make_memory(sizes_with({3: 10}), page=1, generation=255)
    done = ref.run_job(memory, ref.Job(0, 1, 255, 3, 0))
    assert (done.generation, done.status) == (0, ref.STATUS_OK)
    assert ref.unpack_meta(memory.read_meta(1)).generation == 0


@pytest.mark.parametrize("size", [65, 100, 127])
def test_size_error_changes_nothing(size):
    memory = make_memory(sizes_with({0: 64, 63: 64}), page=2, generation=17)
    before = bytes(memory.data)
    done = ref.run_job(memory, ref.Job(3, 2, 17, 63, size))
    assert done == ref.Done(3, 2, 17, ref.STATUS_SIZE_ERROR)
    assert bytes(memory.data) == before


def test_job_with_stale_generation_is_refused():
    memory = make_memory(sizes_with({0: 1}), page=2, generation=17)
    with pytest.raises(ValueError):
        ref.run_job(memory, ref.Job(0, 2, 16, 0, 1))


def test_meta_base_moves_metadata():
    memory = make_memory(sizes_with({0: 8}), page=5, generation=0, meta_base=0x40000)
    ref.run_job(memory, ref.Job(0, 5, 0, 0, 9))
    assert ref.unpack_meta(ref.meta_from_bytes(memory.read(0x40000 + 5 * 64, 64))).sizes[0] == 9
    assert memory.read(0x70000 + 5 * 64, 64) == bytes(64)


def test_cache_hits_on_tag_and_generation():
    cache = ref.MetaCache()
    assert cache.access(ref.Job(0, 5, 1, 0, 0), ref.Done(0, 5, 2, 0)) is False
    assert cache.access(ref.Job(0, 5, 2, 0, 0), ref.Done(0, 5, 3, 0)) is True
    assert cache.access(ref.Job(0, 5, 200, 0, 100), ref.Done(0, 5, 200, 1)) is None
    assert cache.lookup(5, 3)
    assert not cache.lookup(5, 10)
    assert cache.access(ref.Job(0, 69, 3, 0, 0), ref.Done(0, 69, 4, 0)) is False
    assert not cache.lookup(5, 3)


# demand hits

def hit_page():
    sizes = sizes_with({0: 0, 1: 32, 2: 33, 3: 64, 4: 5, 5: 30})
    slots = slots_of(sizes)
    return ref.pack_page(slots), sizes, slots


def test_hit_size_0_is_one_zero_beat():
    page, sizes, _ = hit_page()
    assert ref.hit_response(page, sizes, job_line=9, line=0) == [ref.HitBeat(ref.HIT_DATA, True, 0)]


def test_hit_size_32_is_one_beat():
    page, sizes, slots = hit_page()
    beats = ref.hit_response(page, sizes, job_line=9, line=1)
    assert beats == [ref.HitBeat(ref.HIT_DATA, True, int.from_bytes(slots[1], "little"))]


def test_hit_size_33_is_two_beats_zero_padded():
    page, sizes, slots = hit_page()
    beats = ref.hit_response(page, sizes, job_line=9, line=2)
    assert [(beat.status, beat.last) for beat in beats] == [(ref.HIT_DATA, False), (ref.HIT_DATA, True)]
    assert beats[0].data == int.from_bytes(slots[2][:32], "little")
    assert beats[1].data == slots[2][32]


def test_hit_size_64_unaligned():
    page, sizes, slots = hit_page()
    assert ref.slot_offsets(sizes)[3] == 65
    beats = ref.hit_response(page, sizes, job_line=9, line=3)
    assert len(beats) == 2 and beats[1].last
    assert beats[0].data.to_bytes(32, "little") + beats[1].data.to_bytes(32, "little") == slots[3]


def test_hit_small_slot_across_rows():
    page, sizes, slots = hit_page()
    assert ref.slot_offsets(sizes)[5] == 134
    beats = ref.hit_response(page, sizes, job_line=9, line=5)
    assert beats == [ref.HitBeat(ref.HIT_DATA, True, int.from_bytes(slots[5], "little"))]
    assert ref.hit_ready_row(sizes, 5) == 5


@pytest.mark.parametrize("status", [ref.HIT_RETRY, ref.HIT_MISS])
def test_hit_other_status_has_zero_data(status):
    page, sizes, _ = hit_page()
    assert ref.hit_response(page, sizes, job_line=9, line=3, status=status) == [ref.HitBeat(status, True, 0)]


def test_hit_on_resized_line():
    page, sizes, _ = hit_page()
    assert ref.hit_response(page, sizes, job_line=3, line=3) == [ref.HitBeat(ref.HIT_RESIZED, True, 0)]
    assert ref.hit_status(sizes, job_line=3, line=3, rows_filled=0) == ref.HIT_RESIZED


def test_hit_status_follows_fill():
    _, sizes, _ = hit_page()
    assert ref.hit_ready_row(sizes, 3) == 4
    assert ref.hit_status(sizes, 9, 3, rows_filled=4) == ref.HIT_RETRY
    assert ref.hit_status(sizes, 9, 3, rows_filled=5) == ref.HIT_DATA
    assert ref.hit_status(sizes, 9, 0, rows_filled=0) == ref.HIT_DATA
    assert ref.hit_status(sizes, 9, 3, rows_filled=128, current=False) == ref.HIT_MISS


# bist

def test_lfsr_first_states():
    assert ref.lfsr_states(12) == [0x001, 0x002, 0x004, 0x008, 0x010, 0x021,
                                   0x042, 0x084, 0x108, 0x011, 0x023, 0x046]
    assert [ref.lfsr_byte(state) for state in ref.lfsr_states(6)] == [0x00, 0x01, 0x02, 0x04, 0x08, 0x10]


def test_lfsr_is_maximal():
    states = ref.lfsr_states(512)
    assert len(set(states[:511])) == 511
    assert states[511] == 1


def test_walking_addresses_7_bits():
    assert ref.walking_addresses(7) == [0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40,
                                        0x7F, 0x7E, 0x7D, 0x7B, 0x77, 0x6F, 0x5F, 0x3F]


def test_walking_addresses_6_bits():
    walk = ref.walking_addresses(6)
    assert len(walk) == 14
    assert walk[7] == 0x3F and walk[-1] == 0x1F


def test_march_operation_counts():
    ops = ref.bist_operations(128, 64)
    march = [op for op in ops if op.element <= 5]
    assert len(march) == 1280
    assert len(ops) == 1280 + 32
    assert len([op for op in ref.bist_operations(64, 256) if op.element <= 5]) == 640


def test_march_down_elements_descend():
    ops = [op for op in ref.bist_operations(64, 256) if op.element == 3 and op.op == ref.BIST_READ]
    assert [op.address for op in ops[:3]] == [63, 62, 61]
    assert ops[-1].address == 0


def test_walking_data_repeats_lfsr_byte():
    ops = ref.bist_operations(128, 64)
    writes = [op for op in ops if op.element == ref.WALK_WRITE_ELEM]
    reads = [op for op in ops if op.element == ref.WALK_READ_ELEM]
    assert [op.address for op in writes] == ref.walking_addresses(7)
    assert writes[0].data == 0
    assert writes[1].data == 0x0101010101010101
    assert writes[6].data == 0x2121212121212121
    assert writes[9].data == 0x0808080808080808
    assert [op.data for op in reads] == [op.data for op in writes]


def test_bist_passes_on_good_macro():
    assert ref.run_bist(128, 64) == []
    assert ref.run_bist(64, 256) == []


@pytest.mark.parametrize("depth,width", [(128, 64), (64, 256)])
def test_bist_detects_every_single_stuck_pin(depth, width):
    faults = ref.single_faults(depth, width)
    assert len(faults) == 2 * (ref.address_bits(depth) + width)
    missed = [fault for fault in faults if not ref.bist_detects(depth, width, fault)]
    assert missed == []


@pytest.mark.parametrize("depth,width", [(128, 64), (64, 256)])
def test_walking_sequence_alone_detects_stuck_pins(depth, width):
    walk = [op for op in ref.bist_operations(depth, width) if op.element >= ref.WALK_WRITE_ELEM]
    missed = [fault for fault in ref.single_faults(depth, width)
              if not ref.bist_detects(depth, width, fault, walk)]
    assert missed == []


def test_weak_algorithm_misses_faults():
    # w0 then r0 only can never see a bit stuck at 0 or an address pin fault
    weak = [op for op in ref.bist_operations(128, 64) if op.element in (0, 5)]
    assert not ref.bist_detects(128, 64, ref.Fault("data", 3, 0), weak)
    assert not ref.bist_detects(128, 64, ref.Fault("address", 6, 1), weak)
    assert ref.bist_detects(128, 64, ref.Fault("data", 3, 1), weak)


def march_with(monkeypatch, element, ascending):
    changed = [(number, ascending if number == element else up, ops)
               for number, up, ops in ref.MARCH_C_MINUS]
    monkeypatch.setattr(ref, "MARCH_C_MINUS", changed)


@pytest.mark.parametrize("depth,width,bit", [(128, 64, 6), (128, 64, 0), (64, 256, 2)])
def test_bridge_needs_walking_data(depth, width, bit):
    fault = ref.Fault("bridge", bit, 0)
    march = [op for op in ref.bist_operations(depth, width) if op.element < ref.WALK_WRITE_ELEM]
    assert ref.bist_detects(depth, width, fault)
    assert not ref.bist_detects(depth, width, fault, march)


def test_bridge_on_bits_6_and_7_needs_lfsr_bit_7():
    # with bit 7 of the lfsr forced low, data bits 6 and 7 stay zero and the bridge hides
    ops = ref.bist_operations(128, 64)
    for op in ops:
        if op.element >= ref.WALK_WRITE_ELEM:
            op.data &= ref.repeat_byte(0x3F, 64)
    assert not ref.bist_detects(128, 64, ref.Fault("bridge", 6, 0), ops)


def test_couple_upwards_needs_ascending_r0w1(monkeypatch):
    fault = ref.Fault("couple", 5, 9)
    assert ref.bist_detects(128, 64, fault)
    march_with(monkeypatch, 1, False)
    assert not ref.bist_detects(128, 64, fault)


def test_couple_downwards_needs_descending_r0w1(monkeypatch):
    fault = ref.Fault("couple", 10, 6)
    assert ref.bist_detects(128, 64, fault)
    march_with(monkeypatch, 3, True)
    assert not ref.bist_detects(128, 64, fault)


# committed vectors

CASES = os.path.join(ROOT, "tests", "cases")
SCENARIOS = ["small", "workload", "hits", "sizes", "generation"]


def read_hex(path):
    words = {}
    address = 0
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("@"):
                address = int(line[1:], 16)
                continue
            words[address] = int(line, 16)
            address += 1
    return words


def read_list(path, end):
    words = read_hex(path)
    assert sorted(words) == list(range(len(words)))
    values = [words[index] for index in range(len(words))]
    assert values[-1] == end
    return values[:-1]


def decode_jobs(path):
    return [ref.Job((value >> 45) & 7, (value >> 21) & 0xFFFFFF, (value >> 13) & 0xFF,
                    (value >> 7) & 0x3F, value & 0x7F)
            for value in read_list(path, 0xFFFFFFFFFFFF)]


def decode_done(path):
    values = read_list(path, 0xFFFFFFFFFF)
    assert all(value >> 37 == 0 for value in values)
    return [ref.Done((value >> 34) & 7, (value >> 10) & 0xFFFFFF, (value >> 2) & 0xFF, value & 3)
            for value in values]


def load_image(memory, path):
    for index, value in read_hex(path).items():
        assert index < 16384
        memory.set_beat(index, value)


def replay(name):
    folder = os.path.join(CASES, name)
    bases = [read_hex(os.path.join(folder, "meta_base.hex"))[channel] for channel in range(8)]
    memories = [ref.ChannelMemory(base << 6) for base in bases]
    for channel, memory in enumerate(memories):
        load_image(memory, os.path.join(folder, f"mem_ch{channel}.hex"))
    caches = [ref.MetaCache() for _ in range(8)]
    phases = []
    for suffix in ("", "2"):
        jobs_path = os.path.join(folder, f"jobs{suffix}.hex")
        if not os.path.exists(jobs_path):
            break
        if suffix:
            for channel, memory in enumerate(memories):
                load_image(memory, os.path.join(folder, f"mem{suffix}_ch{channel}.hex"))
        jobs = decode_jobs(jobs_path)
        expected = decode_done(os.path.join(folder, f"done{suffix}.hex"))
        results = []
        for job, done in zip(jobs, expected):
            sizes = ref.unpack_meta(memories[job.channel].read_meta(job.page)).sizes
            old_size = sizes[job.line] if job.size <= 64 else None
            total = ref.page_total(sizes)
            got = ref.run_job(memories[job.channel], job)
            assert got == done
            hit = caches[job.channel].access(job, got)
            results.append((job, hit, old_size, total))
        assert len(jobs) == len(expected)
        phases.append(results)
    return folder, memories, phases


@pytest.mark.parametrize("name", SCENARIOS)
def test_vectors_replay(name):
    folder, memories, _ = replay(name)
    for channel, memory in enumerate(memories):
        listed = read_hex(os.path.join(folder, f"exp_ch{channel}.hex"))
        for index, value in listed.items():
            assert memory.beat(index) == value, f"{name} channel {channel} beat {index:x}"
        for index in range(memory.beat_count()):
            if memory.beat(index):
                assert index in listed, f"{name} channel {channel} beat {index:x} not listed"


def all_jobs(name):
    return [entry for phase in replay(name)[2] for entry in phase]


def test_workload_coverage():
    entries = all_jobs("workload")
    for channel in range(8):
        assert len([job for job, *_ in entries if job.channel == channel]) == 4
    assert all(job.size <= 64 for job, *_ in entries)
    assert any(hit for _, hit, _, _ in entries) and any(hit is False for _, hit, _, _ in entries)
    pages = {(job.channel, job.page) for job, *_ in entries}
    assert any((channel, page + 64) in pages for channel, page in pages)
    assert any(old == 0 and job.size == 64 for job, _, old, _ in entries)
    assert any(old == 64 and job.size == 0 for job, _, old, _ in entries)
    assert max(total for *_, total in entries) >= 4000
    assert min(total for *_, total in entries) <= 64


def test_sizes_coverage():
    entries = all_jobs("sizes")
    sizes = {job.size for job, *_ in entries}
    assert {0, 1, 32, 33, 64, 65, 100, 127} <= sizes
    lines = {job.line for job, *_ in entries}
    assert {0, 63} <= lines
    assert any(old == 0 and job.size == 64 for job, _, old, _ in entries)
    assert any(old == 64 and job.size == 0 for job, _, old, _ in entries)
    assert any(job.generation == 255 and job.size <= 64 for job, *_ in entries)


def test_small_has_a_meta_base_per_channel():
    folder = os.path.join(CASES, "small")
    bases = [read_hex(os.path.join(folder, "meta_base.hex"))[channel] << 6 for channel in range(8)]
    assert len(set(bases)) == 8
    jobs = decode_jobs(os.path.join(folder, "jobs.hex"))
    for job in jobs:
        base = bases[job.channel]
        assert (job.page + 1) * ref.PAGE_BYTES <= base
        assert ref.meta_address(job.page + 1, base) <= ref.CHANNEL_BYTES


def test_workload_hits_last_cache_entry():
    entries = all_jobs("workload")
    assert any(hit and job.page % 64 == 63 and job.channel == 0 for job, hit, _, _ in entries)


def test_sizes_fills_a_channel_queue():
    entries = all_jobs("sizes")
    pages = {}
    for job, *_ in entries:
        pages.setdefault(job.channel, set()).add(job.page)
    assert max(len(found) for found in pages.values()) >= 7


def test_sizes_shrinks_by_more_than_a_row_on_every_channel():
    folder, memories, phases = replay("sizes")
    shrinks = {}
    fresh = [ref.ChannelMemory() for _ in range(8)]
    for channel, memory in enumerate(fresh):
        load_image(memory, os.path.join(folder, f"mem_ch{channel}.hex"))
    for job, *_ in phases[0]:
        sizes = ref.unpack_meta(fresh[job.channel].read_meta(job.page)).sizes
        offset = ref.slot_offsets(sizes)[job.line]
        if job.size <= 64 and job.size - sizes[job.line] <= -33 and offset > 0:
            shrinks.setdefault(job.channel, set()).add(job.size - sizes[job.line])
        ref.run_job(fresh[job.channel], job)
    assert sorted(shrinks) == list(range(8))
    deltas = set().union(*shrinks.values())
    assert -64 in deltas and -33 in deltas


def test_hits_coverage():
    folder, memories, phases = replay("hits")
    jobs = [job for job, *_ in phases[0]]
    assert sorted({job.channel for job in jobs}) == [0, 5]
    for channel in (0, 5):
        present = set()
        for job in jobs:
            if job.channel == channel:
                mem = ref.ChannelMemory()
                load_image(mem, os.path.join(folder, f"mem_ch{channel}.hex"))
                present |= set(ref.unpack_meta(mem.read_meta(job.page)).sizes)
        assert present == set(range(65))


def test_generation_second_phase():
    _, _, phases = replay("generation")
    first = {job.page: job for job, *_ in phases[0]}
    second = [(job, hit) for job, hit, *_ in phases[1]]
    rewritten = [job for job, hit in second if job.generation != (first[job.page].generation + 1) & 0xFF]
    kept = [job for job, hit in second if job.generation == (first[job.page].generation + 1) & 0xFF]
    assert rewritten and kept
    assert all(not hit for job, hit in second if job in rewritten)
    assert all(hit for job, hit in second if job in kept)


def test_generator_check_catches_damage(tmp_path):
    out = tmp_path / "cases"
    script = os.path.join(ROOT, "model", "gen_cases.py")
    subprocess.run([sys.executable, script, "--out", str(out)], check=True, capture_output=True)
    assert subprocess.run([sys.executable, script, "--check", "--out", str(out)]).returncode == 0
    target = out / "small" / "exp_ch3.hex"
    text = target.read_text().splitlines()
    text[2] = text[2][:-1] + ("0" if text[2][-1] != "0" else "1")
    target.write_text("\n".join(text) + "\n")
    result = subprocess.run([sys.executable, script, "--check", "--out", str(out)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "small/exp_ch3.hex" in result.stdout
