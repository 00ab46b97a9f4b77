#!/usr/bin/env python3
import argparse
import random
import sys
from typing import NamedTuple

# FORMATS

SEQUENCE_BITS = 16
LINE_BITS = 44
EXTENSION_BITS = 36
EPOCH_COUNT = 8
STREAM_COUNT = 2048
ENTRIES_PER_BANK = 128
LANE_COUNT = 4

SEQUENCE_MASK = (1 << SEQUENCE_BITS) - 1
LINE_MASK = (1 << LINE_BITS) - 1
LANE_MASK = (1 << 64) - 1

KIND_EMPTY = 0b00
KIND_SHORT = 0b01
KIND_FULL = 0b10
KIND_INVALID = 0b11

SEQUENCE_DELTA_MAX = 16
LINE_DELTA_MIN = -2048
LINE_DELTA_MAX = 2047


class Header(NamedTuple):
    command: int
    sequence: int
    line: int
    extension: int = 0

    @classmethod
    def from_bits(cls, bits):
        return cls(command=(bits >> 96) & 0xFFFFFFFF,
                   sequence=(bits >> 80) & SEQUENCE_MASK,
                   line=(bits >> 36) & LINE_MASK,
                   extension=bits & ((1 << EXTENSION_BITS) - 1))

    def to_bits(self):
        return ((self.command << 96) | (self.sequence << 80)
                | (self.line << 36) | self.extension)


class Context(NamedTuple):
    valid: int = 0
    epoch: int = 0
    base_sequence: int = 0
    base_line: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(valid=(word >> 63) & 1,
                   epoch=(word >> 60) & 0x7,
                   base_sequence=(word >> 44) & SEQUENCE_MASK,
                   base_line=word & LINE_MASK)

    def to_word(self):
        return ((self.valid << 63) | (self.epoch << 60)
                | (self.base_sequence << 44) | self.base_line)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lane_kind(lane):
    return (lane >> 62) & 0b11


def lane_stream(lane):
    return (lane >> 51) & 0x7FF


def lane_epoch(lane):
    return (lane >> 48) & 0x7


def short_lane(stream, epoch, sequence_delta, line_delta, command):
    return ((KIND_SHORT << 62) | (stream << 51) | (epoch << 48)
            | ((sequence_delta - 1) << 44) | ((line_delta & 0xFFF) << 32)
            | command)


def descriptor_lane(stream, epoch):
    return (KIND_FULL << 62) | (stream << 51) | (epoch << 48)


def full_lanes(stream, epoch, header):
    bits = header.to_bits()
    return [descriptor_lane(stream, epoch), bits & LANE_MASK, bits >> 64]


def has_context(stream, context_banks):
    return stream < ENTRIES_PER_BANK * context_banks


class Encoded(NamedTuple):
    stream: int
    kind: str                     # 'S' or 'F'
    lanes: list


# COMPRESSOR

class Compressor:
    def __init__(self, context_banks=8):
        self.context_banks = context_banks
        self.reset()

    def reset(self):
        count = ENTRIES_PER_BANK * self.context_banks
        self.contexts = [Context() for _ in range(count)]
        self.refresh = [True] * count

    def invalidate(self, stream):
        if has_context(stream, self.context_banks):
            self.refresh[stream] = True

    def invalidate_all(self):
        self.refresh = [True] * len(self.refresh)

    def resync(self):
        self.invalidate_all()

    def encode(self, stream, header):
        if not has_context(stream, self.context_banks):
            return Encoded(stream, 'F', full_lanes(stream, 0, header))

        context = self.contexts[stream]
        refresh = self.refresh[stream]
        self.refresh[stream] = False

        sequence_delta = (header.sequence - context.base_sequence) & SEQUENCE_MASK
        line_delta = signed(header.line - context.base_line, LINE_BITS)
        short = (context.valid == 1
                 and not refresh
                 and 1 <= sequence_delta <= SEQUENCE_DELTA_MAX
                 and LINE_DELTA_MIN <= line_delta <= LINE_DELTA_MAX
                 and header.extension == 0)

        if short:
            self.contexts[stream] = Context(1, context.epoch, header.sequence, header.line)
            lane = short_lane(stream, context.epoch, sequence_delta, line_delta, header.command)
            return Encoded(stream, 'S', [lane])

        epoch = (context.epoch + 1) % EPOCH_COUNT
        self.contexts[stream] = Context(1, epoch, header.sequence, header.line)
        return Encoded(stream, 'F', full_lanes(stream, epoch, header))


# PACKER

class Flit(NamedTuple):
    cycle: int                    # cycle of the last header, the flit is presented after it
    lanes: list
    headers: int

    def to_bits(self):
        bits = 0
        for index, lane in enumerate(self.lanes):
            bits |= lane << (64 * index)
        return bits


def fits(used, encoded):
    if encoded.kind == 'S':
        return used < LANE_COUNT
    return used <= 1


class Packer:
    """Closes a flit at four lanes, before a header that does not fit, or before an idle cycle."""

    def __init__(self):
        self.lanes = []
        self.headers = 0

    def step(self, cycle, encoded, following):
        if encoded is None:
            return None
        if not fits(len(self.lanes), encoded):
            raise ValueError(f"header in cycle {cycle} does not fit an open flit")
        self.lanes = self.lanes + encoded.lanes
        self.headers += 1

        if (len(self.lanes) == LANE_COUNT or following is None
                or not fits(len(self.lanes), following)):
            padded = self.lanes + [0] * (LANE_COUNT - len(self.lanes))
            flit = Flit(cycle, padded, self.headers)
            self.lanes = []
            self.headers = 0
            return flit
        return None

    def pack(self, schedule):
        """Form flits from a per-cycle schedule of encoded headers (None for an idle cycle)."""
        flits = []
        for cycle, encoded in enumerate(schedule):
            following = schedule[cycle + 1] if cycle + 1 < len(schedule) else None
            flit = self.step(cycle, encoded, following)
            if flit is not None:
                flits.append(flit)
        return flits


# DECOMPRESSOR

class UndoEntry(NamedTuple):
    tag: int
    stream: int
    prior: Context


def unpack(lanes):
    """Split a flit's lanes into ('S', lane) and ('F', descriptor, header) items."""
    items = []
    index = 0
    while index < LANE_COUNT:
        lane = lanes[index]
        kind = lane_kind(lane)
        if kind == KIND_SHORT:
            items.append(('S', lane))
            index += 1
        elif kind == KIND_FULL and index <= 1:
            bits = lanes[index + 1] | (lanes[index + 2] << 64)
            items.append(('F', lane, Header.from_bits(bits)))
            index += 3
        else:
            break
    return items


def flit_lanes(bits):
    return [(bits >> (64 * index)) & LANE_MASK for index in range(LANE_COUNT)]


class Decompressor:
    def __init__(self, context_banks=8):
        self.context_banks = context_banks
        self.reset()

    def reset(self):
        self.contexts = [Context() for _ in range(ENTRIES_PER_BANK * self.context_banks)]
        self.undo = []
        self.verified = set()
        self.dropped = 0
        self.restored = 0

    def write(self, stream, context, tag):
        if tag is not None:
            self.undo.append(UndoEntry(tag, stream, self.contexts[stream]))
        self.contexts[stream] = context

    def rebuild(self, item, tag=None):
        """Return (stream, header) for a rebuilt header, or None for a dropped one."""
        if item[0] == 'F':
            _, descriptor, header = item
            stream = lane_stream(descriptor)
            if has_context(stream, self.context_banks):
                context = Context(1, lane_epoch(descriptor), header.sequence, header.line)
                self.write(stream, context, tag)
            return stream, header

        lane = item[1]
        stream = lane_stream(lane)
        epoch = lane_epoch(lane)
        if not has_context(stream, self.context_banks):
            self.dropped += 1
            return None
        context = self.contexts[stream]
        if context.valid != 1 or context.epoch != epoch:
            self.dropped += 1
            return None

        sequence_delta = ((lane >> 44) & 0xF) + 1
        line_delta = signed(lane >> 32, 12)
        header = Header(command=lane & 0xFFFFFFFF,
                        sequence=(context.base_sequence + sequence_delta) & SEQUENCE_MASK,
                        line=(context.base_line + line_delta) & LINE_MASK)
        self.write(stream, Context(1, epoch, header.sequence, header.line), tag)
        return stream, header

    def receive(self, lanes, tag=None):
        rebuilt = []
        for item in unpack(lanes):
            result = self.rebuild(item, tag)
            if result is not None:
                rebuilt.append(result)
        return rebuilt

    def good_verdict(self, tag):
        self.verified.add(tag)
        while self.undo and self.undo[0].tag in self.verified:
            self.undo.pop(0)

    def bad_verdict(self):
        """Restore every unverified undo entry, newest first."""
        while self.undo and self.undo[-1].tag not in self.verified:
            entry = self.undo.pop()
            self.contexts[entry.stream] = entry.prior
            self.restored += 1


# VECTORS

def random_header(rng, extension=0):
    return Header(rng.getrandbits(32), rng.getrandbits(SEQUENCE_BITS),
                  rng.getrandbits(LINE_BITS), extension)


class VectorSource:
    """Draws headers against the compressor's own contexts so that every rule is reached."""

    def __init__(self, seed, compressor):
        self.rng = random.Random(seed)
        self.compressor = compressor
        self.pool = [0, 1, 2, 5, 127, 128, 500, 1023, 1024, 1500, 2047]

    def near(self, stream, sequence_delta, line_delta, extension=0):
        context = self.compressor.contexts[stream] if has_context(
            stream, self.compressor.context_banks) else Context()
        return Header(self.rng.getrandbits(32),
                      (context.base_sequence + sequence_delta) & SEQUENCE_MASK,
                      (context.base_line + line_delta) & LINE_MASK,
                      extension)

    def directed(self):
        rng = self.rng
        cases = []

        # first headers, bank edges and streams without a context
        for stream in (0, 127, 128, 1023, 1024, 2047):
            cases.append((stream, random_header(rng)))

        # deltas at the edges of their ranges
        for sequence_delta, line_delta in ((1, 0), (16, 0), (1, -2048), (1, 2047),
                                           (16, -2048), (16, 2047), (7, -1)):
            cases.append((0, ('near', sequence_delta, line_delta, 0)))

        # deltas just out of range
        for sequence_delta, line_delta in ((0, 0), (17, 0), (1, -2049), (1, 2048),
                                           (0xFFFF, 0), (1, 1 << 30)):
            cases.append((127, ('near', 1, 0, 0)))
            cases.append((127, ('near', sequence_delta, line_delta, 0)))

        # nonzero extension, then a short header
        for extension in (1, 1 << 35, 0xABCDE1234):
            cases.append((128, ('near', 1, 1, extension)))
            cases.append((128, ('near', 1, 1, 0)))

        # short headers on the last stream with a context
        for _ in range(4):
            cases.append((1023, ('near', rng.randint(1, 16), rng.randint(-2048, 2047), 0)))

        # no context: deltas that would fit still go full
        for _ in range(3):
            cases.append((1024, ('near', 1, 1, 0)))
            cases.append((2047, ('near', 1, 1, 0)))

        # epoch wrap: ten full headers, then short ones
        for _ in range(10):
            cases.append((5, ('near', 1, 0, 1)))
        cases.append((5, ('near', 3, -3, 0)))
        cases.append((5, ('near', 1, 1, 0)))

        # sequence wrap and line address wrap
        cases.append((2, Header(rng.getrandbits(32), 0xFFF8, LINE_MASK - 4)))
        for _ in range(4):
            cases.append((2, ('near', 4, 3, 0)))
        cases.append((2, ('near', 16, -2048, 0)))

        # back-to-back on one stream, then interleaved
        for _ in range(6):
            cases.append((500, ('near', 1, 64, 0)))
        for _ in range(4):
            cases.append((500, ('near', 2, -64, 0)))
            cases.append((1, ('near', 2, 8, 0)))
        return cases

    def resolve(self, stream, case):
        if isinstance(case, Header):
            return case
        _, sequence_delta, line_delta, extension = case
        return self.near(stream, sequence_delta, line_delta, extension)

    def random_case(self, previous_stream):
        rng = self.rng
        if previous_stream is not None and rng.random() < 0.35:
            stream = previous_stream
        elif rng.random() < 0.9:
            stream = rng.choice(self.pool)
        else:
            stream = rng.randrange(STREAM_COUNT)

        choice = rng.random()
        if choice < 0.50:
            return stream, self.near(stream, rng.randint(1, 16), rng.randint(-2048, 2047))
        if choice < 0.65:
            return stream, self.near(stream, rng.choice((1, 16)), rng.choice((-2048, 2047)))
        if choice < 0.73:
            return stream, self.near(stream, rng.choice((0, 17, rng.randint(18, 0xFFFF))),
                                     rng.randint(-2048, 2047))
        if choice < 0.81:
            return stream, self.near(stream, rng.randint(1, 16),
                                     rng.choice((-2049, 2048, rng.randint(2049, 1 << 43))))
        if choice < 0.88:
            return stream, self.near(stream, 1, 1, rng.randint(1, (1 << EXTENSION_BITS) - 1))
        return stream, random_header(rng)

    def headers(self, count):
        produced = 0
        previous = None
        for stream, case in self.directed():
            if produced == count:
                return
            yield stream, self.resolve(stream, case)
            produced += 1
            previous = stream
        while produced < count:
            stream, header = self.random_case(previous)
            yield stream, header
            produced += 1
            previous = stream


def generate_vectors(seed, count, context_banks=8):
    compressor = Compressor(context_banks)
    source = VectorSource(seed, compressor)
    vectors = []
    for stream, header in source.headers(count):
        encoded = compressor.encode(stream, header)
        vectors.append((stream, header.to_bits(), encoded.kind, encoded.lanes[0]))
    return vectors


def format_vector(stream, header, kind, lane):
    return f"{stream:03x} {header:032x} {kind} {lane:016x}"


def parse_vector(line):
    stream, header, kind, lane = line.split()
    if len(stream) != 3 or len(header) != 32 or kind not in ('S', 'F') or len(lane) != 16:
        raise ValueError(f"malformed vector line: {line!r}")
    return int(stream, 16), int(header, 16), kind, int(lane, 16)


def read_vectors(path):
    with open(path) as handle:
        return [parse_vector(line) for line in handle
                if line.strip() and not line.startswith('#')]


def write_vectors(path, seed, count, vectors):
    command = f"python3 model/hce_model.py vectors --seed {seed} --count {count} --out {path}"
    with open(path, 'w') as handle:
        handle.write("# generated by model/hce_model.py\n")
        handle.write(f"# command: {command}\n")
        handle.write("# one header a cycle from reset, CONTEXT_BANKS 8, refresh bitmap all set\n")
        handle.write("# STREAM HEADER[127:0] KIND LANE (short lane, or the full header's descriptor)\n")
        for vector in vectors:
            handle.write(format_vector(*vector) + "\n")


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(prog="hce_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write a compressor vector file")
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--count", type=int, default=600)
    vectors.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    if arguments.command == "vectors":
        result = generate_vectors(arguments.seed, arguments.count)
        write_vectors(arguments.out, arguments.seed, arguments.count, result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
