#!/usr/bin/env python3
"""Pack report check"""
import re
import sys

# resources that the design must use, with the device totals
EXPECTED = ["TRELLIS_IO", "DP16KD", "MULT18X18D", "EHXPLLL", "IOLOGIC", "TRELLIS_FF", "TRELLIS_COMB"]


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"check_pack: cannot read {path}: {error}")
        return 1

    # find the utilisation table
    if "Device utilisation:" not in text:
        print("check_pack: no 'Device utilisation' section in the pack log")
        return 1
    section = text.split("Device utilisation:", 1)[1]
    used = {}
    for line in section.splitlines()[1:]:
        match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", line)
        if not match:
            break
        used[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    # report and check every expected resource
    failures = 0
    for name in EXPECTED:
        if name not in used:
            print(f"check_pack: {name} missing from the utilisation table")
            failures += 1
            continue
        count, total = used[name]
        print(f"check_pack: {name:12s} {count:6d} / {total}")
        if count > total:
            failures += 1
    if re.search(r"^ERROR", text, re.M):
        print("check_pack: the log contains errors")
        failures += 1
    print(f"check_pack: {'failed' if failures else 'ok'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
