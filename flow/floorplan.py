# Lane slices for nextpnr, run with --pre-place
import re

# slice columns of each lane, from the floorplan chapter
SLICES = [(0, 31), (32, 61), (62, 91), (92, 126)]
ROWS = 95

# constrain every cell of lane k to slice k
for lane, (first, last) in enumerate(SLICES):
    ctx.createRectangularRegion(f"lane{lane}", first, 0, last, ROWS)

pattern = re.compile(r"^core\.g_lane\[(\d)\]\.")
counts = [0] * len(SLICES)
for name, cell in ctx.cells:
    match = pattern.match(name)
    if match:
        lane = int(match.group(1))
        ctx.constrainCellToRegion(name, f"lane{lane}")
        counts[lane] += 1
print("floorplan: cells constrained per lane " + ", ".join(str(count) for count in counts))
if min(counts) == 0:
    raise RuntimeError("floorplan: a lane has no cell; the hierarchy names have changed")
