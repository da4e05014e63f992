#!/usr/bin/env python3
"""Hand-worked examples for the reference model."""

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fife_mf import Beat, config_beat, data_beats, decode_beat, decode_config, encode_config, find_matches  # noqa: E402


def own_hash(gram):
    x = gram[0] | gram[1] << 8 | gram[2] << 16 | gram[3] << 24
    h = (x * 2654435761) % 2 ** 32
    return h >> 20, (h >> 15) & 31


def buckets_of(block):
    return [own_hash(block[p:p + 4])[0] for p in range(len(block) - 3)]


def high_bytes(count, seed):
    generator = random.Random(seed)
    return bytes(0x80 | generator.randrange(128) for _ in range(count))


def split_blocks(words):
    """Decode match beats into blocks of per-position lists and check the beat framing."""
    blocks = []
    current = []
    entries = []
    for word in words:
        beat = decode_beat(word)
        assert word >> 99 == 0, "reserved bits set"
        assert beat["position"] == len(current), "position %d out of order" % beat["position"]
        lengths = [length for length, _ in beat["slots"]]
        assert lengths == sorted(set(lengths)), "slots not in increasing length"
        assert word >> (19 + 20 * beat["count"]) & ((1 << (80 - 20 * beat["count"])) - 1) == 0, "slot past count"
        if not beat["list_end"]:
            assert beat["count"] == 4 and not entries and not beat["block_end"]
        entries.extend(beat["slots"])
        if beat["list_end"]:
            current.append(entries)
            entries = []
        if beat["block_end"]:
            assert beat["list_end"]
            blocks.append(current)
            current = []
    assert not current and not entries, "stream ends inside a block"
    return blocks


def run_block(block, stepping="a", **fields):
    beats = [config_beat(**fields)] if fields else []
    beats += data_beats(block)
    blocks = split_blocks(find_matches(beats, stepping))
    assert len(blocks) == 1 and len(blocks[0]) == len(block)
    return blocks[0]


def check(actual, expected):
    assert actual == expected, "got %r, expected %r" % (actual, expected)


# Prefixes of abcdefgh at growing distance:
#   abcdefgh. at 0, abcde# at 9, abcdefg! at 15, abcd% at 23,
#   abcdef& at 28, abcdefgh+ at 35 (n = 44).
LADDER = b"abcdefgh.abcde#abcdefg!abcd%abcdef&abcdefgh+"


def test_ladder_lists():
    lists = run_block(LADDER)
    check(lists[35], [(6, 7), (7, 20), (8, 35)])
    check(lists[36], [(5, 7), (6, 20), (7, 35)])
    check(lists[28], [(4, 5), (6, 13)])
    check(lists[23], [(4, 8)])
    check(lists[0], [])
    check(lists[40:], [[]] * 4)


def test_period_four():
    lists = run_block(b"abcdabcdabcd")
    check(lists, [[], [], [], [], [(8, 4)], [(7, 4)], [(6, 4)], [(5, 4)], [(4, 4)], [], [], []])


def test_run_of_one_byte():
    lists = run_block(b"a" * 8)
    check(lists, [[], [(7, 1)], [(6, 1)], [(5, 1)], [(4, 1)], [], [], []])


def test_length_cap():
    lists = run_block(b"z" * 40)
    check(lists[1], [(32, 1)])
    check(lists[8], [(32, 1)])
    check(lists[9], [(31, 1)])


def test_stop_length():
    check(run_block(LADDER, stop_len=5)[35], [(6, 7)])
    check(run_block(LADDER, stop_len=7)[35], [(6, 7), (7, 20)])
    check(run_block(LADDER, stop_len=8)[35], [(6, 7), (7, 20), (8, 35)])
    # a result that does not enter the list does not stop the walk
    check(run_block(LADDER, stop_len=5)[28], [(4, 5), (6, 13)])


def test_depth():
    abcd = own_hash(b"abcd")[0]
    assert buckets_of(LADDER).count(abcd) == 6, "another gram shares the bucket of abcd"
    check(run_block(LADDER, depth=1)[35], [(6, 7)])
    check(run_block(LADDER, depth=2)[35], [(6, 7)])
    check(run_block(LADDER, depth=3)[35], [(6, 7), (7, 20)])
    check(run_block(LADDER, depth=5)[35], [(6, 7), (7, 20), (8, 35)])


def test_depth_counts_filtered():
    # two grams of one bucket with different checks
    seen = {}
    pair = None
    for number in range(26 ** 4):
        gram = bytes(ord("a") + (number // 26 ** k) % 26 for k in range(4))
        bucket, code = own_hash(gram)
        other = seen.get(bucket)
        if other and own_hash(other)[1] != code:
            pair = (other, gram)
            break
        seen.setdefault(bucket, gram)
    first, second = pair
    block = first + b"0" + second + b"1" + first + b"2"
    assert buckets_of(block).count(own_hash(first)[0]) == 3
    p = 10
    check(run_block(block, depth=1)[p], [])
    check(run_block(block, depth=2)[p], [(4, 10)])


def test_window_limit():
    for gap, window_log2, expected in [
        (255, 8, [(8, 255)]),
        (256, 8, []),
        (256, 9, [(8, 256)]),
        (1023, 10, [(8, 1023)]),
        (1024, 10, []),
        (300, 14, [(8, 300)]),
    ]:
        block = b"abcdefgh" + high_bytes(gap - 8, gap) + b"abcdefgh!"
        check(run_block(block, window_log2=window_log2)[gap], expected)


def test_window_keeps_nearer():
    # abcdefgh at 0, abcdefg# at 200, abcdefgh! at 300
    block = b"abcdefgh" + high_bytes(192, 1) + b"abcdefg#" + high_bytes(92, 2) + b"abcdefgh!"
    check(run_block(block, window_log2=8)[300], [(7, 100)])
    check(run_block(block, window_log2=9)[300], [(7, 100), (8, 300)])


def test_min_match():
    check(run_block(LADDER, min_match=5)[36], [(5, 7), (6, 20), (7, 35)])
    check(run_block(LADDER, min_match=6)[36], [(6, 20), (7, 35)])
    check(run_block(LADDER, min_match=5)[28], [(6, 13)])
    check(run_block(LADDER, min_match=5)[23], [])
    check(run_block(LADDER, min_match=6)[35], [(6, 7), (7, 20), (8, 35)])


def ladder_block(lengths):
    """Prefixes of the alphabet, longest farthest, then the whole target."""
    target = b"abcdefghijklmnop"
    block = b""
    starts = []
    for length in lengths:
        starts.append(len(block))
        block += target[:length] + b"0123456789"[len(starts) % 10:][:1]
    return block + target + b"!", starts


def test_five_entries():
    block, starts = ladder_block([8, 7, 6, 5, 4])
    p = len(block) - 17
    lists = run_block(block)
    check(lists[p], [(4, p - starts[4]), (5, p - starts[3]), (6, p - starts[2]), (7, p - starts[1]), (8, p - starts[0])])

    words = find_matches(data_beats(block))
    beats = [decode_beat(word) for word in words if decode_beat(word)["position"] == p]
    check([(beat["count"], beat["list_end"]) for beat in beats], [(4, 0), (1, 1)])


def test_nine_entries_drop_shortest():
    block, starts = ladder_block([12, 11, 10, 9, 8, 7, 6, 5, 4])
    p = len(block) - 17
    expected = [(length, p - starts[12 - length]) for length in range(5, 13)]
    check(run_block(block)[p], expected)

    words = [word for word in find_matches(data_beats(block)) if decode_beat(word)["position"] == p]
    check([decode_beat(word)["slots"] for word in words], [expected[:4], expected[4:]])
    check([decode_beat(word)["list_end"] for word in words], [0, 1])

    check(run_block(block, min_match=6)[p], expected[1:])
    words = find_matches([config_beat(min_match=6)] + data_beats(block))
    counts = [decode_beat(word)["count"] for word in words if decode_beat(word)["position"] == p]
    check(counts, [4, 3])


def test_tiny_blocks():
    check(run_block(b"a"), [[]])
    check(run_block(b"ab"), [[], []])
    check(run_block(b"aaa"), [[], [], []])
    check(run_block(b"aaaa"), [[], [], [], []])
    check(run_block(b"aaaaa"), [[], [(4, 1)], [], [], []])

    words = find_matches(data_beats(b"aaaaa"))
    check(len(words), 5)
    check([decode_beat(word)["block_end"] for word in words], [0, 0, 0, 0, 1])


def test_empty_block():
    check(find_matches([Beat(0, 0, 0, 1)]), [])
    words = find_matches([Beat(0, 0, 0, 1)] + data_beats(b"aaaaa"))
    check(len(split_blocks(words)), 1)


def test_short_beats():
    block = b"abcdefgh" * 3 + b"xyz"
    beats = [Beat(int.from_bytes(block[0:16], "little")), Beat(int.from_bytes(block[16:], "little"), 0x7FF, 0, 1)]
    check(split_blocks(find_matches(beats))[0], run_block(block))
    # a trailing empty tlast beat adds nothing
    block = b"abcdefgh" * 4
    beats = [Beat(int.from_bytes(block[0:16], "little")), Beat(int.from_bytes(block[16:], "little")), Beat(0, 0, 0, 1)]
    check(split_blocks(find_matches(beats))[0], run_block(block))


def test_packet_inside_block():
    first, rest = LADDER[:16], LADDER[16:]
    plain = find_matches(data_beats(LADDER) + data_beats(b"aaaaa"))
    beats = [Beat(int.from_bytes(first, "little")), config_beat(min_match=6, depth=1)]
    beats += data_beats(rest) + data_beats(b"aaaaa")
    check(find_matches(beats), plain)


def test_packet_between_blocks():
    beats = data_beats(LADDER) + [config_beat(min_match=5, depth=32, stop_len=32)] + data_beats(LADDER)
    blocks = split_blocks(find_matches(beats))
    check(blocks[0][23], [(4, 8)])
    check(blocks[1][23], [])
    # a second packet replaces every field, so omitted fields go back to their defaults
    beats = [config_beat(min_match=6, depth=32, stop_len=32)] + [config_beat()] + data_beats(LADDER)
    check(split_blocks(find_matches(beats))[0][23], [(4, 8)])


def test_config_clamps():
    raw = decode_config(0)
    check((raw.depth, raw.min_match, raw.stop_len, raw.window_log2, raw.far_rule), (1, 4, 5, 8, 0))
    top = decode_config((1 << 128) - 1)
    check((top.depth, top.min_match, top.stop_len, top.window_log2, top.far_rule), (64, 6, 33, 14, 1))
    mid = decode_config(0x0D_21_05_40)
    check((mid.depth, mid.min_match, mid.stop_len, mid.window_log2), (64, 5, 33, 13))
    check(run_block(LADDER, stop_len=2)[35], [(6, 7)])
    check(run_block(LADDER, depth=0)[35], [(6, 7)])
    check(run_block(LADDER, min_match=7)[36], [(6, 20), (7, 35)])


def test_stop_raised_to_min_match():
    for min_match, stop_len, expected in [(6, 5, 6), (7, 0, 6), (6, 7, 7), (5, 5, 5), (4, 2, 5), (6, 40, 33)]:
        check(decode_config(encode_config(min_match=min_match, stop_len=stop_len)).stop_len, expected)

    # abcdefghijklmnopqrst at 0, its first five bytes at 51, all of it again at 87 (n = 120)
    target = b"abcdefghijklmnopqrst"
    block = target + b"#" + high_bytes(30, 4) + target[:5] + b"$" + high_bytes(30, 5) + target + b"%" + high_bytes(12, 6)
    p = 87
    check(run_block(block, min_match=6, stop_len=5)[p], [(20, 87)])
    check(run_block(block, min_match=5, stop_len=5)[p], [(5, 36)])
    check(run_block(block, min_match=5, stop_len=6)[p], [(5, 36), (20, 87)])


def test_far_rule():
    filler = high_bytes(4100, 7)
    block = b"abcdX" + filler + b"abcdY"
    p = 4105
    check(run_block(block, "a", far_rule=1)[p], [(4, 4105)])
    check(run_block(block, "b", far_rule=0)[p], [(4, 4105)])
    check(run_block(block, "b", far_rule=1)[p], [])

    near = b"abcdX" + filler[:4091] + b"abcdY"
    check(run_block(near, "b", far_rule=1)[4096], [(4, 4096)])
    longer = b"abcdeX" + filler + b"abcdeY"
    check(run_block(longer, "b", far_rule=1)[4106], [(5, 4106)])


def test_block_overflow():
    block = high_bytes(16390, 3)
    words = find_matches(data_beats(block))
    check(decode_beat(words[-1])["position"], 16383)
    check(decode_beat(words[-1])["block_end"], 1)
    check(len(split_blocks(words)[0]), 16384)


def brute_force_lists(block, depth, stop_len, window_log2):
    """The walk rules applied to every earlier position of the same bucket, nearest first."""
    n = len(block)
    grams = [own_hash(block[q:q + 4]) for q in range(n - 3)]
    lists = []
    for p in range(n):
        entries = []
        lists.append(entries)
        if p + 4 > n:
            continue
        visited = 0
        for c in range(p - 1, -1, -1):
            if grams[c][0] != grams[p][0]:
                continue
            if p - c >= 1 << window_log2:
                break
            visited += 1
            if grams[c][1] == grams[p][1]:
                length = 0
                while length < min(32, n - p) and block[c + length] == block[p + length]:
                    length += 1
                if length >= 4 and all(length > listed for listed, _ in entries):
                    entries.append((length, p - c))
                    entries[:] = entries[-8:]
                    if length >= stop_len:
                        break
            if visited == depth:
                break
    return lists


def test_against_brute_force():
    generator = random.Random(11)
    for _ in range(40):
        alphabet = generator.choice([b"ab", b"abc", b"abcdefgh", bytes(range(256))])
        size = generator.randrange(1, 400)
        block = bytes(generator.choice(alphabet) for _ in range(size))
        depth = generator.choice([1, 2, 5, 32, 64])
        stop_len = generator.choice([5, 8, 32, 33])
        window_log2 = generator.choice([8, 9, 14])
        lists = run_block(block, depth=depth, stop_len=stop_len, window_log2=window_log2)
        check(lists, brute_force_lists(block, depth, stop_len, window_log2))


def test_hex_round_trip():
    import fife_mf
    beats = [config_beat(depth=5)] + data_beats(LADDER)
    lines = [fife_mf.stream_line(beat) for beat in beats]
    assert all(len(line) == 37 and line[0] in "89ab" for line in lines)
    path = os.path.join(os.environ.get("TMPDIR", "/tmp"), "fife_mf_round_trip.hex")
    fife_mf.write_hex(path, lines, "test")
    check(fife_mf.read_stream(path), beats)
    check(len(fife_mf.match_line(0)), 33)
    os.remove(path)


def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc(limit=2)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
