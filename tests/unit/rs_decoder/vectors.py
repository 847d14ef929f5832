#!/usr/bin/env python3
"""Decoder vectors around the correctability decision, with expected results."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../model"))
import rosarno_model as model  # noqa: E402

KIND_NAMES = ("correctable", "five errors", "three errors", "low degree", "long register", "random 5..8")

# data word 9 = 32'h0000_6600, 12 = 32'h0000_002D, 27 = 32'h0000_00EE,
# 39 = 32'h2700_0000 and 43 = 32'h0000_8100 on the all-zero codeword
FIVE_ERROR_PATTERN = {38: 0x66, 51: 0x2D, 111: 0xEE, 156: 0x27, 174: 0x81}


def syndromes_of(pattern):
    syndromes = [0] * model.RS_PARITY
    for symbol, value in pattern.items():
        power = model.RS_N - 1 - symbol
        for j in range(model.RS_PARITY):
            syndromes[j] ^= model.gf_mul(value, model.gf_pow(j * power))
    return syndromes


def rtl_key_equation(syndromes):
    """The RiBM array of rs_key_equation: 5-coefficient locator and register length."""
    delta = list(syndromes) + [0, 0, 0, 0, 1]
    theta = list(delta)
    gamma = 1
    k = 0
    for _ in range(model.RS_PARITY):
        above = delta[1:] + [0]
        delta_next = [model.gf_mul(gamma, above[i]) ^ model.gf_mul(delta[0], theta[i]) for i in range(13)]
        if delta[0] != 0 and k >= 0:
            theta = above
            gamma = delta[0]
            k = -k - 1
        else:
            k += 1
        delta = delta_next
    return delta[4:9], (model.RS_PARITY - k) // 2


def rtl_figures(syndromes):
    """Register length, locator degree and root count as the RTL sees them."""
    locator, length = rtl_key_equation(syndromes)
    degree = max([i for i in range(1, 5) if locator[i]] or [0])
    roots = sum(1 for power in range(model.RS_N) if model.poly_eval(locator, model.gf_pow(-power)) == 0)
    return length, degree, roots


def reference_decode(symbols):
    """Nearest codeword within distance 4, or None.

    The candidate of a plain Berlekamp-Massey, Chien and Forney decode is
    accepted only when it is a codeword and differs in at most four symbols,
    so the answer does not rest on any decision rule of the decoder."""
    syndromes = model.rs_syndromes(symbols)
    if not any(syndromes):
        return list(symbols)
    locator, _ = model.berlekamp_massey(syndromes)
    positions = model.chien_search(locator)
    values = model.forney(syndromes, locator, positions)
    if values is None:
        return None
    candidate = list(symbols)
    for power, value in zip(positions, values):
        candidate[model.RS_N - 1 - power] ^= value
    changed = sum(1 for a, b in zip(symbols, candidate) if a != b)
    if any(model.rs_syndromes(candidate)) or changed > model.RS_T:
        return None
    return candidate


def random_pattern(rng, errors):
    return {symbol: rng.randint(1, 255) for symbol in rng.sample(range(model.RS_N), errors)}


def search(rng, want_long, count):
    """Uncorrectable 5..8-error patterns whose locator has as many roots as its degree."""
    found = []
    while len(found) < count:
        pattern = random_pattern(rng, rng.randint(5, 8))
        syndromes = syndromes_of(pattern)
        if (rtl_key_equation(syndromes)[1] > model.RS_T) != want_long:
            continue
        length, degree, roots = rtl_figures(syndromes)
        if roots == degree and length != degree:
            found.append(pattern)
    return found


def random_codeword(rng):
    data = [rng.getrandbits(32) for _ in range(model.DATA_WORDS)]
    return model.words_to_symbols(model.rs_encode_words(data))


def vector(symbols, pattern, kind):
    received = list(symbols)
    for symbol, value in pattern.items():
        received[symbol] ^= value
    decoded = reference_decode(received)
    bad = decoded is None
    if bad:
        decoded = received
    fixed = sum(1 for a, b in zip(received, decoded) if a != b)
    words, count, model_bad = model.rs_decode_words(model.symbols_to_words(received))
    if model_bad != bad or (not bad and (count != fixed or words != model.symbols_to_words(decoded)[:58])):
        sys.exit(f"reference model disagrees on a {KIND_NAMES[kind]} word")
    return {"received": model.symbols_to_words(received), "expected": model.symbols_to_words(decoded)[:58],
            "bad": bad, "fixed": fixed, "kind": kind, "pattern": pattern}


def pattern_text(pattern):
    return ", ".join(f"{symbol}, 'h{value:02X}" for symbol, value in sorted(pattern.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=240)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # classes that the register length must reject
    low_degree = search(rng, False, 4)
    long_register = search(rng, True, 6)
    for pattern in [FIVE_ERROR_PATTERN] + low_degree + long_register:
        if reference_decode([pattern.get(symbol, 0) for symbol in range(model.RS_N)]) is not None:
            sys.exit("a searched pattern is correctable")
    length, degree, roots = rtl_figures(syndromes_of(FIVE_ERROR_PATTERN))
    if (length, degree, roots) != (4, 3, 3):
        sys.exit(f"five-error pattern gives length {length}, degree {degree}, {roots} roots")

    # five-error word and its correctable neighbour first, the rest shuffled
    vectors = [vector([0] * model.RS_N, FIVE_ERROR_PATTERN, 1),
               vector(random_codeword(rng), random_pattern(rng, 3), 2)]
    rest = [(pattern, 3) for pattern in low_degree] + [(pattern, 4) for pattern in long_register]
    rest += [(random_pattern(rng, rng.randint(5, 8)), 5) for _ in range(args.random)]
    rest += [(random_pattern(rng, rng.randint(1, 4)), 0) for _ in range(args.random // 8)]
    rng.shuffle(rest)
    vectors += [vector(random_codeword(rng), pattern, kind) for pattern, kind in rest]

    with open(args.output, "w") as out:
        out.write(f"{len(vectors):08x}\n")
        for item in vectors:
            for word in item["received"] + item["expected"]:
                out.write(f"{word:08x}\n")
            out.write(f"{(item['kind'] << 8) | (int(item['bad']) << 4) | item['fixed']:08x}\n")

    for kind, name in enumerate(KIND_NAMES):
        items = [item for item in vectors if item["kind"] == kind]
        bad = sum(1 for item in items if item["bad"])
        print(f"{name}: {len(items)} words, {bad} uncorrectable")
    for name, patterns in (("low degree", [FIVE_ERROR_PATTERN] + low_degree), ("long register", long_register)):
        for pattern in patterns:
            length, degree, roots = rtl_figures(syndromes_of(pattern))
            print(f"{name} pattern, length {length}, degree {degree}, {roots} roots: {pattern_text(pattern)}")


if __name__ == "__main__":
    main()
