# nextpnr-ecp5 --pre-place script for the column evaluation: fixes the store
# and program RAMs of every read column in its EBR row and the multipliers of
# every lane tail in a DSP row, and leaves all logic to the placer.
#
# EBR row k (from the top) takes read columns 5k to 5k + 4, each column's four
# store RAMs side by side with its three program RAMs around them, in one fifth
# of the row. The column slice then sits beside its RAMs and the reduction
# network runs along the row. The tails go to the two DSP rows nearest the
# middle of the EBR rows, four a row in the middle of the die, because each
# tail takes words from all 20 columns. The RAMs and multipliers of the other
# units take the sites left over.
import os
import re

COLUMNS = 20
COLUMNS_PER_ROW = 5
TAILS = 8
TAIL_MULTIPLIERS = 8


def column_of(name):
    """(column, order in the column) of a store or program RAM, or None."""
    m = re.match(r"gathering\.u_store\.g_ram\[(\d+)\]\.", name)
    if m:
        column, row = divmod(int(m.group(1)), 4)
        return column, 1 + row
    m = re.match(r"gathering\.g_column\[(\d+)\]\.u_program\.", name)
    if m:
        return int(m.group(1)), None
    return None


def tail_of(name):
    m = re.match(r"clustering\.g_tail\[(\d)\]\.u_tail\.", name)
    return int(m.group(1)) if m else None


def sites_by_row(ctx, kind):
    rows = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == kind:
            loc = ctx.getBelLocation(bel)
            rows.setdefault(loc.y, []).append((loc.x, str(bel)))
    return {y: sorted(sites) for y, sites in rows.items()}


def plan(ctx):
    rams = {}
    tails = {}
    for name, cell in ctx.cells:
        if cell.type == "DP16KD":
            found = column_of(name)
            if found is not None:
                rams.setdefault(found[0], []).append((found[1], name))
        elif cell.type == "MULT18X18D":
            tail = tail_of(name)
            if tail is not None:
                tails.setdefault(tail, []).append(name)
    if not rams or not tails:
        raise RuntimeError("floorplan: no block matched")

    # store RAMs in the middle of the column, program RAMs before and after
    ebr_rows = sites_by_row(ctx, "DP16KD")
    if len(ebr_rows) * COLUMNS_PER_ROW < COLUMNS:
        raise RuntimeError("floorplan: %d EBR rows for %d columns" % (len(ebr_rows), COLUMNS))
    placed = 0
    for column, blocks in sorted(rams.items()):
        row_sites = ebr_rows[sorted(ebr_rows)[column // COLUMNS_PER_ROW]]
        store = [name for order, name in sorted(block for block in blocks if block[0] is not None)]
        program = sorted(name for order, name in blocks if order is None)
        ordered = program[:1] + store + program[1:]
        share = len(row_sites) / COLUMNS_PER_ROW
        first = round((column % COLUMNS_PER_ROW) * share + (share - len(ordered)) / 2)
        if len(ordered) > share or first < 0:
            raise RuntimeError("floorplan: column %d has %d RAMs for %.1f sites"
                               % (column, len(ordered), share))
        for name, (x, bel) in zip(ordered, row_sites[first:first + len(ordered)]):
            ctx.cells[name].setAttr("BEL", bel)
            placed += 1

    # four tails a row, side by side in the middle of the row
    dsp_rows = sites_by_row(ctx, "MULT18X18D")
    middle = sum(ebr_rows) / len(ebr_rows)
    chosen = sorted(sorted(dsp_rows, key=lambda y: abs(y - middle))[:2])
    if len(chosen) < 2:
        raise RuntimeError("floorplan: %d DSP rows for the tails" % len(chosen))
    per_row = TAILS // 2
    for tail, names in sorted(tails.items()):
        row_sites = dsp_rows[chosen[tail // per_row]]
        first = (len(row_sites) - per_row * TAIL_MULTIPLIERS) // 2 + (tail % per_row) * TAIL_MULTIPLIERS
        if len(names) > TAIL_MULTIPLIERS or first < 0:
            raise RuntimeError("floorplan: tail %d has %d multipliers for %d sites"
                               % (tail, len(names), TAIL_MULTIPLIERS))
        for name, (x, bel) in zip(sorted(names), row_sites[first:first + len(names)]):
            ctx.cells[name].setAttr("BEL", bel)
            placed += 1
    print("floorplan: fixed %d blocks of %d columns and %d tails" % (placed, len(rams), len(tails)))

    if os.environ.get("FLOORPLAN_REGIONS"):
        bound_slices(ctx, ebr_rows)


def slice_of(name):
    m = re.match(r"clustering\.g_column\[(\d+)\]\.u_slice\.", name)
    return int(m.group(1)) if m else None


def bound_slices(ctx, ebr_rows):
    """Keep each column slice in its fifth of its EBR row's band, so that
    legalisation cannot move its logic away from its RAMs. The bands split
    the die halfway between EBR rows."""
    rows = sorted(ebr_rows)
    height = 0
    for bel in ctx.getBels():
        height = max(height, ctx.getBelLocation(bel).y)
    width = max(x for sites in ebr_rows.values() for x, _ in sites)
    bounds = [0] + [(a + b) // 2 for a, b in zip(rows, rows[1:])] + [height]
    bound = 0
    for column in range(COLUMNS):
        k, place = divmod(column, COLUMNS_PER_ROW)
        x0 = width * place // COLUMNS_PER_ROW
        x1 = width * (place + 1) // COLUMNS_PER_ROW
        y0 = bounds[k] + (1 if k else 0)
        y1 = bounds[k + 1]
        region = "slice%d" % column
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        for name, cell in ctx.cells:
            if slice_of(name) == column:
                ctx.constrainCellToRegion(name, region)
                bound += 1
    print("floorplan: bound %d cells of %d slices to their columns" % (bound, COLUMNS))


# nextpnr runs the script with the design in the global ctx
if "ctx" in globals():
    plan(ctx)  # noqa: F821
