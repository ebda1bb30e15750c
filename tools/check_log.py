#!/usr/bin/env python3
"""Test log check against the listed misses"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--test", required=True)
    parser.add_argument("--misses", default="tests/known_misses.txt")
    arguments = parser.parse_args()

    # read the listed misses of this test
    listed = set()
    for line in open(arguments.misses):
        line = line.strip()
        if line and not line.startswith("#"):
            test, _, check = line.partition(": ")
            if test == arguments.test:
                listed.add(check)

    # the log must close with a count line
    try:
        text = open(arguments.log, errors="replace").read()
    except OSError as error:
        print(f"check_log: cannot read {arguments.log}: {error}")
        return 1
    counts = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not counts:
        print(f"check_log: {arguments.test} printed no 'N passed, N failed' line, so it did not finish")
        return 1
    passed, failed = (int(value) for value in counts[-1])
    failures = re.findall(r"^FAIL (.+)$", text, re.M)
    if len(failures) != failed:
        print(f"check_log: {arguments.test} counts {failed} failures but lists {len(failures)}")
        return 1

    # every failure must be listed, and every listed miss must still fail
    # a listed check matches a failure line that starts with it, because
    # some checks append their counts
    status = 0
    matched = set()
    for check in failures:
        hits = [item for item in listed if check.startswith(item)]
        if hits:
            matched.update(hits)
            print(f"check_log: listed miss in {arguments.test}: {check}")
        else:
            print(f"check_log: {arguments.test} failed: {check}")
            status = 1
    for check in sorted(listed - matched):
        print(f"check_log: {arguments.test} now passes '{check}'; remove it from {arguments.misses}")
        status = 1
    unlisted = [check for check in failures if not any(check.startswith(item) for item in listed)]
    print(f"check_log: {arguments.test}: {passed} passed, {failed} failed, "
          f"{failed - len(unlisted)} of them listed misses")
    return status


if __name__ == "__main__":
    sys.exit(main())
