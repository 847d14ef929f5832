"""Bit-accurate reference model of the Rosarno-DRX link format and receiver."""

MASK32 = 0xFFFFFFFF
MASK16 = 0xFFFF

W = 64
PAYLOAD_WORDS = (32, 16)
CONTAINER_WORDS = (34, 18)

SUPERFRAME_CYCLES = 2048
MARKER = (0x1ACFFC1D, 0xE4A7C58B)
CODEWORDS = 31
CODEWORD_WORDS = 60
DATA_WORDS = 58
AREA_WORDS_PER_CODEWORD = 57
AREA_WORDS = CODEWORDS * AREA_WORDS_PER_CODEWORD
BURST_WORDS = 2 + CODEWORDS * CODEWORD_WORDS

POINTER_TAG = 0xB7
POINTER_NONE = 63
CONTAINER_TAG = 0xA

UPLINK_HEADER = 0xA5C3
UPLINK_WORDS = 42
MAX_REQUESTS = 33
UPLINK_START = 1990

STATE_DOWN = 0
STATE_WAITING = 1
STATE_RUNNING = 2

RS_N = 240
RS_K = 232
RS_PARITY = 8
RS_T = 4


# GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1, alpha = 2

GF_EXP = [0] * 512
GF_LOG = [0] * 256


def _build_tables():
    value = 1
    for power in range(255):
        GF_EXP[power] = value
        GF_LOG[value] = power
        value <<= 1
        if value & 0x100:
            value ^= 0x11D
    for power in range(255, 512):
        GF_EXP[power] = GF_EXP[power - 255]


_build_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(2^8) division by zero")
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


def gf_pow(power):
    return GF_EXP[power % 255]


def gf_inv(a):
    return GF_EXP[(255 - GF_LOG[a]) % 255]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest order first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def _generator():
    g = [1]
    for i in range(RS_PARITY):
        root = gf_pow(i)
        product = [0] * (len(g) + 1)
        for j, coefficient in enumerate(g):
            product[j + 1] ^= coefficient
            product[j] ^= gf_mul(coefficient, root)
        g = product
    return g


RS_GENERATOR = _generator()


# Reed-Solomon RS(240,232)

def words_to_symbols(words):
    symbols = []
    for word in words:
        symbols += [(word >> 24) & 0xFF, (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF]
    return symbols


def symbols_to_words(symbols):
    return [(symbols[i] << 24) | (symbols[i + 1] << 16) | (symbols[i + 2] << 8) | symbols[i + 3]
            for i in range(0, len(symbols), 4)]


def rs_parity(data_symbols):
    """Parity symbols, highest power first, for 232 data symbols in line order."""
    assert len(data_symbols) == RS_K
    remainder = [0] * RS_PARITY
    top = RS_GENERATOR[::-1][1:]
    for symbol in data_symbols:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(RS_PARITY):
                remainder[i] ^= gf_mul(feedback, top[i])
    return remainder


def rs_encode_words(data_words):
    """58 data words to a 60-word codeword."""
    assert len(data_words) == DATA_WORDS
    symbols = words_to_symbols(data_words)
    return list(data_words) + symbols_to_words(rs_parity(symbols))


def rs_syndromes(symbols):
    syndromes = []
    for j in range(RS_PARITY):
        x = gf_pow(j)
        value = 0
        for symbol in symbols:
            value = gf_mul(value, x) ^ symbol
        syndromes.append(value)
    return syndromes


def berlekamp_massey(syndromes):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(len(syndromes)):
        discrepancy = syndromes[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf_mul(locator[i], syndromes[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, previous_discrepancy)
        update = [0] * shift + [gf_mul(scale, c) for c in previous]
        candidate = [(locator[i] if i < len(locator) else 0) ^ (update[i] if i < len(update) else 0)
                     for i in range(max(len(locator), len(update)))]
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def chien_search(locator):
    """Powers p (symbol of x^p) with locator(alpha^-p) = 0, inside the shortened code."""
    return [p for p in range(RS_N) if poly_eval(locator, gf_pow(-p)) == 0]


def forney(syndromes, locator, positions):
    omega = [0] * RS_PARITY
    for i, s in enumerate(syndromes):
        for j, l in enumerate(locator):
            if i + j < RS_PARITY:
                omega[i + j] ^= gf_mul(s, l)
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    values = []
    for p in positions:
        x = gf_pow(p)
        x_inverse = gf_pow(-p)
        denominator = poly_eval(derivative, x_inverse)
        if denominator == 0:
            return None
        values.append(gf_mul(x, gf_div(poly_eval(omega, x_inverse), denominator)))
    return values


def rs_decode_symbols(symbols):
    """Returns (corrected symbols, corrected count, uncorrectable flag).

    An uncorrectable codeword is passed on as received."""
    assert len(symbols) == RS_N
    syndromes = rs_syndromes(symbols)
    if not any(syndromes):
        return list(symbols), 0, False
    locator, length = berlekamp_massey(syndromes)
    degree = len(locator) - 1
    if degree != length or degree > RS_T:
        return list(symbols), 0, True
    positions = chien_search(locator)
    if len(positions) != degree:
        return list(symbols), 0, True
    values = forney(syndromes, locator, positions)
    if values is None or 0 in values:
        return list(symbols), 0, True
    corrected = list(symbols)
    for p, value in zip(positions, values):
        corrected[RS_N - 1 - p] ^= value
    return corrected, degree, False


def rs_decode_words(codeword_words):
    """60 words to (58 data words, corrected count, uncorrectable flag)."""
    symbols, count, bad = rs_decode_symbols(words_to_symbols(codeword_words))
    return symbols_to_words(symbols)[:DATA_WORDS], count, bad


# Scrambler

SCRAMBLER_SEED = 0x7FFFFFFF
SCRAMBLER_MASK = 0x7FFFFFFF


def scramble_word(word, state):
    """One data word through the x^31 + x^28 + 1 scrambler, returns (word, state)."""
    for k in range(32):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & SCRAMBLER_MASK
        word ^= bit << (31 - k)
    return word, state


def scrambler_sequence(count, state=SCRAMBLER_SEED):
    words = []
    for _ in range(count):
        word, state = scramble_word(0, state)
        words.append(word)
    return words


# CRCs

def crc8_bits(value, width=24, crc=0xFF):
    for i in range(width - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def crc8_word(word):
    """CRC-8 of bits 31:8 of a pointer or container header word."""
    return crc8_bits((word >> 8) & 0xFFFFFF)


def crc32_update(crc, value, width):
    for i in range(width - 1, -1, -1):
        feedback = ((crc >> 31) ^ (value >> i)) & 1
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= 0x04C11DB7
    return crc


def crc32_words(words):
    crc = 0xFFFFFFFF
    for word in words:
        crc = crc32_update(crc, word, 32)
    return crc ^ 0xFFFFFFFF


def crc32_bytes(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = crc32_update(crc, byte, 8)
    return crc ^ 0xFFFFFFFF


# Words of the burst

def pointer_word(offset):
    assert 0 <= offset <= 56 or offset == POINTER_NONE
    word = (POINTER_TAG << 24) | (offset << 8)
    return word | crc8_word(word)


def parse_pointer(word):
    """Offset of a valid pointer word, or None."""
    if (word >> 24) != POINTER_TAG or (word >> 14) & 0x3FF or crc8_word(word) != word & 0xFF:
        return None
    offset = (word >> 8) & 0x3F
    if offset > 56 and offset != POINTER_NONE:
        return None
    return offset


def superframe_header(count, n_a, n_b, f_a, f_b):
    return [((count & MASK16) << 16) | ((n_a & 0xFF) << 8) | (n_b & 0xFF),
            ((f_a & MASK16) << 16) | (f_b & MASK16)]


def parse_superframe_header(words):
    return {"count": words[0] >> 16, "n_a": (words[0] >> 8) & 0xFF, "n_b": words[0] & 0xFF,
            "f_a": words[1] >> 16, "f_b": words[1] & MASK16}


def container_header(stream, frame_start, seq):
    word = (CONTAINER_TAG << 28) | (stream << 27) | ((1 if frame_start else 0) << 26) | ((seq & MASK16) << 8)
    return word | crc8_word(word)


def parse_container_header(word):
    """(stream, frame_start, seq) of a valid header, or None."""
    if (word >> 28) != CONTAINER_TAG or (word >> 24) & 0x3 or crc8_word(word) != word & 0xFF:
        return None
    return (word >> 27) & 1, (word >> 26) & 1, (word >> 8) & MASK16


def pixel_word(stream, seq, index):
    """Payload word `index` of container `seq` of a stream (0 = A, 1 = B)."""
    return ((seq * 0x9E3779B1) ^ (index * 0x85EBCA77) ^ (0x5A5A5A5A if stream else 0xC3C3C3C3)) & MASK32


def container(stream, frame_start, seq, payload=None, corrupt_crc=False):
    if payload is None:
        payload = [pixel_word(stream, seq, j) for j in range(PAYLOAD_WORDS[stream])]
    assert len(payload) == PAYLOAD_WORDS[stream]
    words = [container_header(stream, frame_start, seq)] + list(payload)
    crc = crc32_words(words)
    if corrupt_crc:
        crc ^= 0x00010000
    return words + [crc]


# Burst builder

def area_position(index):
    """(codeword, word in codeword) of data-area word `index`."""
    return index // AREA_WORDS_PER_CODEWORD, 1 + index % AREA_WORDS_PER_CODEWORD


def area_cycle(index):
    codeword, word = area_position(index)
    return 2 + codeword * CODEWORD_WORDS + word


def build_area(header_words, containers):
    """Data area and the area index of every container header."""
    area = list(header_words)
    starts = []
    for words in containers:
        starts.append(len(area))
        area += words
    if len(area) > AREA_WORDS:
        raise ValueError("burst overflows the data area: %d words" % len(area))
    return area + [0] * (AREA_WORDS - len(area)), starts


def codeword_pointers(starts):
    pointers = [POINTER_NONE] * CODEWORDS
    for start in starts:
        codeword, word = area_position(start)
        if pointers[codeword] == POINTER_NONE:
            pointers[codeword] = word - 1
    return pointers


def build_burst(header_words, containers):
    """1,862 line words from the marker to the last parity word, and the layout."""
    area, starts = build_area(header_words, containers)
    pointers = codeword_pointers(starts)
    words = list(MARKER)
    state = SCRAMBLER_SEED
    for c in range(CODEWORDS):
        first = c * AREA_WORDS_PER_CODEWORD
        data = [pointer_word(pointers[c])] + area[first:first + AREA_WORDS_PER_CODEWORD]
        codeword = rs_encode_words(data)
        for i in range(DATA_WORDS):
            codeword[i], state = scramble_word(codeword[i], state)
        words += codeword
    return words, {"starts": starts, "pointers": pointers, "area": area}


def add_symbol_error(line_words, codeword, symbol, value):
    """XOR `value` into symbol `symbol` (0 = x^239) of a codeword of a burst."""
    index = 2 + codeword * CODEWORD_WORDS + symbol // 4
    shift = 24 - 8 * (symbol % 4)
    line_words[index] ^= (value & 0xFF) << shift


def rotate_bytes(line_words, rotation):
    """Port words when the line's bytes arrive `rotation` bytes late in each word.

    Port word n holds the last `rotation` bytes of line word n-1 and the first
    4 - rotation bytes of line word n, so one more word than the line is needed."""
    if rotation == 0:
        return list(line_words)
    shift = 8 * rotation
    previous = 0
    port = []
    for word in list(line_words) + [0]:
        port.append(((previous << (32 - shift)) | (word >> shift)) & MASK32)
        previous = word
    return port


def realign(port_words, rotation, start):
    """Line word m = port words start+m and start+m+1 at a rotation."""
    if rotation == 0:
        return port_words[start:]
    shift = 8 * rotation
    line = []
    for n in range(start, len(port_words) - 1):
        line.append(((port_words[n] << shift) | (port_words[n + 1] >> (32 - shift))) & MASK32)
    return line


def find_marker(port_words, start=0, stop=None):
    """First (cycle, rotation) where the marker begins at or after `start`."""
    stop = len(port_words) - 2 if stop is None else min(stop, len(port_words) - 2)
    target = (MARKER[0] << 32) | MARKER[1]
    for n in range(start, stop):
        window = (port_words[n] << 64) | (port_words[n + 1] << 32) | port_words[n + 2]
        for rotation in range(4):
            if (window >> (32 - 8 * rotation)) & ((1 << 64) - 1) == target:
                return n, rotation
    return None


# Burst parser

def parse_burst(line_words):
    """Receiver view of one burst from the line words after realignment.

    A container that has a word in an uncorrectable codeword is dropped
    without a CRC-32 check. After an uncorrectable codeword, an invalid header
    or the end of a container run, the parser waits for the next good
    codeword whose pointer is valid and resumes at that offset."""
    state = SCRAMBLER_SEED
    decoded = []
    result = {"corrected": 0, "uncorrectable": 0, "codewords": [], "header": None,
              "containers": [], "crc_errors": 0}
    for c in range(CODEWORDS):
        raw = list(line_words[2 + c * CODEWORD_WORDS: 2 + (c + 1) * CODEWORD_WORDS])
        for i in range(DATA_WORDS):
            raw[i], state = scramble_word(raw[i], state)
        data, count, bad = rs_decode_words(raw)
        decoded.append((data, bad))
        result["codewords"].append((count, bad))
        if bad:
            result["uncorrectable"] += 1
        else:
            result["corrected"] += count
    if not decoded[0][1]:
        result["header"] = parse_superframe_header(decoded[0][0][1:3])

    hunting = True
    current = None
    position = 0
    for c in range(CODEWORDS):
        data, bad = decoded[c]
        if bad:
            current = None
            hunting = True
            continue
        start_word = 1
        if hunting:
            offset = parse_pointer(data[0])
            if offset is None or offset == POINTER_NONE:
                continue
            start_word = 1 + offset
            hunting = False
        for word_index in range(start_word, DATA_WORDS):
            if hunting:
                break
            word = data[word_index]
            area_index = c * AREA_WORDS_PER_CODEWORD + word_index - 1
            if current is None:
                fields = parse_container_header(word)
                if fields is None:
                    hunting = True
                    break
                stream, frame_start, seq = fields
                length = CONTAINER_WORDS[stream]
                if area_index + length > AREA_WORDS:
                    hunting = True
                    break
                current = {"stream": stream, "frame_start": frame_start, "seq": seq,
                           "start": area_index, "words": [word], "length": length}
                continue
            current["words"].append(word)
            if len(current["words"]) == current["length"]:
                words = current["words"]
                crc_ok = crc32_words(words[:-1]) == words[-1]
                if not crc_ok:
                    result["crc_errors"] += 1
                result["containers"].append({
                    "stream": current["stream"], "frame_start": current["frame_start"],
                    "seq": current["seq"], "start": current["start"], "crc_ok": crc_ok,
                    "payload": words[1:-1]})
                current = None
    return result


# Tracker and scheduler

class Tracker:
    """Sequence tracker as specified.

    pending_from_lower makes slots pending from r + L instead of r + 2, and
    h_follows_r raises h with r so that lost burst headers cannot leave h
    behind r. The specification has both rules; turning one off gives the
    earlier rule that the retry message model refuted."""

    def __init__(self, stream, window=W, pending_from_lower=True, h_follows_r=True):
        self.stream = stream
        self.window = window
        self.pending_from_lower = pending_from_lower
        self.h_follows_r = h_follows_r
        self.state = STATE_DOWN
        self.reset()

    def reset(self):
        self.r = 0
        self.h = 0
        self.loaded = False
        self.received = [False] * self.window
        self.count = [0] * self.window

    def enable(self):
        if self.state == STATE_DOWN:
            self.state = STATE_WAITING

    def disable(self):
        self.state = STATE_DOWN
        self.reset()

    def lower(self):
        return 2 if self.loaded else 0

    def offset(self, seq):
        return (seq - self.r) & MASK16

    def header_accept(self, seq, frame_start):
        """Window check at the header."""
        if self.state == STATE_WAITING:
            return bool(frame_start)
        if self.state != STATE_RUNNING:
            return False
        d = self.offset(seq)
        return self.lower() <= d < self.window and not self.received[seq % self.window]

    def arrive(self, seq, frame_start, crc_ok):
        """A parsed container. Returns True when its slot is marked received.

        The frame-start header starts a waiting stream even if its CRC-32 then
        fails, and S stays missing."""
        if not self.header_accept(seq, frame_start):
            return False
        if self.state == STATE_WAITING:
            self.state = STATE_RUNNING
            self.r = seq
            self.h = (seq + 1) & MASK16
            self.received = [False] * self.window
            self.count = [0] * self.window
        if not crc_ok or self.offset(seq) >= self.window:
            return False
        self.received[seq % self.window] = True
        return True

    def burst_done(self, first, number):
        if self.state != STATE_RUNNING:
            return
        new = (first + number) & MASK16
        if self.offset(new) > self.offset(self.h):
            self.h = new

    def advance(self, new_r):
        while self.r != new_r:
            slot = self.r % self.window
            self.received[slot] = False
            self.count[slot] = 0
            if self.h_follows_r and self.h == self.r:
                self.h = (self.h + 1) & MASK16
            self.r = (self.r + 1) & MASK16

    def missing(self, seq):
        d = self.offset(seq)
        return d < self.window and d < self.offset(self.h) and not self.received[seq % self.window]

    def pending(self):
        if self.state != STATE_RUNNING:
            return []
        result = []
        first = self.lower() if self.pending_from_lower else 2
        for d in range(first, self.window):
            seq = (self.r + d) & MASK16
            if self.missing(seq) and self.count[seq % self.window] < 2:
                result.append(seq)
        return result

    def request(self, seq):
        self.count[seq % self.window] += 1


def request_word(stream, seq):
    return (0b01 << 14) | (stream << 13) | (seq & 0x1FFF)


def schedule(trackers, limit=MAX_REQUESTS):
    """Request words for one window: oldest first, alternating, stream A first."""
    queues = [t.pending() for t in trackers]
    words = []
    turn = 0
    while len(words) < limit and any(queues):
        if not queues[turn]:
            turn ^= 1
        seq = queues[turn].pop(0)
        trackers[turn].request(seq)
        words.append(request_word(turn, seq))
        turn ^= 1
    return words


# Uplink window

def status_words(trackers, corrected, uncorrectable, positions=((0, 0), (0, 0))):
    words = []
    for tracker, (line, pixel) in zip(trackers, positions):
        words.append((tracker.state << 12) | (tracker.r & 0xFFF))
        words.append(line & 0xFFF)
        words.append(pixel & 0xFFF)
    words.append(min(corrected, 0x3FFF))
    words.append(min(uncorrectable, 0x3FFF))
    return [0x8000 | w for w in words]


def build_window(requests, status):
    assert len(requests) <= MAX_REQUESTS and len(status) == 8
    words = [UPLINK_HEADER] + list(requests) + list(status)
    return words + [0] * (UPLINK_WORDS - len(words))


def decode_window(words):
    if len(words) != UPLINK_WORDS or words[0] != UPLINK_HEADER:
        return None
    requests = []
    i = 1
    while i < UPLINK_WORDS and words[i] >> 14 == 0b01:
        requests.append(((words[i] >> 13) & 1, words[i] & 0x1FFF))
        i += 1
    status = words[i:i + 8]
    if len(status) != 8 or any(w >> 14 != 0b10 for w in status):
        return None
    fields = [w & 0x3FFF for w in status]
    return {
        "requests": requests,
        "state": (fields[0] >> 12, fields[3] >> 12),
        "base": (fields[0] & 0xFFF, fields[3] & 0xFFF),
        "line": (fields[1], fields[4]),
        "pixel": (fields[2], fields[5]),
        "corrected": fields[6],
        "uncorrectable": fields[7],
    }


# Receiver

class Receiver:
    """Aligner, parser and trackers over a stream of port words.

    The burst of the superframe whose marker completes the lock is parsed,
    and a window is produced for every superframe while locked."""

    def __init__(self, window=W):
        self.trackers = [Tracker(0, window), Tracker(1, window)]
        self.accepted = []
        self.windows = []
        self.bursts = []

    def enable(self, stream):
        self.trackers[stream].enable()

    def burst(self, line_words, marker_found=True):
        """One burst. Its superframe header updates the expected ranges if
        codeword 0 is good and the burst is known to be real: its marker was
        found, or one of its containers passed its CRC-32 in good codewords.
        A burst whose marker was missed delivers its containers either way."""
        parsed = parse_burst(line_words)
        for item in parsed["containers"]:
            tracker = self.trackers[item["stream"]]
            if tracker.arrive(item["seq"], item["frame_start"], item["crc_ok"]):
                self.accepted.append((item["stream"], item["seq"]))
        header = parsed["header"]
        real = marker_found or any(item["crc_ok"] for item in parsed["containers"])
        if header is not None and real:
            self.trackers[0].burst_done(header["f_a"], header["n_a"])
            self.trackers[1].burst_done(header["f_b"], header["n_b"])
        requests = schedule(self.trackers)
        status = status_words(self.trackers, parsed["corrected"], parsed["uncorrectable"])
        self.bursts.append(parsed)
        self.windows.append(build_window(requests, status))
        return parsed

    def run(self, port_words):
        """Lock after two markers 2,048 cycles apart, unlock after four misses."""
        candidate = None
        locked = None
        misses = 0
        cycle = 0
        while cycle + 2 < len(port_words):
            if locked is None:
                found = find_marker(port_words, cycle)
                if found is None:
                    break
                if candidate and found == (candidate[0] + SUPERFRAME_CYCLES, candidate[1]):
                    locked = found
                    misses = 0
                else:
                    candidate = found
                    cycle = found[0] + 1
                    continue
            marker_cycle, rotation = locked
            if marker_cycle + BURST_WORDS + 1 > len(port_words):
                break
            marker_found = find_marker(port_words, marker_cycle, marker_cycle + 1) == (marker_cycle, rotation)
            if marker_found:
                misses = 0
            else:
                misses += 1
                if misses == 4:
                    locked = None
                    candidate = None
                    cycle = marker_cycle + 1
                    continue

            # The timing free-runs while locked, so a burst whose marker was
            # hit by an error is still parsed.
            line = realign(port_words, rotation, marker_cycle)[:BURST_WORDS]
            self.burst(line, marker_found)
            locked = (marker_cycle + SUPERFRAME_CYCLES, rotation)
            cycle = locked[0]
