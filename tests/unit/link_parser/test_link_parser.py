#!/usr/bin/env python3
"""Unit test of link_front and container_parser against the reference model."""

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import rosarno_model as m  # noqa: E402

SEED = 0x11AC
DECODER_DELAY = 40
LINK_LATENCY = 4
MARKER_EVENT = 5
MARK_BUDGET = 8
DONE_BUDGET = 8
RTL_FILES = ["drx_pkg.sv", "marker_search.sv", "descrambler.sv", "link_front.sv",
             "crc8_header.sv", "crc32_word.sv", "container_parser.sv"]


def accepts(stream, seq):
    """The testbench tracker refuses every seventh sequence number."""
    return (seq + 2 * stream) % 7 != 3


# Stimulus

class Transmitter:
    def __init__(self, rng):
        self.rng = rng
        self.next = [0xFFE0, 0x7FF0]
        self.count = 0x0200

    def take(self, stream):
        seq = self.next[stream]
        self.next[stream] = (seq + 1) & m.MASK16
        return seq

    def burst(self, plan, faults):
        """Line words of one burst and its layout; plan is a list of streams."""
        first = list(self.next)
        items = [(s, self.take(s)) for s in plan]
        n_a = sum(1 for s in plan if s == 0)
        n_b = len(plan) - n_a
        header = m.superframe_header(self.count, n_a, n_b, first[0], first[1])
        self.count += 1
        area = list(header)
        containers = []
        for index, (stream, seq) in enumerate(items):
            frame_start = seq % 16 == 0
            words = m.container(stream, frame_start, seq, corrupt_crc=index in faults.get("crc", ()))
            if index in faults.get("header", ()):
                words[0] ^= 1 << 12
            containers.append({"stream": stream, "seq": seq, "frame_start": frame_start,
                               "start": len(area), "length": len(words), "payload": words[1:-1],
                               "header_bad": index in faults.get("header", ()),
                               "crc_bad": index in faults.get("crc", ())})
            area += words
        starts = [c["start"] for c in containers]
        for word in faults.get("tail", ()):
            area.append(word)
        assert len(area) <= m.AREA_WORDS, len(area)
        area += [0] * (m.AREA_WORDS - len(area))
        pointers = m.codeword_pointers(starts)
        line = list(m.MARKER)
        state = m.SCRAMBLER_SEED
        for c in range(m.CODEWORDS):
            pointer = m.pointer_word(pointers[c])
            if c in faults.get("pointer", ()):
                pointer ^= 1
            data = [pointer] + area[c * m.AREA_WORDS_PER_CODEWORD:(c + 1) * m.AREA_WORDS_PER_CODEWORD]
            codeword = m.rs_encode_words(data)
            for i in range(m.DATA_WORDS):
                codeword[i], state = m.scramble_word(codeword[i], state)
            line += codeword
        for c in faults.get("bad", ()):
            destroy(self.rng, line, c)
        if faults.get("marker_lost"):
            line[1] ^= 0x00100000
        return line, {"containers": containers, "bad": set(faults.get("bad", ())),
                      "pointer_bad": set(faults.get("pointer", ()))}


def destroy(rng, line, codeword):
    """Symbol errors beyond the code's reach in one codeword."""
    while True:
        trial = list(line)
        for symbol in rng.sample(range(m.RS_N), 12):
            m.add_symbol_error(trial, codeword, symbol, rng.randrange(1, 256))
        raw = trial[2 + codeword * m.CODEWORD_WORDS:2 + (codeword + 1) * m.CODEWORD_WORDS]
        state = m.SCRAMBLER_SEED
        plain = list(raw)
        for c in range(codeword + 1):
            for i in range(m.DATA_WORDS):
                if c == codeword:
                    plain[i], state = m.scramble_word(plain[i], state)
                else:
                    _, state = m.scramble_word(0, state)
        if m.rs_decode_words(plain)[2]:
            line[:] = trial
            return


def plans(rng):
    """Container streams of each burst kind."""
    mixed = []
    used = 2
    while True:
        stream = rng.choice((0, 1, 1))
        if used + m.CONTAINER_WORDS[stream] > m.AREA_WORDS - rng.randrange(0, 60):
            break
        mixed.append(stream)
        used += m.CONTAINER_WORDS[stream]
    return {
        "mixed": mixed,
        "all_a": [0] * 51,
        "all_b": [1] * 98,
        "fits": [1] * 97,
        "empty": [],
    }


def scenario():
    """(burst kind, faults, slip bytes before the superframe) per superframe."""
    sf = []
    sf.append(("mixed", {}, 0))                                    # 0 candidate
    sf.append(("mixed", {"marker_lost": True}, 0))                 # 1 candidate dropped
    sf.append(("mixed", {}, 0))                                    # 2 candidate
    sf.append(("mixed", {}, 0))                                    # 3 lock
    sf.append(("all_b", {}, 0))                                    # 4 four checks a codeword
    sf.append(("all_a", {"marker_lost": True, "crc": (3, 20, 50)}, 0))  # 5 one miss
    sf.append(("mixed", {"bad": (0, 7, 20, 21), "header": (24,), "pointer": (13,), "crc": (40,)}, 0))
    sf.append(("all_b", {"bad": (30,)}, 0))                        # 7 last codeword lost
    sf.append(("fits", {"tail": (m.container_header(0, 0, 0x0BAD),)}, 0))  # 8 header past the end
    sf.append(("empty", {}, 0))                                    # 9
    for rotation_step in range(3):
        sf.append(("mixed", {}, 3))                                # slip: four misses, relock
        for _ in range(6):
            sf.append(("mixed", {}, 0))
    sf.append(("all_b", {"bad": (5, 6)}, 0))
    sf.append(("mixed", {"crc": (0,), "header": (10,)}, 0))
    return sf


def build_stimulus(rng):
    transmitter = Transmitter(rng)
    data = bytearray()
    flags = []

    def add(chunk, flag):
        data.extend(chunk)
        flags.extend([flag] * len(chunk))

    # lead-in junk with a stray marker that becomes the first candidate
    add(bytes(rng.randrange(256) for _ in range(400)), 0)
    add(b"".join(w.to_bytes(4, "big") for w in m.MARKER), 1)
    add(bytes(rng.randrange(256) for _ in range(1200)), 0)
    add(bytes(2), 0)

    records = []
    for kind, faults, slip in scenario():
        add(bytes(rng.randrange(256) for _ in range(slip)), 0)
        plan = plans(rng)[kind]
        line, layout = transmitter.burst(plan, faults)
        offset = len(data)
        layout.update({"cycle": offset // 4, "rotation": offset % 4, "kind": kind, "faults": faults})
        records.append(layout)
        add(b"".join(w.to_bytes(4, "big") for w in line), 1)
        add(bytes(4 * (m.SUPERFRAME_CYCLES - m.BURST_WORDS)), 0)
    while len(data) % 4:
        add(bytes(1), 0)
    port = [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]
    valid = [int(any(flags[i:i + 4])) for i in range(0, len(flags), 4)]
    return port, valid, records


# Expected behaviour

def marker_hits(port, valid):
    target = (m.MARKER[0] << 32) | m.MARKER[1]
    hits = {}
    for c in range(len(port) - 2):
        window = (port[c] << 64) | (port[c + 1] << 32) | port[c + 2]
        for r in range(4):
            if (window >> (32 - 8 * r)) & ((1 << 64) - 1) == target:
                if valid[c] and valid[c + 1] and (r == 0 or valid[c + 2]):
                    hits.setdefault(c, set()).add(r)
    return hits


def lock_model(port, valid):
    """Bursts (marker cycle, rotation, marker found) and aligner events, cycle by cycle."""
    hits = marker_hits(port, valid)
    bursts = []
    events = {"S": [], "M": [], "L": [], "Z": []}
    locked = False
    candidate = None
    misses = 0
    place = None
    rotation = None
    last = len(port) - m.BURST_WORDS - LINK_LATENCY - DECODER_DELAY - 2 * DONE_BUDGET
    for c in range(len(port)):
        if locked:
            if c == place + m.SUPERFRAME_CYCLES:
                events["Z"].append(c)
                found = rotation in hits.get(c, ())
                if found:
                    misses = 0
                    events["S"].append(c + MARKER_EVENT)
                else:
                    misses += 1
                    events["M"].append(c + MARKER_EVENT)
                    if misses == 4:
                        locked = False
                        candidate = None
                        events["L"].append((c + MARKER_EVENT, 0))
                        continue
                place = c
                if c < last:
                    bursts.append((c, rotation, found))
            continue
        if c in hits:
            if candidate and c == candidate[0] + m.SUPERFRAME_CYCLES and candidate[1] in hits[c]:
                locked = True
                misses = 0
                place = c
                rotation = candidate[1]
                events["S"].append(c + MARKER_EVENT)
                events["L"].append((c + MARKER_EVENT, 1))
                if c < last:
                    bursts.append((c, rotation, True))
            else:
                candidate = (c, min(hits[c]))
        elif candidate and c == candidate[0] + m.SUPERFRAME_CYCLES:
            candidate = None
    for kind in ("S", "M", "Z"):
        events[kind] = [c for c in events[kind] if c < len(port)]
    events["L"] = [e for e in events["L"] if e[0] < len(port)]
    return bursts, events


class LineRecorder(m.Receiver):
    def __init__(self):
        super().__init__()
        self.lines = []
        self.found = []

    def burst(self, line_words, marker_found=True):
        self.lines.append(list(line_words))
        self.found.append(marker_found)


def expected_codewords(line):
    """(data, first, last, number) of every decoder input word, and the bad flags."""
    words = []
    bad = []
    state = m.SCRAMBLER_SEED
    for n in range(m.CODEWORDS):
        raw = list(line[2 + n * m.CODEWORD_WORDS:2 + (n + 1) * m.CODEWORD_WORDS])
        for i in range(m.DATA_WORDS):
            raw[i], state = m.scramble_word(raw[i], state)
        _, count, uncorrectable = m.rs_decode_words(raw)
        bad.append(uncorrectable or count > 0)
        for i, word in enumerate(raw):
            words.append((word, int(i == 0), int(i == m.CODEWORD_WORDS - 1), n))
    return words, bad


# Running

def build(rtl, build_dir):
    sources = [os.path.join(rtl, name) for name in RTL_FILES] + [os.path.join(HERE, "link_parser_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--top-module", "link_parser_tb", "--Mdir", os.path.join(build_dir, "obj"),
               "-o", "link_parser_tb"] + sources
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode:
        print(result.stdout)
        raise SystemExit("verilator build failed")
    return os.path.join(build_dir, "obj", "link_parser_tb")


def read_events(path):
    events = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            events.append((fields[0], int(fields[1]), fields[2:]))
    return events


class Checker:
    def __init__(self):
        self.failures = []
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition and len(self.failures) < 40:
            self.failures.append(message)
        return condition


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "link", "unit"))
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    assert m.crc32_bytes(b"123456789") == 0xFC891918
    rng = random.Random(SEED)
    port, valid, records = build_stimulus(rng)
    bursts, link_events = lock_model(port, valid)

    recorder = LineRecorder()
    recorder.run(port)
    lines = [m.realign(port, r, c)[:m.BURST_WORDS] for c, r, _ in bursts]
    check = Checker()
    check.expect(lines == recorder.lines[:len(lines)] and len(recorder.lines) >= len(lines),
                 "lock model and reference receiver disagree on the bursts")
    check.expect([found for _, _, found in bursts] == recorder.found[:len(bursts)],
                 "lock model and reference receiver disagree on the missed markers")

    by_cycle = {(r["cycle"], r["rotation"]): r for r in records}
    expected = []
    bad_masks = []
    for (cycle, rotation, found), line in zip(bursts, lines):
        words, bad = expected_codewords(line)
        record = by_cycle.get((cycle, rotation))
        if record:
            # the stimulus holds no correctable codeword, so the pass-through decoder is exact
            check.expect(bad == [n in record["bad"] for n in range(m.CODEWORDS)],
                         "stimulus of the burst at %d has unexpected decoder flags" % cycle)
            parse = m.parse_burst(line)
            if not found and not any(c["crc_ok"] for c in parse["containers"]):
                parse["header"] = None
        else:
            # A misaligned burst is taken as uncorrectable throughout.
            bad = [True] * m.CODEWORDS
            parse = {"header": None, "containers": [], "crc_errors": 0}
        expected.append({"cycle": cycle, "words": words, "bad": bad, "parse": parse, "record": record})
        bad_masks.append(sum(1 << n for n in range(m.CODEWORDS) if bad[n]))

    with open(os.path.join(args.build, "phy.memh"), "w") as handle:
        for word, flag in zip(port, valid):
            handle.write("%09x\n" % ((flag << 32) | word))
    with open(os.path.join(args.build, "bad.memh"), "w") as handle:
        for mask in bad_masks:
            handle.write("%08x\n" % mask)

    binary = build(args.rtl, args.build)
    subprocess.run([binary, "+dir=" + args.build, "+cycles=%d" % len(port)], check=True,
                   stdout=subprocess.DEVNULL)
    events = read_events(os.path.join(args.build, "events.log"))
    kinds = {}
    for kind, cycle, fields in events:
        kinds.setdefault(kind, []).append((cycle, fields))

    # aligner events
    check.expect([c for c, _ in kinds.get("S", [])] == link_events["S"], "sf_burst_start cycles differ: %s vs %s"
                 % ([c for c, _ in kinds.get("S", [])][:8], link_events["S"][:8]))
    check.expect([c for c, _ in kinds.get("M", [])] == link_events["M"], "ev_marker_missed cycles differ: %s vs %s"
                 % ([c for c, _ in kinds.get("M", [])], link_events["M"]))
    check.expect([(c, int(f[0])) for c, f in kinds.get("L", [])] == link_events["L"],
                 "sf_locked changes differ: %s vs %s" % (kinds.get("L", []), link_events["L"]))
    check.expect([c for c, _ in kinds.get("Z", [])] == link_events["Z"], "sf_cycle 0 cycles differ")

    # decoder stream
    seen = [(c, int(f[0], 16), int(f[1]), int(f[2]), int(f[3])) for c, f in kinds.get("C", [])]
    want = []
    for burst in expected:
        for k, (word, first, last, number) in enumerate(burst["words"]):
            want.append((burst["cycle"] + 2 + k + LINK_LATENCY, word, first, last, number))
    check.expect(len(seen) == len(want), "decoder words: %d seen, %d expected" % (len(seen), len(want)))
    for got, ref in zip(seen, want):
        if not check.expect(got == ref, "decoder word differs: %s vs %s" % (got, ref)):
            break

    # parser, burst by burst
    ends = kinds.get("O", [])
    check.expect(len(ends) == m.CODEWORDS * len(expected), "codeword ends: %d" % len(ends))
    dones = [c for c, _ in kinds.get("D", [])]
    check.expect(len(dones) == len(expected), "burst_done pulses: %d for %d bursts" % (len(dones), len(expected)))
    image = [[None] * 2048, [None] * 1024]
    current = [None, None]
    index = 0
    stream_events = [e for e in events if e[0] in "QWKEH"]
    latencies = []
    done_latencies = []
    for b, burst in enumerate(expected):
        if b >= len(dones) or (b + 1) * m.CODEWORDS > len(ends):
            break
        cw_end = [c for c, _ in ends[b * m.CODEWORDS:(b + 1) * m.CODEWORDS]]
        cw_bad = [int(f[1]) for _, f in ends[b * m.CODEWORDS:(b + 1) * m.CODEWORDS]]
        check.expect(cw_bad == [int(x) for x in burst["bad"]], "burst %d: decoder bad flags" % b)
        start = cw_end[0] - m.DATA_WORDS
        done = dones[b]
        check.expect(cw_end[-1] < done <= cw_end[-1] + DONE_BUDGET,
                     "burst %d: burst_done at %d, last word at %d" % (b, done, cw_end[-1]))
        done_latencies.append(done - cw_end[-1])
        mine = []
        while index < len(stream_events) and stream_events[index][1] <= done:
            if stream_events[index][1] >= start:
                mine.append(stream_events[index])
            index += 1
        parse = burst["parse"]
        record = burst["record"]
        payloads = {(c["stream"], c["seq"]): c["payload"] for c in parse["containers"]}

        # superframe header
        headers = [e for e in mine if e[0] == "H"]
        if parse["header"] is None:
            check.expect(not headers, "burst %d: hdr_valid without a good codeword 0 in a burst known to be real" % b)
        else:
            h = parse["header"]
            ok = len(headers) == 1 and [int(x, 16) for x in headers[0][2]] == [h["f_a"], h["n_a"], h["f_b"], h["n_b"]]
            check.expect(ok, "burst %d: header %s vs %s" % (b, headers, h))
            if headers:
                check.expect(cw_end[-1] < headers[0][1] <= done - 2,
                             "burst %d: hdr_valid at %d, last codeword out of the decoder at %d, burst_done at %d"
                             % (b, headers[0][1], cw_end[-1], done))

        # queries
        queries = [(int(e[2][0]), int(e[2][1], 16), int(e[2][2]), int(e[2][3])) for e in mine if e[0] == "Q"]
        for c in parse["containers"]:
            hit = [q for q in queries if q[:3] == (c["stream"], c["seq"], c["frame_start"])]
            check.expect(len(hit) == 1, "burst %d: query for %s%04x seen %d times" % (b, "AB"[c["stream"]], c["seq"], len(hit)))
            if hit:
                check.expect(hit[0][3] == int(accepts(c["stream"], c["seq"])), "burst %d: q_accept echo" % b)
        real = set()
        if record:
            real = {(c["stream"], c["seq"]) for c in record["containers"]}
        for q in queries:
            check.expect(q[:2] in payloads or q[:2] in real,
                         "burst %d: query for %s%04x, which is no container" % (b, "AB"[q[0]], q[1]))

        # marks and CRC errors
        want_marks = [(c["stream"], c["seq"]) for c in parse["containers"] if c["crc_ok"] and accepts(c["stream"], c["seq"])]
        marks = [(int(e[2][0]), int(e[2][1], 16)) for e in mine if e[0] == "K"]
        check.expect(marks == want_marks, "burst %d: marks %d seen, %d expected, first difference %s"
                     % (b, len(marks), len(want_marks),
                        next(((x, y) for x, y in zip(marks, want_marks) if x != y), None)))
        errors = sum(1 for e in mine if e[0] == "E")
        check.expect(errors == parse["crc_errors"], "burst %d: %d CRC errors, %d expected" % (b, errors, parse["crc_errors"]))
        mark_cycles = [e[1] for e in mine if e[0] == "K"]
        check.expect(all(c < done for c in mark_cycles + [e[1] for e in mine if e[0] == "E"]),
                     "burst %d: a mark after burst_done" % b)
        marked = iter(mark_cycles)
        for c in parse["containers"]:
            if not (c["crc_ok"] and accepts(c["stream"], c["seq"])):
                continue
            cycle = next(marked, None)
            if cycle is None:
                break
            crc_index = c["start"] + m.CONTAINER_WORDS[c["stream"]] - 1
            codeword, word = m.area_position(crc_index)
            crc_out = cw_end[codeword] - (m.DATA_WORDS - 1 - word)
            known = cw_end[codeword]
            latencies.append((cycle - known, cycle - crc_out))
            check.expect(cycle - max(crc_out, known) <= MARK_BUDGET,
                         "burst %d: mark of %04x %d cycles after its codeword end" % (b, c["seq"], cycle - known))

        # FIFO writes against the marks
        for kind, cycle, fields in mine:
            if kind == "Q":
                stream, seq, accept = int(fields[0]), int(fields[1], 16), int(fields[3])
                current[stream] = seq if accept else None
            elif kind == "W":
                stream, address, value = int(fields[0]), int(fields[1]), int(fields[2], 16)
                words = m.PAYLOAD_WORDS[stream]
                check.expect(current[stream] is not None and address // words == current[stream] % m.W,
                             "burst %d: write to %s slot %d outside an accepted container" % (b, "AB"[stream], address // words))
                image[stream][address] = value
            elif kind == "K":
                stream, seq = int(fields[0]), int(fields[1], 16)
                words = m.PAYLOAD_WORDS[stream]
                slot = seq % m.W
                stored = image[stream][slot * words:(slot + 1) * words]
                check.expect(stored == payloads.get((stream, seq)),
                             "burst %d: FIFO slot of %s%04x differs at its mark" % (b, "AB"[stream], seq))

        # ground truth of the transmitter, for aligned bursts
        if record:
            bad = record["bad"]
            for position, c in enumerate(record["containers"]):
                first_cw = m.area_position(c["start"])[0]
                last_cw = m.area_position(c["start"] + c["length"] - 1)[0]
                touched_bad = any(n in bad for n in range(first_cw, last_cw + 1))
                earlier_fault = any(d["header_bad"] and m.area_position(d["start"])[0] == first_cw
                                    for d in record["containers"][:position])
                key = (c["stream"], c["seq"])
                good = accepts(*key) and not c["crc_bad"] and not c["header_bad"] and not touched_bad
                if key in marks:
                    check.expect(good, "burst %d: %s%04x marked against the ground truth" % (b, "AB"[key[0]], key[1]))
                elif good and first_cw not in record["pointer_bad"] and not earlier_fault:
                    check.expect(False, "burst %d: %s%04x not marked" % (b, "AB"[key[0]], key[1]))

    aligned = sum(1 for e in expected if e["record"])
    marks_total = len(kinds.get("K", []))
    print("cycles %d, bursts %d (%d aligned), decoder words %d, marks %d, CRC errors %d, queries %d, writes %d"
          % (len(port), len(expected), aligned, len(seen), marks_total, len(kinds.get("E", [])),
             len(kinds.get("Q", [])), len(kinds.get("W", []))))
    if latencies:
        print("mark after its codeword end: %d to %d cycles; after the CRC word when it ends the codeword: %s"
              % (min(a for a, _ in latencies), max(a for a, _ in latencies),
                 sorted({c for a, c in latencies if a == c}) or "none"))
    if done_latencies:
        print("burst_done after the last data word: %d to %d cycles" % (min(done_latencies), max(done_latencies)))
    print("checks %d, failures %d" % (check.checks, len(check.failures)))
    for failure in check.failures:
        print("FAIL " + failure)
    if check.failures:
        print("link_parser: FAILED")
        return 1
    print("link_parser: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
