# nextpnr-ecp5 --pre-place script: fixes the block RAMs and multipliers of
# each gather group and its cluster lane in one eighth of the die.
#
# Without it the static placer spreads every lane over the whole die, because
# the store, program and table RAMs of all groups are scattered over the four
# RAM rows, and the routers find no solution (runs/pnr-03-route.md). Group g
# holds the ten store RAMs that its sequencer addresses, the sequencer's
# program RAMs, the two table RAMs of threshold-and-gain unit g, the unit's
# multipliers and the eight multipliers of lane g. The logic is left free;
# these fixed blocks pull each lane, sequencer and unit into its region.
#
# FLOORPLAN=columns in the environment fixes only the 80 store RAMs instead,
# the four RAMs of a read column side by side and five columns to a RAM row
# in snake order, so that the columns that a lane adds first lie together.
#
# Regions: four columns of 32 tiles by two rows (RAM rows 22 and 46 above,
# 70 and 82 below). Groups 0 to 3 take the left half, where the links of
# units 0 to 3 enter, and 4 to 7 the right half. The RAMs and multipliers of
# the rest of the node (readout, position unit, receive buffer, registers)
# stay free and take the sites left over.
import os
import re

REGION_X = [(0, 31), (32, 63), (64, 95), (96, 127)]
REGION_Y = [(0, 47), (48, 96)]


def region_of(group):
    half, local = divmod(group, 4)
    column = 2 * half + local % 2
    row = local // 2
    return REGION_X[column], REGION_Y[row]


def group_of(name, kind):
    """Group of a fixed block, or None for a block left to the placer."""
    if kind == "DP16KD":
        m = re.match(r"gathering\.u_store\.g_ram\[(\d+)\]\.", name)
        if m:
            return int(m.group(1)) // 10, 0
        m = re.match(r"gathering\.g_seq\[(\d)\]\.u_seq\.", name)
        if m:
            return int(m.group(1)), 1
        m = re.match(r"gathering\.g_unit\[(\d)\]\.", name)
        if m:
            return int(m.group(1)), 2
    if kind == "MULT18X18D":
        m = re.match(r"clustering\.lane\[(\d)\]\.", name)
        if m:
            return int(m.group(1)), 0
        m = re.match(r"gathering\.g_unit\[(\d)\]\.", name)
        if m:
            return int(m.group(1)), 1
    return None


def plan(ctx):
    sites = {"DP16KD": [], "MULT18X18D": []}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in sites:
            loc = ctx.getBelLocation(bel)
            sites[kind].append((loc.x, loc.y, bel))
    wanted = {}
    for name, cell in ctx.cells:
        kind = cell.type
        if kind not in sites:
            continue
        found = group_of(name, kind)
        if found is not None:
            wanted.setdefault((kind, found[0]), []).append((found[1], name))
    placed = 0
    for (kind, group), cells in sorted(wanted.items()):
        (x0, x1), (y0, y1) = region_of(group)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        free = [s for s in sites[kind] if x0 <= s[0] <= x1 and y0 <= s[1] <= y1]
        free.sort(key=lambda s: abs(s[0] - cx) + abs(s[1] - cy))
        if len(free) < len(cells):
            raise RuntimeError("floorplan: group %d has %d %s sites for %d cells"
                               % (group, len(free), kind, len(cells)))
        for (rank, name), site in zip(sorted(cells), free):
            ctx.cells[name].setAttr("BEL", str(site[2]))
            sites[kind].remove(site)
            placed += 1
    print("floorplan: fixed %d blocks in %d groups" % (placed, len(wanted)))
    if placed == 0:
        raise RuntimeError("floorplan: no block matched")


def plan_columns(ctx):
    rows = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            loc = ctx.getBelLocation(bel)
            rows.setdefault(loc.y, []).append((loc.x, str(bel)))
    placed = 0
    for k, y in enumerate(sorted(rows)):
        sites = sorted(rows[y])
        for j in range(5):
            column = 5 * k + (j if k % 2 == 0 else 4 - j)
            start = round(j * len(sites) / 5 + (len(sites) / 5 - 4) / 2)
            for r in range(4):
                ctx.cells["gathering.u_store.g_ram[%d].u_ram" % (4 * column + r)].setAttr("BEL", sites[start + r][1])
                placed += 1
    print("floorplan: fixed %d store RAMs by read column" % placed)


# nextpnr runs the script with the design in the global ctx
if "ctx" in globals():
    if os.environ.get("FLOORPLAN") == "columns":
        plan_columns(ctx)  # noqa: F821
    else:
        plan(ctx)  # noqa: F821
