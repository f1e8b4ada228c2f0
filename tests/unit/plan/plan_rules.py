#!/usr/bin/env python3
"""Neighbourhood delivery rules for one band, written straight from the
specification, and the expectation files for the delivery-plan testbench.

Usage: plan_rules.py [--no-prefill] CASES OUTDIR

Besides the expectation file NAME.txt of every run it writes NAME.edges.txt,
which lists every column that needs more values than its 8 groups can pop
without a stall: the values due by each group against the pops that the
column's own cycles 2 to 8 of that group allow, three a cycle.
"""

import random
import sys
from pathlib import Path

SLOTS = 24
TILES = 12
LANES = 3
RING = 16

# Base moves of a slot's ring by mode: a reload places the new grid after
# the old one, at column 0 one ring column less because i = -1 is clipped.
MOVE = {"same": 0, "shift": 3, "reload": 9}
BAND_START_MOVE = 6


def clip(value, low, high):
    return max(low, min(high, value))


class Band:
    """Rate map and delivery rules of one band."""

    def __init__(self, width4, eye, index, fovea, region):
        self.width4 = width4
        self.width = 4 * width4
        self.eye = eye
        self.index = index
        self.fovea = fovea
        self.region = region
        centre_x, centre_y = fovea[eye]
        word = region[eye]
        self.cx = centre_x // 4
        self.cy = centre_y // 4
        self.fw = word & 0xFF
        self.fh = (word >> 8) & 0xFF
        self.mw = (word >> 16) & 0xFF
        self.mh = (word >> 24) & 0xFF

    def rate(self, x, y):
        bx = x // 4
        by = (24 * self.index + y) // 4
        if (self.cx - self.fw <= bx < self.cx + self.fw
                and self.cy - self.fh <= by < self.cy + self.fh):
            return 1
        if (self.cx - self.mw <= bx < self.cx + self.mw
                and self.cy - self.mh <= by < self.cy + self.mh):
            return 2
        return 4

    def cell(self, px, py):
        s = self.rate(px, py)
        return px - px % s, py - py % s

    @staticmethod
    def word(cell):
        """Bank and address of a cell in the neighbourhood buffer."""
        cx, cy = cell
        return (cy + (cy >> 3) + cx) % 8, 3 * (cx % 85) + (cy >> 3)

    def own_word(self, x, y):
        """Buffer word of the own cell of slot y at column x, whose motion
        reprojection takes from the mirror."""
        return self.word(self.cell(x, y))

    def mode(self, x, y):
        s = self.rate(x, y)
        if x == 0 or self.rate(x - 1, y) != s:
            return "reload"
        if x % s == 0:
            return "shift"
        return "same"

    def grid(self, x, y):
        """Canonical positions of slot y at column x: (i', j') -> (px, py)."""
        s = self.rate(x, y)
        ox = x - x % s
        oy = y - y % s
        positions = {}
        for j in (-1, 0, 1):
            for i in (-1, 0, 1):
                px = clip(ox + i * s, 0, self.width - 1)
                py = clip(oy + j * s, 0, SLOTS - 1)
                centre_x = clip(ox, 0, self.width - 1)
                row_centre = clip(oy, 0, SLOTS - 1)
                ic = 0 if (px, py) == (centre_x, py) else i
                jc = 1 if (px, py) == (px, row_centre) else j + 1
                positions.setdefault((ic, jc), (px, py))
        return positions

    def move(self, x, y):
        if x == 0:
            return BAND_START_MOVE
        return MOVE[self.mode(x, y)]

    @staticmethod
    def entry(base, y, ic, jc):
        return RING * (y // 12) + (base + 3 * (ic + 1) + jc) % RING

    def entering(self, x, y):
        mode = self.mode(x, y)
        grid = self.grid(x, y)
        if mode == "reload":
            return grid
        if mode == "shift":
            return {key: pos for key, pos in grid.items() if key[0] == 1}
        return {}

    def descriptor(self, x, y, base):
        """Task descriptor: the slot's half and base, and the clips of its
        grid."""
        s = self.rate(x, y)
        ox = x - x % s
        oy = y - y % s
        clip_left = int(ox - s < 0)
        clip_right = int(ox == self.width - 1)
        clip_top = int(oy == 0)
        clip_bottom = int(oy == SLOTS - 1)
        return (clip_bottom << 8 | clip_top << 7 | clip_right << 6
                | clip_left << 5 | base << 1 | y // 12)

    def reads(self, x, y, base):
        """Entries that the task of slot y reads at column x."""
        return {self.entry(base, y, ic, jc) for ic, jc in self.grid(x, y)}

    def column(self, x):
        """Values of column x: (px, py, s) -> {slot: (i', j')}."""
        values = {}
        for y in range(SLOTS):
            s = self.rate(x, y)
            for (ic, jc), (px, py) in self.entering(x, y).items():
                values.setdefault((px, py, s), {})[y] = (ic, jc)
        return values

    def broadcast(self, x, bases, readers, moved=None):
        """Broadcast lists of the eight groups of column x, with the bases
        of the column, and for every value the latest group whose task read
        an entry that the value overwrites (readers maps a slot's entry to
        that group's index in the run). moved maps values that the prefill
        takes into column x - 1 to their group there; they are listed
        separately."""
        groups = [[] for _ in range(8)]
        early = [[] for _ in range(8)]
        moved = moved or {}
        for (px, py, s), slots in self.column(x).items():
            first = min(slots)
            bank, addr = self.word(self.cell(px, py))
            tiles = 0
            addrs = 0
            mirror = 0
            reload = 0
            after = -1
            ox = x - x % s
            columns = {ic for ic, jc in slots.values()}
            assert len(columns) == 1, "one ring column a value"
            ic = columns.pop()
            parity = 0
            for y, (ic, jc) in slots.items():
                tile = y % TILES
                assert not tiles >> tile & 1, "two slots of one tile"
                tiles |= 1 << tile
                entry = self.entry(bases[y], y, ic, jc)
                addrs |= entry << (5 * tile)
                after = max(after, readers.get((y, entry), -1))
                if jc == 1 and ic in (0, 1):
                    mirror |= 1 << y
                    parity = entry & 1
                if self.mode(x, y) == "reload":
                    reload |= 1 << y
            own = any(self.mode(x, y) == "reload" and slots[y] == (0, 1)
                      and (px, py) == (ox, y - y % s) for y in slots)
            target = moved.get((px, py, s))
            record = dict(bank=bank, addr=addr, prio=int(own and target is None), tiles=tiles,
                          addrs=addrs, mirror=mirror, parity=parity,
                          reload=reload, after=after, pos=(px, py, s))
            if target is None:
                groups[first // 3].append(record)
            else:
                early[target].append(record)
        return groups, early


def prefill_frontier(band, x):
    """Last row of column x + 1 that the groups of column x need, each
    counting the groups before it in the column."""
    rows = []
    need = -1
    for g in range(8):
        for y in range(3 * g, 3 * g + 3):
            s = band.rate(x, y)
            need = max(need, min(y - y % s + s, SLOTS - 1))
        rows.append(need)
    return rows


def prefill_candidate(band, x, pos, slots):
    """Group of column x and order key of a value that the prefill may
    move into column x - 1, or None."""
    if x % 4 != 0 or x == 0:
        return None
    first = min(slots)
    ic, jc = slots[first]
    if ic not in (-1, 0) or any(band.mode(x, y) != "reload" for y in slots):
        return None
    due = first // 3
    return due, (0 if ic == 0 else 1, first - 3 * due, jc)


def prefill_allowed(band, x, g, pos, slots, frontier):
    """Whether group g of column x - 1 may take a value of column x: its
    cell is sent by that group's release in cell order, and no entry it
    goes into was read by a task of column x - 2 fewer than nine groups
    back (the entries b + 13 and b + 14 of a 1x1 slot)."""
    px, py, s = pos
    if px >= x and py > frontier[g]:
        return False
    for y, (ic, jc) in slots.items():
        if band.rate(x - 1, y) == 1 and ic == 0 and jc >= 1 and g < y // 3 + 1:
            return False
    return True


def prefill(band, x, column, loads):
    """Prefill of reload column x: group g of column x - 1, if it has no
    values of its own, takes the first three candidates of column x's group
    g in order. column maps each value of column x to its enter set, loads
    holds the value counts of column x - 1's groups. Returns value ->
    group."""
    chosen = {}
    offered = {}
    for pos, slots in column.items():
        found = prefill_candidate(band, x, pos, slots)
        if found is not None:
            offered.setdefault(found[0], []).append((found[1], pos))
    frontier = prefill_frontier(band, x - 1)
    for g in range(8):
        room = LANES if loads[g] == 0 else 0
        for _key, pos in sorted(offered.get(g, [])):
            if room <= 0:
                break
            if prefill_allowed(band, x, g, pos, column[pos], frontier):
                chosen[pos] = g
                room -= 1
    return chosen


def random_bands(seed, count):
    """Bands with small regions, so that edges and corners fall inside."""
    rng = random.Random(seed)
    bands = []
    for _ in range(count):
        width4 = rng.choice([8, 12, 16, 24, 32, 64])
        index = rng.randrange(0, 4)
        fovea = []
        region = []
        for _eye in range(2):
            fovea.append((rng.randrange(0, 4 * width4 + 16),
                          rng.randrange(0, 24 * (index + 1) + 16)))
            fw, fh = rng.randrange(0, 5), rng.randrange(0, 5)
            mw, mh = fw + rng.randrange(0, 6), fh + rng.randrange(0, 6)
            region.append(fw | fh << 8 | mw << 16 | mh << 24)
        bands.append(Band(width4, rng.randrange(0, 2), index, tuple(fovea),
                          tuple(region)))
    return bands


def read_cases(path):
    """Each run is a line 'run NAME' followed by band lines
    'band WIDTH4 EYE INDEX LX LY RX RY REGION_LEFT REGION_RIGHT'
    or by 'random SEED COUNT' for that many random bands."""
    runs = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "run":
            name = words[1]
            runs[name] = []
        elif words[0] == "random":
            runs[name] += random_bands(int(words[1]), int(words[2]))
        elif words[0] == "band":
            width4, eye, index, lx, ly, rx, ry = (int(w, 0) for w in words[1:8])
            region = (int(words[8], 0), int(words[9], 0))
            runs[name].append(Band(width4, eye, index,
                                   ((lx, ly), (rx, ry)), region))
    return runs


def run_groups(bands, prefilled=True):
    """Every group of a run in order: (band, x, g, values, descriptor).
    The bases start at 0 and run on across bands, as after a core reset.
    A column's values come after the prefill of the column after it, so
    the values that it takes are in its groups' lists."""
    bases = [0] * SLOTS
    readers = {}
    index = 0
    for band in bands:
        taken = {}
        for x in range(band.width):
            bases = [(bases[y] + band.move(x, y)) % RING for y in range(SLOTS)]
            groups, _ = band.broadcast(x, bases, readers)
            # values of this column that the column before took
            groups = [[v for v in groups[g] if v["pos"] not in taken] for g in range(8)]
            taken = {}
            if prefilled and x + 1 < band.width:
                loads = [len(groups[g]) for g in range(8)]
                taken = prefill(band, x + 1, band.column(x + 1), loads)
            if taken:
                # The next column's entries are free in this one, so their
                # last readers are those before this column's tasks.
                ahead = [(bases[y] + band.move(x + 1, y)) % RING for y in range(SLOTS)]
                _, early = band.broadcast(x + 1, ahead, readers, taken)
                groups = [groups[g] + early[g] for g in range(8)]
            for g in range(8):
                nb = 0
                for k in range(3):
                    y = 3 * g + k
                    nb |= band.descriptor(x, y, bases[y]) << (9 * k)
                    entries = band.reads(x, y, bases[y])
                    assert len(entries) == len(band.grid(x, y)), "two positions in one entry"
                    for entry in entries:
                        readers[(y, entry)] = index
                yield band, x, g, groups[g], nb
                index += 1


def write_run(bands, path, prefilled=True):
    lines = []
    band_seen = None
    for band, x, g, values, nb in run_groups(bands, prefilled):
        if band is not band_seen:
            band_seen = band
            (lx, ly), (rx, ry) = band.fovea
            lines.append(f"B {band.width4} {band.eye} {band.index} {lx} {ly} "
                         f"{rx} {ry} {band.region[0]} {band.region[1]}")
        last = int(x == band.width - 1 and g == 7)
        own = " ".join(f"{bank} {addr}" for bank, addr in
                       (band.own_word(x, 3 * g + k) for k in range(3)))
        lines.append(f"G {x} {g} {last} {nb} {len(values)} {own}")
        for v in values:
            lines.append(f"V {v['bank']} {v['addr']} {v['prio']} "
                         f"{v['tiles']} {v['addrs']} {v['mirror']} "
                         f"{v['parity']} {v['reload']} {v['after']}")
    lines.append("E")
    Path(path).write_text("\n".join(lines) + "\n")


def write_edges(bands, path, prefilled=True):
    lines = []
    band_number = -1
    band_seen = None
    column = []
    for band, x, g, values, _nb in run_groups(bands, prefilled):
        if band is not band_seen:
            band_seen = band
            band_number += 1
        column.append(len(values))
        if g < 7:
            continue
        if sum(column) > 24:
            due = [sum(column[:k + 1]) for k in range(8)]
            slots = [3 * (k + 7) for k in range(8)]
            lines.append(f"EDGE band {band_number} x {x} values {due[-1]} "
                         f"due {' '.join(map(str, due))} "
                         f"slots {' '.join(map(str, slots))}")
        column = []
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    arguments = [a for a in sys.argv[1:] if a != "--no-prefill"]
    prefilled = "--no-prefill" not in sys.argv[1:]
    runs = read_cases(arguments[0])
    out = Path(arguments[1])
    out.mkdir(parents=True, exist_ok=True)
    for name, bands in runs.items():
        write_run(bands, out / f"{name}.txt", prefilled)
        write_edges(bands, out / f"{name}.edges.txt", prefilled)
        values = 0
        for band, x, g, group, _nb in run_groups(bands, prefilled):
            values += len(group)
        print(f"{name}: {len(bands)} bands, {values} values")


if __name__ == "__main__":
    main()
