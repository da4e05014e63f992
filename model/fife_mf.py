#!/usr/bin/env python3
"""Reference model of the fife_mf match finder, beat in and beat out."""

import argparse
import sys
from typing import NamedTuple

BLOCK_BYTES = 16384
MAX_LENGTH = 32
MAX_ENTRIES = 8
SLOTS = 4
HASH_MULTIPLIER = 2654435761
FAR_DISTANCE = 4096


class Beat(NamedTuple):
    data: int
    keep: int = 0xFFFF
    user: int = 0
    last: int = 0


class Config(NamedTuple):
    depth: int = 32
    min_match: int = 4
    stop_len: int = 32
    window_log2: int = 14
    far_rule: int = 0


def clamp(value, low, high):
    return max(low, min(high, value))


def decode_config(data):
    min_match = clamp((data >> 8) & 0x7, 4, 6)
    # a walk must not stop on a result that the output filter skips
    stop_len = max(clamp((data >> 16) & 0x3F, 5, 33), min_match)
    return Config(
        depth=clamp(data & 0x7F, 1, 64),
        min_match=min_match,
        stop_len=stop_len,
        window_log2=clamp((data >> 24) & 0xF, 8, 14),
        far_rule=(data >> 32) & 1,
    )


def encode_config(depth=32, min_match=4, stop_len=32, window_log2=14, far_rule=0):
    """Raw field values, not clamped, so tests can send out-of-range settings."""
    return ((depth & 0x7F)
            | (min_match & 0x7) << 8
            | (stop_len & 0x3F) << 16
            | (window_log2 & 0xF) << 24
            | (far_rule & 1) << 32)


def hash_position(block, p):
    x = block[p] | block[p + 1] << 8 | block[p + 2] << 16 | block[p + 3] << 24
    h = (x * HASH_MULTIPLIER) & 0xFFFFFFFF
    return h >> 20, (h >> 15) & 0x1F


def match_length(block, c, p, limit):
    length = 0
    while length < limit and block[c + length] == block[p + length]:
        length += 1
    return length


def block_lists(block, config):
    """Match lists of one block before the output filter, as (length, distance) pairs."""
    n = len(block)
    window = 1 << config.window_log2

    # insert
    head = {}
    first = [None] * n
    check = [0] * n
    prior = [0] * n
    for p in range(n - 3):
        bucket, check[p] = hash_position(block, p)
        first[p] = head.get(bucket)
        prior[p] = p if first[p] is None else first[p]
        head[bucket] = p

    # walk
    lists = []
    for p in range(n):
        entries = []
        lists.append(entries)
        if p + 4 > n:
            continue
        limit = min(MAX_LENGTH, n - p)
        c = first[p]
        visited = 0
        while c is not None and c < p:
            if p - c >= window:
                break
            visited += 1
            if check[c] == check[p]:
                length = match_length(block, c, p, limit)
                entered = length >= 4 and (not entries or length > entries[-1][0])
                if entered:
                    entries.append((length, p - c))
                    if len(entries) > MAX_ENTRIES:
                        del entries[0]
                    if length >= config.stop_len:
                        break
            if visited == config.depth:
                break
            if prior[c] >= c:
                break
            c = prior[c]
    return lists


def output_filter(entries, config, stepping):
    far_rule = stepping == "b" and config.far_rule
    kept = []
    for length, distance in entries:
        if length < config.min_match:
            continue
        if far_rule and length == 4 and distance > FAR_DISTANCE:
            continue
        kept.append((length, distance))
    return kept


def pack_beat(position, slots, list_end, block_end):
    word = position & 0x3FFF
    word |= len(slots) << 14
    word |= list_end << 17
    word |= block_end << 18
    for i, (length, distance) in enumerate(slots):
        word |= length << (19 + 20 * i)
        word |= distance << (25 + 20 * i)
    return word


def block_beats(block, config, stepping="a"):
    beats = []
    n = len(block)
    for p, entries in enumerate(block_lists(block, config)):
        kept = output_filter(entries, config, stepping)
        last = int(p == n - 1)
        if len(kept) > SLOTS:
            beats.append(pack_beat(p, kept[:SLOTS], 0, 0))
            beats.append(pack_beat(p, kept[SLOTS:], 1, last))
        else:
            beats.append(pack_beat(p, kept, 1, last))
    return beats


def keep_count(keep, last):
    count = 0
    while count < 16 and keep >> count & 1:
        count += 1
    if keep >> count:
        raise ValueError("tkeep 0x%04x is not contiguous from bit 0" % keep)
    if count < 16 and not last:
        raise ValueError("short data beat without tlast")
    return count


def find_matches(beats, stepping="a"):
    """Run a stream of Beat values and return the 128-bit match beats in order.

    A block still open at the end of the stream gives no beats.
    """
    if stepping not in ("a", "b"):
        raise ValueError("stepping must be a or b")
    config = Config()
    block = bytearray()
    in_block = False
    out = []
    for beat in beats:
        if beat.user:
            # a packet inside a block is accepted and ignored
            if not in_block:
                config = decode_config(beat.data)
            continue

        count = keep_count(beat.keep, beat.last)
        for i in range(count):
            if len(block) < BLOCK_BYTES:
                block.append(beat.data >> (8 * i) & 0xFF)
        in_block = True

        if beat.last:
            if block:
                out.extend(block_beats(bytes(block), config, stepping))
            block = bytearray()
            in_block = False
    return out


def data_beats(block):
    """Split a block into stream beats, with a short tlast beat where needed."""
    beats = []
    for start in range(0, max(len(block), 1), 16):
        chunk = block[start:start + 16]
        last = int(start + 16 >= len(block))
        beats.append(Beat(int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, 0, last))
    return beats


def config_beat(**fields):
    return Beat(encode_config(**fields), 0, 1, 0)


def decode_beat(word):
    count = word >> 14 & 0x7
    slots = []
    for i in range(count):
        slots.append((word >> (19 + 20 * i) & 0x3F, word >> (25 + 20 * i) & 0x3FFF))
    return {
        "position": word & 0x3FFF,
        "count": count,
        "list_end": word >> 17 & 1,
        "block_end": word >> 18 & 1,
        "slots": slots,
    }


# hex files as the testbench loads them

def read_hex_lines(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_stream(path):
    beats = []
    for word in read_hex_lines(path):
        if not word >> 147 & 1:
            break
        beats.append(Beat(word & ((1 << 128) - 1), word >> 128 & 0xFFFF, word >> 145 & 1, word >> 144 & 1))
    return beats


def stream_line(beat):
    word = 1 << 147 | beat.user << 145 | beat.last << 144 | beat.keep << 128 | beat.data
    return "%037x" % word


def match_line(word):
    return "%033x" % (1 << 131 | word)


def write_hex(path, lines, header):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for line in lines:
            handle.write(line + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="fife_mf reference model")
    parser.add_argument("--stepping", choices=["a", "b"], default="a")
    parser.add_argument("stream", help="stream beats, 37 hex digits a line")
    parser.add_argument("matches", help="match beats written here, 33 hex digits a line")
    args = parser.parse_args(argv)

    out = find_matches(read_stream(args.stream), args.stepping)
    write_hex(args.matches, [match_line(word) for word in out],
              "generated by model/fife_mf.py (stepping %s) from %s" % (args.stepping, args.stream))
    return 0


if __name__ == "__main__":
    sys.exit(main())
