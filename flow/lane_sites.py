#!/usr/bin/env python3
"""Lane block RAM and multiplier sites against the slices and fixed sites"""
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
        fixed = cell["attributes"].get("LANE_SITE")
        moved = fixed is not None and fixed != bel
        if moved:
            print(f"lane_sites: {name} was fixed to {fixed} but lies at {bel}")
        sites.setdefault(lane, []).append((cell["type"], int(place.group(1)), int(place.group(2)), fixed, moved))
    if sorted(sites) != [0, 1, 2, 3]:
        print(f"lane_sites: found lanes {sorted(sites)}, expected 0 to 3")
        return 1

    # list them per lane, kind and row
    outside = fixed_count = moved_count = 0
    print("| Lane | Kind | Row | Sites | Fixed before placement | Outside the slice | Off the fixed site |")
    print("|---|---|---|---|---|---|---|")
    for lane in range(4):
        first, last = SLICES[lane]
        rows = {}
        for kind, x, y, fixed, moved in sites[lane]:
            entry = rows.setdefault((kind, y), [0, 0, 0, 0])
            entry[0] += 1
            entry[1] += fixed is not None
            entry[3] += moved
            if not first <= x <= last:
                entry[2] += 1
                outside += 1
            fixed_count += fixed is not None
            moved_count += moved
        for (kind, y), (count, fixed, away, moved) in sorted(rows.items()):
            print(f"| {lane} | {kind} | {y} | {count} | {fixed} | {away} | {moved} |")
    total = sum(len(value) for value in sites.values())
    print(f"lane_sites: {outside} of {total} sites outside their slice, "
          f"{moved_count} of {fixed_count} fixed sites not kept")
    return 1 if outside or moved_count else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
