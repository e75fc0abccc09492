#!/usr/bin/env python3
"""Hash matrix

Prints the H3 hash matrix of the probe engine: 30 rows of 64-bit masks,
row r giving hash bit r as the parity of (key AND mask). The draw uses a
fixed seed, keeps rows of 28 to 36 ones and rejects a matrix of rank below
30, so every bucket and tag value can be reached.
"""
import argparse
import random

SEED = 20261223
ROWS = 30
BUCKET_BITS = 10


def rank_gf2(rows):
    basis = []
    for row in rows:
        for pivot in basis:
            row = min(row, row ^ pivot)
        if row:
            basis.append(row)
    return len(basis)


def draw_matrix(seed=SEED):
    generator = random.Random(seed)
    while True:
        rows = []
        while len(rows) < ROWS:
            mask = generator.getrandbits(64)
            if 28 <= bin(mask).count("1") <= 36:
                rows.append(mask)
        if rank_gf2(rows) == ROWS:
            return rows


def hash_key(key, rows=None):
    rows = rows or MATRIX
    value = 0
    for index, mask in enumerate(rows):
        value |= (bin(key & mask).count("1") & 1) << index
    return value


MATRIX = draw_matrix()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--format", choices=["rst", "sv"], default="rst")
    args = parser.parse_args()

    # print the table for the specification
    if args.format == "rst":
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - hash bit")
        print("     - field")
        print("     - mask (64-bit, key bit 0 is the least significant)")
        for index, mask in enumerate(MATRIX):
            field = "bucket[%d]" % index if index < BUCKET_BITS else "tag[%d]" % (index - BUCKET_BITS)
            print("   * - %d" % index)
            print("     - %s" % field)
            print("     - ``64'h%016x``" % mask)
        return

    # print SystemVerilog constants
    for index, mask in enumerate(MATRIX):
        print("    64'h%016x%s" % (mask, "," if index < ROWS - 1 else ""))


if __name__ == "__main__":
    main()
