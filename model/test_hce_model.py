import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import hce_model as hce  # noqa: E402

VECTOR_FILE = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases" / "model_vectors.txt"


# CHECKERS

def check_vectors(vectors, context_banks=8):
    compressor = hce.Compressor(context_banks)
    errors = []
    for index, (stream, bits, kind, lane) in enumerate(vectors):
        encoded = compressor.encode(stream, hce.Header.from_bits(bits))
        if encoded.kind != kind or encoded.lanes[0] != lane:
            errors.append(f"vector {index}: expected {kind} {lane:016x}, "
                          f"model gives {encoded.kind} {encoded.lanes[0]:016x}")
    return errors


def encode_all(vectors, context_banks=8):
    compressor = hce.Compressor(context_banks)
    schedule = []
    after = []
    for stream, bits, _, _ in vectors:
        encoded = compressor.encode(stream, hce.Header.from_bits(bits))
        schedule.append(encoded)
        if hce.has_context(stream, context_banks):
            after.append(compressor.contexts[stream])
        else:
            after.append(None)
    return schedule, after


def check_round_trip(vectors, corrupt=None, context_banks=8):
    schedule, after = encode_all(vectors, context_banks)
    flits = hce.Packer().pack(schedule)
    decompressor = hce.Decompressor(context_banks)
    errors = []
    position = 0
    for number, flit in enumerate(flits):
        bits = flit.to_bits()
        if corrupt is not None:
            bits = corrupt(number, bits)
        for item in hce.unpack(hce.flit_lanes(bits)):
            result = decompressor.rebuild(item)
            if position >= len(vectors):
                errors.append(f"flit {number}: more headers than were sent")
                break
            stream, original, _, _ = vectors[position]
            if result is None:
                errors.append(f"header {position}: dropped")
            elif result != (stream, hce.Header.from_bits(original)):
                errors.append(f"header {position}: rebuilt {result} differs from the original")
            elif after[position] is not None and decompressor.contexts[stream] != after[position]:
                errors.append(f"header {position}: contexts disagree on stream {stream}")
            position += 1
    if position != len(vectors):
        errors.append(f"{position} headers rebuilt out of {len(vectors)}")
    return errors


def check_drop(decompressor, lane, expect_drop):
    stream = hce.lane_stream(lane)
    before = list(decompressor.contexts)
    dropped = decompressor.dropped
    result = decompressor.rebuild(('S', lane))
    errors = []
    if expect_drop:
        if result is not None:
            errors.append("short header was rebuilt, expected a drop")
        if decompressor.dropped != dropped + 1:
            errors.append("drop was not counted")
        if decompressor.contexts != before:
            errors.append(f"dropped header changed the context of stream {stream}")
    elif result is None:
        errors.append("short header was dropped, expected a rebuild")
    return errors


def check_epochs(compressor, stream, header, count, expected):
    epochs = []
    for _ in range(count):
        header = header._replace(sequence=(header.sequence + 1) & hce.SEQUENCE_MASK,
                                 extension=1)
        encoded = compressor.encode(stream, header)
        epochs.append(hce.lane_epoch(encoded.lanes[0]) if encoded.kind == 'F' else None)
    if epochs != expected:
        return [f"epochs {epochs}, expected {expected}"]
    return []


def restore_oldest_first(decompressor):
    while decompressor.undo and decompressor.undo[-1].tag not in decompressor.verified:
        first = next(index for index, entry in enumerate(decompressor.undo)
                     if entry.tag not in decompressor.verified)
        entry = decompressor.undo.pop(first)
        decompressor.contexts[entry.stream] = entry.prior


def check_restore(flits, good, restore):
    """Receive flits with tags 0.., give good verdicts to the first `good`, then a bad one."""
    decompressor = hce.Decompressor()
    snapshot = None
    for tag, flit in enumerate(flits):
        if tag == good:
            snapshot = list(decompressor.contexts)
        decompressor.receive(flit.lanes, tag)
    for tag in range(good):
        decompressor.good_verdict(tag)
    restore(decompressor)
    errors = []
    if decompressor.contexts != snapshot:
        changed = [stream for stream, context in enumerate(decompressor.contexts)
                   if context != snapshot[stream]]
        errors.append(f"restore left streams {changed} wrong")
    if any(entry.tag >= good for entry in decompressor.undo):
        errors.append("unverified undo entries remain after the restore")
    return errors


def classify(vectors, context_banks=8):
    compressor = hce.Compressor(context_banks)
    seen = set()
    previous = None
    for stream, bits, _, _ in vectors:
        header = hce.Header.from_bits(bits)
        if not hce.has_context(stream, context_banks):
            context = None
        else:
            context = compressor.contexts[stream]
            refresh = compressor.refresh[stream]
        encoded = compressor.encode(stream, header)

        if stream == 1023:
            seen.add(f"stream 1023 {encoded.kind}")
        if stream >= 1024:
            seen.add("no context")
        if context is not None and context.valid and not refresh:
            sequence_delta = (header.sequence - context.base_sequence) & hce.SEQUENCE_MASK
            line_delta = hce.signed(header.line - context.base_line, hce.LINE_BITS)
            if header.extension:
                seen.add("extension")
            elif not 1 <= sequence_delta <= 16:
                seen.add("sequence delta out of range")
            elif not -2048 <= line_delta <= 2047:
                seen.add("line delta out of range")
            else:
                for value in (1, 16):
                    if sequence_delta == value:
                        seen.add(f"sequence delta {value}")
                for value in (-2048, 2047):
                    if line_delta == value:
                        seen.add(f"line delta {value}")
                if header.sequence < context.base_sequence:
                    seen.add("sequence wrap")
                if abs(header.line - context.base_line) > 2048:
                    seen.add("line wrap")
                if stream == previous:
                    seen.add("back-to-back short")
        if context is not None and encoded.kind == 'F' and context.valid and context.epoch == 7:
            seen.add("epoch wrap")
        previous = stream
    return seen


RULES = {"stream 1023 F", "stream 1023 S", "no context", "extension",
         "sequence delta out of range", "line delta out of range",
         "sequence delta 1", "sequence delta 16", "line delta -2048", "line delta 2047",
         "sequence wrap", "line wrap", "back-to-back short", "epoch wrap"}


def check_coverage(vectors):
    missing = RULES - classify(vectors)
    return [f"not exercised: {rule}" for rule in sorted(missing)]


# FIXTURES

@pytest.fixture(scope="module")
def vectors():
    return hce.read_vectors(VECTOR_FILE)


def flip_lane_bit(vectors, index, bit):
    stream, header, kind, lane = vectors[index]
    changed = list(vectors)
    changed[index] = (stream, header, kind, lane ^ (1 << bit))
    return changed


# VECTOR FILE

def test_vector_file_header():
    lines = VECTOR_FILE.read_text().splitlines()
    assert lines[0] == "# generated by model/hce_model.py"
    assert lines[1].startswith("# command: python3 model/hce_model.py vectors --seed ")
    assert VECTOR_FILE.stat().st_size < 100_000


def test_vector_file_is_reproducible(tmp_path):
    command = VECTOR_FILE.read_text().splitlines()[1].split()
    seed = int(command[command.index("--seed") + 1])
    count = int(command[command.index("--count") + 1])
    regenerated = hce.generate_vectors(seed, count)
    assert regenerated == hce.read_vectors(VECTOR_FILE)
    assert 500 <= count <= 700


def test_vectors_match_model(vectors):
    assert check_vectors(vectors) == []


def test_vector_check_reports_a_wrong_lane(vectors):
    assert check_vectors(flip_lane_bit(vectors, 40, 3))


def test_vector_check_reports_a_wrong_kind(vectors):
    stream, header, kind, lane = vectors[10]
    changed = list(vectors)
    changed[10] = (stream, header, 'S' if kind == 'F' else 'F', lane)
    assert check_vectors(changed)


def test_coverage(vectors):
    assert check_coverage(vectors) == []


def test_coverage_reports_a_missing_rule(vectors):
    only_full = [vector for vector in vectors if vector[0] >= 1024]
    assert "not exercised: epoch wrap" in check_coverage(only_full)


# ROUND TRIP

def test_round_trip(vectors):
    assert check_round_trip(vectors) == []


def short_flit(vectors):
    schedule, _ = encode_all(vectors)
    flits = hce.Packer().pack(schedule)
    return next(number for number, flit in enumerate(flits)
                if hce.lane_kind(flit.lanes[0]) == hce.KIND_SHORT and number > 0)


def test_round_trip_reports_a_corrupted_flit(vectors):
    target = short_flit(vectors)

    def corrupt(number, bits):
        return bits ^ 1 if number == target else bits
    errors = check_round_trip(vectors, corrupt)
    assert any("differs from the original" in error for error in errors)


def test_round_trip_reports_a_wrong_epoch(vectors):
    target = short_flit(vectors)

    def corrupt(number, bits):
        return bits ^ (1 << 48) if number == target else bits
    errors = check_round_trip(vectors, corrupt)
    assert any("dropped" in error for error in errors)


# PACKER

def short(stream=0):
    return hce.Encoded(stream, 'S', [hce.short_lane(stream, 1, 1, 0, 0)])


def full(stream=0):
    return hce.Encoded(stream, 'F', hce.full_lanes(stream, 1, hce.Header(1, 2, 3)))


def test_pack_lone_header_closes_at_once():
    flits = hce.Packer().pack([short(), None, short()])
    assert [(flit.cycle, flit.headers) for flit in flits] == [(0, 1), (2, 1)]
    assert flits[0].lanes[1:] == [0, 0, 0]


def test_pack_four_short_headers():
    flits = hce.Packer().pack([short()] * 5)
    assert [(flit.cycle, flit.headers) for flit in flits] == [(3, 4), (4, 1)]


def test_pack_full_header_placement():
    assert [flit.headers for flit in hce.Packer().pack([full(), short(), short()])] == [2, 1]
    assert [flit.headers for flit in hce.Packer().pack([short(), full()])] == [2]
    assert [flit.headers for flit in hce.Packer().pack([short(), short(), full()])] == [2, 1]
    assert [flit.headers for flit in hce.Packer().pack([full(), full()])] == [1, 1]


def test_unpack_end_rules():
    descriptor = hce.descriptor_lane(3, 1)
    assert len(hce.unpack([short()[2][0], descriptor, 5, 6])) == 2
    assert len(hce.unpack([short()[2][0], short()[2][0], descriptor, 0])) == 2
    assert len(hce.unpack([short()[2][0], 3 << 62, short()[2][0], 0])) == 1
    assert hce.unpack([0, short()[2][0], 0, 0]) == []


# DROP RULE

def primed_decompressor():
    decompressor = hce.Decompressor()
    decompressor.rebuild(('F', hce.descriptor_lane(9, 4), hce.Header(0, 100, 200)))
    return decompressor


DROP_CASES = [
    ("matching epoch", hce.short_lane(9, 4, 1, 1, 7), False),
    ("other epoch", hce.short_lane(9, 5, 1, 1, 7), True),
    ("valid 0", hce.short_lane(10, 0, 1, 1, 7), True),
    ("no context", hce.short_lane(1024, 0, 1, 1, 7), True),
    ("no context, top stream", hce.short_lane(2047, 0, 1, 1, 7), True),
]


@pytest.mark.parametrize("name, lane, expect_drop", DROP_CASES)
def test_drop_rule(name, lane, expect_drop):
    assert check_drop(primed_decompressor(), lane, expect_drop) == []


@pytest.mark.parametrize("name, lane, expect_drop", DROP_CASES)
def test_drop_check_reports_a_wrong_expectation(name, lane, expect_drop):
    assert check_drop(primed_decompressor(), lane, not expect_drop)


def test_drop_check_reports_a_context_change():
    decompressor = primed_decompressor()
    original = decompressor.rebuild

    def leaky(item, tag=None):
        decompressor.contexts[9] = decompressor.contexts[9]._replace(base_line=0)
        return original(item, tag)
    decompressor.rebuild = leaky
    assert check_drop(decompressor, hce.short_lane(9, 5, 1, 1, 7), True)


def test_rebuild_wraps_sequence_and_line():
    decompressor = hce.Decompressor()
    decompressor.rebuild(('F', hce.descriptor_lane(4, 2), hce.Header(0, 0xFFFE, 3)))
    stream, header = decompressor.rebuild(('S', hce.short_lane(4, 2, 5, -10, 0xAB)))
    assert (stream, header) == (4, hce.Header(0xAB, 3, hce.LINE_MASK - 6, 0))


# EPOCH WRAP

def test_epoch_wrap():
    compressor = hce.Compressor()
    expected = [1, 2, 3, 4, 5, 6, 7, 0, 1, 2]
    assert check_epochs(compressor, 6, hce.Header(0, 0, 0), 10, expected) == []


def test_epoch_check_reports_a_wrong_expectation():
    compressor = hce.Compressor()
    expected = [1, 2, 3, 4, 5, 6, 7, 8, 1, 2]
    assert check_epochs(compressor, 6, hce.Header(0, 0, 0), 10, expected)


def test_epoch_wrap_round_trip():
    compressor = hce.Compressor()
    decompressor = hce.Decompressor()
    header = hce.Header(5, 10, 1000)
    for step in range(20):
        header = header._replace(sequence=header.sequence + 1, extension=int(step % 3 == 0))
        encoded = compressor.encode(6, header)
        lanes = encoded.lanes + [0] * (hce.LANE_COUNT - len(encoded.lanes))
        assert decompressor.receive(lanes) == [(6, header)]
        assert decompressor.contexts[6] == compressor.contexts[6]


def test_stream_without_context_carries_epoch_zero():
    compressor = hce.Compressor()
    for _ in range(3):
        encoded = compressor.encode(1500, hce.Header(1, 2, 3))
        assert encoded.kind == 'F' and hce.lane_epoch(encoded.lanes[0]) == 0


def test_refresh_bit_forces_full_once():
    compressor = hce.Compressor()
    compressor.encode(7, hce.Header(0, 1, 1))
    assert compressor.encode(7, hce.Header(0, 2, 2)).kind == 'S'
    compressor.invalidate(7)
    assert compressor.encode(7, hce.Header(0, 3, 3)).kind == 'F'
    assert compressor.encode(7, hce.Header(0, 4, 4)).kind == 'S'
    compressor.resync()
    assert compressor.encode(7, hce.Header(0, 5, 5)).kind == 'F'


# UNDO RESTORE

def restore_flits():
    compressor = hce.Compressor()
    schedule = []
    for step in range(24):
        stream = (3, 3, 8, 3)[step % 4]
        header = hce.Header(step, 40 + step, 5000 + 3 * step, 1 if step == 9 else 0)
        schedule.append(compressor.encode(stream, header))
    return hce.Packer().pack(schedule)


@pytest.mark.parametrize("good", [0, 1, 3, 5])
def test_undo_restore(good):
    flits = restore_flits()
    assert len(flits) > 5
    assert check_restore(flits, good, hce.Decompressor.bad_verdict) == []


def test_restore_check_reports_oldest_first():
    assert check_restore(restore_flits(), 1, restore_oldest_first)


def test_restore_check_reports_a_missing_restore():
    assert check_restore(restore_flits(), 1, lambda decompressor: None)


def test_replay_after_restore():
    flits = restore_flits()
    reference = hce.Decompressor()
    expected = [reference.receive(flit.lanes) for flit in flits]

    decompressor = hce.Decompressor()
    for tag in range(4):
        decompressor.receive(flits[tag].lanes, tag)
    decompressor.good_verdict(0)
    decompressor.good_verdict(1)
    decompressor.bad_verdict()
    assert decompressor.restored > 0
    replayed = [decompressor.receive(flits[tag].lanes, tag) for tag in range(2, len(flits))]
    assert replayed == expected[2:]
    assert decompressor.contexts == reference.contexts
