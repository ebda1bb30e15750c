#!/usr/bin/env python3
"""Planted-fault runs"""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutations.tsv"
FIELDS = ["id", "file", "anchor", "operator", "check", "status"]

# fault operators: name, pattern, replacement (first match on the line)
OPERATORS = {
    "eq-ne": (r"==", "!="),
    "ne-eq": (r"!=", "=="),
    "lt-ge": (r"(?<![<=!])<(?![<=])", ">="),
    "gt-le": (r"(?<![>=-])>(?![>=])", "<="),
    "and-or": (r"&&", "||"),
    "or-and": (r"\|\|", "&&"),
    "plus-minus": (r"(?<![+'])\+(?![+:])", "-"),
    "const-inc": (r"\b(\d+)'d(\d+)\b", None),
    "invert-bit": (r"<= 1'b([01]);", None),
    "site-move": (r'SITE "([A-Z]+)(\d+)"', None),
    "iotype-swap": (r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    "freq-scale": (r"FREQUENCY (PORT|NET) (\S+) ([\d.]+) MHZ", None),
    "negate-if": (r"\bif \(", None),
}

# which check must catch a fault in each area
CHECKS = [
    ("constraints/", "test-docs"),
    ("rtl/mem/", "test-mem-units"),
    ("rtl/cdc/", "test-mem-units"),
    ("rtl/video/", "test-mem-units"),
    ("rtl/cells/cell_sram_2rw.sv", "test-mem-units"),
    ("rtl/core/lane_tangent.sv", "test-top-equi"),
    ("rtl/core/", "test-core-units"),
    ("rtl/host/", "test-host-units"),
    ("rtl/", "test-top"),
]


def apply_operator(line, operator):
    pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, line)
    if not match:
        return None
    if operator == "const-inc":
        width, value = match.group(1), int(match.group(2))
        new = f"{width}'d{value + 1}"
    elif operator == "invert-bit":
        new = f"<= 1'b{1 - int(match.group(1))};"
    elif operator == "site-move":
        new = f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
    elif operator == "freq-scale":
        new = f"FREQUENCY {match.group(1)} {match.group(2)} {float(match.group(3)) / 2:g} MHZ"
    elif operator == "negate-if":
        condition = enclosed(line, match.end())
        if condition is None:
            return None
        end = match.end() + len(condition) + 1
        return line[:match.start()] + f"if (!({condition}))" + line[end:]
    else:
        new = replacement
    return line[:match.start()] + new + line[match.end():]


def enclosed(line, start):
    """Text from start up to the parenthesis that closes the one before it"""
    depth = 1
    for index in range(start, len(line)):
        depth += {"(": 1, ")": -1}.get(line[index], 0)
        if depth == 0:
            return line[start:index]
    return None


def check_for(path):
    for prefix, check in CHECKS:
        if path.startswith(prefix):
            return check
    return None


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        rows = [row for row in csv.DictReader(
            (line for line in handle if not line.startswith("#")), delimiter="\t")]
    return rows


def write_table(rows):
    with open(TABLE, "w") as handle:
        handle.write("# Planted faults, drawn by tools/mutate.py draw or written by hand; rows are only added\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidate_lines(path):
    comment = "#" if path.endswith(".lpf") else "//"
    lines = [line.rstrip("\n") for line in open(path)]
    counts = {}
    for text in lines:
        counts[text.strip()] = counts.get(text.strip(), 0) + 1

    # only a line that occurs once can anchor a fault
    result = []
    for text in lines:
        code = text.split(comment, 1)[0]
        if not code.strip() or counts[text.strip()] != 1:
            continue
        operators = [name for name in OPERATORS if apply_operator(code, name)]
        if operators:
            result.append((text.strip(), operators))
    return result


def draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed)
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])

    # draw one line per requested file, then its operator
    for path in arguments.files:
        lines = candidate_lines(path)
        if not lines:
            print(f"draw: {path} has no line that an operator applies to")
            return 1
        anchor, operators = generator.choice(lines)
        operator = generator.choice(operators)
        row = {"id": str(next_id), "file": path, "anchor": anchor, "operator": operator,
               "check": check_for(path), "status": "drawn"}
        print(f"draw: {row['id']} {path}: {operator} on '{anchor}'")
        rows.append(row)
        next_id += 1
    write_table(rows)
    return 0


def plant(row, root):
    path = os.path.join(root, row["file"])
    lines = open(path).read().split("\n")
    matches = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(matches) != 1:
        raise RuntimeError(f"anchor of fault {row['id']} found {len(matches)} times in {row['file']}")
    index = matches[0]
    mutated = apply_operator(lines[index], row["operator"])
    if mutated is None or mutated == lines[index]:
        raise RuntimeError(f"operator {row['operator']} does not apply to fault {row['id']}")
    lines[index] = mutated
    open(path, "w").write("\n".join(lines))
    return lines[index].strip()


# relative run time of each check, for the order in which faults start
CHECK_COST = {"test-top-equi": 4, "test-host-units": 3, "test-core-units": 2, "test-mem-units": 1}


def run_one(row, files, build):
    root = os.path.join(build, f"fault{row['id']}")
    shutil.rmtree(root, ignore_errors=True)

    # copy the tracked tree and plant the fault
    for name in files:
        target = os.path.join(root, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)
    planted = plant(row, root)
    print(f"run: fault {row['id']} in {row['file']}: '{planted}', expecting {row['check']} to fail",
          flush=True)

    # the check must fail on the faulty copy
    log = os.path.join(root, "check.log")
    with open(log, "w") as handle:
        result = subprocess.run(["make", "-C", root, row["check"], "BUILD=build"],
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode != 0, log


def run(arguments):
    rows = [row for row in read_table() if row["status"] != "equivalent"]
    if arguments.ids:
        rows = [row for row in rows if row["id"] in arguments.ids]
    if not rows:
        print("run: no planted faults to run")
        return 1
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()

    # start the longest checks first, so that the side-by-side runs end close together
    rows.sort(key=lambda row: -CHECK_COST.get(row["check"], 0))

    # run the faults side by side, each in its own copy
    survived = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_one, row, files, arguments.build): row for row in rows}
        for future in concurrent.futures.as_completed(futures):
            row = futures[future]
            try:
                caught, log = future.result()
            except RuntimeError as error:
                print(f"run: {error}")
                survived += 1
                continue
            if caught:
                print(f"run: fault {row['id']} caught by {row['check']}")
            else:
                print(f"run: fault {row['id']} SURVIVED (log {log})")
                survived += 1
    print(f"{len(rows) - survived} passed, {survived} failed")
    return 1 if survived else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--build", default="build/faults")
    run_parser.add_argument("--jobs", type=int, default=2)
    run_parser.add_argument("ids", nargs="*")
    arguments = parser.parse_args()
    return draw(arguments) if arguments.command == "draw" else run(arguments)


if __name__ == "__main__":
    sys.exit(main())
