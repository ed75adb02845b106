#!/usr/bin/env python3
"""Reference model of the Walpole-ARQ block formats and host stream packing."""

import argparse
import sys
import zlib
from dataclasses import dataclass

BLOCK_BYTES = 128
BEAT_BYTES = 32
BEATS_PER_BLOCK = 4
HEADER_BYTES = 4
PAYLOAD_BYTES = 120
CRC_OFFSET = 124
SEQ_MODULO = 1 << 16
WINDOW_BLOCKS = 512
MAX_WINDOW_BLOCKS = 576

TYPE_DATA = 0
TYPE_CONTROL = 1

# header bits of beat 0
HDR_TYPE = 0
HDR_RESTART = 1
HDR_SOF = 2
HDR_EOF = 3
HDR_BYTES_LSB = 4
HDR_SEQ_LSB = 16

# control block fields of beat 0
CTL_ACK_LSB = 32
CTL_LIMIT_LSB = 48
CTL_COUNT_LSB = 64
CTL_TX_BASE_LSB = 80
CTL_EPOCH_LSB = 96
CTL_ECHO_LSB = 104
CTL_BITMAP_LSB = 128


class FormatError(ValueError):
    pass


@dataclass
class DataBlock:
    seq: int
    sof: bool
    eof: bool
    payload: bytes


@dataclass
class ControlBlock:
    ack: int
    limit: int
    count: int
    tx_base: int
    epoch: int
    echo: int
    restart: bool
    bitmap: int


# sequence arithmetic

def seq_add(seq, offset):
    return (seq + offset) % SEQ_MODULO


def seq_diff(later, earlier):
    return (later - earlier) % SEQ_MODULO


# CRC and beats

def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def beats_from_bytes(block):
    if len(block) != BLOCK_BYTES:
        raise FormatError(f"block of {len(block)} bytes")
    return [int.from_bytes(block[i * BEAT_BYTES:(i + 1) * BEAT_BYTES], "little") for i in range(BEATS_PER_BLOCK)]


def bytes_from_beats(beats):
    if len(beats) != BEATS_PER_BLOCK:
        raise FormatError(f"block of {len(beats)} beats")
    return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)


def seal(body):
    """Append the CRC-32 of bytes 0 to 123, low byte first."""
    return bytes(body) + crc32(body).to_bytes(4, "little")


def crc_good(block):
    return crc32(block[:CRC_OFFSET]) == int.from_bytes(block[CRC_OFFSET:], "little")


# header

def header_word(block_type, restart=False, sof=False, eof=False, count=0, seq=0):
    word = block_type << HDR_TYPE
    word |= int(restart) << HDR_RESTART
    word |= int(sof) << HDR_SOF
    word |= int(eof) << HDR_EOF
    word |= count << HDR_BYTES_LSB
    word |= seq << HDR_SEQ_LSB
    return word


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


# data blocks

def encode_data_block(block):
    count = len(block.payload)
    if not 1 <= count <= PAYLOAD_BYTES:
        raise FormatError(f"payload of {count} bytes")
    header = header_word(TYPE_DATA, sof=block.sof, eof=block.eof, count=count, seq=block.seq)
    body = header.to_bytes(HEADER_BYTES, "little") + block.payload + bytes(PAYLOAD_BYTES - count)
    return seal(body)


def data_beats(block):
    return beats_from_bytes(encode_data_block(block))


# control blocks

def bitmap_bytes(window_blocks):
    return (window_blocks + 7) // 8


def encode_control_block(ctl, window_blocks=WINDOW_BLOCKS):
    if ctl.count > window_blocks:
        raise FormatError(f"count {ctl.count} beyond a window of {window_blocks}")
    if ctl.bitmap >> ctl.count:
        raise FormatError("bitmap bit set at or above count")
    word = header_word(TYPE_CONTROL, restart=ctl.restart)
    word |= ctl.ack << CTL_ACK_LSB
    word |= ctl.limit << CTL_LIMIT_LSB
    word |= ctl.count << CTL_COUNT_LSB
    word |= ctl.tx_base << CTL_TX_BASE_LSB
    word |= ctl.epoch << CTL_EPOCH_LSB
    word |= ctl.echo << CTL_ECHO_LSB
    word |= ctl.bitmap << CTL_BITMAP_LSB
    return seal(word.to_bytes(CRC_OFFSET, "little"))


def control_beats(ctl, window_blocks=WINDOW_BLOCKS):
    return beats_from_bytes(encode_control_block(ctl, window_blocks))


def control_from_receive_state(ack, received, deliver, tx_base, epoch=1, echo=0, restart=False,
                               window_blocks=WINDOW_BLOCKS):
    """Build the control block of a receiver that expects ack and holds the sequence numbers in received."""
    offsets = [seq_diff(seq, ack) for seq in received]
    offsets = [offset for offset in offsets if 0 < offset < window_blocks]
    count = max(offsets) + 1 if offsets else 0
    bitmap = 0
    for offset in offsets:
        bitmap |= 1 << offset
    limit = seq_add(deliver, window_blocks)
    return ControlBlock(ack=ack, limit=limit, count=count, tx_base=tx_base, epoch=epoch, echo=echo,
                        restart=restart, bitmap=bitmap)


def selective_updates(ctl):
    """Sequence numbers that a control block acknowledges and NACKs selectively."""
    acked = []
    nacked = []
    for offset in range(ctl.count):
        seq = seq_add(ctl.ack, offset)
        if (ctl.bitmap >> offset) & 1:
            acked.append(seq)
        else:
            nacked.append(seq)
    return acked, nacked


# decoding

def decode_block(block, window_blocks=WINDOW_BLOCKS):
    """Return (block, crc_good) for 128 bytes or 4 beats; FormatError for a malformed good block."""
    if isinstance(block, (list, tuple)):
        block = bytes_from_beats(block)
    block = bytes(block)
    good = crc_good(block)
    word = int.from_bytes(block[:CRC_OFFSET], "little")
    header = field(word, 0, 32)
    block_type = field(header, HDR_TYPE, 1)
    count = field(header, HDR_BYTES_LSB, 7)

    if field(header, 11, 5):
        raise FormatError("reserved header bits set")

    if block_type == TYPE_DATA:
        if field(header, HDR_RESTART, 1):
            raise FormatError("restart flag in a data block")
        if not 1 <= count <= PAYLOAD_BYTES:
            raise FormatError(f"data block with {count} bytes")
        payload = block[HEADER_BYTES:HEADER_BYTES + count]
        if any(block[HEADER_BYTES + count:CRC_OFFSET]):
            raise FormatError("payload bytes past the count are not zero")
        data = DataBlock(seq=field(header, HDR_SEQ_LSB, 16), sof=bool(field(header, HDR_SOF, 1)),
                         eof=bool(field(header, HDR_EOF, 1)), payload=payload)
        return data, good

    if field(header, HDR_SOF, 2) or count or field(header, HDR_SEQ_LSB, 16):
        raise FormatError("data fields set in a control block")
    if field(word, 112, 16):
        raise FormatError("reserved control bits set")
    ctl = ControlBlock(ack=field(word, CTL_ACK_LSB, 16), limit=field(word, CTL_LIMIT_LSB, 16),
                       count=field(word, CTL_COUNT_LSB, 16), tx_base=field(word, CTL_TX_BASE_LSB, 16),
                       epoch=field(word, CTL_EPOCH_LSB, 8), echo=field(word, CTL_ECHO_LSB, 8),
                       restart=bool(field(header, HDR_RESTART, 1)),
                       bitmap=field(word, CTL_BITMAP_LSB, window_blocks))
    if ctl.count > window_blocks:
        raise FormatError(f"count {ctl.count} beyond a window of {window_blocks}")
    if ctl.bitmap >> ctl.count:
        raise FormatError("bitmap bit set at or above count")
    if word >> (CTL_BITMAP_LSB + window_blocks):
        raise FormatError("bits set past the bitmap")
    return ctl, good


# segmentation and reassembly

def blocks_in_frame(length):
    return (length + PAYLOAD_BYTES - 1) // PAYLOAD_BYTES


def segment_frame(frame, first_seq=0):
    frame = bytes(frame)
    if not frame:
        raise FormatError("empty frame")
    count = blocks_in_frame(len(frame))
    blocks = []
    for index in range(count):
        payload = frame[index * PAYLOAD_BYTES:(index + 1) * PAYLOAD_BYTES]
        blocks.append(DataBlock(seq=seq_add(first_seq, index), sof=index == 0, eof=index == count - 1,
                                payload=payload))
    return blocks


def reassemble(blocks, skip_until_sof=False):
    """Frames from data blocks in sequence order, with a trailing unfinished frame dropped."""
    frames = []
    current = None
    expected = None
    for block in blocks:
        if expected is not None and block.seq != expected:
            raise FormatError(f"sequence {block.seq:#06x} where {expected:#06x} was expected")
        expected = seq_add(block.seq, 1)
        if current is None:
            if not block.sof:
                if skip_until_sof:
                    continue
                raise FormatError(f"block {block.seq:#06x} continues no frame")
            current = bytearray()
        elif block.sof:
            raise FormatError(f"block {block.seq:#06x} starts a frame inside another")
        current += block.payload
        if block.eof:
            frames.append(bytes(current))
            current = None
    return frames


def frame_beat_byte(offset):
    """Beat byte that frame byte offset lands on, from the block layout."""
    return (HEADER_BYTES + offset % PAYLOAD_BYTES) % BEAT_BYTES


def rotation_formula(offset):
    return (offset % BEAT_BYTES + 4 + 8 * (offset // PAYLOAD_BYTES)) % BEAT_BYTES


def block_rotation(index):
    """Byte rotation of the realigner for the block at index within its frame."""
    return (8 * index) % BEAT_BYTES


# host streams

FULL_KEEP = (1 << BEAT_BYTES) - 1


def keep_length(tkeep):
    """Bytes up to the first clear tkeep bit."""
    length = 0
    while length < BEAT_BYTES and (tkeep >> length) & 1:
        length += 1
    return length


def frame_to_host_beats(frame):
    """Beats (tdata, tkeep, tlast) of one frame; bytes past tkeep are zero."""
    frame = bytes(frame)
    if not frame:
        raise FormatError("empty frame")
    beats = []
    for start in range(0, len(frame), BEAT_BYTES):
        chunk = frame[start:start + BEAT_BYTES]
        tkeep = (1 << len(chunk)) - 1
        tlast = start + BEAT_BYTES >= len(frame)
        beats.append((int.from_bytes(chunk, "little"), tkeep, tlast))
    return beats


def host_beats_to_frames(beats):
    """Frames that the segmenter takes from host_tx beats.

    A beat whose tkeep is not all ones, or not contiguous from byte 0 on the
    tlast beat, closes the frame after its leading kept bytes. A frame that
    ends with no byte at all makes no block and is dropped.
    """
    frames = []
    current = bytearray()
    for tdata, tkeep, tlast in beats:
        length = keep_length(tkeep)
        current += tdata.to_bytes(BEAT_BYTES, "little")[:length]
        sparse = tkeep != (1 << length) - 1 or (not tlast and length < BEAT_BYTES)
        if tlast or sparse:
            if current:
                frames.append(bytes(current))
            current = bytearray()
    return frames


# test patterns

def frame_pattern(length, seed=0):
    return bytes((seed + 7 * offset) & 0xFF for offset in range(length))


# command line

def format_beats(beats):
    return [f"{beat:064x}" for beat in beats]


def command_block(args):
    if args.frame_hex:
        frame = bytes.fromhex(args.frame_hex)
    else:
        frame = frame_pattern(args.length, args.seed)
    blocks = segment_frame(frame, args.seq)
    indices = range(len(blocks)) if args.block is None else [args.block]
    for index in indices:
        block = blocks[index]
        for beat, text in enumerate(format_beats(data_beats(block))):
            print(f"block {index} seq {block.seq:04x} beat {beat} {text}")


def command_control(args):
    ctl = ControlBlock(ack=args.ack, limit=args.limit, count=args.count, tx_base=args.tx_base,
                       epoch=args.epoch, echo=args.echo, restart=args.restart, bitmap=args.bitmap)
    for beat, text in enumerate(format_beats(control_beats(ctl, args.window))):
        print(f"control beat {beat} {text}")


def number(text):
    return int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the beats of Walpole-ARQ blocks in hex, bit 255 first.")
    commands = parser.add_subparsers(dest="command", required=True)

    block = commands.add_parser("block", help="data blocks of one frame")
    block.add_argument("--length", type=number, default=1, help="frame length for the test pattern")
    block.add_argument("--seed", type=number, default=0, help="first byte of the test pattern")
    block.add_argument("--frame-hex", help="frame bytes in hex, first byte first")
    block.add_argument("--seq", type=number, default=0, help="sequence number of the first block")
    block.add_argument("--block", type=number, help="print only this block of the frame")
    block.set_defaults(handler=command_block)

    control = commands.add_parser("control", help="one control block")
    control.add_argument("--ack", type=number, default=0)
    control.add_argument("--limit", type=number, default=WINDOW_BLOCKS)
    control.add_argument("--count", type=number, default=0)
    control.add_argument("--tx-base", type=number, default=0)
    control.add_argument("--epoch", type=number, default=1)
    control.add_argument("--echo", type=number, default=0)
    control.add_argument("--restart", action="store_true")
    control.add_argument("--bitmap", type=number, default=0, help="bit i reports ack + i")
    control.add_argument("--window", type=number, default=WINDOW_BLOCKS)
    control.set_defaults(handler=command_control)

    args = parser.parse_args(argv)
    try:
        args.handler(args)
    except (FormatError, IndexError) as error:
        print(f"arq_model: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
