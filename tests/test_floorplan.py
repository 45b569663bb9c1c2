"""The floorplan script of the full-device flow, run on a small stand-in for
nextpnr's design context with the RAM and multiplier rows of the device."""
import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
spec = importlib.util.spec_from_file_location("floorplan", ROOT / "flow" / "floorplan.py")
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)


class Loc:
    def __init__(self, x, y):
        self.x, self.y = x, y


class Cell:
    def __init__(self, kind):
        self.type = kind
        self.attrs = {}

    def setAttr(self, key, value):
        self.attrs[key] = value


class Context:
    """RAM sites in rows 22, 46, 70 and 82 and multiplier sites in rows 10,
    34 and 58, 52 a row between columns 4 and 120 as nextpnr lists them for
    the LFE5U-85F, here evenly spaced."""

    def __init__(self, cells, ram_columns=None, mult_columns=None):
        even = [4 + (116 * k) // 51 for k in range(52)]
        ram_columns = even if ram_columns is None else ram_columns
        mult_columns = even if mult_columns is None else mult_columns
        self.sites = {}
        for y in (22, 46, 70, 82):
            for x in list(ram_columns)[:52]:
                self.sites[f"X{x}/Y{y}/EBR0"] = ("DP16KD", Loc(x, y))
        for y in (10, 34, 58):
            for x in list(mult_columns)[:52]:
                self.sites[f"X{x}/Y{y}/MULT18_0"] = ("MULT18X18D", Loc(x, y))
        self.cell_map = cells

    def getBels(self):
        return list(self.sites)

    def getBelType(self, bel):
        return self.sites[bel][0]

    def getBelLocation(self, bel):
        return self.sites[bel][1]

    @property
    def cells(self):
        return FakeCells(self.cell_map)


class FakeCells:
    def __init__(self, cells):
        self.map = cells

    def __iter__(self):
        return iter(self.map.items())

    def __getitem__(self, name):
        return self.map[name]


def node_blocks():
    cells = {}
    for r in range(80):
        cells[f"gathering.u_store.g_ram[{r}].u_ram"] = Cell("DP16KD")
    for s in range(8):
        for k in range(8):
            cells[f"gathering.g_seq[{s}].u_seq.late_program.0.{k}"] = Cell("DP16KD")
        for k in range(2):
            cells[f"gathering.g_unit[{s}].u_tg.gain_table.0.{k}"] = Cell("DP16KD")
            cells[f"gathering.g_unit[{s}].u_tg.scale_mult_{k}"] = Cell("MULT18X18D")
        for k in range(8):
            cells[f"clustering.lane[{s}].lane.product_{k}"] = Cell("MULT18X18D")
    cells["clustering.position_unit.bank[0].memory.0.0"] = Cell("DP16KD")
    cells["clustering.position_unit.moment_mult"] = Cell("MULT18X18D")
    return cells


def test_every_group_block_is_fixed_in_its_region():
    cells = node_blocks()
    ctx = Context(cells)
    floorplan.plan(ctx)
    used = set()
    for name, cell in cells.items():
        found = floorplan.group_of(name, cell.type)
        if found is None:
            assert "BEL" not in cell.attrs, name
            continue
        bel = cell.attrs["BEL"]
        assert bel not in used
        used.add(bel)
        loc = ctx.getBelLocation(bel)
        (x0, x1), (y0, y1) = floorplan.region_of(found[0])
        assert x0 <= loc.x <= x1 and y0 <= loc.y <= y1, (name, bel)
    assert len(used) == 240


def test_regions_cover_the_die_once():
    seen = {}
    for group in range(8):
        (x0, x1), (y0, y1) = floorplan.region_of(group)
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                assert (x, y) not in seen
                seen[(x, y)] = group
    assert len(seen) == 128 * 97


def test_group_mapping():
    assert floorplan.group_of("gathering.u_store.g_ram[79].u_ram", "DP16KD") == (7, 0)
    assert floorplan.group_of("gathering.u_store.g_ram[10].u_ram", "DP16KD") == (1, 0)
    assert floorplan.group_of("gathering.g_seq[3].u_seq.early_program.0.1", "DP16KD") == (3, 1)
    assert floorplan.group_of("clustering.lane[5].lane.x", "MULT18X18D") == (5, 0)
    assert floorplan.group_of("clustering.lane[5].lane.x", "DP16KD") is None
    assert floorplan.group_of("readout_buffer.results.memory.0.0", "DP16KD") is None


def test_too_few_sites_fail():
    cells = node_blocks()
    # a third of the RAM columns leaves each region fewer than its 20 RAMs
    ctx = Context(cells, ram_columns=range(4, 121, 6))
    with pytest.raises(RuntimeError, match="sites"):
        floorplan.plan(ctx)


def test_a_design_without_the_blocks_fails():
    ctx = Context({"other": Cell("DP16KD")})
    with pytest.raises(RuntimeError, match="no block"):
        floorplan.plan(ctx)


def test_store_columns_share_a_row():
    cells = node_blocks()
    ctx = Context(cells)
    floorplan.plan_columns(ctx)
    rows = {}
    for column in range(20):
        sites = [ctx.getBelLocation(cells[f"gathering.u_store.g_ram[{4 * column + r}].u_ram"].attrs["BEL"])
                 for r in range(4)]
        assert len({loc.y for loc in sites}) == 1
        rows.setdefault(sites[0].y, []).append(column)
    assert sorted(len(columns) for columns in rows.values()) == [5, 5, 5, 5]
    assert "BEL" not in cells["gathering.g_seq[0].u_seq.late_program.0.0"].attrs
