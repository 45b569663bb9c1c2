"""Offline gather scheduler: bank map, read order and gather program rows."""

from __future__ import annotations

import concurrent.futures
import math
import random
from dataclasses import dataclass, field

import numpy as np

from .geometry import LINKS, LINKS_PER_UNIT, POSITIONS, Cabling, CellMap, validate

LANES = 8
RAMS = 80
COLUMNS = 20
COLUMN_RAMS = 4
GROUPS = 8
GROUP_RAMS = 10
SLOTS = 16
PROGRAM_ROWS = 80
EVENT_CYCLES = 90
WRITE_DELAY = 6
SEQUENCER_MEMORY_BITS = 36

ROLE_NONE = 0
ROLE_CENTER = 1
ROLE_NEIGHBOR_LOSE = 2
ROLE_NEIGHBOR_WIN = 3
ROLE_RING = 4

ORGANIZATIONS = ("T", "H", "G")

PORT_A = 0
PORT_B = 1


def _parts() -> list[tuple[int, int, tuple[int, ...]]]:
    # columns 2, 7, 12 and 17 straddle two write groups
    parts = []
    for column in range(COLUMNS):
        rams = range(COLUMN_RAMS * column, COLUMN_RAMS * (column + 1))
        for group in sorted({r // GROUP_RAMS for r in rams}):
            parts.append((column, group, tuple(r for r in rams if r // GROUP_RAMS == group)))
    return parts


PARTS = _parts()
PART_COLUMN = np.array([column for column, _, _ in PARTS], dtype=np.int64)
PART_GROUP = np.array([group for _, group, _ in PARTS], dtype=np.int64)
PART_RAMS = np.array([len(rams) for _, _, rams in PARTS], dtype=float)
GROUP_PARTS = [[p for p, (_, group, _) in enumerate(PARTS) if group == g] for g in range(GROUPS)]


class ScheduleError(ValueError):
    """The map or cabling cannot be scheduled within the window."""

    def __init__(self, message: str, schedule: "Schedule | None" = None):
        super().__init__(message)
        self.schedule = schedule


def word_of_position(position: int) -> int:
    """Link word in which the cell at this position is complete."""
    return (37 + 18 * position) // 4


def write_cycle(link: int, position: int) -> int:
    """Cycle after the release in which the cell is written to its RAM."""
    return word_of_position(position) + link % LINKS_PER_UNIT + WRITE_DELAY


@dataclass
class Lane:
    """One lane's field of a program row."""

    valid: bool = False
    last: bool = False
    center: int = 0
    ring_area: int = 0
    a_slots: list[tuple[int, int]] = field(default_factory=lambda: [(0, ROLE_NONE)] * COLUMNS)
    # RAM row of each B slot, None when unused
    b_slots: list[int | None] = field(default_factory=lambda: [None] * COLUMNS)
    # organization G only, the format has no B roles
    b_roles: list[int] | None = None


@dataclass
class Row:
    """Slot addresses of every RAM port and the eight lane fields of one row."""

    ram_a: list[int] = field(default_factory=lambda: [0] * RAMS)
    ram_b: list[int] = field(default_factory=lambda: [0] * RAMS)
    lanes: list[Lane] = field(default_factory=lambda: [Lane() for _ in range(LANES)])


@dataclass
class Schedule:
    """Bank map, program rows and the figures of one scheduled map."""

    organization: str
    window: int
    cmap: CellMap
    cabling: Cabling
    bank_map: list[list[tuple[int, int, int] | None]]
    ram_of: list[int]
    slot_of: list[int]
    rows: list[Row]
    evaluation_order: list[int]
    core_in_column_order: list[list[int]]
    geometry: list[tuple[int, int, list[tuple[int, int]]]]
    G: int
    port_reads: int
    port_capacity: int
    two_row: int
    lane_evaluations: list[int]
    program_ebr: int
    write_port: str = "B"
    seed: int = 1

    @property
    def port_use(self) -> float:
        return self.port_reads / self.port_capacity

    def figures(self) -> dict:
        return {
            "organization": self.organization,
            "write_port": self.write_port,
            "seed": self.seed,
            "G": self.G,
            "port_reads": self.port_reads,
            "port_use": round(self.port_use, 3),
            "two_row": self.two_row,
            "lane_evaluations": list(self.lane_evaluations),
            "program_ebr": self.program_ebr,
            "lane_lut4": lane_lut4(self.organization)["total"],
        }


# problem tables

class _Problem:
    def __init__(self, cmap: CellMap, cabling: Cabling):
        self.cmap = cmap
        self.cabling = cabling
        self.n = len(cmap.x)
        n = self.n
        self.core = [cmap.core(c) for c in range(n)]
        self.ring = [list(cmap.ring[c]) for c in range(n)]
        self.in_core = [[] for _ in range(n)]
        self.in_ring = [[] for _ in range(n)]
        for c in range(n):
            for k in self.core[c]:
                self.in_core[k].append(c)
            for k in self.ring[c]:
                self.in_ring[k].append(c)

        self.link_pos = [cabling.where(k) for k in range(n)]
        self.write_cycle = [write_cycle(*self.link_pos[k]) for k in range(n)]
        self.write_class = [LINKS_PER_UNIT * pos + link % LINKS_PER_UNIT
                            for link, pos in self.link_pos]
        classes = LINKS_PER_UNIT * POSITIONS
        self.class_members = [[] for _ in range(classes)]
        for k in range(n):
            self.class_members[self.write_class[k]].append(k)

        x = np.asarray(cmap.x, dtype=float)
        y = np.asarray(cmap.y, dtype=float)
        distance = np.hypot(x[:, None] - x[None, :], y[:, None] - y[None, :])
        distance[np.arange(n), np.arange(n)] = np.inf
        self.pitch = np.sort(distance, axis=1)[:, :4].mean(axis=1)

        # a cell written in the next release period can be read only afterwards
        self.readable = [max(0, cycle - EVENT_CYCLES + 1) for cycle in self.write_cycle]


def _hilbert_index(x: int, y: int, order: int = 10) -> int:
    side = 1 << order
    index = 0
    s = side >> 1
    while s:
        rx = 1 if x & s else 0
        ry = 1 if y & s else 0
        index += s * s * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = side - 1 - x
                y = side - 1 - y
            x, y = y, x
        s >>= 1
    return index


def _sweep_order(prob: _Problem) -> list[int]:
    """Centers along a Hilbert curve, so that consecutive centers are close.

    The order is rotated so that the first rows read no cell that arrives
    late in the event.
    """
    cmap = prob.cmap
    order = sorted(range(len(cmap.x)),
                   key=lambda c: _hilbert_index(cmap.x[c] + 512, cmap.y[c] + 512))
    late = [max(prob.readable[k] for k in prob.core[c] + prob.ring[c]) for c in order]
    early = LANES * (max(prob.readable) + 2)
    best = min(range(len(order)),
               key=lambda s: sum(1 for i in range(early)
                                 if late[(s + i) % len(order)] > i // LANES))
    return order[best:] + order[:best]


# read columns and write groups

def _assign(costs: list[np.ndarray]) -> list[int]:
    """Distinct groups for the cells of one write class at least total cost."""
    count = len(costs)
    best = {0: (0.0, [])}
    for i in range(count):
        step = {}
        for used, (total, picks) in best.items():
            for g in range(GROUPS):
                if used >> g & 1:
                    continue
                key = used | (1 << g)
                value = total + float(costs[i][g])
                if key not in step or value < step[key][0]:
                    step[key] = (value, picks + [g])
        best = step
    return min(best.values(), key=lambda v: v[0])[1]


class _Columns:
    """Tabu search for the part (read column and write group) of every cell.

    Two cells in one core must get different columns, and two cells of one
    write class different groups. Pairs in one list cost a little, which keeps
    lists to about two cells a column. A cell may also be barred from a part,
    when the previous program reads every RAM of that part in the cell's write
    row.
    """

    HARD = 1000.0
    SOFT = 0.01
    BALANCE = 0.02

    def __init__(self, prob: _Problem, organization: str, rng: random.Random,
                 barred: np.ndarray | None = None):
        self.prob = prob
        self.rng = rng
        self.nprng = np.random.default_rng(rng.randrange(1 << 30))
        n = prob.n
        hard: dict[tuple[int, int], float] = {}
        soft: dict[tuple[int, int], float] = {}
        for c in range(n):
            core = prob.core[c]
            ring = prob.ring[c]
            for i, a in enumerate(core):
                for b in core[i + 1:]:
                    key = (a, b) if a < b else (b, a)
                    hard[key] = hard.get(key, 0.0) + 1.0
            if organization == "T":
                pairs = [(a, b) for i, a in enumerate(ring) for b in ring[i + 1:]]
            else:
                full = core + ring
                pairs = [(a, b) for i, a in enumerate(full) for b in full[i + 1:]
                         if not (a in core and b in core)]
            for a, b in pairs:
                key = (a, b) if a < b else (b, a)
                soft[key] = soft.get(key, 0.0) + 1.0
        keys = set(hard) | set(soft)
        adjacency: list[list[tuple[int, float, float]]] = [[] for _ in range(n)]
        for a, b in keys:
            h = hard.get((a, b), 0.0)
            w = soft.get((a, b), 0.0)
            adjacency[a].append((b, h, w))
            adjacency[b].append((a, h, w))
        self.adj_index = [np.array([e[0] for e in row], dtype=np.int64) for row in adjacency]
        self.adj_hard = [np.array([e[1] for e in row]) for row in adjacency]
        self.adj_soft = [np.array([e[2] for e in row]) for row in adjacency]
        self.mates = [np.array([m for m in prob.class_members[prob.write_class[k]] if m != k],
                               dtype=np.int64) for k in range(n)]
        self.barred = barred if barred is not None else np.zeros((n, len(PARTS)))
        # share of each part's RAMs that the previous program reads in the write row
        self.partial = self.barred - np.floor(self.barred)
        self.barred = np.floor(self.barred)
        self.part = np.full(n, -1, dtype=np.int64)
        self.gamma_hard = np.zeros((n, COLUMNS))
        self.gamma_soft = np.zeros((n, COLUMNS))
        self.gamma_class = np.zeros((n, GROUPS))
        self.size = np.zeros(len(PARTS))

    @property
    def col(self) -> np.ndarray:
        return PART_COLUMN[self.part]

    def _set(self, k: int, part: int) -> None:
        old = self.part[k]
        index = self.adj_index[k]
        mates = self.mates[k]
        if old >= 0:
            self.gamma_hard[index, PART_COLUMN[old]] -= self.adj_hard[k]
            self.gamma_soft[index, PART_COLUMN[old]] -= self.adj_soft[k]
            self.gamma_class[mates, PART_GROUP[old]] -= 1
            self.size[old] -= 1
        self.part[k] = part
        self.gamma_hard[index, PART_COLUMN[part]] += self.adj_hard[k]
        self.gamma_soft[index, PART_COLUMN[part]] += self.adj_soft[k]
        self.gamma_class[mates, PART_GROUP[part]] += 1
        self.size[part] += 1

    def _unset(self, k: int) -> None:
        old = self.part[k]
        index = self.adj_index[k]
        self.gamma_hard[index, PART_COLUMN[old]] -= self.adj_hard[k]
        self.gamma_soft[index, PART_COLUMN[old]] -= self.adj_soft[k]
        self.gamma_class[self.mates[k], PART_GROUP[old]] -= 1
        self.size[old] -= 1
        self.part[k] = -1

    def _total(self) -> np.ndarray:
        return (self.HARD * (self.gamma_hard[:, PART_COLUMN] + self.gamma_class[:, PART_GROUP]
                             + self.barred)
                + self.SOFT * self.gamma_soft[:, PART_COLUMN] + PARTIAL * self.partial)

    def _load(self) -> np.ndarray:
        return COLUMN_RAMS * self.size / PART_RAMS

    def build(self, order: list[int]) -> None:
        for k in order:
            cost = (self._total()[k] + self.BALANCE * self._load()
                    + self.nprng.random(len(PARTS)) * 1e-3)
            self._set(k, int(np.argmin(cost)))

    def _hard_of(self) -> np.ndarray:
        rows = np.arange(self.prob.n)
        return (self.gamma_hard[rows, PART_COLUMN[self.part]]
                + self.gamma_class[rows, PART_GROUP[self.part]]
                + self.barred[rows, self.part])

    def cost(self) -> tuple[float, float]:
        rows = np.arange(self.prob.n)
        own = self._hard_of()
        hard = (own.sum() + self.barred[rows, self.part].sum()) / 2
        return float(hard), float(self.gamma_soft[rows, PART_COLUMN[self.part]].sum() / 2)

    def improve(self, iterations: int, patience: int) -> None:
        n = self.prob.n
        rows = np.arange(n)
        parts = len(PARTS)
        tabu = np.zeros((n, parts), dtype=np.int64)
        hard, soft = self.cost()
        best = (hard, soft)
        best_part = self.part.copy()
        quiet = 0
        for it in range(1, iterations + 1):
            total = self._total()
            cells = np.nonzero(self._hard_of() > 0)[0]
            if len(cells) == 0:
                cells = np.nonzero(self.gamma_soft[rows, PART_COLUMN[self.part]] > 0)[0]
                if len(cells) == 0:
                    break
                if len(cells) > 48:
                    cells = self.nprng.choice(cells, 48, replace=False)
            current = total[cells, self.part[cells]]
            load = self._load()
            delta = total[cells] - current[:, None] + self.BALANCE * (
                load[None, :] - load[self.part[cells]][:, None] + 1)
            delta[np.arange(len(cells)), self.part[cells]] = np.inf
            value = hard * self.HARD + soft * self.SOFT
            aspiration = value + delta < best[0] * self.HARD + best[1] * self.SOFT - 1e-9
            delta = np.where((tabu[cells] > it) & ~aspiration, np.inf, delta)
            delta = delta + self.nprng.random(delta.shape) * 1e-6
            flat = int(np.argmin(delta))
            if not np.isfinite(delta.flat[flat]):
                continue
            i, q = divmod(flat, parts)
            k = int(cells[i])
            tabu[k, self.part[k]] = it + 7 + self.rng.randrange(10) + len(cells) // 2
            self._set(k, q)
            hard, soft = self.cost()
            if (hard, soft) < best:
                best = (hard, soft)
                best_part = self.part.copy()
                quiet = 0
            else:
                quiet += 1
                if best[0] == 0 and quiet > patience:
                    break
        for k in range(n):
            if self.part[k] != best_part[k]:
                self._set(k, int(best_part[k]))

    def refine(self, organization: str, passes: int) -> None:
        """Cut the list cells beyond a lane's two slots a column.

        Each step takes the eight cells of one write class out and puts them
        back in the best eight distinct groups, an exact assignment over the
        other cells. Parts within a group are then tuned one cell at a time.
        """
        prob = self.prob
        n = prob.n
        core_count = np.zeros((n, COLUMNS), dtype=np.int64)
        ring_count = np.zeros((n, COLUMNS), dtype=np.int64)
        col = self.col
        for c in range(n):
            for k in prob.core[c]:
                core_count[c, col[k]] += 1
            for k in prob.ring[c]:
                ring_count[c, col[k]] += 1
        in_core = [np.array(prob.in_core[k], dtype=np.int64) for k in range(n)]
        in_ring = [np.array(prob.in_ring[k], dtype=np.int64) for k in range(n)]
        ring_only = organization == "T"

        def excess(core, ring):
            if ring_only:
                return np.maximum(ring - 1, 0)
            return np.maximum(core + ring - 2, 0)

        def add_cost(k: int) -> np.ndarray:
            total = self.HARD * self.gamma_hard[k]
            cs = in_core[k]
            if len(cs):
                co = core_count[cs]
                ro = ring_count[cs]
                total = total + (excess(co + 1, ro) - excess(co, ro)).sum(axis=0)
            rs = in_ring[k]
            if len(rs):
                co = core_count[rs]
                ro = ring_count[rs]
                total = total + (excess(co, ro + 1) - excess(co, ro)).sum(axis=0)
            return (total[PART_COLUMN] + self.HARD * self.barred[k] + PARTIAL * self.partial[k]
                    + self.BALANCE * 2 * self._load())

        def take(k: int) -> None:
            old = PART_COLUMN[self.part[k]]
            core_count[in_core[k], old] -= 1
            ring_count[in_ring[k], old] -= 1
            self._unset(k)

        def put(k: int, part: int) -> None:
            column = PART_COLUMN[part]
            core_count[in_core[k], column] += 1
            ring_count[in_ring[k], column] += 1
            self._set(k, part)

        def score() -> tuple[float, int]:
            return self.cost()[0], int(excess(core_count, ring_count).sum())

        best = score()
        best_part = self.part.copy()
        classes = list(range(len(prob.class_members)))
        for _ in range(passes):
            self.rng.shuffle(classes)
            for q in classes:
                members = prob.class_members[q]
                for k in members:
                    take(k)
                costs = []
                for k in members:
                    cost = add_cost(k)
                    costs.append(np.array([cost[GROUP_PARTS[g]].min() for g in range(GROUPS)]))
                for k, group in zip(members, _assign(costs)):
                    cost = add_cost(k)
                    put(k, min(GROUP_PARTS[group], key=lambda p: cost[p]))

            # single-cell moves within the group
            for k in self.rng.sample(range(n), n):
                own = GROUP_PARTS[PART_GROUP[self.part[k]]]
                take(k)
                cost = add_cost(k)
                put(k, min(own, key=lambda p: cost[p]))

            now = score()
            if now < best:
                best = now
                best_part = self.part.copy()
            elif now == best:
                break
        for k in range(n):
            if self.part[k] != best_part[k]:
                self._set(k, int(best_part[k]))

    def class_clash(self) -> tuple[int, int, int] | None:
        for members in self.prob.class_members:
            seen = {}
            for k in members:
                group = int(PART_GROUP[self.part[k]])
                if group in seen:
                    return seen[group], k, group
                seen[group] = k
        return None

    def core_clash(self) -> tuple[int, int, int] | None:
        col = self.col
        for c in range(self.prob.n):
            seen = {}
            for k in self.prob.core[c]:
                column = int(col[k])
                if column in seen:
                    return c, seen[column], k
                seen[column] = k
        return None

    def barred_cell(self) -> int | None:
        hits = np.nonzero(self.barred[np.arange(self.prob.n), self.part] > 0)[0]
        return int(hits[0]) if len(hits) else None


def _anneal(prob: _Problem, organization: str, part: list[int], rng: random.Random,
            moves: int, barred: np.ndarray | None = None,
            start: float = 0.6, end: float = 0.02) -> list[int]:
    """Simulated annealing on list excess, never breaking a core or a write class.

    A move turns one cell to another part of its group, or swaps the groups
    of two cells of one write class.
    """
    n = prob.n
    ring_only = organization == "T"
    hard = 50.0
    balance = 0.05
    allowed = None
    partial = None
    if barred is not None:
        allowed = [{p for p in range(len(PARTS)) if barred[k, p] < 1} for k in range(n)]
        partial = [[float(barred[k, p] % 1) for p in range(len(PARTS))] for k in range(n)]
    column = [int(PART_COLUMN[p]) for p in range(len(PARTS))]
    group = [int(PART_GROUP[p]) for p in range(len(PARTS))]
    rams = [int(r) for r in PART_RAMS]
    size = [0] * len(PARTS)
    for k in range(n):
        size[part[k]] += 1

    def excess(core: int, ring: int) -> int:
        if ring_only:
            return ring - 1 if ring > 1 else 0
        value = core + ring - 2
        return value if value > 0 else 0

    core_count = [[0] * COLUMNS for _ in range(n)]
    ring_count = [[0] * COLUMNS for _ in range(n)]
    for c in range(n):
        for k in prob.core[c]:
            core_count[c][column[part[k]]] += 1
        for k in prob.ring[c]:
            ring_count[c][column[part[k]]] += 1
    in_core = prob.in_core
    in_ring = prob.in_ring
    mates = [[m for m in prob.class_members[prob.write_class[k]] if m != k] for k in range(n)]

    def delta(k: int, p: int, q: int) -> float:
        d = balance * (size[q] * 2 + 1) / rams[q] - balance * (size[p] * 2 - 1) / rams[p]
        if allowed is not None:
            if q not in allowed[k]:
                d += 1000.0
            d += PARTIAL * (partial[k][q] - partial[k][p])
        a = column[p]
        b = column[q]
        if a == b:
            return d
        for c in in_core[k]:
            x = core_count[c]
            y = ring_count[c]
            d += (excess(x[a] - 1, y[a]) - excess(x[a], y[a])
                  + excess(x[b] + 1, y[b]) - excess(x[b], y[b])
                  + hard * (x[b] - x[a] + 1))
        for c in in_ring[k]:
            x = core_count[c]
            y = ring_count[c]
            d += (excess(x[a], y[a] - 1) - excess(x[a], y[a])
                  + excess(x[b], y[b] + 1) - excess(x[b], y[b]))
        return d

    def move(k: int, p: int, q: int) -> None:
        a = column[p]
        b = column[q]
        if a != b:
            for c in in_core[k]:
                core_count[c][a] -= 1
                core_count[c][b] += 1
            for c in in_ring[k]:
                ring_count[c][a] -= 1
                ring_count[c][b] += 1
        size[p] -= 1
        size[q] += 1
        part[k] = q

    def score() -> tuple[int, int]:
        clashes = 0
        over = 0
        for c in range(n):
            x = core_count[c]
            y = ring_count[c]
            for q in range(COLUMNS):
                clashes += x[q] * (x[q] - 1) // 2
                over += excess(x[q], y[q])
        return clashes, over

    def troubled() -> list[int]:
        cells = set()
        for c in range(n):
            x = core_count[c]
            y = ring_count[c]
            for q in range(COLUMNS):
                if x[q] > 1 or excess(x[q], y[q]):
                    cells.update(k for k in prob.core[c] + prob.ring[c]
                                 if column[part[k]] == q)
        return sorted(cells)

    best = score()
    best_part = list(part)
    rand = rng.random
    bad = troubled()
    temperature = start
    for i in range(moves):
        if i % 2000 == 0:
            now = score()
            if now < best:
                best = now
                best_part = list(part)
            bad = troubled()
            if not bad:
                break
            temperature = start * (end / start) ** (i / moves)
        k = bad[int(rand() * len(bad))] if rand() < 0.85 else int(rand() * n)
        p = part[k]
        if rand() < 0.3:
            own = GROUP_PARTS[group[p]]
            q = own[int(rand() * len(own))]
            if q == p:
                continue
            d = delta(k, p, q)
            if d <= 0 or rand() < math.exp(-d / temperature):
                move(k, p, q)
            continue
        m = mates[k][int(rand() * len(mates[k]))]
        pm = part[m]
        into = GROUP_PARTS[group[pm]]
        q = into[int(rand() * len(into))]
        d = delta(k, p, q)
        move(k, p, q)
        back = GROUP_PARTS[group[p]]
        d_m, q_m = min((delta(m, pm, r), r) for r in back)
        d += d_m
        if d <= 0 or rand() < math.exp(-d / temperature):
            move(m, pm, q_m)
        else:
            move(k, q, p)
    now = score()
    if now < best:
        best_part = list(part)
    return best_part


# RAM rows within a column

def _histograms(prob: _Problem, times: list[int], span: int):
    n = prob.n
    core = np.zeros((n, span), dtype=float)
    ring = np.zeros((n, span), dtype=float)
    busy = np.zeros((n, span), dtype=float)
    for c in range(n):
        t = min(times[c], span - 1)
        for k in prob.core[c]:
            core[k, t] += 1
        for k in prob.ring[c]:
            ring[k, t] += 1
    for k in range(n):
        for t in _busy_rows_of_cycle(prob.write_cycle[k], span):
            busy[k, t] = 1
    return core, ring, busy


def _busy_rows_of_cycle(cycle: int, span: int) -> list[int]:
    rows = []
    if cycle < span:
        rows.append(cycle)
    if cycle >= EVENT_CYCLES and cycle - EVENT_CYCLES < span:
        rows.append(cycle - EVENT_CYCLES)
    return rows


def _spread(h: np.ndarray, reach: int, fall: float) -> np.ndarray:
    out = h.copy()
    for step in range(1, reach + 1):
        factor = fall ** step
        out[:, step:] += factor * h[:, :-step]
        out[:, :-step] += factor * h[:, step:]
    return out


RAM_WEIGHTS = {"core": 4.0, "busy": 4.0, "ring_core": 1.0, "ring": 0.5, "near": 2.0,
               "reach": 1, "fall": 0.3, "distance": 4.0}
BARRED = 1.0e6


def _assign_rams(prob: _Problem, part_of: list[int], times: list[int],
                 rng: random.Random, write_port: int = PORT_B,
                 avoid: list[set[int]] | None = None) -> list[int]:
    """RAM of every cell within its part.

    With avoid, a cell never goes to a RAM in avoid[cell], the RAMs whose
    write port the previous program reads in the cell's write row.
    """
    w = RAM_WEIGHTS
    span = max(times) + 2
    core, ring, busy = _histograms(prob, times, span)
    core_wide = _spread(core, w["reach"], w["fall"])
    busy_wide = _spread(busy, w["reach"], w["fall"])
    x = np.asarray(prob.cmap.x, dtype=float)
    y = np.asarray(prob.cmap.y, dtype=float)
    ram = [-1] * prob.n
    for index, (column, group, rams) in enumerate(PARTS):
        cells = [k for k in range(prob.n) if part_of[k] == index]
        if len(cells) > len(rams) * SLOTS:
            raise ScheduleError(
                f"read column {column} holds {len(cells)} cells of write group {group}, "
                f"more than its {len(rams) * SLOTS} slots")
        if not cells:
            continue
        choices_count = len(rams)
        c = core[cells]
        r = ring[cells]
        distance = np.hypot(x[cells][:, None] - x[cells][None, :],
                            y[cells][:, None] - y[cells][None, :])
        pitch = prob.pitch[cells]
        near = distance < w["distance"] * 0.5 * (pitch[:, None] + pitch[None, :])
        # reads that the write port blocks
        exposed = c if write_port == PORT_A else r
        weight = (w["core"] * c @ core_wide[cells].T
                  + w["busy"] * (exposed @ busy_wide[cells].T + busy_wide[cells] @ exposed.T)
                  + w["ring_core"] * (r @ c.T + c @ r.T)
                  + w["ring"] * r @ r.T
                  + w["near"] * near)
        np.fill_diagonal(weight, 0.0)
        count = len(cells)

        own = np.zeros((count, choices_count))
        if avoid is not None:
            for i, k in enumerate(cells):
                for q, r_ in enumerate(rams):
                    if r_ in avoid[k]:
                        own[i, q] = BARRED

        member = [-1] * count
        fill = [0] * choices_count
        load = np.zeros((choices_count, count))
        order = sorted(range(count), key=lambda i: (-own[i].sum(), -weight[i].sum()))
        for i in order:
            options = [(load[q, i] + own[i, q] + 0.01 * fill[q] + rng.random() * 1e-6, q)
                       for q in range(choices_count) if fill[q] < SLOTS]
            _, q = min(options)
            member[i] = q
            fill[q] += 1
            load[q] += weight[i]

        # pairwise swaps and moves
        for _ in range(6):
            improved = False
            for i in range(count):
                a = member[i]
                best = (0.0, None)
                for q in range(choices_count):
                    if q != a and fill[q] < SLOTS:
                        gain = load[q, i] + own[i, q] - load[a, i] - own[i, a]
                        if gain < best[0] - 1e-9:
                            best = (gain, q)
                if best[1] is not None:
                    q = best[1]
                    member[i] = q
                    fill[a] -= 1
                    fill[q] += 1
                    load[a] -= weight[i]
                    load[q] += weight[i]
                    improved = True
                    continue
                for j in range(count):
                    b = member[j]
                    if b == a:
                        continue
                    gain = (load[b, i] - weight[i, j] - load[a, i]
                            + load[a, j] - weight[i, j] - load[b, j]
                            + own[i, b] - own[i, a] + own[j, a] - own[j, b])
                    if gain < -1e-9:
                        member[i], member[j] = b, a
                        load[a] += weight[j] - weight[i]
                        load[b] += weight[i] - weight[j]
                        improved = True
                        break
            if not improved:
                break
        for i, k in enumerate(cells):
            if own[i, member[i]] >= BARRED:
                link, pos = prob.link_pos[k]
                raise ScheduleError(
                    f"cell {k} (link {link} position {pos}) finds no RAM in read column "
                    f"{column} of write group {group} that the previous program leaves "
                    f"free in its write row {prob.write_cycle[k]}")
            ram[k] = rams[member[i]]
    return ram


def _group_rams(prob: _Problem, ram: list[int], times: list[int], rng: random.Random,
                organization: str, write_port: int = PORT_B,
                avoid: list[set[int]] | None = None, passes: int = 8) -> list[int]:
    """Move cells between the RAMs of their write group, columns included.

    A move or swap is taken only when every core keeps distinct columns and
    no list gets more cells beyond two a column, so the rules of the part
    assignment hold throughout.
    """
    w = RAM_WEIGHTS
    ram = list(ram)
    n = prob.n
    span = max(times) + 2
    core, ring, busy = _histograms(prob, times, span)
    core_wide = _spread(core, w["reach"], w["fall"])
    busy_wide = _spread(busy, w["reach"], w["fall"])
    exposed = core if write_port == PORT_A else ring
    x = np.asarray(prob.cmap.x, dtype=float)
    y = np.asarray(prob.cmap.y, dtype=float)
    ring_only = organization == "T"

    core_count = [[0] * COLUMNS for _ in range(n)]
    ring_count = [[0] * COLUMNS for _ in range(n)]
    for c in range(n):
        for k in prob.core[c]:
            core_count[c][ram[k] // COLUMN_RAMS] += 1
        for k in prob.ring[c]:
            ring_count[c][ram[k] // COLUMN_RAMS] += 1

    def excess(core_: int, ring_: int) -> int:
        if ring_only:
            return ring_ - 1 if ring_ > 1 else 0
        value = core_ + ring_ - 2
        return value if value > 0 else 0

    def column_ok(k: int, a: int, b: int, also: int | None = None) -> bool:
        if a == b:
            return True
        for c in prob.in_core[k]:
            shift = 1 if also is not None and also in prob.core[c] else 0
            if core_count[c][b] - shift > 0:
                return False
        for c in set(prob.in_core[k]) | set(prob.in_ring[k]):
            xs = core_count[c]
            ys = ring_count[c]
            inside = 1 if k in prob.core[c] else 0
            before = excess(xs[a], ys[a]) + excess(xs[b], ys[b])
            after = (excess(xs[a] - inside, ys[a] - (1 - inside))
                     + excess(xs[b] + inside, ys[b] + (1 - inside)))
            if after > before:
                return False
        return True

    def relocate(k: int, a: int, b: int) -> None:
        for c in prob.in_core[k]:
            core_count[c][a] -= 1
            core_count[c][b] += 1
        for c in prob.in_ring[k]:
            ring_count[c][a] -= 1
            ring_count[c][b] += 1

    for g in range(GROUPS):
        cells = [k for k in range(n) if ram[k] // GROUP_RAMS == g]
        count = len(cells)
        c_ = core[cells]
        r_ = ring[cells]
        distance = np.hypot(x[cells][:, None] - x[cells][None, :],
                            y[cells][:, None] - y[cells][None, :])
        pitch = prob.pitch[cells]
        near = distance < w["distance"] * 0.5 * (pitch[:, None] + pitch[None, :])
        e_ = exposed[cells]
        weight = (w["core"] * c_ @ core_wide[cells].T
                  + w["busy"] * (e_ @ busy_wide[cells].T + busy_wide[cells] @ e_.T)
                  + w["ring_core"] * (r_ @ c_.T + c_ @ r_.T)
                  + w["ring"] * r_ @ r_.T
                  + w["near"] * near)
        np.fill_diagonal(weight, 0.0)
        first = GROUP_RAMS * g
        own = np.zeros((count, GROUP_RAMS))
        if avoid is not None:
            for i, k in enumerate(cells):
                for q in range(GROUP_RAMS):
                    if first + q in avoid[k]:
                        own[i, q] = BARRED
        member = [ram[k] - first for k in cells]
        fill = [0] * GROUP_RAMS
        load = np.zeros((GROUP_RAMS, count))
        for i in range(count):
            fill[member[i]] += 1
            load[member[i]] += weight[i]

        for _ in range(passes):
            improved = False
            for i in rng.sample(range(count), count):
                k = cells[i]
                a = member[i]
                gains = load[:, i] + own[i] - load[a, i] - own[i, a]
                for q in np.argsort(gains):
                    q = int(q)
                    if gains[q] >= -1e-9:
                        break
                    if fill[q] >= SLOTS:
                        continue
                    if not column_ok(k, (first + a) // COLUMN_RAMS, (first + q) // COLUMN_RAMS):
                        continue
                    relocate(k, (first + a) // COLUMN_RAMS, (first + q) // COLUMN_RAMS)
                    member[i] = q
                    fill[a] -= 1
                    fill[q] += 1
                    load[a] -= weight[i]
                    load[q] += weight[i]
                    improved = True
                    break
                else:
                    # swap with a cell of another RAM
                    best = (-1e-9, None)
                    for j in range(count):
                        b = member[j]
                        if b == a:
                            continue
                        gain = (load[b, i] - weight[i, j] - load[a, i]
                                + load[a, j] - weight[i, j] - load[b, j]
                                + own[i, b] - own[i, a] + own[j, a] - own[j, b])
                        if gain < best[0]:
                            best = (gain, j)
                    j = best[1]
                    if j is None:
                        continue
                    b = member[j]
                    ca = (first + a) // COLUMN_RAMS
                    cb = (first + b) // COLUMN_RAMS
                    if not column_ok(k, ca, cb, cells[j]):
                        continue
                    relocate(k, ca, cb)
                    if not column_ok(cells[j], cb, ca, k):
                        relocate(k, cb, ca)
                        continue
                    relocate(cells[j], cb, ca)
                    member[i], member[j] = b, a
                    load[a] += weight[j] - weight[i]
                    load[b] += weight[i] - weight[j]
                    improved = True
            if not improved:
                break
        for i, k in enumerate(cells):
            ram[k] = first + member[i]
    return ram


class _RowState:
    __slots__ = ("port_a", "port_b", "busy", "lane_taken")

    def __init__(self, busy: dict[int, int]):
        self.port_a = [-1] * RAMS
        self.port_b = [-1] * RAMS
        self.busy = busy
        self.lane_taken = [False] * LANES

    def copy(self) -> "_RowState":
        other = _RowState(self.busy)
        other.port_a = list(self.port_a)
        other.port_b = list(self.port_b)
        other.lane_taken = list(self.lane_taken)
        return other


class _Player:
    """Row-by-row list scheduler over a fixed bank map."""

    WINDOW = 48
    CHOICES = 4
    TRIES = 16

    def __init__(self, prob: _Problem, ram: list[int], organization: str, write_port: int,
                 busy_rows: list[dict[int, int]], readable: list[int], limit: int,
                 seed: int = 1):
        self.prob = prob
        self.ram = ram
        self.organization = organization
        self.write_port = write_port
        self.busy_rows = busy_rows
        self.readable = readable
        self.limit = limit
        self.seed = seed
        self.states: dict[int, _RowState] = {}
        self.layout = []
        for c in range(prob.n):
            columns: dict[int, list] = {}
            for k in prob.core[c]:
                role = ROLE_CENTER if k == c else (
                    ROLE_NEIGHBOR_WIN if c < k else ROLE_NEIGHBOR_LOSE)
                columns.setdefault(ram[k] // COLUMN_RAMS, []).append((k, role))
            for k in prob.ring[c]:
                columns.setdefault(ram[k] // COLUMN_RAMS, []).append((k, ROLE_RING))
            self.layout.append(sorted(columns.items()))
        self.blocked: dict[int, str] = {}

    def state(self, t: int) -> _RowState:
        st = self.states.get(t)
        if st is None:
            st = _RowState(self.busy_rows[t] if t < len(self.busy_rows) else {})
            self.states[t] = st
        return st

    def _port_ok(self, st: _RowState, k: int, port: int) -> bool:
        r = self.ram[k]
        if port == self.write_port and r in st.busy:
            return False
        if port == PORT_A:
            return st.port_a[r] in (-1, k)
        return st.port_b[r] in (-1, k)

    def _slot_allows(self, port: int, role: int) -> bool:
        org = self.organization
        if port == PORT_A:
            return org != "T" or role != ROLE_RING
        return org == "G" or role == ROLE_RING

    def _column(self, st: _RowState, t: int, items: list, need_all: bool):
        """Best use of one lane's A and B slot of a column in row t."""
        best = None
        usable = [it for it in items if self.readable[it[0]] <= t]
        if need_all and len(usable) < len(items):
            return None
        options_a = [None] + [it for it in usable
                              if self._slot_allows(PORT_A, it[1]) and self._port_ok(st, it[0], PORT_A)]
        options_b = [None] + [it for it in usable
                              if self._slot_allows(PORT_B, it[1]) and self._port_ok(st, it[0], PORT_B)]
        for a in options_a:
            for b in options_b:
                if a is not None and a is b:
                    continue
                placed = (a is not None) + (b is not None)
                if need_all and placed < len(items):
                    continue
                score = 10 * placed
                for it, port in ((a, PORT_A), (b, PORT_B)):
                    if it is None:
                        continue
                    if it[1] != ROLE_RING:
                        score += 100
                    ports = st.port_a if port == PORT_A else st.port_b
                    if ports[self.ram[it[0]]] == it[0]:
                        score += 2
                    elif port == PORT_B:
                        score += 1
                if best is None or score > best[0]:
                    best = (score, a, b)
        return best

    def _fit(self, center: int, st: _RowState, t: int, need_all: bool, cells=None):
        """Slot picks for a center's cells in row t, and the cells left over."""
        picks = []
        left = []
        new_ports = 0
        center_placed = False
        for column, items in self.layout[center]:
            if cells is not None:
                items = [it for it in items if it[0] in cells or it[0] == center]
                if not items:
                    continue
            best = self._column(st, t, items, need_all)
            if best is None:
                return None
            _, a, b = best
            for it, port in ((a, PORT_A), (b, PORT_B)):
                if it is None:
                    continue
                ports = st.port_a if port == PORT_A else st.port_b
                if ports[self.ram[it[0]]] != it[0]:
                    new_ports += 1
                picks.append((it[0], it[1], port))
                if it[0] == center:
                    center_placed = True
            for it in items:
                if it is not a and it is not b and it[0] != center:
                    left.append(it[0])
        if not center_placed:
            return None
        return picks, left, new_ports

    def _commit(self, st: _RowState, picks: list) -> None:
        for k, _, port in picks:
            r = self.ram[k]
            if port == PORT_A:
                st.port_a[r] = k
            else:
                st.port_b[r] = k

    def _reason(self, center: int, t: int, st: _RowState) -> str:
        for _, items in self.layout[center]:
            for k, role in items:
                r = self.ram[k]
                if self.readable[k] > t:
                    return f"cell {k} is not written before row {t}"
                if r in st.busy and self.write_port == PORT_A and role != ROLE_RING:
                    return f"port A of RAM {r} (cell {k}) is written in row {t}"
                if r in st.busy and self.write_port == PORT_B and role == ROLE_RING \
                        and st.port_a[r] not in (-1, k):
                    return (f"port B of RAM {r} (cell {k}) is written in row {t} and port A "
                            f"reads cell {st.port_a[r]}")
                if role != ROLE_RING and st.port_a[r] not in (-1, k):
                    return f"port A of RAM {r} reads cell {st.port_a[r]}, cell {k} needs it"
        return "every port that it could use is taken"

    def _whole(self, st: _RowState, t: int, pending: list[int], rng: random.Random | None):
        """Lanes of row t filled with centers that fit whole, on a copy of the row."""
        trial = st.copy()
        chosen = []
        used: set[int] = set()
        for lane in range(LANES):
            if trial.lane_taken[lane]:
                continue
            found = []
            window = [c for c in pending[:self.WINDOW + len(used)] if c not in used]
            for rank, c in enumerate(window[:self.WINDOW]):
                fit = self._fit(c, trial, t, True)
                if fit is None:
                    continue
                found.append((fit[2] + 0.5 * rank, rank, c, fit))
                if len(found) >= self.CHOICES:
                    break
            if not found:
                continue
            found.sort(key=lambda f: (f[0], f[1]))
            pick = found[0] if rng is None else found[int(rng.random() ** 2 * len(found))]
            _, _, c, fit = pick
            self._commit(trial, fit[0])
            trial.lane_taken[lane] = True
            used.add(c)
            chosen.append((lane, c, fit))
        return trial, chosen

    def play(self, order: list[int]):
        pending = list(order)
        pieces = []
        rng = random.Random(self.seed)
        t = 0
        while pending:
            if t >= self.limit:
                return None, pending, pieces

            # whole evaluations, best of a few lane fillings
            st = self.state(t)
            free = sum(1 for taken in st.lane_taken if not taken)
            best = None
            for attempt in range(self.TRIES):
                trial, chosen = self._whole(st, t, pending, None if attempt == 0 else rng)
                key = (len(chosen), -sum(fit[2] for _, _, fit in chosen))
                if best is None or key > best[0]:
                    best = (key, trial, chosen)
                if len(chosen) == free:
                    break
            _, st, chosen = best
            self.states[t] = st
            for lane, c, fit in chosen:
                pending.remove(c)
                pieces.append((t, lane, c, True, fit[0]))

            for lane in range(LANES):
                if st.lane_taken[lane] or not pending:
                    continue

                # split over two rows
                nxt = self.state(t + 1)
                if nxt.lane_taken[lane]:
                    continue
                for c in pending[:self.WINDOW]:
                    first = self._fit(c, st, t, False)
                    if first is None:
                        self.blocked[c] = f"row {t}: " + self._reason(c, t, st)
                        continue
                    rest = set(first[1])
                    second = self._fit(c, nxt, t + 1, True, rest)
                    if second is None:
                        self.blocked[c] = f"rows {t} and {t + 1}: " + self._reason(c, t + 1, nxt)
                        continue
                    self._commit(st, first[0])
                    self._commit(nxt, second[0])
                    st.lane_taken[lane] = True
                    nxt.lane_taken[lane] = True
                    pending.remove(c)
                    pieces.append((t, lane, c, False, first[0]))
                    pieces.append((t + 1, lane, c, True, second[0]))
                    break
            t += 1
        return max(p[0] for p in pieces) + 1, [], pieces


    def _rebuild(self, t: int, pieces: list) -> None:
        st = _RowState(self.busy_rows[t] if t < len(self.busy_rows) else {})
        for row, lane, _, _, picks in pieces:
            if row == t:
                self._commit(st, picks)
                st.lane_taken[lane] = True
        self.states[t] = st

    def _place_before(self, c: int, end: int):
        for t in range(end):
            st = self.state(t)
            for lane in range(LANES):
                if st.lane_taken[lane]:
                    continue
                fit = self._fit(c, st, t, True)
                if fit is not None:
                    self._commit(st, fit[0])
                    st.lane_taken[lane] = True
                    return [(t, lane, c, True, fit[0])]
                if t + 1 >= end or self.state(t + 1).lane_taken[lane]:
                    continue
                first = self._fit(c, st, t, False)
                if first is None:
                    continue
                nxt = self.state(t + 1)
                second = self._fit(c, nxt, t + 1, True, set(first[1]))
                if second is None:
                    continue
                self._commit(st, first[0])
                self._commit(nxt, second[0])
                st.lane_taken[lane] = True
                nxt.lane_taken[lane] = True
                return [(t, lane, c, False, first[0]), (t + 1, lane, c, True, second[0])]
        return None

    def backfill(self, pieces: list) -> list:
        """Move evaluations out of the last row into free lanes of earlier rows."""
        pieces = list(pieces)
        while True:
            end = max(p[0] for p in pieces)
            last = [p[2] for p in pieces if p[0] == end]
            for c in last:
                own = [p for p in pieces if p[2] == c]
                pieces = [p for p in pieces if p[2] != c]
                for t in {p[0] for p in own}:
                    self._rebuild(t, pieces)
                moved = self._place_before(c, end)
                if moved is None:
                    pieces += own
                    for t in {p[0] for p in own}:
                        self._rebuild(t, pieces)
                    return pieces
                pieces += moved

def _busy_rows(prob_write: _Problem, ram_write: list[int], prob_late: _Problem,
               ram_late: list[int], span: int) -> list[dict[int, int]]:
    """RAMs whose write port is busy in each row, with the cell written."""
    # the next event writes in rows w + 6, the late cells of this event in rows 0 to 4
    busy: list[dict[int, int]] = [{} for _ in range(span)]
    for k in range(prob_write.n):
        cycle = prob_write.write_cycle[k]
        if cycle < span:
            busy[cycle][ram_write[k]] = k
    for k in range(prob_late.n):
        cycle = prob_late.write_cycle[k]
        if cycle >= EVENT_CYCLES and cycle - EVENT_CYCLES < span:
            busy[cycle - EVENT_CYCLES][ram_late[k]] = k
    return busy


def _slots(prob: _Problem, ram: list[int]) -> list[int]:
    slot = [-1] * prob.n
    fill = [0] * RAMS
    for k in range(prob.n):
        slot[k] = fill[ram[k]]
        fill[ram[k]] += 1
    for r in range(RAMS):
        if fill[r] > SLOTS:
            raise ScheduleError(f"RAM {r} holds {fill[r]} cells, more than {SLOTS} slots")
    return slot


def _rows_from_pieces(pieces, ram, slot, organization, rows_total):
    rows = [Row() for _ in range(rows_total)]
    for t, lane, center, last, picks in pieces:
        row = rows[t]
        field_ = row.lanes[lane]
        field_.valid = True
        field_.last = last
        field_.center = center
        a_slots = list(field_.a_slots)
        b_slots = list(field_.b_slots)
        b_roles = [ROLE_NONE] * COLUMNS if organization == "G" else None
        for k, role, port in picks:
            r = ram[k]
            column, ram_row = divmod(r, COLUMN_RAMS)
            if port == PORT_A:
                row.ram_a[r] = slot[k]
                a_slots[column] = (ram_row, role)
            else:
                row.ram_b[r] = slot[k]
                b_slots[column] = ram_row
                if b_roles is not None:
                    b_roles[column] = role
        field_.a_slots = a_slots
        field_.b_slots = b_slots
        field_.b_roles = b_roles
    return rows


def _port_reads(pieces, ram) -> int:
    used = set()
    for t, _, _, _, picks in pieces:
        for k, _, port in picks:
            used.add((t, ram[k], port))
    return len(used)


def program_bits(organization: str) -> tuple[int, int]:
    """Lane field and sequencer row widths in bits."""
    row_bits = (COLUMN_RAMS - 1).bit_length()
    a_slot = row_bits + (2 if organization == "T" else 3)
    b_slot = row_bits + (3 if organization == "G" else 1)
    lane = 1 + 1 + 10 + 8 + COLUMNS * (a_slot + b_slot)
    return lane, lane + GROUP_RAMS * 8


def program_ebr(organization: str) -> int:
    _, row = program_bits(organization)
    return GROUPS * -(-row // SEQUENCER_MEMORY_BITS)


def lane_lut4(organization: str) -> dict:
    """LUT4 of one lane's slot multiplexers and arithmetic, from element counts.

    An n:1 multiplexer costs ceil(2 (n - 1) / 3) LUT4 a bit, an adder or a
    magnitude comparator one LUT4 a bit, and gating a word by its role one
    LUT4 a bit.
    """
    def mux(n: int, bits: int) -> int:
        return -(-2 * (n - 1) // 3) * bits

    def tree(inputs: int, width: int) -> int:
        # adders of growing width, one LUT4 a bit
        total = 0
        while inputs > 1:
            pairs = inputs // 2
            width += 1
            total += pairs * width
            inputs -= pairs
        return total

    core_slots = COLUMNS * (2 if organization == "G" else 1)
    ring_slots = COLUMNS * (1 if organization == "T" else 2)
    parts = {
        "slot multiplexers": 2 * COLUMNS * mux(COLUMN_RAMS, 18),
        "center select": mux(core_slots, 18),
        "neighbor comparators": core_slots * (9 + 1),
        "core gating": core_slots * 18,
        "core adders": 2 * tree(core_slots, 9),
        "ring gating and pair sums": ring_slots * (10 + 9),
        "ring adders": tree(ring_slots, 10),
        "column capture": mux(2, 9) * COLUMNS if organization == "G" else 0,
        "two-row accumulators": 13 + 13 + 14,
    }
    parts["total"] = sum(parts.values())
    return parts


def _figures_capacity(busy_rows: list[dict[int, int]], rows: int) -> int:
    return 2 * RAMS * rows - sum(len(busy_rows[t]) for t in range(min(rows, len(busy_rows))))


def _finish(prob, organization, window, ram, slot, pieces, end, busy, write_port="B",
            seed=1) -> Schedule:
    cmap = prob.cmap
    bank_map: list[list[tuple[int, int, int] | None]] = [[None] * POSITIONS for _ in range(LINKS)]
    for k in range(prob.n):
        link, pos = prob.link_pos[k]
        group, in_group = divmod(ram[k], GROUP_RAMS)
        bank_map[link][pos] = (group, in_group, slot[k])
    rows = _rows_from_pieces(pieces, ram, slot, organization, max(PROGRAM_ROWS, end))
    order = [c for t, lane, c, last, _ in sorted(pieces, key=lambda p: (p[0], p[1])) if last]
    core_order = []
    geometry = []
    for c in range(prob.n):
        cells = sorted(prob.core[c], key=lambda k: ram[k] // COLUMN_RAMS)
        core_order.append(cells)
        offsets = [(cmap.x[k] - cmap.x[c], cmap.y[k] - cmap.y[c]) for k in cells]
        geometry.append((cmap.x[c], cmap.y[c], offsets))
    lane_count = [0] * LANES
    for t, lane, c, last, _ in pieces:
        if last:
            lane_count[lane] += 1
    two_row = sum(1 for p in pieces if not p[3])
    return Schedule(
        organization=organization, window=window, cmap=cmap, cabling=prob.cabling,
        bank_map=bank_map, ram_of=list(ram), slot_of=list(slot), rows=rows,
        evaluation_order=order, core_in_column_order=core_order, geometry=geometry,
        G=end, port_reads=_port_reads(pieces, ram),
        port_capacity=_figures_capacity(busy, end), two_row=two_row,
        lane_evaluations=lane_count, program_ebr=program_ebr(organization),
        write_port=write_port, seed=seed)


def _bank_parts(prob: _Problem, organization: str, rng: random.Random,
                order: list[int], barred: np.ndarray | None, moves: int) -> list[int]:
    # the tabu search alone stalls on write-class clashes of the densest lists,
    # the class reassignment in refine removes them by construction
    for attempt in range(4):
        columns = _Columns(prob, organization, rng, barred)
        columns.build(order if attempt == 0 else rng.sample(order, len(order)))
        columns.improve(3000, 300)
        columns.refine(organization, 12)
        part_of = _anneal(prob, organization, [int(p) for p in columns.part], rng, moves,
                          barred, start=1.5)
        for k in range(prob.n):
            if columns.part[k] != part_of[k]:
                columns._set(k, part_of[k])
        if columns.cost()[0] == 0:
            return part_of

    clash = columns.class_clash()
    if clash is not None:
        a, b, group = clash
        link_a, pos_a = prob.link_pos[a]
        link_b, pos_b = prob.link_pos[b]
        raise ScheduleError(
            f"cells {a} (link {link_a} position {pos_a}) and {b} (link {link_b} position "
            f"{pos_b}) are written in the same cycle and both need write group {group}")
    clash = columns.core_clash()
    if clash is not None:
        c, a, b = clash
        raise ScheduleError(
            f"center {c}: core cells {a} and {b} share read column {int(columns.col[a])}, "
            f"no column assignment with distinct columns for every core was found")
    k = columns.barred_cell()
    link, pos = prob.link_pos[k]
    raise ScheduleError(
        f"cell {k} (link {link} position {pos}): the previous program reads the write port "
        f"of every RAM that its read column and write group allow in write row "
        f"{prob.write_cycle[k]}")


def _two_rows_suffice(prob: _Problem, organization: str, column_of: list[int]) -> None:
    """Every list must fit the slots of one column in two rows."""
    for c in range(prob.n):
        for column in range(COLUMNS):
            core = sum(1 for k in prob.core[c] if column_of[k] == column)
            ring = sum(1 for k in prob.ring[c] if column_of[k] == column)
            if organization == "T":
                fits = ring <= 2
            else:
                fits = core + ring <= 4
            if not fits:
                raise ScheduleError(
                    f"center {c}: {core} core and {ring} ring cells in read column {column} "
                    f"need more than two rows of organization {organization}")


def _window_error(end: int, window: int, pieces, schedule_: Schedule | None) -> ScheduleError:
    late = sorted((t, c) for t, _, c, last, _ in pieces if last and t >= window)
    t, c = late[0]
    return ScheduleError(
        f"the gather needs {end} rows, more than the window of {window}: "
        f"{len(late)} evaluations end after row {window - 1}, the first of them center {c} "
        f"in row {t}", schedule_)


def schedule(cmap: CellMap, cabling: Cabling, organization: str = "H",
             window: int = PROGRAM_ROWS, write_port: str = "B", rounds: int = 6,
             seed: int = 1, attempts: int = 4, previous: Schedule | None = None,
             workers: int = 1, keep_bank_map: bool = True) -> Schedule:
    """Bank map and read order of a map within window rows.

    With previous, the schedule that the new one replaces, no cell is written
    to a RAM whose port B the previous program reads in the cell's write row,
    so that the previous program also serves as the transition program. When
    the cabling is the same, the previous bank map is kept if the new lists
    fit it, unless keep_bank_map is False.

    The search seeds seed to seed + attempts - 1 are tried in order, workers
    at a time in parallel processes, and the lowest seed that fits the window
    wins, so the result does not depend on workers. organization and
    write_port other than "H" and "B" are for comparison only, the program
    format holds neither. Raises ScheduleError, naming the cell or center and
    the constraint, when the map cannot be scheduled within the window; the
    error then carries the shortest schedule found.
    """
    if organization not in ORGANIZATIONS:
        raise ValueError(f"organization {organization!r} is not one of {', '.join(ORGANIZATIONS)}")
    if write_port not in ("A", "B"):
        raise ValueError(f"write port {write_port!r} is not A or B")
    if not 1 <= window <= PROGRAM_ROWS:
        raise ValueError(f"window {window} is outside 1 to {PROGRAM_ROWS}")
    if attempts < 1:
        raise ValueError(f"attempts {attempts} is less than 1")
    if workers < 1:
        raise ValueError(f"workers {workers} is less than 1")
    validate(cmap, cabling)
    if previous is not None:
        if previous.organization != organization or previous.write_port != write_port:
            raise ValueError(
                f"the previous schedule is organization {previous.organization} with writes on "
                f"port {previous.write_port}, the new one {organization} with writes on port "
                f"{write_port}")
        validate(previous.cmap, previous.cabling)
    if previous is not None and organization == "H" and keep_bank_map:
        kept = _keep_bank_map(previous, cmap, cabling, window)
        if kept is not None:
            return kept
    jobs = [(cmap, cabling, organization, window, write_port, rounds, seed + i, previous)
            for i in range(attempts)]

    best = None
    for first in range(0, attempts, workers):
        batch = jobs[first:first + workers]
        if len(batch) == 1:
            outcomes = [_attempt(batch[0])]
        else:
            with concurrent.futures.ProcessPoolExecutor(max_workers=len(batch)) as pool:
                outcomes = list(pool.map(_attempt, batch))
        for result, error in outcomes:
            if result is not None:
                return result
            if error.schedule is None:
                if best is None:
                    best = error
                continue
            if best is None or best.schedule is None or error.schedule.G < best.schedule.G:
                best = error
    raise best


def _keep_bank_map(previous: Schedule, cmap: CellMap, cabling: Cabling,
                   window: int) -> Schedule | None:
    """A schedule on the previous bank map, or None when that map does not serve.

    With the same cabling the write rows of both maps are the same, so the
    previous program is a valid transition program. When every new list is
    part of the old one, the old rows with the dropped cells cleared are the
    new program. Otherwise the new lists are played on the old bank map.
    """
    if [list(row) for row in cabling.cell_at] != [list(row) for row in previous.cabling.cell_at]:
        return None
    prob = _Problem(cmap, cabling)
    ram = list(previous.ram_of)
    for c in range(prob.n):
        columns = [ram[k] // COLUMN_RAMS for k in prob.core[c]]
        if len(set(columns)) < len(columns):
            return None
    try:
        _two_rows_suffice(prob, "H", [r // COLUMN_RAMS for r in ram])
    except ScheduleError:
        return None
    slot = list(previous.slot_of)
    old = previous.cmap

    subset = all(set(cmap.neighbors[c]) <= set(old.neighbors[c])
                 and set(cmap.ring[c]) <= set(old.ring[c]) for c in range(prob.n))
    if subset:
        holds = {(r, s_): k for k, (r, s_) in enumerate(zip(previous.ram_of, previous.slot_of))}
        pieces = []
        for t, row in enumerate(previous.rows):
            for lane_index, lane in enumerate(row.lanes):
                if not lane.valid:
                    continue
                c = lane.center
                keep = set(prob.core[c]) | set(prob.ring[c])
                picks = []
                for column, (ram_row, role) in enumerate(lane.a_slots):
                    if role == ROLE_NONE:
                        continue
                    r = COLUMN_RAMS * column + ram_row
                    k = holds.get((r, row.ram_a[r]))
                    if k in keep:
                        picks.append((k, role, PORT_A))
                for column, ram_row in enumerate(lane.b_slots):
                    if ram_row is None:
                        continue
                    r = COLUMN_RAMS * column + ram_row
                    k = holds.get((r, row.ram_b[r]))
                    if k in keep:
                        picks.append((k, ROLE_RING, PORT_B))
                pieces.append((t, lane_index, c, lane.last, picks))
        end = max(p[0] for p in pieces) + 1
    else:
        limit = 2 * PROGRAM_ROWS
        busy = _busy_rows(prob, ram, prob, ram, limit)
        best = None
        for order in (list(previous.evaluation_order), _sweep_order(prob)):
            player = _Player(prob, ram, "H", _port(previous.write_port), busy, prob.readable,
                             limit)
            end, _, pieces = player.play(order)
            if end is None:
                continue
            pieces = player.backfill(pieces)
            end = max(p[0] for p in pieces) + 1
            if best is None or end < best[0]:
                best = (end, pieces)
        if best is None or best[0] > window:
            return None
        end, pieces = best
    busy = _busy_rows(prob, ram, prob, ram, 2 * PROGRAM_ROWS)
    return _finish(prob, "H", window, ram, slot, pieces, end, busy, previous.write_port,
                   previous.seed)


def _attempt(job) -> tuple[Schedule | None, ScheduleError | None]:
    cmap, cabling, organization, window, write_port, rounds, seed, previous = job
    prob = _Problem(cmap, cabling)
    avoid = None
    port = _port(write_port)
    if previous is not None:
        reads = [_reads_on(row, port) for row in previous.rows]
        avoid = [reads[cycle] if cycle < len(reads) else set() for cycle in prob.write_cycle]
    try:
        return _search(prob, organization, window, port, rounds, seed, avoid), None
    except ScheduleError as error:
        return None, error


ANNEAL_MOVES = 120000
PARTIAL = 0.5
GROUP_PASSES = 8


def _search(prob: _Problem, organization: str, window: int, port: int, rounds: int,
            seed: int, avoid: list[set[int]] | None = None) -> Schedule:
    rng = random.Random(seed)
    order = _sweep_order(prob)
    barred = None
    if avoid is not None:
        # whole part barred as 1, otherwise the barred share below 1
        barred = np.array([[1.0 if set(rams) <= avoid[k] else len(set(rams) & avoid[k]) / len(rams)
                            for _, _, rams in PARTS] for k in range(prob.n)])
    part_of = _bank_parts(prob, organization, rng, order, barred, ANNEAL_MOVES)
    column_of = [int(PART_COLUMN[p]) for p in part_of]
    _two_rows_suffice(prob, organization, column_of)

    # rows of the previous round steer the next RAM choice
    limit = 2 * PROGRAM_ROWS
    times = [0] * prob.n
    for rank, c in enumerate(order):
        times[c] = rank * PROGRAM_ROWS // (prob.n + LANES * 8)
    best = None
    failure = None
    previous_ram = None
    for _ in range(rounds):
        if previous_ram is None:
            ram = _assign_rams(prob, part_of, times, rng, port, avoid)
        else:
            ram = previous_ram
        ram = _group_rams(prob, ram, times, rng, organization, port, avoid, GROUP_PASSES)
        previous_ram = ram
        slot = _slots(prob, ram)
        busy = _busy_rows(prob, ram, prob, ram, limit)
        player = _Player(prob, ram, organization, port, busy, prob.readable, limit, seed)
        end, left, pieces = player.play(order)
        if end is None:
            failure = (left, player)
            continue
        pieces = player.backfill(pieces)
        end = max(p[0] for p in pieces) + 1
        result = (end, sum(1 for p in pieces if not p[3]))
        if best is None or result < best[0]:
            best = (result, ram, slot, pieces, end, busy)
        for t, _, c, _, _ in pieces:
            times[c] = t
        if end <= LANES * 9:
            break

    if best is None:
        left, player = failure
        c = left[0]
        raise ScheduleError(
            f"{len(left)} centers could not be placed in {limit} rows, center {c} is blocked: "
            + player.blocked.get(c, "no free lane"))
    _, ram, slot, pieces, end, busy = best
    result = _finish(prob, organization, window, ram, slot, pieces, end, busy,
                     "A" if port == PORT_A else "B", seed)
    if end > window:
        raise _window_error(end, window, pieces, result)
    return result


def _port(name: str) -> int:
    return PORT_A if name == "A" else PORT_B


def _reads_on(row: Row, port: int) -> set[int]:
    """RAMs whose given port a row reads."""
    reads = set()
    for lane in row.lanes:
        if not lane.valid:
            continue
        if port == PORT_A:
            for column, (ram_row, role) in enumerate(lane.a_slots):
                if role != ROLE_NONE:
                    reads.add(COLUMN_RAMS * column + ram_row)
        else:
            for column, ram_row in enumerate(lane.b_slots):
                if ram_row is not None:
                    reads.add(COLUMN_RAMS * column + ram_row)
    return reads


def _clear_of_writes(rows: list[Row], busy: list[dict[int, int]], port: int) -> bool:
    return all(not (_reads_on(row, port) & set(busy[t])) for t, row in enumerate(rows))


def transition_program(old: Schedule, new: Schedule) -> Schedule:
    """Gather of the last event written with old's bank map.

    The next event is already written with new's bank map, so the write
    port is avoided in the write rows of both maps. The old program itself is
    returned when it already does so, which holds whenever new was scheduled
    with previous=old. Otherwise the old centers are played again on the old
    bank map, and the result must fit old's window.
    """
    if old.organization != "H" or new.organization != "H" or old.write_port != new.write_port:
        raise ValueError(
            f"a transition program needs organization H on both sides and one write port, "
            f"not {old.organization} with port {old.write_port} to {new.organization} with "
            f"port {new.write_port}")
    port = _port(old.write_port)
    prob = _Problem(old.cmap, old.cabling)
    upcoming = _Problem(new.cmap, new.cabling)
    limit = 2 * PROGRAM_ROWS
    busy = _busy_rows(upcoming, new.ram_of, prob, old.ram_of, limit)
    if _clear_of_writes(old.rows, busy, port):
        return old

    sweep = _sweep_order(prob)
    orders = [list(old.evaluation_order)] + [sweep[i:] + sweep[:i] for i in range(0, prob.n, 96)]
    best = None
    for order in orders:
        player = _Player(prob, old.ram_of, old.organization, port, busy, prob.readable, limit)
        end, left, pieces = player.play(order)
        if end is None:
            if best is None:
                best = (limit + 1, left, player, None)
            continue
        pieces = player.backfill(pieces)
        end = max(p[0] for p in pieces) + 1
        if best is None or end < best[0]:
            best = (end, None, player, pieces)
    end, left, player, pieces = best
    if pieces is None:
        c = left[0]
        raise ScheduleError(
            f"transition: {len(left)} centers could not be placed in {limit} rows, center {c} "
            "is blocked: " + player.blocked.get(c, "no free lane"))
    result = _finish(prob, old.organization, old.window, old.ram_of, old.slot_of,
                     pieces, end, busy, old.write_port, old.seed)
    if end > old.window:
        raise _window_error(end, old.window, pieces, result)
    return result


def check(schedule_: Schedule, cmap: CellMap, cabling: Cabling,
          upcoming: Schedule | None = None) -> dict:
    """Replay the program row by row against the map and the bank map.

    upcoming is the schedule whose bank map writes the next event, by
    default schedule_ itself. Raises ScheduleError listing what is wrong,
    returns the replay figures otherwise.
    """
    problems: list[str] = []

    def fail(message: str) -> None:
        if len(problems) < 20:
            problems.append(message)

    validate(cmap, cabling)
    n = len(cmap.x)
    upcoming = upcoming or schedule_

    # bank map
    def placement(sched: Schedule, cab: Cabling, label: str):
        content = [[None] * SLOTS for _ in range(RAMS)]
        ram_of = [None] * n
        for link in range(LINKS):
            for pos in range(POSITIONS):
                cell = cab.cell_at[link][pos]
                entry = sched.bank_map[link][pos]
                if cell is None:
                    continue
                if entry is None:
                    fail(f"{label}: cell {cell} at link {link} position {pos} has no bank map entry")
                    continue
                group, in_group, slot = entry
                if not (0 <= group < GROUPS and 0 <= in_group < GROUP_RAMS and 0 <= slot < SLOTS):
                    fail(f"{label}: cell {cell} has bank map entry {entry} out of range")
                    continue
                r = GROUP_RAMS * group + in_group
                if content[r][slot] is not None:
                    fail(f"{label}: cells {content[r][slot]} and {cell} share RAM {r} slot {slot}")
                content[r][slot] = cell
                ram_of[cell] = r
        for q in range(LINKS_PER_UNIT * POSITIONS):
            pos, j = divmod(q, LINKS_PER_UNIT)
            groups = {}
            for unit in range(LINKS // LINKS_PER_UNIT):
                link = LINKS_PER_UNIT * unit + j
                cell = cab.cell_at[link][pos]
                entry = sched.bank_map[link][pos]
                if cell is None or entry is None:
                    continue
                if entry[0] in groups:
                    fail(f"{label}: cells {groups[entry[0]]} and {cell} are both written to group "
                         f"{entry[0]} in cycle {write_cycle(link, pos)}")
                groups[entry[0]] = cell
        return content, ram_of

    if upcoming.write_port != schedule_.write_port:
        fail(f"the next bank map is written through port {upcoming.write_port}, the program "
             f"avoids writes on port {schedule_.write_port}")
    content, ram_of = placement(schedule_, cabling, "bank map")
    next_content, next_ram = placement(upcoming, upcoming.cabling, "next bank map")
    if problems:
        raise ScheduleError("check failed: " + "; ".join(problems))

    for c in range(n):
        column_of = {}
        for k in cmap.core(c):
            column = ram_of[k] // COLUMN_RAMS
            if column in column_of:
                fail(f"center {c}: core cells {column_of[column]} and {k} share read column {column}")
            column_of[column] = k
        expected = sorted(cmap.core(c), key=lambda k: ram_of[k] // COLUMN_RAMS)
        if list(schedule_.core_in_column_order[c]) != expected:
            fail(f"center {c}: core cells not listed in column order")
        offsets = [(cmap.x[k] - cmap.x[c], cmap.y[k] - cmap.y[c]) for k in expected]
        if tuple(schedule_.geometry[c][:2]) != (cmap.x[c], cmap.y[c]) or \
                list(schedule_.geometry[c][2]) != offsets:
            fail(f"center {c}: geometry entry differs from the map")

    # write rows of both events, and when each cell becomes readable
    busy = [set() for _ in range(PROGRAM_ROWS)]
    readable = [0] * n
    for link in range(LINKS):
        for pos in range(POSITIONS):
            cycle = write_cycle(link, pos)
            cell = upcoming.cabling.cell_at[link][pos]
            if cell is not None and cycle < PROGRAM_ROWS:
                busy[cycle].add(next_ram[cell])
            cell = cabling.cell_at[link][pos]
            if cell is not None and cycle >= EVENT_CYCLES:
                busy[cycle - EVENT_CYCLES].add(ram_of[cell])
                readable[cell] = cycle - EVENT_CYCLES + 1

    write_port = PORT_A if schedule_.write_port == "A" else PORT_B
    rows = schedule_.rows
    if len(rows) != PROGRAM_ROWS:
        fail(f"program has {len(rows)} rows, the gather plays {PROGRAM_ROWS}")
    open_evaluation: list[dict | None] = [None] * LANES
    done: dict[int, tuple[int, int]] = {}
    reads = 0
    for t, row in enumerate(rows[:PROGRAM_ROWS]):
        used = set()
        for lane, field_ in enumerate(row.lanes):
            current = open_evaluation[lane]
            if not field_.valid:
                if current is not None:
                    fail(f"row {t} lane {lane}: evaluation of center {current['center']} not finished")
                    open_evaluation[lane] = None
                continue
            if current is not None and current["center"] != field_.center:
                fail(f"row {t} lane {lane}: center {field_.center} starts before center "
                     f"{current['center']} is finished")
                current = None
            if current is None:
                current = {"center": field_.center, "rows": 0, "cells": [], "core": {}}
            current["rows"] += 1
            center_columns = []
            for column in range(COLUMNS):
                ram_row, role = field_.a_slots[column]
                b_row = field_.b_slots[column]
                b_role = field_.b_roles[column] if field_.b_roles else ROLE_RING
                slots = [(PORT_A, ram_row, role)]
                if b_row is not None:
                    slots.append((PORT_B, b_row, b_role))
                for port, ram_row, role in slots:
                    name = "AB"[port]
                    if role == ROLE_NONE:
                        continue
                    if role not in (ROLE_CENTER, ROLE_NEIGHBOR_LOSE, ROLE_NEIGHBOR_WIN, ROLE_RING):
                        fail(f"row {t} lane {lane} column {column}: reserved role {role}")
                        continue
                    if role == ROLE_CENTER:
                        center_columns.append(column)
                    if ram_row >= COLUMN_RAMS:
                        fail(f"row {t} lane {lane} column {column}: {name} slot row {ram_row}")
                        continue
                    r = COLUMN_RAMS * column + ram_row
                    if port == write_port and r in busy[t]:
                        fail(f"row {t} lane {lane}: port {name} of RAM {r} is read while "
                             "it is written")
                    address = row.ram_a[r] if port == PORT_A else row.ram_b[r]
                    cell = content[r][address]
                    used.add((r, port))
                    if cell is None:
                        fail(f"row {t} lane {lane}: port {name} of RAM {r} reads empty "
                             f"slot {address}")
                        continue
                    if readable[cell] > t:
                        fail(f"row {t} lane {lane}: cell {cell} is read before it is written")

                    # the second row of a split evaluation reads its center again, not as a core cell
                    if role in (ROLE_NEIGHBOR_LOSE, ROLE_NEIGHBOR_WIN) or \
                            (role == ROLE_CENTER and current["rows"] == 1):
                        other = current["core"].get(column)
                        if other == cell:
                            fail(f"center {field_.center}: core cell {cell} is read twice in "
                                 f"read column {column}")
                        elif other is not None:
                            fail(f"center {field_.center}: core cells {other} and {cell} share "
                                 f"read column {column}")
                        current["core"][column] = cell

                    if role == ROLE_CENTER:
                        if cell != field_.center:
                            fail(f"row {t} lane {lane}: center slot reads cell {cell}, "
                                 f"not center {field_.center}")
                    else:
                        current["cells"].append((cell, role))
            if len(center_columns) > 1:
                fail(f"row {t} lane {lane}: center role in columns {center_columns}, "
                     "a lane evaluates at most one center in a row")
            elif not center_columns and (current["rows"] > 1 or not field_.last):
                part = "first" if current["rows"] == 1 else "second"
                fail(f"row {t} lane {lane}: the {part} row of the split evaluation of center "
                     f"{field_.center} does not read the center")
            elif not center_columns:
                fail(f"row {t} lane {lane}: center {field_.center} is not read")
            if not field_.last:
                if current["rows"] > 1:
                    fail(f"row {t} lane {lane}: center {field_.center} spans more than two rows")
                open_evaluation[lane] = current
                continue
            open_evaluation[lane] = None

            c = field_.center
            if c in done:
                fail(f"center {c} is evaluated twice, rows {done[c][0]} and {t}")
            done[c] = (t, lane)
            cells = current["cells"]
            got = sorted(k for k, _ in cells)
            want = sorted(list(cmap.neighbors[c]) + list(cmap.ring[c]))
            if got != want:
                missing = sorted(set(want) - set(got))
                extra = sorted(set(got) - set(want))
                twice = sorted({k for k in got if got.count(k) > 1})
                fail(f"center {c}: cells missing {missing[:4]}, unexpected {extra[:4]}"
                     + (f", read more than once {twice[:4]}" if twice else ""))
            for k, role in cells:
                if k in cmap.neighbors[c]:
                    expect = ROLE_NEIGHBOR_WIN if c < k else ROLE_NEIGHBOR_LOSE
                else:
                    expect = ROLE_RING
                if role != expect:
                    fail(f"center {c}: cell {k} has role {role}, expected {expect}")
        reads += len(used)
    for lane, current in enumerate(open_evaluation):
        if current is not None:
            fail(f"lane {lane}: center {current['center']} unfinished after the last row")
    missing = sorted(set(range(n)) - set(done))
    if missing:
        fail(f"{len(missing)} centers are never evaluated, first {missing[0]}")
    order = [c for c, _ in sorted(done.items(), key=lambda item: item[1])]
    if order != list(schedule_.evaluation_order):
        fail("evaluation order differs from the program")
    if problems:
        raise ScheduleError("check failed: " + "; ".join(problems))
    return {"rows": len(rows), "evaluations": len(done), "port_reads": reads}
