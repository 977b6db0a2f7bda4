# Placement regions for nextpnr-ecp5 (run with --pre-place)
import os
import re

# Tile rectangles, inclusive: x0, y0, x1, y1. The EBR rows of the LFE5U-85F
# lie at y 22, 46, 70 and 82 and the multiplier rows at y 10, 34 and 58. The
# one lane spans the die, and each horizon unit takes a horizontal band with
# one EBR row for its window, sum and square macros. Horizon 3's band has no
# multiplier row, so its multipliers go to the row above it.
LANE_RECT = (2, 2, 124, 93)
UNIT_RECTS = [(2, 2, 124, 27), (2, 28, 124, 51), (2, 52, 124, 75), (2, 76, 124, 93)]
HARD_RECTS = {("lane_unit3", "MULT18X18D"): (2, 52, 124, 75)}

# The record buffers and the formatter keep their RAMs beside the PHY pins,
# rows 38 to 53 of the left edge, and the host bridge beside the host pins.
# The map takes EBRs of the lower left.
OTHER_RECTS = {
    "buffer_a": (2, 36, 30, 56),
    "buffer_b": (2, 36, 34, 60),
    "formatter": (2, 36, 38, 56),
    "bridge": (40, 2, 64, 27),
    "map": (2, 52, 48, 93),
}
PIN_UNITS = ("buffer_a", "buffer_b", "formatter", "bridge")

# The receive MACs can be kept beside the PHY pins (RECEIVE_REGION=1). Left
# free, the placer spread them up to column 80 in an earlier run, and routing
# took 10 of the 11.3 ns of the receive clock's critical path.
PIN_LOGIC_RECTS = {
    "receive": (2, 32, 22, 60),
}
PIN_LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

UNIT_NAME = re.compile(r"lane\.((units|macros)\[(\d)\]\.)?")

# Create the regions
ctx.createRectangularRegion("lane", *LANE_RECT)
for unit, unit_rect in enumerate(UNIT_RECTS):
    ctx.createRectangularRegion(f"lane_unit{unit}", *unit_rect)
for name, rect in OTHER_RECTS.items():
    ctx.createRectangularRegion(name, *rect)
for name, rect in PIN_LOGIC_RECTS.items():
    ctx.createRectangularRegion(name, *rect)


# Fix only the block RAMs and multipliers and leave the logic free, unless
# REGION_LEVEL is unit (every cell of a unit in its region) or lane
REGION_LEVEL = os.environ.get("REGION_LEVEL", "hard")
UNIT_LEVEL = REGION_LEVEL in ("unit", "hard")


def region_of(cell_name):
    match = UNIT_NAME.match(cell_name)
    if match:
        if match.group(3) is not None and UNIT_LEVEL:
            return f"lane_unit{match.group(3)}"
        return "lane"
    top = cell_name.split(".")[0]
    return top if top in OTHER_RECTS else None


# Name each cell's region
regions = {}
helpers = []
for name, cell in ctx.cells:
    region = region_of(name)
    if region is not None:
        regions[name] = region
    elif name.startswith("$nextpnr_CCU2C_"):
        helpers.append((name, cell))

# Give the carry helpers that the packer added the region of their chain,
# found through the names and drivers of their nets, so that no chain
# straddles two regions
def users_of(net):
    try:
        return [user.cell.name for user in list(net.users) if user.cell is not None]
    except TypeError:
        return []


changed = True
while changed:
    changed = False
    for name, cell in helpers:
        if name in regions:
            continue
        for _, port in cell.ports:
            net = port.net
            if net is None or net.name.startswith("$PACKER"):
                continue
            region = region_of(net.name)
            neighbours = [net.driver.cell.name] if net.driver.cell is not None else []
            neighbours += users_of(net)
            found = [regions[other] for other in neighbours if other in regions]
            if region is None and found:
                region = found[0]
            if region is not None:
                regions[name] = region
                changed = True
                break

# Put every carry chain, LUT RAM and LUT with the flip-flop that it feeds
# directly in one region. Synthesis shares equal logic between units, so a
# cluster can hold cells of two units, and a cluster split between two
# disjoint regions can never be legalised. Such a cluster takes the lane's
# region, or none when it spans the lane and another unit.
CLUSTER_PORTS = ("FCI", "FCO", "WRE", "DI")
parent = {}


def root_of(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for name, cell in ctx.cells:
    for port_name, port in cell.ports:
        if port_name in CLUSTER_PORTS or port_name.startswith("WAD") or port_name.startswith("WDO"):
            net = port.net
            if net is not None and net.driver.cell is not None \
                    and not net.driver.cell.name.startswith("$PACKER"):
                first, second = root_of(name), root_of(net.driver.cell.name)
                if first != second:
                    parent[first] = second

clusters = {}
for name, cell in ctx.cells:
    clusters.setdefault(root_of(name), []).append(name)

merged = 0
for members in clusters.values():
    if len(members) < 2:
        continue
    found = set(regions[member] for member in members if member in regions)
    if len(found) < 2 and all(member in regions for member in members):
        continue
    lanes = set(region.split("_")[0] for region in found)
    if len(found) == 1:
        shared = found.pop()
    elif len(lanes) == 1 and lanes.pop().startswith("lane"):
        shared = next(iter(found)).split("_")[0]
    else:
        shared = None
    merged += len(found) > 1
    for member in members:
        if shared is None:
            regions.pop(member, None)
        else:
            regions[member] = shared

# Fix the block RAMs and multipliers of every region to sites inside it,
# nearest its centre: the units beside the pins first, then the horizon
# units, the map and the lanes' own blocks. The legaliser takes sites
# greedily, so a lane's own blocks could otherwise take the last sites of
# one of its units and leave a unit block without a legal site.
HARD_TYPES = ("DP16KD", "MULT18X18D")
rects = {"lane": LANE_RECT}
for unit, unit_rect in enumerate(UNIT_RECTS):
    rects[f"lane_unit{unit}"] = unit_rect
rects.update(OTHER_RECTS)

free_sites = {kind: [] for kind in HARD_TYPES}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in free_sites:
        location = ctx.getBelLocation(bel)
        free_sites[kind].append((location.x, location.y, bel))

hard_cells = {}
for name, cell in ctx.cells:
    if cell.type in HARD_TYPES and name in regions and "BEL" not in cell.attrs:
        hard_cells.setdefault((regions[name], cell.type), []).append(name)

order = sorted(hard_cells, key=lambda key: (key[0] not in PIN_UNITS, "_unit" not in key[0],
                                            key[0] != "map", key))
fixed = 0
for region, kind in order:
    x0, y0, x1, y1 = HARD_RECTS.get((region, kind), rects[region])
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    inside = [site for site in free_sites[kind] if x0 <= site[0] <= x1 and y0 <= site[1] <= y1]
    inside.sort(key=lambda site: (abs(site[0] - centre_x) + abs(site[1] - centre_y), site[2]))
    names = sorted(hard_cells[(region, kind)])
    if len(inside) < len(names):
        raise SystemExit(f"regions: {region} holds {len(inside)} {kind} sites for {len(names)} cells")
    for name, site in zip(names, inside):
        ctx.cells[name].setAttr("BEL", site[2])
        free_sites[kind].remove(site)
        fixed += 1

# Constrain the cells
counts = {}
for name, region in regions.items():
    if REGION_LEVEL != "hard":
        ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1

# Keep the receive logic beside its pins when RECEIVE_REGION is set. A
# cluster that holds a receive cell goes there whole, because a cluster with
# one member bound to a region and another free can stall the legaliser.
def is_receive(name):
    return name.split(".")[0] in ("receive_a", "receive_b")


if os.environ.get("RECEIVE_REGION", "0") == "1":
    pinned = set()
    for members in clusters.values():
        if any(is_receive(member) for member in members):
            pinned.update(members)
    shared = sum(1 for name in pinned if not is_receive(name))
    print(f"regions: {shared} cells of other units share a cluster with receive logic")
    for name, cell in ctx.cells:
        if is_receive(name):
            pinned.add(name)
    for name in sorted(pinned):
        cell = ctx.cells[name]
        if cell.type in PIN_LOGIC_TYPES and "BEL" not in cell.attrs:
            ctx.constrainCellToRegion(name, "receive")
            counts["receive"] = counts.get("receive", 0) + 1

for region in sorted(counts):
    print(f"regions: {region} {counts[region]} cells")
print(f"regions: {len(regions)} cells constrained, {fixed} block RAMs and multipliers fixed, "
      f"{merged} shared chains widened, "
      f"{sum(1 for name, _ in helpers if name not in regions)} carry helpers left free")
