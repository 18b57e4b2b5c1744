"""Khunjerab-FXDM reference model"""

import argparse
import sys
from dataclasses import dataclass, field

INSTANCE_SLOTS = 20
GROUP_SLOTS = 40
POSITIONS = 8
FRAMES = 32
OMF_FRAMES = 16
CALENDAR_FRAMES = 20

OVERHEAD_TYPE = 0x4B
O_CODE = 0x5
CRC_POLY = 0x8005

HEADER_DATA = 0b01
HEADER_CONTROL = 0b10

UNUSED = 0x0000
UNAVAILABLE = 0xFFFF

KIND_CALENDAR = 0xA
KIND_MANAGEMENT = 0x5

WORD_BITS = 128
BLOCK_BITS = 66

MASK32 = 0xFFFFFFFF
MIX_KEYS = (0x243F6A88, 0x85A308D3, 0x13198A2E, 0x03707344)


# CRC-16 of the overhead frame

def crc16(bits):
    """Run the bit-serial CRC-16 (x^16 + x^15 + x^2 + 1) over bits in time order."""
    register = 0
    for bit in bits:
        feedback = bit ^ (register >> 15)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= CRC_POLY
    return register


def block_bits(block, low=2, high=65):
    return [(block >> k) & 1 for k in range(low, high + 1)]


def frame_crc(blocks):
    """CRC over b[65:2] of positions 0, 1 and 2, with the CRC field taken as zero."""
    position2 = blocks[2] & ~(0xFFFF << 50)
    bits = block_bits(blocks[0]) + block_bits(blocks[1]) + block_bits(position2)
    return crc16(bits)


def insert_crc(blocks):
    crc = frame_crc(blocks)
    return [blocks[0], blocks[1], (blocks[2] & ~(0xFFFF << 50)) | (crc << 50)]


# Payload of calendar and management channel blocks

def _round_function(value, index):
    value = (value ^ MIX_KEYS[index]) & MASK32
    value = (value * 0x9E3779B1) & MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    return value


def mix(key):
    """Spread a 64-bit block key over the payload, so that no bit pattern repeats."""
    left = key >> 32
    right = key & MASK32
    for index in range(4):
        left, right = right, left ^ _round_function(right, index)
    return (left << 32) | right


def unmix(payload):
    left = payload >> 32
    right = payload & MASK32
    for index in reversed(range(4)):
        left, right = right ^ _round_function(left, index), left
    return (left << 32) | right


def make_key(kind, instance, slot, count):
    return (kind << 60) | (instance << 52) | (slot << 44) | count


def split_key(key):
    return (key >> 60, (key >> 52) & 0xFF, (key >> 44) & 0xFF, key & ((1 << 44) - 1))


def data_block(key):
    return (mix(key) << 2) | HEADER_DATA


# Instance stream

@dataclass
class StreamConfig:
    instance: int
    group: int
    reps: int = 1
    calendar_a: list = field(default_factory=lambda: [UNUSED] * INSTANCE_SLOTS)
    calendar_b: list = field(default_factory=lambda: [UNUSED] * INSTANCE_SLOTS)
    c_on: int = 1 << 30
    c_off: int = 1 << 30

    @property
    def period(self):
        return INSTANCE_SLOTS * max(self.reps, 1) + 1

    def c_value(self, frame):
        """C carried in a frame, counted from frame 0 of multiframe 0."""
        return 1 if self.c_on <= frame < self.c_off else 0


def overhead_frame(config, frame):
    """Positions 0, 1 and 2 of a frame, counted from frame 0 of multiframe 0."""
    number = frame % FRAMES
    c_bit = config.c_value(frame)
    omf = 1 if number >= OMF_FRAMES else 0
    position0 = (HEADER_CONTROL | (OVERHEAD_TYPE << 2) | (c_bit << 10) | (omf << 11)
                 | ((config.group & 0xFFFFF) << 14) | (O_CODE << 34))
    position1 = HEADER_DATA | ((config.instance & 0xFF) << 2) | (c_bit << 10)
    entry_a = config.calendar_a[number] if number < CALENDAR_FRAMES else 0
    entry_b = config.calendar_b[number] if number < CALENDAR_FRAMES else 0
    position2 = HEADER_DATA | (entry_a << 2) | (entry_b << 18) | (c_bit << 34)
    return insert_crc([position0, position1, position2])


def stream_block(config, index):
    """Block at a stream index, where index 0 is position 0 of frame 0 of multiframe 0."""
    overhead_count, offset = divmod(index, config.period)
    if offset == 0:
        frame, position = divmod(overhead_count, POSITIONS)
        if position < 3:
            return overhead_frame(config, frame)[position]
        return data_block(make_key(KIND_MANAGEMENT, config.instance, position, overhead_count))
    repetition, slot = divmod(offset - 1, INSTANCE_SLOTS)
    calendar_round = overhead_count * max(config.reps, 1) + repetition
    return data_block(make_key(KIND_CALENDAR, config.instance, slot, calendar_round))


def serialize(blocks):
    """Pack 66b blocks into 128-bit words, b[0] of the first block in bit 0."""
    buffer = 0
    fill = 0
    for block in blocks:
        buffer |= block << fill
        fill += BLOCK_BITS
        while fill >= WORD_BITS:
            yield buffer & ((1 << WORD_BITS) - 1)
            buffer >>= WORD_BITS
            fill -= WORD_BITS


def stream_words(config, start, count):
    def blocks():
        index = start
        while True:
            yield stream_block(config, index)
            index += 1
    words = []
    for word in serialize(blocks()):
        words.append(word)
        if len(words) == count:
            return words
    return words


# Group calendar and clients

def instance_calendars(group_calendar):
    """Split a 40-slot group calendar into the entries of the lower and the higher instance."""
    lower = [group_calendar[2 * k] for k in range(INSTANCE_SLOTS)]
    higher = [group_calendar[2 * k + 1] for k in range(INSTANCE_SLOTS)]
    return lower, higher


def group_calendar(calendar0, calendar1, instance0, instance1):
    """Interleave two instance calendars, the lower instance number in the even slots."""
    lower, higher = (calendar0, calendar1) if instance0 < instance1 else (calendar1, calendar0)
    slots = []
    for k in range(INSTANCE_SLOTS):
        slots += [lower[k], higher[k]]
    return slots


def slot_client(number, client_numbers):
    """Client index of a slot's client number, or None when the slot is deleted."""
    if number in (UNUSED, UNAVAILABLE):
        return None
    for index, client_number in enumerate(client_numbers):
        if client_number == number:
            return index
    return None


def client_map(calendar, client_numbers):
    return [slot_client(number, client_numbers) for number in calendar]


def selected_calendar(lower_config, multiframe):
    """Calendar in use for a multiframe: the C of the lower instance's frame before it."""
    return lower_config.c_value(multiframe * FRAMES - 1)


def rounds_per_multiframe(reps):
    return FRAMES * POSITIONS * max(reps, 1)


def client_sequences(calendars, client_numbers, lower_config, first_round, rounds):
    """Expected block keys (round * 40 + group slot) of each client, in calendar order."""
    maps = [client_map(calendar, client_numbers) for calendar in calendars]
    sequences = {client: [] for client in range(len(client_numbers))}
    per_multiframe = rounds_per_multiframe(lower_config.reps)
    for calendar_round in range(first_round, first_round + rounds):
        selected = selected_calendar(lower_config, calendar_round // per_multiframe)
        for slot, client in enumerate(maps[selected]):
            if client is not None:
                sequences[client].append(calendar_round * GROUP_SLOTS + slot)
    return sequences


def block_position(block, lower_instance):
    """Key of a delivered calendar block (round * 40 + group slot)."""
    kind, instance, slot, calendar_round = split_key(unmix(block >> 2))
    if block & 3 != HEADER_DATA or kind != KIND_CALENDAR or slot >= INSTANCE_SLOTS:
        return None
    return calendar_round * GROUP_SLOTS + 2 * slot + (0 if instance == lower_instance else 1)


# Client buffer high-water marks

CLIENTS = 8
QUEUE_BLOCKS = 256
HIGH_WATER_ADDRESS = 0x00A0
QUARTER_EDGES = 4


def high_water_address(client):
    return HIGH_WATER_ADDRESS + 4 * client


class HighWater:
    """HIGH_WATER[c] as the register port returns it.

    Edges are core edges, numbered so that a quarter-rate edge is a multiple
    of four. A client's count is taken at every half-rate edge (even numbers).
    A read or a clear happens at its access edge, a quarter-rate edge.
    """

    def __init__(self, clients=CLIENTS):
        self.clients = clients
        self.reset(0)

    def reset(self, edge):
        """A core reset that ends at an edge: every mark and count restarts from 0."""
        self.clear_edge = edge
        self.taken = [(edge, [0] * self.clients)]

    def take(self, edge, counts):
        """Counts of every client taken at a half-rate edge."""
        if edge % 2:
            raise ValueError("counts are taken at half-rate edges, not at edge %d" % edge)
        if any(count < 0 or count > QUEUE_BLOCKS for count in counts):
            raise ValueError("a client holds 0 to %d blocks" % QUEUE_BLOCKS)
        if self.taken and edge <= self.taken[-1][0]:
            raise ValueError("counts must be taken in edge order")
        self.taken.append((edge, list(counts)))

    def clear(self, edge):
        """CONTROL.CLEAR at its access edge: the counts up to that edge are forgotten."""
        self._check_access(edge)
        self.clear_edge = edge
        self.taken = [(taken_edge, counts) for taken_edge, counts in self.taken if taken_edge > edge]

    def read(self, edge, client):
        """Value of a read at its access edge, or None where no count falls in its window."""
        self._check_access(edge)
        window = [counts[client] for taken_edge, counts in self.taken
                  if self.clear_edge < taken_edge <= edge - QUARTER_EDGES or taken_edge == self.clear_edge]
        if not window:
            return None
        return max(window)

    @staticmethod
    def _check_access(edge):
        if edge % QUARTER_EDGES:
            raise ValueError("an access edge is a quarter-rate edge, not edge %d" % edge)


# Golden data for the testbench

def golden_config():
    """Stream that the testbench checks its own generator against."""
    calendar_a = [0x0100 + slot for slot in range(INSTANCE_SLOTS)]
    calendar_b = [(UNUSED, UNAVAILABLE, 0x0200 + slot, 0x0300 + slot)[slot % 4]
                  for slot in range(INSTANCE_SLOTS)]
    return StreamConfig(instance=0x05, group=0x5A5A5, reps=1,
                        calendar_a=calendar_a, calendar_b=calendar_b, c_on=20, c_off=40)


def golden_entries(config):
    """(kind, index, value): kind 1 is a block at a stream index, kind 2 a word from index 0."""
    indices = set(range(config.period + 1))
    indices |= {position * config.period for position in range(POSITIONS)}
    for frame in range(36):
        for position in range(3):
            indices.add((frame * POSITIONS + position) * config.period)
    entries = [(1, index, stream_block(config, index)) for index in sorted(indices)]
    entries += [(2, number, word) for number, word in enumerate(stream_words(config, 0, 16))]
    return entries


def write_golden(path):
    config = golden_config()
    with open(path, "w") as output:
        output.write("// Generated by: python3 model/fxdm_model.py golden %s\n" % path)
        output.write("// {kind[3:0], index[27:0], value[127:0]}\n")
        for kind, index, value in golden_entries(config):
            output.write("%01x%07x%032x\n" % (kind, index, value))


def main(arguments):
    parser = argparse.ArgumentParser(description="Khunjerab-FXDM reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    golden = commands.add_parser("golden", help="write the testbench's golden stream data")
    golden.add_argument("path")
    options = parser.parse_args(arguments)
    if options.command == "golden":
        write_golden(options.path)
        print("wrote %s" % options.path)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
