#!/usr/bin/env python3
"""Lane block RAM and multiplier sites against the slices"""
import json
import re
import sys

SLICES = [(0, 31), (32, 61), (62, 91), (92, 126)]
KINDS = ("DP16KD", "MULT18X18D")


def main(path):
    design = json.load(open(path))
    module = next(iter(design["modules"].values()))

    # collect the sites of each lane's hard blocks
    sites = {}
    for name, cell in module["cells"].items():
        match = re.match(r"^core\.g_lane\[(\d)\]\.", name)
        if not match or cell["type"] not in KINDS:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        place = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not place:
            print(f"lane_sites: {name} is not placed")
            return 1
        lane = int(match.group(1))
        sites.setdefault(lane, []).append((cell["type"], int(place.group(1)), int(place.group(2))))
    if sorted(sites) != [0, 1, 2, 3]:
        print(f"lane_sites: found lanes {sorted(sites)}, expected 0 to 3")
        return 1

    # list them per lane, kind and row
    outside = 0
    print("| Lane | Kind | Row | Sites | Outside the slice |")
    print("|---|---|---|---|---|")
    for lane in range(4):
        first, last = SLICES[lane]
        rows = {}
        for kind, x, y in sites[lane]:
            entry = rows.setdefault((kind, y), [0, 0])
            entry[0] += 1
            if not first <= x <= last:
                entry[1] += 1
                outside += 1
        for (kind, y), (count, away) in sorted(rows.items()):
            print(f"| {lane} | {kind} | {y} | {count} | {away} |")
    print(f"lane_sites: {outside} of {sum(len(value) for value in sites.values())} sites outside their slice")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
