# Pad clock sites and routes for nextpnr, run with --pre-place
import heapq
import re

# A pad clock that has no dedicated path to a primary clock buffer (DCCA)
# reaches it through general routing, which the router chose anew on every
# seed (rgmii_rxc on E13 took 0.55 to 0.95 ns). Give each such buffer the
# site with the quickest path and lock that path, so every seed has the same
# clock delay. The search keeps to the tiles along the pad's own edge of the
# die and to the clock entry wires of the primary network.
EDGE_DEPTH = 3
ENTRY_WIRES = re.compile(r"^X0/Y0/G_\w*(PCLK|DCC)")


def along_edge(pad, location):
    here = ctx.getBelLocation(pad)
    if here.y <= EDGE_DEPTH or here.y >= last_row - EDGE_DEPTH:
        return abs(location.y - here.y) <= EDGE_DEPTH
    return abs(location.x - here.x) <= EDGE_DEPTH


def quickest_paths(source, pad, goals):
    # Dijkstra from the pad over free wires, ties broken by wire name
    best = {str(source): 0}
    came = {str(source): None}
    found = {}
    frontier = [(0, str(source), source)]
    while frontier and len(found) < len(goals):
        delay, key, wire = heapq.heappop(frontier)
        if delay > best[key]:
            continue
        if key in goals:
            found[key] = delay
            continue
        for pip in ctx.getPipsDownhill(wire):
            target = ctx.getPipDstWire(pip)
            name = str(target)
            if name.startswith("X0/Y0/G_"):
                if not ENTRY_WIRES.match(name):
                    continue
            elif not along_edge(pad, ctx.getPipLocation(pip)):
                continue
            if not ctx.checkPipAvail(pip) or not ctx.checkWireAvail(target):
                continue
            total = delay + ctx.getPipDelay(pip).maxDelay()
            if name in best and best[name] <= total:
                continue
            best[name] = total
            came[name] = (key, pip)
            heapq.heappush(frontier, (total, name, target))
    return found, came


def trace(came, end):
    pips = []
    key = end
    while came[key] is not None:
        key, pip = came[key]
        pips.append(pip)
    pips.reverse()
    return pips


# find the last row of the die and the buffers fed straight from a pad
last_row = 0
for bel in ctx.getBels():
    last_row = max(last_row, ctx.getBelLocation(bel).y)
buffers = []
for name, cell in ctx.cells:
    if str(cell.type) != "DCCA":
        continue
    net = cell.ports["CLKI"].net
    if net is not None and net.driver.cell is not None and str(net.driver.cell.type) == "TRELLIS_IO":
        buffers.append((name, cell, net))
print(f"clock_sites: {len(buffers)} primary clock buffers fed from a pad")

def site_of(cell):
    # an I/O cell is bound to its LOCATE site only at placement
    if cell.bel is not None:
        return cell.bel
    for key, value in cell.attrs:
        if key == "BEL":
            return str(value)
    raise RuntimeError(f"clock_sites: {cell.name} has no site")


for name, cell, net in buffers:
    pad = site_of(net.driver.cell)
    source = ctx.getBelPinWire(pad, str(net.driver.port))

    # free up the buffer, then list every free buffer site as a goal
    ctx.unbindBel(cell.bel)
    goals = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == "DCCA" and ctx.checkBelAvail(bel):
            goals[str(ctx.getBelPinWire(bel, "CLKI"))] = bel
    found, came = quickest_paths(source, pad, goals)
    if not found:
        raise RuntimeError(f"clock_sites: no free path from {net.driver.cell.name} to a primary clock buffer")
    wire = min(found, key=lambda key: (found[key], key))
    site = goals[wire]

    # place the buffer and lock the path, the router leaves it alone
    ctx.bindBel(site, cell, STRENGTH_LOCKED)
    ctx.bindWire(source, net, STRENGTH_LOCKED)
    pips = trace(came, wire)
    for pip in pips:
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
    print(f"clock_sites: {net.name} to {name} at {site} through {len(pips)} pips, {found[wire] / 1000.0:.3f} ns")
