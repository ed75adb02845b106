# Reference model tests against the vectors in tests/cases

import random
import subprocess
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import arq_model as model  # noqa: E402


def case_lines(name):
    for line in (CASES / name).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            yield line


def frame_lengths():
    lengths = []
    for line in case_lines("frame_lengths.txt"):
        low, _, high = line.partition("-")
        lengths.extend(range(int(low), int(high or low) + 1))
    return lengths


LENGTHS = frame_lengths()


def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        for bit in range(8):
            feedback = (crc ^ (byte >> bit)) & 1
            crc >>= 1
            if feedback:
                crc ^= 0xEDB88320
    return crc ^ 0xFFFFFFFF


# case files

def test_case_lengths_cover_the_corners():
    assert set(range(1, 601)) <= set(LENGTHS)
    assert {119, 120, 121, 240, 241, 1500, 9600} <= set(LENGTHS)


# CRC

def test_crc_field_is_zlib_crc32():
    generator = random.Random(1)
    for length in (1, 119, 120, 121, 241):
        frame = bytes(generator.randrange(256) for _ in range(length))
        for block in model.segment_frame(frame, generator.randrange(1 << 16)):
            raw = model.encode_data_block(block)
            assert int.from_bytes(raw[124:], "little") == zlib.crc32(raw[:124])
            beats = model.beats_from_bytes(raw)
            assert beats[3] >> 224 == zlib.crc32(raw[:124])


def test_zlib_crc32_matches_the_bitwise_register():
    generator = random.Random(2)
    for _ in range(20):
        data = bytes(generator.randrange(256) for _ in range(124))
        assert bitwise_crc32(data) == zlib.crc32(data)
    assert zlib.crc32(b"123456789") == 0xCBF43926


def test_corrupted_block_fails_crc():
    raw = bytearray(model.encode_data_block(model.segment_frame(b"abc", 5)[0]))
    for byte in (0, 4, 60, 123, 124, 127):
        damaged = bytearray(raw)
        damaged[byte] ^= 0x10
        assert not model.crc_good(bytes(damaged))


# rotation

def test_rotation_formula_for_every_offset():
    # the formula repeats every 120 * 32 bytes, so this covers every f
    for offset in range(max(9600, 120 * 32)):
        assert model.frame_beat_byte(offset) == model.rotation_formula(offset)


def test_block_placement_matches_rotation():
    frame = model.frame_pattern(1500, seed=11)
    for block_index, block in enumerate(model.segment_frame(frame)):
        raw = model.encode_data_block(block)
        beats = model.beats_from_bytes(raw)
        for position in range(len(block.payload)):
            offset = block_index * 120 + position
            block_byte = 4 + position
            lane = model.rotation_formula(offset)
            assert block_byte % 32 == lane
            assert (beats[block_byte // 32] >> (8 * lane)) & 0xFF == frame[offset]


def test_realigner_rotation_steps_by_eight():
    assert [model.block_rotation(index) for index in range(6)] == [0, 8, 16, 24, 0, 8]
    for offset in range(2000):
        index = offset // 120
        assert model.rotation_formula(offset) == (offset % 32 + 4 + model.block_rotation(index)) % 32


# segmentation and reassembly

@pytest.mark.parametrize("length", LENGTHS)
def test_segment_and_reassemble(length):
    frame = model.frame_pattern(length, seed=length & 0xFF)
    first_seq = (length * 977) % (1 << 16)
    blocks = model.segment_frame(frame, first_seq)
    assert len(blocks) == -(-length // 120)
    for index, block in enumerate(blocks):
        assert block.seq == (first_seq + index) % (1 << 16)
        assert block.sof == (index == 0)
        assert block.eof == (index == len(blocks) - 1)
        assert len(block.payload) == (120 if not block.eof else length - 120 * index)
        raw = model.encode_data_block(block)
        assert len(raw) == 128
        decoded, good = model.decode_block(model.beats_from_bytes(raw))
        assert good
        assert decoded == block
    assert model.reassemble(blocks) == [frame]


@pytest.mark.parametrize("length", LENGTHS)
def test_host_stream_round_trip(length):
    frame = model.frame_pattern(length, seed=3)
    beats = model.frame_to_host_beats(frame)
    assert len(beats) == -(-length // 32)
    for tdata, tkeep, tlast in beats[:-1]:
        assert tkeep == 0xFFFFFFFF and not tlast
    last_data, last_keep, last_tlast = beats[-1]
    assert last_tlast
    kept = length - 32 * (len(beats) - 1)
    assert last_keep == (1 << kept) - 1
    assert last_data >> (8 * kept) == 0
    assert model.host_beats_to_frames(beats) == [frame]


def test_sequence_numbers_wrap():
    blocks = model.segment_frame(bytes(600), 0xFFFD)
    assert [block.seq for block in blocks] == [0xFFFD, 0xFFFE, 0xFFFF, 0x0000, 0x0001]
    assert model.reassemble(blocks) == [bytes(600)]


def test_reassembly_skips_to_start_of_frame():
    first = model.segment_frame(model.frame_pattern(300, 1), 10)
    second = model.segment_frame(model.frame_pattern(130, 2), 13)
    assert model.reassemble(first[1:] + second, skip_until_sof=True) == [model.frame_pattern(130, 2)]
    with pytest.raises(model.FormatError):
        model.reassemble(first[1:] + second)


def test_reassembly_rejects_a_gap_and_a_spliced_frame():
    blocks = model.segment_frame(bytes(300), 0)
    with pytest.raises(model.FormatError):
        model.reassemble([blocks[0], blocks[2]])
    spliced = [blocks[0]] + model.segment_frame(bytes(10), 1)
    with pytest.raises(model.FormatError):
        model.reassemble(spliced)


# data block vectors

def test_data_block_vectors():
    count = 0
    for line in case_lines("data_blocks.txt"):
        length, seed, first_seq, index, *beats = line.split()
        frame = model.frame_pattern(int(length, 0), int(seed, 0))
        block = model.segment_frame(frame, int(first_seq, 0))[int(index)]
        assert model.format_beats(model.data_beats(block)) == beats
        count += 1
    assert count == 3


def test_command_line_prints_the_vector():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "arq_model.py"), "block", "--length", "241",
                             "--seq", "0xfffe", "--block", "2"], capture_output=True, text=True, check=True)
    lines = result.stdout.splitlines()
    assert len(lines) == 4
    assert lines[0] == "block 2 seq 0000 beat 0 " + "0" * 54 + "9000000018"
    assert lines[3].endswith(" bd4a8a49" + "0" * 56)


# host stream cut on sparse tkeep

def test_host_tx_stream_cases():
    count = 0
    for line in case_lines("host_tx_streams.txt"):
        stream, _, expected = line.partition(":")
        beats = []
        flat = bytearray()
        for number, word in enumerate(stream.split()):
            keep_text, tlast_text = word.split("/")
            data = bytes((number * 32 + lane) & 0xFF for lane in range(32))
            tkeep = int(keep_text, 16)
            beats.append((int.from_bytes(data, "little"), tkeep, tlast_text == "1"))
            flat += data[:model.keep_length(tkeep)]
        frames = model.host_beats_to_frames(beats)
        assert [len(frame) for frame in frames] == [int(value) for value in expected.split()]
        assert b"".join(frames) == bytes(flat)
        count += 1
    assert count == 9


# control blocks

def control_case():
    values = {}
    for line in case_lines("control_block.txt"):
        key, *rest = line.split()
        values[key] = rest
    return values


def test_control_block_hand_checked():
    case = control_case()
    ctl = model.ControlBlock(ack=int(case["ack"][0], 0), limit=int(case["limit"][0], 0),
                             count=int(case["count"][0], 0), tx_base=int(case["tx_base"][0], 0),
                             epoch=int(case["epoch"][0], 0), echo=int(case["echo"][0], 0),
                             restart=case["restart"][0] == "1", bitmap=int(case["bitmap"][0], 0))
    window = int(case["window"][0])
    beats = model.control_beats(ctl, window)
    assert model.format_beats(beats) == [case[f"beat{index}"][0] for index in range(4)]
    decoded, good = model.decode_block(beats, window)
    assert good
    assert decoded == ctl


def test_control_block_from_receive_state():
    case = control_case()
    ctl = model.control_from_receive_state(ack=int(case["ack"][0], 0),
                                           received={int(seq, 0) for seq in case["received"]},
                                           deliver=int(case["deliver"][0], 0), tx_base=int(case["tx_base"][0], 0),
                                           epoch=int(case["epoch"][0], 0), echo=int(case["echo"][0], 0),
                                           restart=True, window_blocks=int(case["window"][0]))
    assert ctl.count == 5
    assert ctl.bitmap == 0x12
    assert ctl.limit == 0x0300
    assert model.selective_updates(ctl) == ([0x0124, 0x0127], [0x0123, 0x0125, 0x0126])


def test_control_block_fields_sit_in_beats_0_to_2():
    for window in range(384, 577, 64):
        ctl = model.ControlBlock(ack=0xFFFF, limit=0xFFFF, count=window, tx_base=0xFFFF, epoch=0xFF,
                                 echo=0xFF, restart=True, bitmap=(1 << window) - 1)
        raw = model.encode_control_block(ctl, window)
        assert not any(raw[96:124])


def test_control_bitmap_relative_to_ack_across_wrap():
    ctl = model.control_from_receive_state(ack=0xFFFE, received={0xFFFF, 0x0003}, deliver=0xFFF0, tx_base=0,
                                           window_blocks=512)
    assert ctl.count == 6
    assert ctl.bitmap == 0b100010
    assert ctl.limit == (0xFFF0 + 512) % (1 << 16)
    acked, nacked = model.selective_updates(ctl)
    assert acked == [0xFFFF, 0x0003]
    assert nacked == [0xFFFE, 0x0000, 0x0001, 0x0002]


def test_control_block_with_nothing_beyond_ack():
    ctl = model.control_from_receive_state(ack=40, received=set(), deliver=40, tx_base=7)
    assert ctl.count == 0 and ctl.bitmap == 0
    assert model.selective_updates(ctl) == ([], [])


def test_control_bits_at_or_above_count_are_rejected():
    ctl = model.ControlBlock(ack=1, limit=2, count=3, tx_base=0, epoch=1, echo=0, restart=False, bitmap=0b1000)
    with pytest.raises(model.FormatError):
        model.encode_control_block(ctl)
    good = model.ControlBlock(ack=1, limit=2, count=4, tx_base=0, epoch=1, echo=0, restart=False, bitmap=0b1000)
    raw = bytearray(model.encode_control_block(good))
    raw[8] = 3
    with pytest.raises(model.FormatError):
        model.decode_block(model.seal(bytes(raw[:124])))


def test_data_block_with_stray_bytes_is_rejected():
    raw = bytearray(model.encode_data_block(model.DataBlock(seq=1, sof=True, eof=True, payload=b"xy")))
    raw[50] = 1
    with pytest.raises(model.FormatError):
        model.decode_block(model.seal(bytes(raw[:124])))
