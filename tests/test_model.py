import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import las_model as m


def test_every_location_holds_one_word():
    seen = {}
    for page in range(m.PAGES):
        for vertex in range(m.VERTICES):
            for word in range(m.WORDS):
                place = m.location(page, vertex, word)
                assert place not in seen
                seen[place] = (page, vertex, word)
    assert len(seen) == m.PARTITIONS * m.BANKS * m.ROWS
    assert set(seen) == {(p, b, r) for p in range(m.PARTITIONS) for b in range(m.BANKS) for r in range(m.ROWS)}


def test_bank_group_bits():
    for vertex in range(m.VERTICES):
        bits = (((vertex >> 4) ^ vertex) & 1) << 2 | ((vertex >> 2) & 3)
        assert m.bank_group(vertex) == bits


def test_beat_lanes_match_layout():
    for partition in range(m.PARTITIONS):
        for slot in range(m.WORDS):
            for vertex_group in range(2):
                for lane, vertex, bank in m.beat_lanes(partition, slot, vertex_group):
                    assert m.location(0, vertex, slot)[:2] == (partition, bank)


def test_beat_uses_four_consecutive_banks():
    for partition in range(m.PARTITIONS):
        for slot in range(m.WORDS):
            banks = [bank for _, _, bank in m.beat_lanes(partition, slot, 0)]
            start = banks[0]
            assert banks == [(start + j) % m.BANKS for j in range(4)]


def test_vertex_groups_use_complementary_banks():
    for partition in range(m.PARTITIONS):
        for slot in range(m.WORDS):
            low = {bank for _, _, bank in m.beat_lanes(partition, slot, 0)}
            high = {bank for _, _, bank in m.beat_lanes(partition, slot, 1)}
            assert low.isdisjoint(high)
            assert low | high == set(range(m.BANKS))


def test_every_lane_reaches_one_partition():
    for slot in range(m.WORDS):
        for vertex_group in range(2):
            lanes = sorted(lane for p in range(m.PARTITIONS) for lane, _, _ in m.beat_lanes(p, slot, vertex_group))
            assert lanes == list(range(m.LANES))


def test_read_pair_conflict_rule():
    for vertex_a in range(m.VERTICES):
        for vertex_b in range(m.VERTICES):
            difference = (m.bank_group(vertex_a) - m.bank_group(vertex_b)) % m.BANKS
            for group in range(4):
                banks_a = set(m.read_banks(vertex_a, group))
                banks_b = set(m.read_banks(vertex_b, group))
                free = banks_a.isdisjoint(banks_b)
                assert free == (difference not in (7, 0, 1))
                assert free == (not m.conflict(vertex_a, vertex_b))
                assert m.read_latency(vertex_a, vertex_b) == (8 if free else 9)


def test_read_banks_hold_the_words():
    for partition in range(m.PARTITIONS):
        for vertex in range(m.VERTICES):
            for group in range(4):
                low_bank, high_bank = m.read_banks(vertex, group)
                low_word, high_word = m.partition_words(partition, vertex, group)
                assert m.location(0, vertex, low_word)[:2] == (partition, low_bank)
                assert m.location(0, vertex, high_word)[:2] == (partition, high_bank)


def test_natural_orders_are_conflict_free():
    for pair in range(16):
        assert not m.conflict(2 * pair, 2 * pair + 1)
    assert m.conflict(0, 2)
    assert m.conflict(5, 5)
    assert m.conflict(0, 4)
    assert not m.conflict(0, 1)


def full_wave(store, handle, wave, rng):
    data = {}
    for slot in range(m.WORDS):
        for vertex_group in range(2):
            lanes = [rng.getrandbits(64) for _ in range(m.LANES)]
            last = slot == m.WORDS - 1 and vertex_group == 1
            assert store.write_beat(handle, wave, slot, vertex_group, 0xFFFF, lanes, last) is not None
            for lane in range(m.LANES):
                data[(16 * vertex_group + lane, slot)] = lanes[lane]
    return data


def test_write_then_read_every_pair():
    rng = random.Random(1)
    store = m.Store()
    store.command(m.alloc_word(0x40, 8))
    store.command(m.open_word(0, 3))
    data = full_wave(store, 0, 3, rng)
    for vertex_a in range(m.VERTICES):
        for vertex_b in range(m.VERTICES):
            group = rng.randrange(4)
            latency, words = store.read(0, 3, vertex_a, vertex_b, group)
            expected = [data[(vertex_a, 8 * group + i)] for i in range(8)]
            expected += [data[(vertex_b, 8 * group + i)] for i in range(8)]
            assert words == expected
            assert latency == m.read_latency(vertex_a, vertex_b)


def test_overlapping_page_table_ranges_read_own_page():
    # handle 0 covers page-table words 0 to 7 and handle 1 words 4 to 7; each
    # wave still reads the page that its own OPEN gave it
    rng = random.Random(5)
    store = m.Store()
    store.command(m.alloc_word(0x00, 8))
    store.command(m.alloc_word(0x04, 4))
    pages = {}
    for wave in range(4, 8):
        pages[(0, wave)] = m.status_fields(store.command(m.open_word(0, wave)))["page"]
    for wave in range(4):
        pages[(1, wave)] = m.status_fields(store.command(m.open_word(1, wave)))["page"]
    assert sorted(pages.values()) == list(range(8))
    data_a = full_wave(store, 0, 4, rng)
    data_b = full_wave(store, 1, 0, rng)
    for handle, wave, data in ((0, 4, data_a), (1, 0, data_b)):
        for vertex_a, vertex_b, group in ((0, 8, 0), (5, 30, 3)):
            _, words = store.read(handle, wave, vertex_a, vertex_b, group)
            expected = [data[(vertex_a, 8 * group + i)] for i in range(8)]
            expected += [data[(vertex_b, 8 * group + i)] for i in range(8)]
            assert words == expected


def test_masked_lanes_keep_old_data_and_later_write_wins():
    rng = random.Random(2)
    store = m.Store()
    store.command(m.alloc_word(0, 1))
    store.command(m.open_word(0, 0))
    data = full_wave(store, 0, 0, rng)
    first = [rng.getrandbits(64) for _ in range(m.LANES)]
    second = [rng.getrandbits(64) for _ in range(m.LANES)]
    store.write_beat(0, 0, 9, 1, 0x00FF, first)
    store.write_beat(0, 0, 9, 1, 0x0F0F, second)
    for lane in range(m.LANES):
        if lane in (0, 1, 2, 3, 8, 9, 10, 11):
            data[(16 + lane, 9)] = second[lane]
        elif lane < 8:
            data[(16 + lane, 9)] = first[lane]
    for vertex in range(16, 32):
        _, words = store.read(0, 0, vertex, vertex, 1)
        assert words[1] == data[(vertex, 9)]


def test_command_sequence_status_codes():
    store = m.Store()

    def run(word):
        return m.status_fields(store.command(word))

    assert store.register_read(m.REG_STATUS) == 0
    result = run(m.alloc_word(0x10, 2, 0x21))
    assert (result["code"], result["handle"], result["opcode"]) == (m.OK, 0, m.ALLOC)
    assert run(m.alloc_word(0x20, 8))["handle"] == 1
    assert run(m.open_word(0, 1)) == {"code": m.OK, "handle": 0, "page": 0, "opcode": m.OPEN}
    assert run(m.open_word(0, 2))["code"] == m.BAD_WAVE
    assert run(m.open_word(0, 1))["code"] == m.BAD_WAVE
    assert run(m.open_word(5, 0))["code"] == m.BAD_HANDLE
    assert run(m.free_word(0))["code"] == m.BAD_WAVE
    assert run(m.free_word(7))["code"] == m.BAD_HANDLE
    assert run(m.retire_word(0, 0))["code"] == m.BAD_WAVE
    assert run(m.retire_word(9, 0))["code"] == m.BAD_HANDLE
    for wave in range(7):
        assert run(m.open_word(1, wave)) == {"code": m.OK, "handle": 1, "page": wave + 1, "opcode": m.OPEN}
    assert run(m.open_word(1, 7))["code"] == m.NO_PAGE
    assert run(m.open_word(0, 1))["code"] == m.BAD_WAVE
    assert store.register_read(m.REG_PAGES) == 0xFF00
    assert run(m.retire_word(1, 2))["code"] == m.OK
    assert store.register_read(m.REG_PAGES) == 0xF708
    assert run(m.open_word(1, 7))["page"] == 3
    assert run(m.enqueue_word(2, 1, 1))["code"] == m.BAD_HANDLE
    for tag in range(16):
        assert run(m.enqueue_word(1, tag, 1 << (tag % 8)))["code"] == m.OK
    assert run(m.enqueue_word(1, 16, 1)) == {"code": m.FULL, "handle": 1, "page": 0, "opcode": m.ENQUEUE}
    assert store.register_read(m.REG_SCOREBOARD) == 16
    for opcode in (0, 6, 7, 15):
        assert run(opcode << 28)["code"] == m.ILLEGAL
    assert run(m.retire_word(0, 1))["code"] == m.OK
    assert run(m.free_word(0))["code"] == m.OK
    assert store.register_read(m.REG_HANDLES_LO) == 0b10
    for handle in range(m.HANDLES - 1):
        expected = 0 if handle == 0 else handle + 1
        assert run(m.alloc_word(0, 1))["handle"] == expected
    assert run(m.alloc_word(0, 1))["code"] == m.NO_HANDLE
    assert store.register_read(m.REG_HANDLES_HI) == 0xFFFFFFFF


def test_invalid_reads_and_dropped_beats_count():
    store = m.Store()
    store.command(m.alloc_word(0, 4))
    store.command(m.open_word(0, 0))
    assert store.write_beat(0, 1, 0, 0, 0xFFFF, [1] * 16) is None
    assert store.write_beat(3, 0, 0, 0, 0xFFFF, [1] * 16) is None
    latency, words = store.read(0, 2, 0, 2, 0)
    assert (latency, words) == (9, [0] * 16)
    latency, words = store.read(4, 0, 0, 1, 0)
    assert (latency, words) == (8, [0] * 16)
    assert store.register_read(m.REG_ERRORS) == (2 << 16) | 2
    store.register_write(m.REG_ERRORS, 0)
    assert store.register_read(m.REG_ERRORS) == (2 << 16) | 2
    store.register_write(m.REG_ERRORS, m.CLEAR_DROPPED | m.CLEAR_ZERO_READS)
    assert store.register_read(m.REG_ERRORS) == 0


def errors_store(dropped, zero_reads):
    store = m.Store()
    for _ in range(dropped):
        assert store.write_beat(1, 0, 0, 0, 0xFFFF, [0] * 16) is None
    for _ in range(zero_reads):
        assert store.read(1, 0, 0, 1, 0)[1] == [0] * 16
    assert store.register_read(m.REG_ERRORS) == (zero_reads << 16) | dropped
    return store


def test_errors_write_one_to_clear_by_field():
    cases = {
        0x0000_0000: (5, 3),
        0xFFFE_FFFE: (5, 3),
        0x8000_8002: (5, 3),
        0x0000_0001: (5, 0),
        0xFFFE_FFFF: (5, 0),
        0x0001_0000: (0, 3),
        0xFFFF_FFFE: (0, 3),
        0x0001_0001: (0, 0),
        0xFFFF_FFFF: (0, 0),
    }
    for data, (zero_reads, dropped) in cases.items():
        store = errors_store(3, 5)
        store.register_write(m.REG_ERRORS, data)
        assert store.register_read(m.REG_ERRORS) == (zero_reads << 16) | dropped, hex(data)
    # other registers' writes leave ERRORS alone
    store = errors_store(3, 5)
    for address in (m.REG_ID, m.REG_STATUS, m.REG_PAGES, m.REG_COMPLETION_SELECT, 0x28):
        store.register_write(address, 0xFFFF_FFFF)
    assert store.register_read(m.REG_ERRORS) == (5 << 16) | 3


def test_errors_event_in_clearing_cycle():
    store = errors_store(3, 5)
    store.register_write(m.REG_ERRORS, m.CLEAR_DROPPED, write_dropped=True)
    assert store.register_read(m.REG_ERRORS) == (5 << 16) | 1
    store.register_write(m.REG_ERRORS, m.CLEAR_DROPPED, read_error=True)
    assert store.register_read(m.REG_ERRORS) == (6 << 16) | 0
    store.register_write(m.REG_ERRORS, m.CLEAR_ZERO_READS, write_dropped=True, read_error=True)
    assert store.register_read(m.REG_ERRORS) == (1 << 16) | 1
    store.register_write(m.REG_ERRORS, m.CLEAR_DROPPED | m.CLEAR_ZERO_READS, write_dropped=True, read_error=True)
    assert store.register_read(m.REG_ERRORS) == (1 << 16) | 1
    store.register_write(m.REG_ERRORS, 0, write_dropped=True, read_error=True)
    assert store.register_read(m.REG_ERRORS) == (2 << 16) | 2


def test_errors_saturate_and_clear_by_field():
    store = m.Store()
    store.dropped_writes = m.COUNTER_LIMIT - 1
    store.zero_reads = m.COUNTER_LIMIT - 1
    for _ in range(3):
        store.write_beat(1, 0, 0, 0, 0xFFFF, [0] * 16)
        store.read(1, 0, 0, 1, 0)
    assert store.register_read(m.REG_ERRORS) == 0xFFFF_FFFF
    store.register_write(m.REG_ERRORS, 0, write_dropped=True, read_error=True)
    assert store.register_read(m.REG_ERRORS) == 0xFFFF_FFFF
    store.register_write(m.REG_ERRORS, m.CLEAR_ZERO_READS, write_dropped=True, read_error=True)
    assert store.register_read(m.REG_ERRORS) == (1 << 16) | 0xFFFF
    store.register_write(m.REG_ERRORS, m.CLEAR_DROPPED)
    assert store.register_read(m.REG_ERRORS) == 1 << 16


def test_core_reset_then_clear():
    store = errors_store(3, 5)
    store.reset_core()
    assert store.register_read(m.REG_ERRORS) == 0
    store.register_write(m.REG_ERRORS, m.CLEAR_DROPPED)
    store.write_beat(1, 0, 0, 0, 0xFFFF, [0] * 16)
    store.read(1, 0, 0, 1, 0)
    assert store.register_read(m.REG_ERRORS) == (1 << 16) | 1


def test_identification_of_revision_2():
    store = m.Store()
    assert store.register_read(m.REG_ID) == 0x4C415302
    store.reset_core()
    assert store.register_read(m.REG_ID) == m.ID_VALUE == 0x4C415302
    assert m.IDCODE_VALUE == 0x24C41001
    # IEEE 1149.1: version in [31:28], bit 0 set
    assert m.IDCODE_VALUE >> 28 == 2
    assert m.IDCODE_VALUE & 0x0FFFFFFF == 0x4C41001
    assert m.IDCODE_VALUE & 1


def test_release_order_oldest_ready_first():
    rng = random.Random(3)
    store = m.Store()
    store.command(m.alloc_word(0, 4))
    for wave in range(3):
        store.command(m.open_word(0, wave))
    store.command(m.enqueue_word(0, 10, 0b001))
    store.command(m.enqueue_word(0, 11, 0b011))
    store.command(m.enqueue_word(0, 12, 0b010))
    store.command(m.enqueue_word(0, 13, 0b100))
    assert store.launch() is None
    full_wave(store, 0, 1, rng)
    assert store.launch() == (0, 12)
    assert store.launch() is None
    full_wave(store, 0, 0, rng)
    assert store.launch() == (0, 10)
    assert store.launch() == (0, 11)
    assert store.launch() is None
    store.register_write(m.REG_COMPLETION_SELECT, 0)
    assert store.register_read(m.REG_COMPLETION) == 0b011


def test_reused_wave_number_waits_for_new_wave():
    rng = random.Random(4)
    store = m.Store()
    store.command(m.alloc_word(0, 2))
    store.command(m.open_word(0, 0))
    store.command(m.enqueue_word(0, 1, 0b01))
    full_wave(store, 0, 0, rng)
    assert store.launch() == (0, 1)
    store.command(m.retire_word(0, 0))
    store.command(m.enqueue_word(0, 2, 0b01))
    assert store.launch() is None
    store.command(m.open_word(0, 0))
    assert store.launch() is None
    store.write_beat(0, 0, 0, 0, 0xFFFF, [0] * 16)
    assert store.launch() is None
    store.write_beat(0, 0, 1, 0, 0xFFFF, [0] * 16, last=True)
    assert store.launch() == (0, 2)


def test_alloc_clears_completion_and_core_reset_clears_state():
    rng = random.Random(5)
    store = m.Store()
    store.command(m.alloc_word(0, 1))
    store.command(m.open_word(0, 0))
    full_wave(store, 0, 0, rng)
    assert store.completion[0] == 1
    store.command(m.retire_word(0, 0))
    store.command(m.free_word(0))
    # retire already cleared the bits, so set them by hand to see alloc clear them
    store.completion[0] = 0xFF
    store.command(m.alloc_word(0, 8))
    assert store.register_read(m.REG_COMPLETION) == 0
    store.command(m.open_word(0, 0))
    store.reset_core()
    assert store.register_read(m.REG_PAGES) == 0x00FF
    assert store.register_read(m.REG_HANDLES_LO) == 0
    assert store.register_read(m.REG_STATUS) == 0
    assert m.status_fields(store.command(m.open_word(0, 0)))["code"] == m.BAD_HANDLE
