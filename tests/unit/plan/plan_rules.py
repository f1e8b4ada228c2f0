#!/usr/bin/env python3
"""Neighbourhood delivery rules for one band, written straight from the
specification, and the expectation files for the delivery-plan testbench.

Usage: plan_rules.py CASES OUTDIR
"""

import random
import sys
from pathlib import Path

SLOTS = 24
TILES = 12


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

    def entry(self, x, y, ic, jc):
        s = self.rate(x, y)
        ox = x - x % s
        return 16 * (y // 12) + 4 * jc + ((ox // s + ic) % 4)

    def entering(self, x, y):
        mode = self.mode(x, y)
        grid = self.grid(x, y)
        if mode == "reload":
            return grid
        if mode == "shift":
            return {key: pos for key, pos in grid.items() if key[0] == 1}
        return {}

    def descriptor(self, x, y):
        s = self.rate(x, y)
        ox = x - x % s
        oy = y - y % s
        clip_left = int(ox - s < 0)
        clip_right = int(ox == self.width - 1)
        clip_top = int(oy == 0)
        clip_bottom = int(oy == SLOTS - 1)
        k0 = (ox // s) % 4
        half = y // 12
        return (clip_bottom << 6 | clip_top << 5 | clip_right << 4
                | clip_left << 3 | k0 << 1 | half)

    def column(self, x):
        """Values of column x: (px, py, s) -> {slot: (i', j')}."""
        values = {}
        for y in range(SLOTS):
            s = self.rate(x, y)
            for (ic, jc), (px, py) in self.entering(x, y).items():
                values.setdefault((px, py, s), {})[y] = (ic, jc)
        return values

    def broadcast(self, x):
        """Broadcast lists of the eight groups of column x."""
        groups = [[] for _ in range(8)]
        for (px, py, s), slots in self.column(x).items():
            first = min(slots)
            cx, cy = self.cell(px, py)
            bank = (cy + (cy >> 3) + cx) % 8
            addr = 3 * (cx % 85) + (cy >> 3)
            tiles = 0
            addrs = 0
            mirror = 0
            reload = 0
            ox = x - x % s
            columns = {ic for ic, jc in slots.values()}
            assert len(columns) == 1, "one ring column a value"
            ic = columns.pop()
            parity = (ox // s + ic) % 2
            for y, (ic, jc) in slots.items():
                tile = y % TILES
                assert not tiles >> tile & 1, "two slots of one tile"
                tiles |= 1 << tile
                addrs |= self.entry(x, y, ic, jc) << (5 * tile)
                if jc == 1 and ic in (0, 1):
                    mirror |= 1 << y
                if self.mode(x, y) == "reload":
                    reload |= 1 << y
            own = any(self.mode(x, y) == "reload" and slots[y] == (0, 1)
                      and (px, py) == (ox, y - y % s) for y in slots)
            groups[first // 3].append(dict(
                bank=bank, addr=addr, prio=int(own), tiles=tiles,
                addrs=addrs, mirror=mirror, parity=parity,
                reload=reload, pos=(px, py, s)))
        return groups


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


def write_run(bands, path):
    lines = []
    for band in bands:
        (lx, ly), (rx, ry) = band.fovea
        lines.append(f"B {band.width4} {band.eye} {band.index} {lx} {ly} "
                     f"{rx} {ry} {band.region[0]} {band.region[1]}")
        for x in range(band.width):
            groups = band.broadcast(x)
            for g in range(8):
                nb = 0
                for k in range(3):
                    nb |= band.descriptor(x, 3 * g + k) << (7 * k)
                last = int(x == band.width - 1 and g == 7)
                lines.append(f"G {x} {g} {last} {nb} {len(groups[g])}")
                for v in groups[g]:
                    lines.append(f"V {v['bank']} {v['addr']} {v['prio']} "
                                 f"{v['tiles']} {v['addrs']} {v['mirror']} "
                                 f"{v['parity']} {v['reload']}")
    lines.append("E")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    runs = read_cases(sys.argv[1])
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for name, bands in runs.items():
        write_run(bands, out / f"{name}.txt")
        values = sum(len(v) for b in bands for x in range(b.width)
                     for v in b.broadcast(x))
        print(f"{name}: {len(bands)} bands, {values} values")


if __name__ == "__main__":
    main()
