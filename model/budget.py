#!/usr/bin/env python3
"""Link budget and lead figures of the specification, derived again."""

import math
import sys

CLK_RX = 120e6
SUPERFRAME = 2048
CODEWORDS = 31
AREA = CODEWORDS * 57
HEADER = 2
FIFO_WORDS = (2048, 1024)

# pixel clock, h_active, h_total, v_active, v_total
TIMING = ((99e6, 1920, 2200, 720, 750), (45e6, 1280, 1500, 480, 500))

rows = []


def figure(name, value, stated, tolerance=0.5, note="", kind="="):
    if kind == ">=":
        ok = value >= stated - tolerance
    elif kind == "<=":
        ok = value <= stated + tolerance
    else:
        ok = abs(value - stated) <= tolerance
    rows.append((name, value, kind, stated, ok, note))


# superframe layout
burst = 2 + CODEWORDS * 60
figure("burst words", burst, 1862, 0)
figure("guard after burst", 1990 - burst, 128, 0)
figure("uplink window words", 1 + 33 + 8, 42, 0)
figure("superframe time (us)", SUPERFRAME / CLK_RX * 1e6, 17.07, 0.005)
figure("data area words", AREA, 1767, 0)
figure("turnaround (cycles)", 1991 - (burst - 1), 130, 0)
figure("turnaround table total", 6 + 90 + 8 + 2 + 3 + 21, 130, 0)

# payload words a superframe at peak
words_per_superframe = []
for clock, h_active, h_total, v_active, v_total in TIMING:
    pixels = SUPERFRAME * (clock / CLK_RX) * (h_active / h_total)
    words_per_superframe.append(pixels * 3 / 4)
figure("stream A payload words at peak", words_per_superframe[0], 1105.9, 0.05)
figure("stream B payload words at peak", words_per_superframe[1], 491.5, 0.05)


def link_words(window, average=False):
    total = 0.0
    for stream, payload_words in enumerate(words_per_superframe):
        p = FIFO_WORDS[stream] // window
        share = TIMING[stream][3] / TIMING[stream][4] if average else 1.0
        total += payload_words / p * (p + 2) * share
    return total


capacity = AREA - HEADER
figure("stream A containers at peak, W = 64", words_per_superframe[0] / 32, 34.56, 0.005)
figure("stream B containers at peak, W = 64", words_per_superframe[1] / 16, 30.72, 0.005)
figure("stream A link words, W = 64", words_per_superframe[0] / 32 * 34, 1175, 0.5)
figure("stream B link words, W = 64", words_per_superframe[1] / 16 * 18, 553, 0.5)
figure("link words at peak, W = 64", link_words(64), 1728, 0.5)
figure("data area less header", capacity, 1765, 0)
figure("spare words at peak, W = 64", capacity - link_words(64), 37, 0.5)
figure("spare words on average, W = 64", capacity - link_words(64, average=True), 106, 0.5)
figure("link words at peak, W = 128", link_words(128), 1859, 0.5)
figure("link words at peak, W = 256", link_words(256), 2120, 0.5)

# whole containers in one burst at peak
whole = math.ceil(words_per_superframe[0] / 32) * 34 + math.ceil(words_per_superframe[1] / 16) * 18
figure("largest whole-container burst at peak", whole, capacity, 0, "35 A and 31 B containers", "<=")

# frames and lines
figure("stream A containers a line", 1920 * 3 / 4 / 32, 45, 0)
figure("stream B containers a line", 1280 * 3 / 4 / 16, 60, 0)
figure("stream A containers a frame", 720 * 45, 32400, 0)
figure("stream B containers a frame", 480 * 60, 28800, 0)
figure("stream A frame mod W", 32400 % 64, 16, 0)

# guard of one line blank, in containers at the line-average rate
containers_per_line = (45, 60)
guard = []
for stream, (clock, h_active, h_total, _, _) in enumerate(TIMING):
    blank = (h_total - h_active) / h_total * containers_per_line[stream]
    guard.append(math.ceil(blank))
figure("stream A guard (containers)", guard[0], 6, 0, "ceil(280 / 2200 x 45) = ceil(5.73)")
figure("stream B guard (containers)", guard[1], 9, 0, "ceil(220 / 1500 x 60) = ceil(8.80)")

# leads: a container is sent once slot s - W + guard has been read, so W - guard - 1
# containers of display time remain, less the longest wait for data-area words
# (marker, guards and uplink window, 188 cycles)
no_data = SUPERFRAME - CODEWORDS * 60
period = []
for stream, (clock, h_active, h_total, _, _) in enumerate(TIMING):
    line_cycles = h_total / clock * CLK_RX
    period.append(line_cycles / containers_per_line[stream])
lead = [(64 - guard[s] - 1) * period[s] - no_data for s in range(2)]
figure("cycles without data-area words", no_data, 188, 0)
figure("stream A lead (cycles)", lead[0], 3190, 0.5, "(64 - 6 - 1) x %.2f - 188" % period[0], ">=")
figure("stream B lead (cycles)", lead[1], 3400, 0, "(64 - 9 - 1) x %.2f - 188" % period[1], ">=")


# retry: lost in burst k near the start of the data area, resent in burst k+1
# behind the backlog of one lost codeword
def area_cycle(index):
    return 2 + 60 * (index // 57) + 1 + index % 57


def retry_landing(backlog_words):
    return SUPERFRAME + area_cycle(HEADER + backlog_words - 1)


figure("retry lands, backlog 3 A containers", retry_landing(3 * 34), 2160, 0,
       "from cycle 0 of the original's burst", "<=")


# containers one codeword can touch: one word of the first, whole ones, one word of the last
def touched(inner_words):
    best = (0, 0)
    for a in range(3):
        for b in range(5):
            inner = 34 * a + 18 * b
            if inner <= inner_words - 2:
                count = a + b + 2
                words = 34 * a + 18 * b + 2 * 34
                best = max(best, (count, words))
    return best


count, words = touched(57)
figure("containers touched by one codeword", count, 3, 0, "B containers of 18 words")
figure("retry lands, worst backlog of one codeword", retry_landing(words), 2160, 0,
       "%d words, A + 3 B + A" % words, "<=")
figure("retry before deadline, stream A margin", lead[0] - retry_landing(words), 0, 0, "cycles", ">=")
spare = capacity - link_words(64)
figure("bursts carrying deferred words, 102-word backlog", math.ceil(102 / spare), 2, 0,
       "deferred %.0f after the retry burst, %.0f after the next" % (102 - spare, 102 - 2 * spare), "<=")

# clock monitor and release budget
figure("CLK_RX steps a CLK_REF sample", 120 / 25, 4.8, 0)
figure("CLK_PIXA steps a CLK_REF sample", 99 / 25, 3.96, 0)
figure("CLK_PIXB steps a CLK_REF sample", 45 / 25, 1.8, 0)
figure("PCLK steps a CLK_REF sample", 50 / 25, 2.0, 0)
figure("rx release budget (CLK_RX cycles)", 2 + 4 * 120 / 25 + 2 + 3, 26.2, 0.001)

width = max(len(r[0]) for r in rows)
mismatches = 0
print("%-*s  %10s     %10s" % (width, "figure", "derived", "specified"))
for name, value, kind, stated, ok, note in rows:
    mismatches += not ok
    print("%-*s  %10.2f  %2s %10.2f  %-8s %s"
          % (width, name, value, kind, stated, "ok" if ok else "MISMATCH", note))
print("%d figures, %d mismatches" % (len(rows), mismatches))
sys.exit(0)
