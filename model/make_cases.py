#!/usr/bin/env python3
"""Writes the golden stream and match vectors in tests/cases from the reference model."""

import argparse
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fife_mf  # noqa: E402
from fife_mf import Beat, config_beat, data_beats, decode_beat  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# data sources

WORDS = (
    "the of and to in is that for it as was with be by on not he this are or his from at which but have an "
    "they you were her she there been one all we their has would when if so no will more can what out up "
    "block match chain window stream length distance position engine parser table bank lane walk list data"
).split()

PHRASES = (
    "the match list", "of the window", "one position after another", "in the chain bank",
    "the longest match at the nearest distance", "and the parser", "from the stream",
)


def text_like(rng, count):
    out = bytearray()
    while len(out) < count:
        word = rng.choice(PHRASES) if rng.random() < 0.12 else rng.choice(WORDS)
        if rng.random() < 0.08:
            word = word.capitalize()
        if rng.random() < 0.05:
            word = str(rng.randrange(10000))
        out += word.encode()
        out += rng.choice([b" ", b" ", b" ", b" ", b", ", b". ", b"\n"])
    return bytes(out[:count])


def high_bytes(rng, count):
    return bytes(0x80 | rng.randrange(128) for _ in range(count))


def repetitive(rng, count):
    out = bytearray(text_like(rng, 24))
    while len(out) < count:
        kind = rng.randrange(5)
        if kind == 0:
            out += bytes([rng.randrange(256)]) * rng.randrange(8, 60)
        elif kind == 1:
            period = rng.choice([2, 3, 4, 7, 13, 32])
            unit = bytes(rng.randrange(256) for _ in range(period))
            out += (unit * 40)[:rng.randrange(16, 120)]
        elif kind == 2:
            # copy an earlier stretch, often with a mutation, to grow lists of several lengths
            distance = rng.randrange(1, len(out) + 1)
            start = len(out) - distance
            length = rng.randrange(6, 50)
            for i in range(length):
                out.append(out[start + i])
            if rng.random() < 0.5:
                out.append(rng.randrange(256))
        elif kind == 3:
            out += text_like(rng, rng.randrange(10, 40))
        else:
            stem = bytes(out[-rng.randrange(8, 24):])
            for _ in range(rng.randrange(2, 6)):
                out += stem[:rng.randrange(4, len(stem) + 1)] + bytes([rng.randrange(256)])
    return bytes(out[:count])


def ladder(rng, count):
    """Prefixes of one phrase, longest farthest, so one position lists eight matches."""
    phrase = b"the window bank holds thirty-two bytes"
    out = bytearray(high_bytes(rng, 8))
    for length in range(33, 3, -2):
        out += phrase[:length] + high_bytes(rng, 3)
    while len(out) < count:
        out += phrase + high_bytes(rng, rng.randrange(1, 12))
        out += repetitive(rng, 40)
    return bytes(out[:count])


def deep_chain(rng, count):
    """Forty short copies of one gram in front of a long match, so only a deep walk finds it."""
    phrase = b"deep-" + high_bytes(rng, 27)
    out = bytearray(phrase)
    for _ in range(40):
        out += phrase[:4] + high_bytes(rng, 1)
    out += phrase
    out += repetitive(rng, max(0, count - len(out)))
    return bytes(out[:count])


def spaced_copies(rng, count, distances):
    """Random bytes with one 40-byte phrase copied at each given distance, each pair apart from the rest."""
    out = bytearray(high_bytes(rng, count))
    used = []
    for distance in distances:
        phrase = high_bytes(rng, 40)
        start = 0
        while any(start < end + 8 and begin < start + 48 or start + distance < end + 8 and begin < start + distance + 48
                  for begin, end in used):
            start += 1
        require(start + distance + 40 <= count, "spaced copies do not fit in %d bytes" % count)
        for begin in (start, start + distance):
            out[begin:begin + 40] = phrase
            used.append((begin, begin + 40))
    return bytes(out)


def short_first(rng, count):
    """One position whose nearest candidate has 5 equal bytes and the next one 20."""
    phrase = high_bytes(rng, 20)
    out = bytearray(high_bytes(rng, count))
    position = count - 40
    nearest = (10 + position) // 2
    out[10:30] = phrase
    out[30] = 0x21
    out[nearest:nearest + 5] = phrase[:5]
    out[nearest + 5] = 0x21
    out[position:position + 20] = phrase
    out[position + 20] = 0x22
    return bytes(out)


def must_matter(block, **fields):
    """Fail when a setting leaves the block's output as the defaults would give it."""
    config = fife_mf.decode_config(fife_mf.encode_config(**fields))
    plain = fife_mf.block_beats(block, fife_mf.Config())
    require(fife_mf.block_beats(block, config) != plain, "setting %r changes nothing in its block" % fields)
    return block


# cases, each giving its stream beats and a line for the table

def case_text():
    rng = random.Random(101)
    beats = data_beats(text_like(rng, 700)) + data_beats(text_like(rng, 200))
    return beats, "text-like data in two blocks, default settings"


def case_repeat():
    rng = random.Random(202)
    beats = [config_beat(depth=64, stop_len=33)]
    beats += data_beats(ladder(rng, 400))
    beats += [config_beat()]
    beats += data_beats(repetitive(rng, 300))
    return beats, "long matches and lists of five to eight entries, depth 64 and no early stop, then defaults"


def case_config():
    rng = random.Random(303)
    beats = []
    settings = [
        dict(depth=1),
        dict(depth=64, stop_len=33),
        dict(min_match=5),
        dict(min_match=6),
        dict(stop_len=5),
        dict(stop_len=33),
    ]
    for fields in settings:
        if fields.get("depth") == 64:
            block = deep_chain(rng, 260)
        else:
            block = repetitive(rng, 120)
        # stop lengths 32 and 33 give the same lists, and differ only in how long a walk runs
        if fields != dict(stop_len=33):
            must_matter(block, **fields)
        beats += [config_beat(**fields)] + data_beats(block)

    beats += [config_beat(window_log2=8)]
    beats += data_beats(must_matter(spaced_copies(rng, 560, [60, 255, 256, 300]), window_log2=8))
    beats += [config_beat(window_log2=9)]
    beats += data_beats(must_matter(spaced_copies(rng, 660, [300, 511, 512]), window_log2=9))
    beats += [config_beat(window_log2=10)]
    beats += data_beats(must_matter(spaced_copies(rng, 1130, [1023, 1024]), window_log2=10))
    for window_log2 in (11, 12, 13, 14):
        beats += [config_beat(window_log2=window_log2)] + data_beats(repetitive(rng, 40))

    # out-of-range fields are clamped
    beats += [Beat(fife_mf.encode_config(0, 7, 63, 15), 0, 1, 0)] + data_beats(repetitive(rng, 100))
    beats += [Beat(fife_mf.encode_config(100, 1, 2, 3) | 0xF0F0 << 40, 0x1234, 1, 1)]
    beats += data_beats(repetitive(rng, 100))

    # a stop length under the minimum match is raised to it, so the walk passes a result that the output skips
    block = short_first(rng, 200)
    raw = fife_mf.Config(min_match=6, stop_len=5)
    require(fife_mf.block_beats(block, fife_mf.decode_config(fife_mf.encode_config(min_match=6, stop_len=5)))
            != fife_mf.block_beats(block, raw), "config: the stop length floor changes nothing")
    beats += [config_beat(min_match=6, stop_len=5)] + data_beats(block)
    return beats, ("depth 1 and 64, minimum match 5 and 6, stop length 5 and 33, windows 256 B to 16 KB, "
                   "clamped fields, a stop length raised to the minimum match")


def case_packets():
    rng = random.Random(404)
    block = must_matter(repetitive(rng, 160), depth=1, min_match=6)
    must_matter(block, min_match=6, stop_len=5)
    must_matter(block, depth=64, min_match=5)
    first = data_beats(block)

    # a packet inside the block, even one with tlast set, is ignored
    beats = first[:3] + [config_beat(depth=1, min_match=6)] + first[3:7]
    beats += [Beat(fife_mf.encode_config(1, 6, 5, 8), 0xFFFF, 1, 1)] + first[7:]

    beats += [config_beat(min_match=6, stop_len=5)] + data_beats(block)
    beats += [config_beat(depth=2), config_beat(depth=64, min_match=5)] + data_beats(block)
    beats += [config_beat()] + data_beats(block)
    return beats, "packets inside a block (ignored) and between blocks, the same block each time"


def case_edges():
    rng = random.Random(505)
    beats = []
    for size in (1, 2, 3, 4, 5):
        beats += data_beats(b"a" * size)
    for size in (1, 2, 3, 4, 5):
        beats += data_beats(text_like(rng, size))
    beats += [Beat(0, 0, 0, 1)]
    for size in (15, 16, 17, 31, 32, 33):
        beats += data_beats(repetitive(rng, size))
    block = repetitive(rng, 48)
    beats += [Beat(int.from_bytes(block[i:i + 16], "little")) for i in range(0, 48, 16)] + [Beat(0, 0, 0, 1)]
    beats += data_beats(b"\x00" * 40)
    return beats, "blocks of 1 to 5 bytes, an empty block, short and empty tlast beats"


def case_far():
    rng = random.Random(606)
    block = bytearray(high_bytes(rng, 4140))
    # (gram, first position, second position)
    plants = [(b"fourX", 2, 4100), (b"fiveYz", 10, 4130), (b"edgeQ", 20, 4116), (b"nearW", 40, 3000)]
    for gram, first, second in plants:
        block[first:first + len(gram)] = gram
        block[second:second + len(gram) - 1] = gram[:-1]
        block[second + len(gram) - 1] = 0x21
    beats = [config_beat(far_rule=1)] + data_beats(bytes(block))
    return beats, "4-byte matches beyond 4,096 bytes with the stepping-B bit set"


CASES = [
    ("text", case_text),
    ("repeat", case_repeat),
    ("config", case_config),
    ("packets", case_packets),
    ("edges", case_edges),
    ("far", case_far),
]


# coverage each case must reach

def list_sizes(words):
    sizes = []
    pending = 0
    for word in words:
        beat = decode_beat(word)
        pending += beat["count"]
        if beat["list_end"]:
            sizes.append(pending)
            pending = 0
    return sizes


def lengths_of(words):
    found = set()
    for word in words:
        for length, _ in decode_beat(word)["slots"]:
            found.add(length)
    return found


def require(condition, message):
    if not condition:
        raise SystemExit("make_cases: %s" % message)


def check_coverage(name, words, words_b):
    sizes = list_sizes(words)
    blocks = sum(decode_beat(word)["block_end"] for word in words)
    if name == "text":
        require(blocks == 2 and max(sizes) >= 2, "text: expected two blocks with lists of two or more")
    if name == "repeat":
        require(sum(1 for size in sizes if size > 4) >= 10, "repeat: too few lists of five or more")
        require(8 in sizes and 32 in lengths_of(words), "repeat: no full list or no 32-byte match")
    if name == "config":
        require(blocks == 16, "config: expected 16 blocks, got %d" % blocks)
    if name == "edges":
        require(blocks == 18, "edges: expected 18 blocks, got %d" % blocks)
    if name == "far":
        require(words != words_b, "far: the stepping-B bit changes nothing")


def generate(directory):
    summary = []
    for name, builder in CASES:
        beats, description = builder()
        words = fife_mf.find_matches(beats)
        words_b = fife_mf.find_matches(beats, "b")
        check_coverage(name, words, words_b)

        fife_mf.write_hex(os.path.join(directory, name + ".in.hex"),
                          [fife_mf.stream_line(beat) for beat in beats],
                          "generated by model/make_cases.py, do not edit")
        fife_mf.write_hex(os.path.join(directory, name + ".out.hex"),
                          [fife_mf.match_line(word) for word in words],
                          "generated by model/make_cases.py with model/fife_mf.py, do not edit")
        if words_b != words:
            fife_mf.write_hex(os.path.join(directory, name + ".stepping_b.hex"),
                              [fife_mf.match_line(word) for word in words_b],
                              "generated by model/make_cases.py with model/fife_mf.py --stepping b, do not edit")
        blocks = sum(decode_beat(word)["block_end"] for word in words)
        summary.append((name, len(beats), len(words), blocks, words_b != words, description))
    write_readme(directory, summary)
    return summary


def write_readme(directory, summary):
    rows = [("case", "stream beats", "match beats", "blocks", "what it covers")]
    for name, stream, matches, blocks, stepping_b, description in summary:
        if stepping_b:
            description += " (stepping-B result in ``%s.stepping_b.hex``)" % name
        rows.append(("``%s``" % name, str(stream), str(matches), str(blocks), description))
    widths = [max(len(row[i]) for row in rows) for i in range(5)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(rows[0][i].ljust(widths[i]) for i in range(5)).rstrip(), rule]
    for row in rows[1:]:
        table.append("  ".join(row[i].ljust(widths[i]) for i in range(5)).rstrip())
    table.append(rule)

    total_stream = sum(item[1] for item in summary)
    total_matches = sum(item[2] for item in summary)
    text = [
        ".. Generated by model/make_cases.py, do not edit.",
        "",
        "Golden cases",
        "============",
        "",
        "Each case is a stream of input beats (``NAME.in.hex``) and the match beats that the reference "
        "model gives for it (``NAME.out.hex``), in the formats that the testbench loads with ``$readmemh``. "
        "Every data line starts with a marker bit set, and the testbench stops at the first word without it. "
        "The cases are written by ``python3 model/make_cases.py`` from fixed seeds, and "
        "``python3 model/make_cases.py --check`` confirms that the files in the tree are the ones it writes. "
        "Together they hold {:,} stream beats and {:,} match beats.".format(total_stream, total_matches),
        "",
    ] + table + [""]
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="write the golden cases")
    parser.add_argument("--check", action="store_true", help="compare with the files in the tree instead")
    parser.add_argument("--directory", default=CASES_DIR)
    args = parser.parse_args()

    if not args.check:
        os.makedirs(args.directory, exist_ok=True)
        for name, stream, matches, blocks, _, _ in generate(args.directory):
            print("%-8s %5d stream beats %6d match beats %3d blocks" % (name, stream, matches, blocks))
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        fresh = sorted(os.listdir(scratch))
        present = sorted(name for name in os.listdir(args.directory)
                         if name.endswith(".hex") or name == "README.rst") if os.path.isdir(args.directory) else []
        match, mismatch, errors = filecmp.cmpfiles(scratch, args.directory, fresh, shallow=False)
        stale = sorted(set(present) - set(fresh))
        for name in mismatch + errors + stale:
            print("differs: %s" % name)
        print("%d passed, %d failed" % (len(match), len(mismatch) + len(errors) + len(stale)))
        return 1 if mismatch or errors or stale else 0


if __name__ == "__main__":
    sys.exit(main())
