#!/usr/bin/env python3
"""Self-test of the reference model, run as python3 model/test_model.py."""

import filecmp
import os
import random
import sys
import tempfile
import traceback
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rosarno_model as m
import gen_cases


# independent references

def reflect(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def crc32_msb_by_zlib(data):
    """Non-reflected CRC-32 through the reflected one in zlib."""
    return reflect(zlib.crc32(bytes(reflect(b, 8) for b in data)), 32)


def poly_mod(value, poly):
    width = poly.bit_length()
    while value.bit_length() >= width:
        value ^= poly << (value.bit_length() - width)
    return value


def crc8_by_division(value24):
    """CRC-8 as the remainder of (message + init x^16) x^8 over x^8 + x^2 + x + 1."""
    return poly_mod((value24 ^ (0xFF << 16)) << 8, 0x107)


def scrambler_by_recurrence(words):
    """Bit k of the sequence is bit k-28 xor bit k-31, seeded with 31 ones."""
    bits = [1] * 31
    out = []
    for _ in range(32 * words):
        bits.append(bits[-28] ^ bits[-31])
    bits = bits[31:]
    for i in range(words):
        word = 0
        for bit in bits[32 * i: 32 * i + 32]:
            word = (word << 1) | bit
        out.append(word)
    return out


def codeword_distance(a, b):
    return sum(1 for x, y in zip(a, b) if x != y)


# GF and RS

def test_field():
    assert m.gf_pow(255) == 1 and m.gf_pow(8) == 0x1D
    for a in range(1, 256):
        assert m.gf_mul(a, m.gf_inv(a)) == 1
    for i in range(8):
        assert m.poly_eval(m.RS_GENERATOR, m.gf_pow(i)) == 0
    assert m.poly_eval(m.RS_GENERATOR, m.gf_pow(8)) != 0


def rs_round_trip(trials=60, seed=1):
    rng = random.Random(seed)
    for errors in range(0, m.RS_T + 1):
        for _ in range(trials):
            data = [rng.getrandbits(32) for _ in range(m.DATA_WORDS)]
            symbols = m.words_to_symbols(m.rs_encode_words(data))
            for position in rng.sample(range(m.RS_N), errors):
                symbols[position] ^= rng.randrange(1, 256)
            out, count, bad = m.rs_decode_words(m.symbols_to_words(symbols))
            assert not bad, "flagged with %d errors" % errors
            assert out == data, "wrong data with %d errors" % errors
            assert count == errors


def test_rs_round_trip():
    rs_round_trip()


def test_rs_beyond_capacity():
    rng = random.Random(2)
    flagged = 0
    for trial in range(300):
        errors = 5 + trial % 2
        data = [rng.getrandbits(32) for _ in range(m.DATA_WORDS)]
        symbols = m.words_to_symbols(m.rs_encode_words(data))
        for position in rng.sample(range(m.RS_N), errors):
            symbols[position] ^= rng.randrange(1, 256)
        corrected, count, bad = m.rs_decode_symbols(symbols)
        if bad:
            flagged += 1
            assert corrected == symbols
        else:
            # a miscorrection must still land on a codeword within four symbols
            assert not any(m.rs_syndromes(corrected))
            assert codeword_distance(corrected, symbols) == count <= m.RS_T
    assert flagged > 270


def test_rs_edges():
    data = list(range(m.DATA_WORDS))
    codeword = m.rs_encode_words(data)
    symbols = m.words_to_symbols(codeword)
    symbols[0] ^= 0x80
    symbols[m.RS_N - 1] ^= 0x01
    out, count, bad = m.rs_decode_words(m.symbols_to_words(symbols))
    assert out == data and count == 2 and not bad


def test_broken_decoder_is_caught():
    original = m.forney

    def broken(syndromes, locator, positions):
        values = original(syndromes, locator, positions)
        return None if values is None else [v ^ 1 for v in values]

    m.forney = broken
    try:
        rs_round_trip(trials=5, seed=3)
    except AssertionError:
        caught = True
    else:
        caught = False
    finally:
        m.forney = original
    assert caught, "round-trip check passed a broken Forney stage"


# CRCs

def test_crc32_check_value():
    assert m.crc32_bytes(b"123456789") == 0xFC891918
    assert crc32_msb_by_zlib(b"123456789") == 0xFC891918


def test_crc32_words():
    words = [0x31323334, 0x35363738]
    assert m.crc32_words(words) == crc32_msb_by_zlib(b"12345678")
    rng = random.Random(4)
    for _ in range(20):
        words = [rng.getrandbits(32) for _ in range(33)]
        raw = b"".join(w.to_bytes(4, "big") for w in words)
        assert m.crc32_words(words) == crc32_msb_by_zlib(raw)


def test_crc8():
    rng = random.Random(5)
    for value in [0, 0xFFFFFF, 0x313233] + [rng.getrandbits(24) for _ in range(200)]:
        assert m.crc8_bits(value) == crc8_by_division(value)
    assert m.parse_container_header(0x00000000) is None
    assert m.parse_pointer(0x00000000) is None
    assert m.parse_pointer(m.pointer_word(2)) == 2
    assert m.pointer_word(2) == 0xB70002D9
    assert m.parse_container_header(m.container_header(1, 1, 0x1234)) == (1, 1, 0x1234)


# scrambler

def test_scrambler_first_words():
    assert m.scrambler_sequence(4) == [0x0000000E, 0x000000FC, 0x00000E38, 0x0000FFF0]
    assert m.scrambler_sequence(64) == scrambler_by_recurrence(64)


def test_scrambler_skips_parity_and_marker():
    words = [m.container(0, 0, seq) for seq in range(10)]
    line, layout = m.build_burst(m.superframe_header(1, 10, 0, 0, 0), words)
    assert tuple(line[:2]) == m.MARKER
    state = m.SCRAMBLER_SEED
    for c in range(m.CODEWORDS):
        block = line[2 + 60 * c: 62 + 60 * c]
        data = []
        for word in block[:m.DATA_WORDS]:
            word, state = m.scramble_word(word, state)
            data.append(word)
        assert m.rs_encode_words(data)[m.DATA_WORDS:] == block[m.DATA_WORDS:]


# burst and parser

def sample_burst():
    containers = []
    order = []
    for i in range(30):
        order.append((0, 0x0100 + i))
        order.append((1, 0x2000 + i))
    for stream, seq in order:
        containers.append(m.container(stream, seq in (0x0100, 0x2000), seq))
    header = m.superframe_header(7, 30, 30, 0x0100, 0x2000)
    line, layout = m.build_burst(header, containers)
    return line, layout, order


def test_burst_round_trip_all_rotations():
    line, layout, order = sample_burst()
    assert layout["pointers"][0] == 2
    for rotation in range(4):
        port = m.rotate_bytes([0] * 7 + line + [0] * 40, rotation)
        cycle, found = m.find_marker(port)
        assert (cycle, found) == (7, rotation)
        parsed = m.parse_burst(m.realign(port, rotation, cycle)[:m.BURST_WORDS])
        assert parsed["header"] == {"count": 7, "n_a": 30, "n_b": 30, "f_a": 0x0100, "f_b": 0x2000}
        assert [(c["stream"], c["seq"]) for c in parsed["containers"]] == order
        assert all(c["crc_ok"] for c in parsed["containers"])
        first = parsed["containers"][0]
        assert first["payload"] == [m.pixel_word(0, 0x0100, j) for j in range(32)]


def test_parser_resumes_at_pointer():
    line, layout, order = sample_burst()
    bad = 9
    for position in range(0, 40, 3):
        m.add_symbol_error(line, bad, position, 0x5A)
    parsed = m.parse_burst(line)
    assert parsed["uncorrectable"] == 1
    low, high = bad * 57, (bad + 1) * 57
    next_start = min(s for s in layout["starts"] if s >= high)
    expected = []
    for (stream, seq), start in zip(order, layout["starts"]):
        end = start + m.CONTAINER_WORDS[stream]
        if end <= low or start >= next_start:
            expected.append((stream, seq))
    assert [(c["stream"], c["seq"]) for c in parsed["containers"]] == expected
    assert len(expected) < len(order)


def test_parser_counts_bad_crc_and_corrections():
    containers = [m.container(0, 0, 5), m.container(1, 0, 6, corrupt_crc=True), m.container(0, 0, 7)]
    line, _ = m.build_burst(m.superframe_header(0, 2, 1, 5, 6), containers)
    m.add_symbol_error(line, 0, 10, 0x33)
    m.add_symbol_error(line, 0, 239, 0x01)
    m.add_symbol_error(line, 30, 0, 0x77)
    parsed = m.parse_burst(line)
    assert parsed["corrected"] == 3 and parsed["uncorrectable"] == 0
    assert parsed["crc_errors"] == 1
    assert [c["crc_ok"] for c in parsed["containers"]] == [True, False, True]


def test_lost_header_codeword():
    line, layout, order = sample_burst()
    for position in range(0, 60, 2):
        m.add_symbol_error(line, 0, position, 0xA5)
    parsed = m.parse_burst(line)
    assert parsed["header"] is None
    assert parsed["containers"][0]["start"] >= 57


def test_header_of_missed_marker_ignored():
    start, _ = m.build_burst(m.superframe_header(0, 1, 1, 0x0100, 0x2000),
                             [m.container(0, 1, 0x0100), m.container(1, 1, 0x2000)])
    ahead, _ = m.build_burst(m.superframe_header(1, 20, 20, 0x3000, 0x5000), [])
    gap = [0] * (m.SUPERFRAME_CYCLES - m.BURST_WORDS)
    for lost, expected in ((False, (0x3014, 0x5014)), (True, (0x0101, 0x2001))):
        line = list(ahead)
        if lost:
            line[0] ^= 0x00100000
        receiver = m.Receiver()
        receiver.enable(0)
        receiver.enable(1)
        receiver.run(start + gap + start + gap + line + gap)
        assert len(receiver.bursts) == 2 and receiver.bursts[1]["header"]["f_b"] == 0x5000
        assert (receiver.trackers[0].h, receiver.trackers[1].h) == expected


# uplink and trackers

def test_window_round_trip():
    trackers = [m.Tracker(0), m.Tracker(1)]
    trackers[0].state = m.STATE_RUNNING
    trackers[0].r = 0x1FFF
    status = m.status_words(trackers, 20000, 3, positions=((719, 1919), (12, 34)))
    window = m.build_window([m.request_word(0, 0x1ABC), m.request_word(1, 0x0003)], status)
    assert len(window) == 42 and window[0] == 0xA5C3
    decoded = m.decode_window(window)
    assert decoded["requests"] == [(0, 0x1ABC), (1, 0x0003)]
    assert decoded["state"] == (2, 0) and decoded["base"] == (0xFFF, 0)
    assert decoded["line"] == (719, 12) and decoded["pixel"] == (1919, 34)
    assert decoded["corrected"] == 16383 and decoded["uncorrectable"] == 3
    assert window[11:] == [0] * 31


def test_tracker_start_and_window():
    tracker = m.Tracker(0)
    assert not tracker.arrive(10, 1, True)
    tracker.enable()
    assert not tracker.arrive(9, 0, True)
    assert not tracker.arrive(10, 1, False)
    assert tracker.state == m.STATE_RUNNING and tracker.r == 10 and tracker.h == 11
    assert not tracker.received[10 % m.W]
    assert tracker.arrive(10, 1, True)
    assert tracker.arrive(11, 0, True)
    assert not tracker.arrive(11, 0, True)
    assert not tracker.arrive(10 + m.W, 0, True)
    assert tracker.arrive(10 + m.W - 1, 0, True)
    tracker.loaded = True
    tracker.advance(20)
    assert not tracker.arrive(21, 0, True)
    assert tracker.arrive(22, 0, True)


def test_tracker_pending_and_counts():
    tracker = m.Tracker(1)
    tracker.enable()
    tracker.arrive(0xFFF0, 1, True)
    tracker.loaded = True
    tracker.burst_done(0xFFF0, 20)
    assert tracker.h == 0x0004
    assert tracker.pending() == [(0xFFF0 + d) & 0xFFFF for d in range(2, 20)]
    tracker.arrive(0xFFF5, 0, True)
    assert 0xFFF5 not in tracker.pending()
    tracker.request(0xFFF2)
    tracker.request(0xFFF2)
    assert 0xFFF2 not in tracker.pending()
    tracker.burst_done(0xFFF0, 4)
    assert tracker.h == 0x0004
    tracker.advance(0xFFF3)
    assert tracker.count[0xFFF2 % m.W] == 0 and tracker.pending()[0] == 0xFFF6


def test_tracker_options():
    for follows in (False, True):
        tracker = m.Tracker(0, h_follows_r=follows)
        tracker.enable()
        tracker.arrive(0, 1, True)
        tracker.loaded = True
        tracker.burst_done(0, 10)
        tracker.advance(12)
        assert bool(tracker.pending()) != follows
    tracker = m.Tracker(0)
    tracker.enable()
    tracker.arrive(8, 1, True)
    tracker.burst_done(8, 4)
    assert tracker.pending() == [9, 10, 11]
    tracker.loaded = True
    assert tracker.pending() == [10, 11]


def test_scheduler_order_and_limit():
    trackers = [m.Tracker(0), m.Tracker(1)]
    for t, start in zip(trackers, (100, 200)):
        t.enable()
        t.arrive(start, 1, True)
        t.loaded = True
        t.burst_done(start, 30)
    words = m.schedule(trackers)
    assert len(words) == 33
    assert words[:4] == [m.request_word(0, 102), m.request_word(1, 202),
                         m.request_word(0, 103), m.request_word(1, 203)]
    assert len(set(words)) == 33
    assert m.schedule(trackers) == words
    third = m.schedule(trackers)
    assert third and not set(third) & set(words)


# golden vectors

def test_cases_up_to_date():
    committed = gen_cases.CASES
    names = ["rs_codewords.memh", "rs_expect.memh", "replay_downlink.memh",
             "replay_expect.memh", "replay_requests.memh"]
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.CASES = folder
        try:
            rng = random.Random(gen_cases.SEED)
            gen_cases.rs_cases(rng)
            gen_cases.replay(rng)
        finally:
            gen_cases.CASES = committed
        for name in names:
            assert filecmp.cmp(os.path.join(folder, name), os.path.join(committed, name), shallow=False), \
                name + " differs from a fresh run of the generator"


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
        else:
            print("ok  ", name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
