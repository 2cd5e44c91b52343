#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_vectors.py
# Codeword library for the testbench
# ------------------------------------------------------------------------------

import argparse
import os
import time

import numpy as np

import ldpc

SEED = 1234
BATCH = 64
CAP = 15
OFFSETS = (3, 2, 1, 0)
LLR_SCALE = 2.0

# First index, count, iterations at offset 1 (0: never converges), noise sigma
CLASSES = [
    (0, 8, 1, 0.300),
    (8, 40, 3, 0.375),
    (48, 8, 4, 0.390),
    (56, 8, 5, 0.390),
    (64, 8, 2, 0.350),
    (72, 8, 0, 0.450),
]
TOTAL = 80


def channel(rng, bits, sigma):
    """BPSK with Gaussian noise, quantized to 3-bit LLRs (positive for 0)."""
    received = (1.0 - 2.0 * bits) + sigma * rng.standard_normal(bits.shape)
    return np.clip(np.round(LLR_SCALE * received), ldpc.LLR_MIN, ldpc.LLR_MAX).astype(np.int8)


def draw(rng, code, sigma):
    datas, codewords, llrs = [], [], []
    for _ in range(BATCH):
        data = rng.integers(0, 256, ldpc.CODEWORD_BYTES, dtype=np.uint8).tobytes()
        columns = ldpc.encode(data, code)
        bits = ldpc.columns_to_bits(columns)
        datas.append(data)
        codewords.append(columns)
        llrs.append(channel(rng, bits, sigma))
    return datas, codewords, np.array(llrs)


def build_library(code, rng):
    library = [None] * TOTAL
    for first, count, target, sigma in CLASSES:
        taken = 0
        while taken < count:
            datas, codewords, llrs = draw(rng, code, sigma)
            counts = {}
            decisions = {}
            for offset in OFFSETS:
                counts[offset], decisions[offset] = ldpc.decode_batch(llrs, CAP, offset, code)

            for n in range(BATCH):
                if taken == count:
                    break
                if counts[1][n] != target:
                    continue
                if target == 0 and any(counts[offset][n] for offset in OFFSETS):
                    continue
                raw_errors = int(((llrs[n] < 0) != ldpc.columns_to_bits(codewords[n]).astype(bool)).sum())
                if raw_errors == 0:
                    continue

                # Every offset that converges must give back the encoded data.
                expected = ldpc.columns_to_bits(codewords[n])[:ldpc.DATA_COLUMNS]
                if any(counts[offset][n] and not np.array_equal(
                        decisions[offset][n][:ldpc.DATA_COLUMNS], expected) for offset in OFFSETS):
                    continue

                library[first + taken] = {
                    "data": datas[n],
                    "columns": codewords[n],
                    "llr": llrs[n],
                    "iterations": [int(counts[offset][n]) for offset in OFFSETS],
                    "raw_errors": raw_errors,
                }
                taken += 1
    return library


def write_files(library, directory):
    with open(os.path.join(directory, "codewords.llr.hex"), "w") as handle:
        for entry in library:
            for beat in ldpc.llr_beats(entry["llr"]):
                handle.write(f"{beat:012x}\n")

    with open(os.path.join(directory, "codewords.data.hex"), "w") as handle:
        for entry in library:
            for word in range(ldpc.DATA_BEATS):
                handle.write(f"{ldpc.data_word(entry['columns'], word):032x}\n")

    with open(os.path.join(directory, "codewords.parity.hex"), "w") as handle:
        for entry in library:
            for beat in range(ldpc.PARITY_COLUMNS // 2):
                handle.write(f"{ldpc.parity_word(entry['columns'], beat):032x}\n")

    with open(os.path.join(directory, "codewords.iter.hex"), "w") as handle:
        for entry in library:
            handle.write("".join(f"{count:x}" for count in entry["iterations"]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ldpc.ROOT, "tests", "cases"))
    args = parser.parse_args()

    start = time.time()
    code = ldpc.load_code()
    library = build_library(code, np.random.default_rng(SEED))
    write_files(library, args.out)

    for first, count, target, _ in CLASSES:
        entries = library[first:first + count]
        raw = [entry["raw_errors"] for entry in entries]
        print(f"codewords {first:2}..{first + count - 1:2}  offset-1 iterations {target:2}  "
              f"raw errors {min(raw)}..{max(raw)}")
    print(f"{TOTAL} codewords in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
