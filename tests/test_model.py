"""Reference model tests"""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import fxdm_model as model  # noqa: E402

ROOT = os.path.join(os.path.dirname(__file__), "..")


def polynomial_remainder(bits):
    """CRC as the remainder of M(x) x^16 divided by the generator, first bit highest."""
    message = 0
    for bit in bits:
        message = (message << 1) | bit
    message <<= 16
    generator = 0x18005
    for power in range(message.bit_length() - 1, 15, -1):
        if message >> power & 1:
            message ^= generator << (power - 16)
    return message


def frame_message(blocks):
    """The 192 bits that the CRC covers, with the CRC field cleared."""
    cleared = blocks[2] & ~(0xFFFF << 50)
    bits = []
    for block in (blocks[0], blocks[1], cleared):
        bits += [(block >> k) & 1 for k in range(2, 66)]
    return bits


# CRC-16

def test_crc_of_zero_frame_is_zero():
    print("checking the CRC of an all-zero frame")
    assert model.crc16([0] * 192) == 0


def test_crc_hand_values():
    # One set bit: the register becomes 0x8005 and then shifts in zeros.
    # 0x8005 -> 0x800F -> 0x801B -> 0x8033 -> 0x8063 -> 0x80C3 -> 0x8183 -> 0x8303
    # -> 0x8603 -> 0x8C03 -> 0x9803 -> 0xB003 -> 0xE003 -> 0x4003 -> 0x8006 -> 0x8009
    # -> 0x8017 after the sixteen zeros of the CRC field, and 0x802B after one more.
    print("checking hand-derived CRC values")
    assert model.crc16([1]) == 0x8005
    assert model.crc16([1, 0]) == 0x800F
    assert model.crc16([0, 0, 1]) == 0x8005
    assert model.crc16([1] + [0] * 16) == 0x8017
    assert model.crc16([1] + [0] * 17) == 0x802B

    # Set b[49] of position 2, the last bit before the CRC field.
    blocks = [0, 0, 1 << 49]
    assert model.frame_crc(blocks) == 0x8017
    blocks = [0, 0, 1 << 48]
    assert model.frame_crc(blocks) == 0x802B


def test_crc_matches_polynomial_division():
    print("comparing the bit-serial CRC with polynomial division")
    generator = random.Random(7)
    for _ in range(200):
        bits = [generator.randrange(2) for _ in range(192)]
        assert model.crc16(bits) == polynomial_remainder(bits)


def test_crc_is_linear():
    generator = random.Random(11)
    for _ in range(50):
        first = [generator.randrange(2) for _ in range(192)]
        second = [generator.randrange(2) for _ in range(192)]
        both = [a ^ b for a, b in zip(first, second)]
        assert model.crc16(both) == model.crc16(first) ^ model.crc16(second)


def test_crc_field_placement():
    print("checking that CRC bit k is placed in b[50 + k]")
    config = model.golden_config()
    for frame in range(40):
        blocks = model.overhead_frame(config, frame)
        crc = polynomial_remainder(frame_message(blocks))
        for k in range(16):
            assert (blocks[2] >> (50 + k)) & 1 == (crc >> k) & 1


# Block keys

def test_mix_round_trip():
    generator = random.Random(3)
    seen = set()
    for _ in range(2000):
        key = generator.getrandbits(64)
        payload = model.mix(key)
        assert model.unmix(payload) == key
        seen.add(payload)
    assert len(seen) == 2000


def test_key_fields():
    key = model.make_key(model.KIND_CALENDAR, 0x5A, 19, 123456)
    assert model.split_key(key) == (model.KIND_CALENDAR, 0x5A, 19, 123456)


# Stream format

def parse_words(words, offset=0):
    bits = []
    for word in words:
        bits += [(word >> k) & 1 for k in range(128)]
    blocks = []
    for start in range(offset, len(bits) - 65, 66):
        value = 0
        for k in range(66):
            value |= bits[start + k] << k
        blocks.append(value)
    return bits, blocks


def field(block, high, low):
    return (block >> low) & ((1 << (high - low + 1)) - 1)


@pytest.mark.parametrize("reps", [1, 2])
def test_stream_obeys_format(reps):
    print("parsing two multiframes of a stream with N = %d" % reps)
    config = model.golden_config()
    config.reps = reps
    config.c_on = 20
    config.c_off = 44
    period = 20 * reps + 1
    total = 2 * model.FRAMES * model.POSITIONS * period
    words = model.stream_words(config, 0, total * 66 // 128)
    _, blocks = parse_words(words)

    overhead = 0
    for index, block in enumerate(blocks):
        header = block & 3
        assert header in (model.HEADER_DATA, model.HEADER_CONTROL)
        if index % period:
            # Calendar block: its key gives instance, slot and round.
            assert header == model.HEADER_DATA
            kind, instance, slot, calendar_round = model.split_key(model.unmix(block >> 2))
            repetition, expected_slot = divmod(index % period - 1, 20)
            assert (kind, instance, slot) == (model.KIND_CALENDAR, config.instance, expected_slot)
            assert calendar_round == (index // period) * reps + repetition
            continue

        frame, position = divmod(overhead, model.POSITIONS)
        number = frame % model.FRAMES
        overhead += 1
        if position == 0:
            frame_blocks = blocks[index:index + 2 * period + 1:period]
            assert header == model.HEADER_CONTROL
            assert field(block, 9, 2) == 0x4B
            assert field(block, 37, 34) == 0x5
            assert field(block, 11, 11) == (1 if number >= 16 else 0)
            assert field(block, 33, 14) == config.group
            assert field(block, 13, 12) == 0
            assert field(block, 65, 38) == 0
            assert frame_blocks[0] == block
            copies = [field(frame_blocks[0], 10, 10), field(frame_blocks[1], 10, 10),
                      field(frame_blocks[2], 34, 34)]
            assert copies == [config.c_value(frame)] * 3
            crc = field(frame_blocks[2], 65, 50)
            assert crc == polynomial_remainder(frame_message(frame_blocks))
        elif position == 1:
            assert header == model.HEADER_DATA
            assert field(block, 9, 2) == config.instance
            assert field(block, 65, 11) == 0
        elif position == 2:
            assert header == model.HEADER_DATA
            entry_a = field(block, 17, 2)
            entry_b = field(block, 33, 18)
            if number < 20:
                assert (entry_a, entry_b) == (config.calendar_a[number], config.calendar_b[number])
            else:
                assert (entry_a, entry_b) == (0, 0)
            assert field(block, 49, 35) == 0
        else:
            assert header == model.HEADER_DATA
            kind, instance, slot, _ = model.split_key(model.unmix(block >> 2))
            assert (kind, instance, slot) == (model.KIND_MANAGEMENT, config.instance, position)
    assert overhead == 2 * model.FRAMES * model.POSITIONS


def test_no_false_block_lock():
    print("checking that every wrong bit offset meets an invalid header within 64 blocks")
    config = model.golden_config()
    words = model.stream_words(config, 4000, 2200)
    bits, _ = parse_words(words)
    for offset in range(1, 66):
        run = 0
        longest = 0
        for start in range(offset, len(bits) - 65, 66):
            header = bits[start] | (bits[start + 1] << 1)
            run = run + 1 if header in (1, 2) else 0
            longest = max(longest, run)
        assert longest < 40, "offset %d has %d valid headers in a row" % (offset, longest)


def test_serializer_bit_order():
    blocks = [(1 << 65) | 1, 2]
    words = list(model.serialize(blocks + [0, 0]))
    assert words[0] & 1 == 1
    assert (words[0] >> 65) & 1 == 1
    assert (words[0] >> 66) & 3 == 2


# Group calendar and clients

def test_group_calendar_interleave():
    group = [0x1000 + slot for slot in range(40)]
    lower, higher = model.instance_calendars(group)
    assert model.group_calendar(lower, higher, 2, 7) == group
    assert model.group_calendar(higher, lower, 7, 2) == group


def test_client_map_rules():
    numbers = [0x0011, 0x0022, 0x0011, 0, 0, 0, 0, 0xFFFF]
    calendar = [0x0011, 0x0022, 0x0000, 0xFFFF, 0x0033] + [0x0022] * 35
    clients = model.client_map(calendar, numbers)
    assert clients[:5] == [0, 1, None, None, None]
    assert clients[5:] == [1] * 35


def test_sequences_one_client_all_slots():
    config = model.golden_config()
    calendar = [0x0042] * 40
    sequences = model.client_sequences([calendar, calendar], [0x0042] + [0] * 7, config, 10, 3)
    assert sequences[0] == list(range(400, 520))
    assert all(not sequences[client] for client in range(1, 8))


def test_sequences_fourteen_slot_client():
    calendar = [0x0007 if slot % 3 else 0x0008 for slot in range(40)]
    numbers = [0x0007, 0x0008, 0, 0, 0, 0, 0, 0]
    config = model.golden_config()
    config.c_on = 1 << 30
    sequences = model.client_sequences([calendar, calendar], numbers, config, 0, 2)
    assert len(sequences[1]) == 2 * 14
    assert sequences[1] == sorted(sequences[1])
    assert sequences[1][:3] == [0, 3, 6]


def test_calendar_switch_at_multiframe():
    print("checking that the C of frame 31 selects the next multiframe's calendar")
    config = model.golden_config()
    config.c_on = 32 + 24
    config.c_off = 1 << 30
    calendar_a = [0x0001] * 40
    calendar_b = [0x0002] * 40
    numbers = [0x0001, 0x0002, 0, 0, 0, 0, 0, 0]
    per_multiframe = model.rounds_per_multiframe(1)
    sequences = model.client_sequences([calendar_a, calendar_b], numbers, config, 0, 3 * per_multiframe)
    assert len(sequences[0]) == 2 * per_multiframe * 40
    assert sequences[1][0] == 2 * per_multiframe * 40


def test_block_position():
    config = model.golden_config()
    block = model.stream_block(config, 5 * config.period + 3)
    assert model.block_position(block, config.instance) == 5 * 40 + 2 * 2
    assert model.block_position(block, 0) == 5 * 40 + 2 * 2 + 1


def test_golden_file_is_current():
    print("comparing tests/cases/stream_golden.hex with the model")
    path = os.path.join(ROOT, "tests", "cases", "stream_golden.hex")
    with open(path) as golden:
        lines = [line.strip() for line in golden if line.strip() and not line.startswith("//")]
    expected = ["%01x%07x%032x" % entry for entry in model.golden_entries(model.golden_config())]
    assert lines == expected


# High-water marks

def registered_marks(steps, clients=1):
    """Marks as the client buffer's registers keep them.

    Each step is (counts, clear) for one core edge, with counts taken at even
    edges and clear the level of the quarter-rate clear in the core cycle
    before the edge. At each even edge a mark takes the larger of itself, or 0
    in a clear, and the count held until that edge. Returns the mark held
    after each edge.
    """
    marks = [0] * clients
    held = [0] * clients
    history = []
    for edge, (counts, clear) in enumerate(steps):
        if edge % 2 == 0:
            marks = [max(0 if clear else mark, count) for mark, count in zip(marks, held)]
            held = list(counts)
        history.append(list(marks))
    return history


def test_high_water_address():
    assert model.high_water_address(0) == 0x00A0
    assert model.high_water_address(7) == 0x00BC


def test_high_water_reset_value():
    marks = model.HighWater()
    for client in range(model.CLIENTS):
        assert marks.read(4, client) == 0


def test_high_water_read_lags_one_quarter_cycle():
    print("checking which counts a read includes")
    marks = model.HighWater(clients=1)
    for edge, count in ((2, 10), (4, 20), (6, 30), (8, 40)):
        marks.take(edge, [count])
    assert marks.read(8, 0) == 20
    assert marks.read(12, 0) == 40


def test_high_water_clear_with_new_largest_count():
    print("checking a clear that meets a new largest count")
    marks = model.HighWater(clients=2)
    counts = {2: [50, 5], 4: [60, 6], 6: [70, 7], 8: [100, 8], 10: [90, 30], 12: [80, 9], 14: [80, 9]}
    for edge in range(2, 9, 2):
        marks.take(edge, counts[edge])
    marks.clear(8)
    for edge in range(10, 15, 2):
        marks.take(edge, counts[edge])

    # The largest count of client 0 at the access edge is forgotten, and the
    # new largest count of client 1 in the middle of the clear's cycle is kept
    assert marks.read(16, 0) == 90
    assert marks.read(16, 1) == 30


def test_high_water_held_at_limit():
    marks = model.HighWater(clients=1)
    for edge in range(2, 41, 2):
        marks.take(edge, [model.QUEUE_BLOCKS])
    assert marks.read(40, 0) == model.QUEUE_BLOCKS
    marks.clear(40)
    for edge in range(42, 49, 2):
        marks.take(edge, [model.QUEUE_BLOCKS])
    assert marks.read(48, 0) == model.QUEUE_BLOCKS
    with pytest.raises(ValueError):
        marks.take(50, [model.QUEUE_BLOCKS + 1])


def test_high_water_core_reset():
    marks = model.HighWater(clients=1)
    for edge in range(2, 21, 2):
        marks.take(edge, [edge])
    assert marks.read(20, 0) == 16
    marks.reset(40)
    assert marks.read(44, 0) == 0
    marks.take(42, [3])
    marks.take(44, [1])
    assert marks.read(48, 0) == 3


def test_high_water_matches_registers():
    print("comparing the register view with the marks' registers over random counts and clears")
    generator = random.Random(16)
    clients = 3
    edges = 4000
    counts = [0] * clients
    steps = []
    clear_edges = []
    next_clear = 40
    for edge in range(edges):
        if edge > 0 and edge % 2 == 0:
            counts = [min(model.QUEUE_BLOCKS, max(0, count + generator.randint(-8, 8))) for count in counts]
        if edge % 4 == 0 and edge >= next_clear:
            clear_edges.append(edge)
            next_clear = edge + generator.randrange(8, 120, 4)
        clear = bool(clear_edges) and clear_edges[-1] < edge <= clear_edges[-1] + 4
        steps.append((list(counts), clear))
    history = registered_marks(steps, clients)

    marks = model.HighWater(clients=clients)
    compared = 0
    for edge in range(edges):
        if edge > 0 and edge % 2 == 0:
            marks.take(edge, steps[edge][0])
        # Compare a read at each quarter-rate edge with what the registers held
        # before it, once the handshake could have brought a read after a clear
        recent = [clear for clear in clear_edges if clear < edge]
        if edge % 4 == 0 and edge >= 8 and (not recent or edge >= recent[-1] + 8):
            for client in range(clients):
                assert marks.read(edge, client) == history[edge - 1][client]
            compared += 1
        if edge in clear_edges:
            marks.clear(edge)
    print("compared %d reads" % compared)
    assert compared > 500
