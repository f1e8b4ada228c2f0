#!/usr/bin/env python3
"""Check of the delivery plan's broadcast order over every band structure.

The plan broadcasts each group's values in a fixed order and packs them
into words in that order, one word after another. A group must fit seven
words (its pops run in cycles 2 to 8) and its priority values the first
two. This script enumerates every pattern of fovea and middle rows in a
band and every pattern of their column bounds within a 48-column frame,
takes the values from the rules script, packs them as the plan does, and
checks both bounds for every group: as packed in stream order, and also
from an empty word after the worst and the lightest last word, which
covers the words that the plan closes early when it runs dry.

Usage: plan_order.py [PART PARTS]   (a share of the bands, for parallel runs)
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from plan_rules import Band  # noqa: E402

WIDTH4 = 12
OFFSET = {0: 0, 1: 1, -1: 2}


def group_values(band, x):
    """Values of each group of column x, in broadcast order."""
    groups = [[] for _ in range(8)]
    for (px, py, s), slots in band.column(x).items():
        first = min(slots)
        ox = x - x % s
        ic = next(iter(slots.values()))[0]
        cx, cy = band.cell(px, py)
        tiles = 0
        for y in slots:
            tiles |= 1 << (y % 12)
        prio = any(band.mode(x, y) == "reload" and slots[y] == (0, 1)
                   and (px, py) == (ox, y - y % s) for y in slots)
        groups[first // 3].append(dict(
            key=(not prio, OFFSET[ic], first // 4, py),
            cell=((cy + (cy >> 3) + cx) % 8, 3 * (cx % 85) + (cy >> 3)),
            tiles=tiles, prio=prio))
    for g in range(8):
        groups[g].sort(key=lambda v: v["key"])
        for k, v in enumerate(groups[g]):
            v["fresh"] = k == 0 and v["prio"]
    return groups


def profile(masks):
    one = two = three = 0
    for m in masks:
        three |= two & m
        two |= one & m
        one |= m
    return two, three


class Packer:
    """The plan's packer: a value joins the open word unless the word is
    full, a lane of its bank reads another cell, a tile would capture more
    than four over this word and the last, the word began with a group two
    or more before, or the value opens a group with priority values."""

    def __init__(self, prev=(0, 0)):
        self.prev = prev
        self.open = []
        self.words = 0

    def fits(self, gid, v):
        if len(self.open) == 3:
            return False
        if self.open and (v["fresh"] or gid - self.open[0][0] > 1):
            return False
        if any(u["cell"][0] == v["cell"][0] and u["cell"] != v["cell"] for _, u in self.open):
            return False
        one = two = 0
        for _, u in self.open:
            two |= one & u["tiles"]
            one |= u["tiles"]
        prev_two, prev_three = self.prev
        return v["tiles"] & ((prev_three & one) | (prev_two & two)) == 0

    def close(self):
        self.prev = profile([u["tiles"] for _, u in self.open])
        self.open = []
        self.words += 1

    def add(self, gid, v):
        """Place v; return the index of its word."""
        if not self.fits(gid, v):
            self.close()
        self.open.append((gid, v))
        index = self.words
        if len(self.open) == 3:
            self.close()
        return index


def layout(packer, gid, values):
    """Words of a group after its first, and the word of its last priority value."""
    start = None
    prio_word = 0
    for v in values:
        index = packer.add(gid, v)
        if start is None:
            start = index
        if v["prio"]:
            prio_word = index - start
    return index - start, prio_word


def structures():
    """One setting for each pattern of region rows and of region columns."""
    rows = {}
    for cy in range(0, 64, 4):
        for fh in range(0, 9):
            for mh in range(0, 9):
                for index in range(0, 3):
                    by = [6 * index + r for r in range(6)]
                    pattern = (tuple(cy // 4 - fh <= b < cy // 4 + fh for b in by),
                               tuple(cy // 4 - mh <= b < cy // 4 + mh for b in by))
                    rows.setdefault(pattern, (cy, fh, mh, index))
    columns = {}
    for cx in range(0, 4 * WIDTH4 + 16, 4):
        for fw in range(0, 8):
            for mw in range(0, 8):
                bx = range(-1, WIDTH4 + 1)
                pattern = (tuple(cx // 4 - fw <= b < cx // 4 + fw for b in bx),
                           tuple(cx // 4 - mw <= b < cx // 4 + mw for b in bx))
                columns.setdefault(pattern, (cx, fw, mw))
    return sorted(rows.values()), sorted(columns.values())


def main():
    part, parts = (int(sys.argv[1]), int(sys.argv[2])) if len(sys.argv) > 2 else (0, 1)
    rows, columns = structures()
    worst = {"span": 0, "prio": 0}
    failures = 0
    bands = 0
    heavy = (0xfff, 0xfff)
    for n, (cy, fh, mh, index) in enumerate(rows):
        if n % parts != part:
            continue
        for cx, fw, mw in columns:
            region = fw | fh << 8 | mw << 16 | mh << 24
            band = Band(WIDTH4, 0, index, ((cx, cy), (0, 0)), (region, 0))
            bands += 1
            stream = Packer()
            for x in range(band.width):
                for g, values in enumerate(group_values(band, x)):
                    if not values:
                        continue
                    gid = 8 * x + g
                    results = [layout(stream, gid, values)]
                    for prev in (heavy, (0, 0)):
                        results.append(layout(Packer(prev), gid, values))
                    for span, prio_word in results:
                        worst["span"] = max(worst["span"], span)
                        worst["prio"] = max(worst["prio"], prio_word)
                        if span > 6 or prio_word > 1:
                            failures += 1
                            if failures <= 10:
                                print(f"FAIL cy {cy} fh {fh} mh {mh} band {index} cx {cx} fw {fw} "
                                      f"mw {mw} x {x} g {g}: {span + 1} words, priority in word "
                                      f"{prio_word + 1}")
    print(f"part {part} of {parts}: {bands} bands, most words {worst['span'] + 1}, "
          f"priority values by word {worst['prio'] + 1}, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
