#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# selftest.py
# Checks of the code, encoder, decoder and library
# ------------------------------------------------------------------------------

import argparse
import os
import random
import sys
import time

import numpy as np

import ldpc
import ldpc_code as lc

failures = []
checks = [0]


def check(condition, message):
    checks[0] += 1
    if not condition:
        failures.append(message)
        print("FAIL", message)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


# ==============================================================================
# Code and package
# ==============================================================================

def check_code(code):
    for error in code.check_structure() + code.check_girth() + code.check_program():
        check(False, error)

    rank = code.parity_rank()
    check(rank == lc.PARITY_COLUMNS * lc.CIRCULANT - 1, f"parity part has rank {rank}, not 511")

    # Column tables must agree with the layer tables
    constants = code.constants
    check(constants["LAYERS"] == lc.LAYERS and constants["COLUMNS"] == lc.COLUMNS
          and constants["DATA_COLUMNS"] == lc.DATA_COLUMNS
          and constants["LAYER_DEGREE"] == lc.LAYER_DEGREE
          and constants["CIRCULANT"] == lc.CIRCULANT, "package sizes")
    count = lc.COLUMNS * lc.COLUMN_DEGREE
    check(lc.unpack(constants["COLUMN_LAYER"], 3, count) == [x for row in code.column_layer for x in row],
          "COLUMN_LAYER disagrees with LAYER_COLUMN")
    check(lc.unpack(constants["COLUMN_SHIFT"], 6, count) == [x for row in code.column_shift for x in row],
          "COLUMN_SHIFT disagrees with LAYER_SHIFT")
    check(lc.unpack(constants["COLUMN_POSITION"], 7, count) == [x for row in code.column_position for x in row],
          "COLUMN_POSITION disagrees with LAYER_COLUMN")

    for error in code.check_encoder(300, 99):
        check(False, error)


# ==============================================================================
# Library
# ==============================================================================

def check_library(code, directory):
    llr_beats = read_hex(os.path.join(directory, "codewords.llr.hex"))
    data_words = read_hex(os.path.join(directory, "codewords.data.hex"))
    parity_words = read_hex(os.path.join(directory, "codewords.parity.hex"))
    with open(os.path.join(directory, "codewords.iter.hex")) as handle:
        iterations = [[int(digit, 16) for digit in line.strip()] for line in handle if line.strip()]

    total = len(iterations)
    check(total == 80, f"library has {total} codewords")
    check(len(llr_beats) == total * ldpc.LLR_BEATS, "LLR file length")
    check(len(data_words) == total * ldpc.DATA_BEATS, "data file length")
    check(len(parity_words) == total * 4, "parity file length")

    low = (1 << lc.CIRCULANT) - 1
    free_column, free_bit = divmod(code.free_parity_bit, lc.CIRCULANT)
    codewords = []
    for k in range(total):
        columns = []
        for word in data_words[k * 64:(k + 1) * 64]:
            columns += [word & low, word >> lc.CIRCULANT]
        for word in parity_words[k * 4:(k + 1) * 4]:
            columns += [word & low, word >> lc.CIRCULANT]
        codewords.append(columns)
        check(ldpc.syndrome_ok(columns, code), f"codeword {k} fails H")
        check(code.parity(columns[:lc.DATA_COLUMNS]) == columns[lc.DATA_COLUMNS:],
              f"codeword {k} parity differs from the encoder")
        check(not (columns[lc.DATA_COLUMNS + free_column] >> free_bit) & 1, f"codeword {k} free bit is 1")

    # Classes at offset 1 (digit 2 of each line)
    classes = [(0, 8, 1), (8, 40, 3), (48, 8, 4), (56, 8, 5), (64, 8, 2), (72, 8, 0)]
    for first, count, target in classes:
        for k in range(first, first + count):
            check(iterations[k][2] == target, f"codeword {k} stored offset-1 count {iterations[k][2]}")
    for k in range(72, 80):
        check(iterations[k] == [0, 0, 0, 0], f"codeword {k} converges at some offset")

    # Decode a sample of the library at every offset
    sample = [0, 5, 8, 30, 47, 48, 56, 63, 64, 71, 72, 79]
    llrs = np.array([ldpc.llr_from_beats(llr_beats[k * 544:(k + 1) * 544]) for k in sample])
    for digit, offset in enumerate((3, 2, 1, 0)):
        counts, decisions = ldpc.decode_batch(llrs, 15, offset, code)
        for n, k in enumerate(sample):
            check(counts[n] == iterations[k][digit],
                  f"codeword {k} offset {offset}: {counts[n]} iterations, stored {iterations[k][digit]}")
            if counts[n]:
                decoded = ldpc.bits_to_columns(decisions[n])
                check(decoded[:lc.DATA_COLUMNS] == codewords[k][:lc.DATA_COLUMNS],
                      f"codeword {k} offset {offset}: decoded data differs")

    # The lane-by-lane decoder must agree with the vector decoder
    for k, cap in ((0, 15), (64, 15), (72, 2)):
        llr = ldpc.llr_from_beats(llr_beats[k * 544:(k + 1) * 544])
        fast_count, fast_bits = ldpc.decode(llr, cap, 1, code)
        slow_count, slow_columns = ldpc.decode_reference(llr, cap, 1, code)
        check(fast_count == slow_count and ldpc.bits_to_columns(fast_bits) == slow_columns,
              f"codeword {k}: reference decoder disagrees")

    return codewords


# ==============================================================================
# Page merge, program stream and completions
# ==============================================================================

def check_page(code, codewords):
    old = b"".join(ldpc.columns_to_bytes(codewords[k]) for k in range(4))
    tag = 0x1A2B

    beats = ldpc.program_stream(old, tag, code)
    check(len(beats) == 4 * ldpc.PROGRAM_BEATS, "program stream length")
    for k in range(4):
        for b in range(ldpc.PROGRAM_BEATS):
            data, user, last = beats[k * ldpc.PROGRAM_BEATS + b]
            check(user == tag | (k << 16) and last == (b == ldpc.PROGRAM_BEATS - 1),
                  f"program beat {b} of codeword {k}: user or last")
            if b < ldpc.DATA_BEATS:
                expected = ldpc.data_word(codewords[k], b)
            else:
                expected = ldpc.parity_word(codewords[k], b - ldpc.DATA_BEATS)
            check(data == expected, f"program beat {b} of codeword {k}: data")

    rng = random.Random(5)
    mask = rng.getrandbits(64)
    dirty = {line: bytes(rng.getrandbits(8) for _ in range(64)) for line in range(64) if (mask >> line) & 1}
    merged = ldpc.merge_page(old, mask, dirty)
    for line in range(64):
        source = dirty[line] if (mask >> line) & 1 else old[64 * line:64 * line + 64]
        check(merged[64 * line:64 * line + 64] == source, f"merged line {line}")
    merged_beats = ldpc.program_stream(merged, tag, code)
    for k in range(4):
        columns = []
        for b in range(ldpc.PROGRAM_BEATS):
            data = merged_beats[k * ldpc.PROGRAM_BEATS + b][0]
            if b < ldpc.DATA_BEATS:
                start = 1024 * k + 16 * b
                check(data == int.from_bytes(merged[start:start + 16], "little"),
                      f"merged beat {b} of codeword {k}")
            columns += [data & ((1 << 64) - 1), data >> 64]
        check(ldpc.syndrome_ok(columns, code), f"merged codeword {k} fails H")

    cases = [
        ([("codeword", 3), ("codeword", 5), ("codeword", 1), ("codeword", 2)], (ldpc.OK, 5)),
        ([("codeword", 3), ("codeword", 0), ("codeword", 2)], (ldpc.UNCORRECTABLE, 9)),
        ([("codeword", 2), ("malformed",), ("codeword", 0)], (ldpc.MALFORMED, 0)),
        ([("llr_abort",), ("malformed",)], (ldpc.LLR_ABORT, 0)),
        ([("no_llr",)], (ldpc.NO_LLR, 0)),
    ]
    for events, expected in cases:
        check(ldpc.page_status(events, 9) == expected, f"page status of {events}")
    check(ldpc.completion_word(0xBEEF, ldpc.UNCORRECTABLE, 15) == 0x00F1BEEF, "completion word")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default=ldpc.PACKAGE)
    parser.add_argument("--cases", default=os.path.join(ldpc.ROOT, "tests", "cases"))
    args = parser.parse_args()

    start = time.time()
    code = ldpc.load_code(args.package)
    check_code(code)
    codewords = check_library(code, args.cases)
    check_page(code, codewords)

    if failures:
        print(f"selftest failed: {len(failures)} of {checks[0]} checks, {time.time() - start:.1f} s")
        sys.exit(1)
    print(f"selftest passed: {checks[0]} checks, {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
