#!/usr/bin/env python3
# Tangent coefficient table
"""Fits the piecewise cubic of the equi-angular tangent and prints its table.

Segment g covers |A| from g/8 to (g+1)/8 in Q1.16, and u runs from -1/2 to
1/2 across it. Each cubic is a least-squares fit of tan(pi/4 x A) at 64
Chebyshev nodes, rounded to the table's units: K3 in 2^-16, K2, K1 and K0 in
2^-18, and J3 = 12 x K3 for the derivative. The script then runs the integer
evaluation of the arithmetic chapter over every |A| below 1.25 and fails if
the tangent error exceeds 2 LSB of Q1.16.
"""
import argparse
import math
import sys

SEGMENTS = 10
LIMIT = 5 * 65536 // 4


def fit(segment):
    # least squares at Chebyshev nodes, by the normal equations in exact rationals
    from fractions import Fraction
    nodes = [0.5 * math.cos((2 * k + 1) * math.pi / 128) for k in range(64)]
    rows = [[Fraction(u) ** p for p in range(4)] for u in nodes]
    values = [Fraction(math.tan(math.pi / 4 * (segment / 8 + 1 / 16 + u / 8))) for u in nodes]
    normal = [[sum(r[i] * r[j] for r in rows) for j in range(4)] for i in range(4)]
    right = [sum(r[i] * v for r, v in zip(rows, values)) for i in range(4)]
    for col in range(4):
        pivot = normal[col][col]
        for row in range(col + 1, 4):
            factor = normal[row][col] / pivot
            normal[row] = [a - factor * b for a, b in zip(normal[row], normal[col])]
            right[row] -= factor * right[col]
    coefficients = [Fraction(0)] * 4
    for row in reversed(range(4)):
        coefficients[row] = (right[row] - sum(normal[row][j] * coefficients[j] for j in range(row + 1, 4))) / normal[row][row]
    return [float(c) for c in coefficients]


def table():
    rows = []
    for segment in range(SEGMENTS):
        c0, c1, c2, c3 = fit(segment)
        k3 = round(c3 * 2 ** 16)
        rows.append({"K3": k3, "K2": round(c2 * 2 ** 18), "K1": round(c1 * 2 ** 18),
                     "K0": round(c0 * 2 ** 18), "J3": 12 * k3})
    return rows


def step(x, y, c):
    return (x * y + c * 2 ** 15 + 2 ** 16) >> 17


def evaluate(rows, a):
    entry = rows[a >> 13]
    u = ((a & 8191) - 4096) * 16
    p = step(step(step(entry["K3"], u, entry["K2"]), u, entry["K1"]), u, entry["K0"])
    q = step(step(entry["J3"], u, entry["K2"] * 8), u, entry["K1"] * 4)
    return p, q


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--format", choices=["rst", "sv", "cpp", "check"], default="check")
    args = parser.parse_args()
    rows = table()

    # check the whole range
    worst = 0.0
    worst_q = 0.0
    for a in range(LIMIT):
        p, q = evaluate(rows, a)
        angle = math.pi / 4 * a / 65536
        worst = max(worst, abs(p - math.tan(angle) * 65536))
        exact_q = (math.pi / 4) * (1 + math.tan(angle) ** 2) / 8 * 2 ** 18
        worst_q = max(worst_q, abs(q - exact_q) / exact_q)
    print(f"tangent_table: worst tangent error {worst:.3f} LSB of Q1.16 over |A| < 1.25, "
          f"worst derivative error {worst_q * 100:.3f}%", file=sys.stderr)
    if worst > 2.0:
        sys.exit("tangent_table: tangent error above 2 LSB")

    # print the table
    if args.format == "rst":
        print("======= ====== ====== ====== ======= ======")
        print("Segment K3     K2     K1     K0      J3")
        print("======= ====== ====== ====== ======= ======")
        for segment, entry in enumerate(rows):
            print(f"{segment:<7d} {entry['K3']:<6d} {entry['K2']:<6d} {entry['K1']:<6d} {entry['K0']:<7d} {entry['J3']:<6d}")
        print("======= ====== ====== ====== ======= ======")
    elif args.format == "sv":
        for segment, entry in enumerate(rows):
            print(f"            4'd{segment}: coefficients = '{{{entry['K3']}, {entry['K2']}, {entry['K1']}, "
                  f"{entry['K0']}, {entry['J3']}}};")
    elif args.format == "cpp":
        for entry in rows:
            print(f"    {{{entry['K3']}, {entry['K2']}, {entry['K1']}, {entry['K0']}, {entry['J3']}}},")


if __name__ == "__main__":
    main()
