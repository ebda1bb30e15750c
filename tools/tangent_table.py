#!/usr/bin/env python3
# Tangent coefficient table
"""Fits the piecewise cubics of the equi-angular tangent and prints their table.

For face size F the odd face coordinate na runs up to F + 2P - 1, and segment
g holds the na from g x 2^k to (g+1) x 2^k - 1, with 2^k the power of two
nearest F/8. Each cubic is a least-squares fit of tan(pi/4 x na/F) over the
odd na of its segment, in u = ((na mod 2^k) - 2^(k-1)) / 2^k, rounded to the
table's units: K3 in 2^-16, K2, K1 and K0 in 2^-18. The script then runs the
integer evaluation of the arithmetic chapter at every odd na of the padded
face and fails if the tangent error exceeds 2 LSB of Q1.16.
"""
import argparse
import math
import sys
from fractions import Fraction

SIZES = {480: 8, 64: 8}


def segment_bits(face):
    return round(math.log2(face / 8))


def fit(points):
    # least squares by the normal equations in exact rationals
    rows = [[Fraction(u) ** p for p in range(4)] for u, _ in points]
    values = [Fraction(v) for _, v in points]
    normal = [[sum(r[i] * r[j] for r in rows) for j in range(4)] for i in range(4)]
    right = [sum(r[i] * v for r, v in zip(rows, values)) for i in range(4)]
    for col in range(4):
        for row in range(col + 1, 4):
            factor = normal[row][col] / normal[col][col]
            normal[row] = [a - factor * b for a, b in zip(normal[row], normal[col])]
            right[row] -= factor * right[col]
    coefficients = [Fraction(0)] * 4
    for row in reversed(range(4)):
        coefficients[row] = (right[row] - sum(normal[row][j] * coefficients[j]
                                              for j in range(row + 1, 4))) / normal[row][row]
    return [float(c) for c in coefficients]


def table(face, pad):
    bits = segment_bits(face)
    largest = face + 2 * pad - 1
    rows = []
    for segment in range((largest >> bits) + 1):
        points = []
        for na in range(segment << bits, (segment + 1) << bits):
            if na % 2 == 1:
                u = ((na & ((1 << bits) - 1)) - (1 << (bits - 1))) / (1 << bits)
                points.append((u, math.tan(math.pi / 4 * na / face)))
        c0, c1, c2, c3 = fit(points)
        rows.append({"K3": round(c3 * 2 ** 16), "K2": round(c2 * 2 ** 18),
                     "K1": round(c1 * 2 ** 18), "K0": round(c0 * 2 ** 18)})
    return rows


def step(x, y, c):
    return (x * y + c * 2 ** 15 + 2 ** 16) >> 17


def tangent(rows, face, na):
    bits = segment_bits(face)
    a = abs(na)
    entry = rows[a >> bits]
    u = ((a & ((1 << bits) - 1)) - (1 << (bits - 1))) * (1 << (17 - bits))
    p = step(step(step(entry["K3"], u, entry["K2"]), u, entry["K1"]), u, entry["K0"])
    return -p if na < 0 else p


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--format", choices=["rst", "sv", "cpp", "check"], default="check")
    args = parser.parse_args()

    failed = False
    for face, pad in SIZES.items():
        rows = table(face, pad)

        # check every pixel of the padded face
        worst = max(abs(tangent(rows, face, na) - math.tan(math.pi / 4 * na / face) * 65536)
                    for na in range(-(face + 2 * pad - 1), face + 2 * pad, 2))
        print(f"tangent_table: F {face}: {len(rows)} segments of {1 << segment_bits(face)}, "
              f"worst error {worst:.3f} LSB of Q1.16", file=sys.stderr)
        failed = failed or worst > 2.0

        # print the table
        if args.format == "rst":
            print(f"F {face}, segments of {1 << segment_bits(face)}:\n")
            print("======= ====== ====== ====== =======")
            print("Segment K3     K2     K1     K0")
            print("======= ====== ====== ====== =======")
            for segment, entry in enumerate(rows):
                print(f"{segment:<7d} {entry['K3']:<6d} {entry['K2']:<6d} {entry['K1']:<6d} {entry['K0']:<7d}")
            print("======= ====== ====== ====== =======\n")
        elif args.format == "sv":
            print(f"        // F {face}")
            for segment, entry in enumerate(rows):
                print(f"        {face} * 16 + {segment}: coefficients = '{{{entry['K3']}, {entry['K2']}, "
                      f"{entry['K1']}, {entry['K0']}}};")
        elif args.format == "cpp":
            print(f"    // F {face}")
            for segment, entry in enumerate(rows):
                print(f"    {{{face}, {segment}, {entry['K3']}, {entry['K2']}, {entry['K1']}, {entry['K0']}}},")

    if failed:
        sys.exit("tangent_table: tangent error above 2 LSB")


if __name__ == "__main__":
    main()
