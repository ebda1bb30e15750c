# Fixed sites of the lane hard blocks and SDRAM bridge FIFOs, run with --pre-place
import re

# slice columns of each lane, from the floorplan chapter
SLICES = [(0, 31), (32, 61), (62, 91), (92, 126)]

# Row of each lane stage. Stages sharing a row take its sites from left to
# right in this order, so that neighbours in the pipeline sit side by side.
STAGES = [
    ("u_map.u_direction.", "MULT18X18D", 10),
    ("u_map.u_rotate.", "MULT18X18D", 34),
    ("u_map.u_gain_rho.", "MULT18X18D", 34),
    ("u_map.u_source_u.", "MULT18X18D", 34),
    ("u_map.u_gain_n.", "MULT18X18D", 34),
    ("u_map.u_source_v.", "MULT18X18D", 34),
    ("u_map.u_footprint.", "MULT18X18D", 34),
    ("u_filter.", "MULT18X18D", 58),
    ("u_cache.data_bank[0].", "DP16KD", 70),
    ("u_cache.tag_sram[", "DP16KD", 70),
    ("u_cache.data_bank[1].", "DP16KD", 70),
    ("u_cache.data_bank[2].", "DP16KD", 82),
    ("u_cache.data_bank[3].", "DP16KD", 82),
]
KINDS = ("DP16KD", "MULT18X18D")


def slice_of(column):
    for lane, (first, last) in enumerate(SLICES):
        if first <= column <= last:
            return lane
    return None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# list the free sites of each slice and row, left to right
sites = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind not in KINDS:
        continue
    place = ctx.getBelLocation(bel)
    lane = slice_of(place.x)
    if lane is None or not ctx.checkBelAvail(bel):
        continue
    sites.setdefault((lane, place.y), []).append((place.x, place.z, str(bel)))

# sort the lane blocks into their stages
pattern = re.compile(r"^core\.g_lane\[(\d)\]\.(.*)$")
blocks = {}
for name, cell in ctx.cells:
    match = pattern.match(name)
    if not match or str(cell.type) not in KINDS:
        continue
    lane, path = int(match.group(1)), match.group(2)
    for order, (prefix, kind, row) in enumerate(STAGES):
        if path.startswith(prefix):
            break
    else:
        raise RuntimeError(f"lane_bels: {name} belongs to no lane stage; the hierarchy has changed")
    if str(cell.type) != kind:
        raise RuntimeError(f"lane_bels: {name} is a {cell.type}, but stage {prefix} takes {kind} sites")
    blocks.setdefault((lane, row), []).append((order, natural(name), name, cell))

# Give each slice row's blocks the sites in its middle, keeping the blocks
# of a lane together and the free sites at both ends for the shared units.
# nextpnr drops the BEL attribute when it writes the design, so LANE_SITE
# keeps the site for flow/lane_sites.py to check after routing.
fixed = 0
for (lane, row), members in sorted(blocks.items()):
    members.sort()
    free = sorted(sites.get((lane, row), []))
    if len(members) > len(free):
        raise RuntimeError(f"lane_bels: lane {lane} needs {len(members)} sites in row {row}, slice has {len(free)}")
    start = (len(free) - len(members)) // 2
    for (_, _, _, cell), (_, _, bel) in zip(members, free[start:]):
        cell.setAttr("BEL", bel)
        cell.setAttr("LANE_SITE", bel)
        fixed += 1
    print(f"lane_bels: lane {lane} row {row}: {len(members)} of {len(free)} sites, "
          f"X{free[start][0]} to X{free[start + len(members) - 1][0]}")

# every lane must have found its blocks
lanes = sorted({lane for lane, _ in blocks})
if lanes != list(range(len(SLICES))):
    raise RuntimeError(f"lane_bels: found lanes {lanes}, expected 0 to {len(SLICES) - 1}")
print(f"lane_bels: {fixed} lane blocks fixed to their sites")

# Fix the SDRAM bridge FIFOs at the right end of EBR row 46, next to the
# SDRAM controller and its pins, because their SDRAM side runs at 125 MHz.
# Left to the placer, one landed at the left edge and missed clk_sdram
# (runs/pnr/run9).
bridges = []
for name, cell in ctx.cells:
    if name.startswith("memory.") and str(cell.type) == "DP16KD":
        bridges.append((natural(name), name, cell))
bridges.sort()
free = sorted(sites.get((3, 46), []), reverse=True)
if not bridges or len(bridges) > len(free):
    raise RuntimeError(f"lane_bels: {len(bridges)} SDRAM bridge FIFOs for {len(free)} sites in row 46 of slice 3")
for (_, name, cell), (_, _, bel) in zip(bridges, free):
    cell.setAttr("BEL", bel)
print(f"lane_bels: {len(bridges)} SDRAM bridge FIFOs fixed in row 46, X{free[len(bridges) - 1][0]} to X{free[0][0]}")
