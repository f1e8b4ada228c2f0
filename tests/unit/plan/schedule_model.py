#!/usr/bin/env python3
"""Broadcast schedule of the delivery plan, cycle by cycle, at full rate.

Designs: present (the schedule before the ring of entries), ring (the ring
with the reload check on every reloading capture and no prefill) and
prefill (the plan as built: the prefill rule of plan_rules.py, and the
reload check only on the captures that overwrite entries b and b + 1).

Usage: schedule_model.py [--design present|ring|prefill] [--late] [--bound]
                         [--rule-bound] [--columns] CASES RUN...
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from plan_rules import Band, prefill, read_cases, SLOTS  # noqa: E402

# Fixed schedule
POP_FIRST = 2          # first pop after the releasing beat
POP_LAST = 8           # last pop that serves the group's tasks
PRIORITY_LAST = 3      # own cells of reloading slots, for the motion mirror
READ_AFTER = 11        # a capture pops this long after the task that last read the entry
MIRROR_AFTER = 4       # a mirror write pops this long after the group that last read it
LEAD_GROUPS = 12       # plan records ahead of the releases
LANES = 3
TILE_CAPTURES = 4      # captures of one tile over two consecutive words

# Plan pipeline, calibrated against the plan's unit testbench
WALK_FILL = 5          # band set to the first group record
STEP_RATE = 4          # values issued a cycle
WINDOW_ENTRY = 1       # layout to release window

RING = 16              # entries of one half
COLUMN_STRIDE = 3
NEXT_COLUMN = 9        # a reload places the new grid here
BAND_COLUMN = 6        # column 0 has no left column, so its grid fits the free entries
AGED = 8               # a reloading group follows the last reader by this much
RING_AGED = 9          # the same on the ring, where the pop holds no lane


class Value:
    __slots__ = ("pos", "cell", "key", "bank", "slots", "due", "prio",
                 "group", "offset", "war", "mirror_after",
                 "prefilled", "word", "order", "reload")

    def __init__(self, band, x, pos, slots):
        px, py, s = pos
        self.pos = pos
        self.cell = band.cell(px, py)
        self.key = self.cell
        cx, cy = self.cell
        self.bank = (cy + (cy >> 3) + cx) % 8
        self.slots = slots
        self.due = min(slots) // 3
        ox = x - x % s
        ic = next(iter(slots.values()))[0]
        self.offset = ic
        self.prio = any(band.mode(x, y) == "reload" and slots[y] == (0, 1)
                        and (px, py) == (ox, y - y % s) for y in slots)
        self.group = None
        self.war = []            # (group index of the reader task, offset)
        self.reload = []
        self.mirror_after = []
        self.prefilled = False
        self.word = None


class Group:
    __slots__ = ("band", "x", "g", "index", "values", "need", "first",
                 "last", "release", "ready", "count", "ready_stage", "war")

    def __init__(self, band, x, g, index):
        self.band = band
        self.x = x
        self.g = g
        self.index = index
        self.values = []
        self.need = None
        self.first = x == 0 and g == 0
        self.last = False
        self.release = None
        self.ready = None
        self.war = []


def band_groups(band, band_number, start):
    """Groups of one band with their values due in them, and the cell-order
    frontier that each release guarantees."""
    groups = []
    for x in range(band.width):
        column = band.column(x)
        col_groups = [Group(band_number, x, g, start + 8 * x + g) for g in range(8)]
        for pos, slots in column.items():
            value = Value(band, x, pos, slots)
            col_groups[value.due].values.append(value)
        for group in col_groups:
            need = None
            for y in range(3 * group.g, 3 * group.g + 3):
                for (px, py) in band.grid(x, y).values():
                    cell = band.cell(px, py)
                    need = cell if need is None or cell > need else need
            group.need = need
        groups += col_groups
    groups[-1].last = True
    cells = sorted({band.cell(px, py) for px in range(band.width) for py in range(SLOTS)})
    order = {cell: k for k, cell in enumerate(cells)}
    for group in groups:
        for value in group.values:
            value.order = order[value.cell]
    frontier = None
    for group in groups:
        frontier = group.need if frontier is None or group.need > frontier else frontier
        group.need = frontier
        group.count = order[frontier] + 1
    return groups


def order_values(group):
    rank = {0: 0, 1: 1, -1: 2}
    group.values.sort(key=lambda v: (not v.prio, v.prefilled, rank[v.offset],
                                     min(v.slots) // 4, min(v.slots), v.pos[1]))


class Allocation:
    """Entries of every slot under the ring of 16 with a column stride of
    three, and the task that last read each entry."""

    def __init__(self):
        self.base = [0] * SLOTS
        self.reader = [[None] * RING for _ in range(SLOTS)]

    def entry(self, y, base, ic, jc):
        column = {-1: 0, 0: 1, 1: 2}[ic]
        return (base + COLUMN_STRIDE * column + jc) % RING


def place_next_column(band, x, groups, first, load):
    """Values of the reload column x that the prefill rule of plan_rules
    moves into the groups of column x - 1."""
    if x == 0 or x % 4 != 0:
        return
    loads = [load[groups[8 * (x - 1) + g].index] for g in range(8)]
    chosen = prefill(band, x, band.column(x), loads)
    for group in groups[8 * x:8 * x + 8]:
        for value in list(group.values):
            g = chosen.get(value.pos)
            if g is None:
                continue
            target = groups[8 * (x - 1) + g]
            # the rule implies the schedule's own conditions
            assert target.need >= value.key, (band.index, x, g, value.pos)
            assert all(target.index >= r + READ_AFTER - POP_FIRST for r in value.war), \
                (x, g, value.pos, value.war, target.index)
            assert all(target.index >= r + MIRROR_AFTER + 1 for r in value.mirror_after), \
                (x, g, value.pos, value.mirror_after, target.index)
            group.values.remove(value)
            load[group.index] -= 1
            load[target.index] += 1
            value.prefilled = True
            value.prio = False
            value.war = []
            target.values.append(value)

def plan_band_entries(band, groups, allocation, design, previous_last):
    """Read-after constraints of every capture of the band and, in the
    prefill design, the earlier group that each prefilled value goes with.
    previous_last is the first group index of the band before's last
    column, or None."""
    first = groups[0].index
    load = {group.index: len(group.values) for group in groups}
    column_bases = []
    for x in range(band.width):
        column_groups = groups[8 * x:8 * x + 8]
        bases = list(allocation.base)
        for y in range(SLOTS):
            mode = band.mode(x, y)
            if mode == "reload":
                step = BAND_COLUMN if x == 0 and design != "present" else NEXT_COLUMN
                bases[y] = (bases[y] + step) % RING
            elif mode == "shift":
                bases[y] = (bases[y] + COLUMN_STRIDE) % RING
        for group in column_groups:
            for value in list(group.values):
                value.war = []
                for y, (ic, jc) in value.slots.items():
                    if design == "present":
                        if band.mode(x, y) != "reload":
                            continue
                        if x > 0:
                            value.war.append(first + 8 * (x - 1) + y // 3)
                        elif previous_last is not None:
                            value.war.append(previous_last + y // 3)
                        continue
                    reader = allocation.reader[y][allocation.entry(y, bases[y], ic, jc)]
                    if reader is not None:
                        value.war.append(reader)
                    if jc == 1 and ic == 0:
                        for c in range(x - 1, -1, -1):
                            if (column_bases[c][y] + 4) % 2 == (bases[y] + 4) % 2:
                                value.mirror_after.append(first + 8 * c + y // 3)
                                break
                    if band.mode(x, y) == "reload" and x > 0 and (
                            design != "prefill" or (ic == 1 and jc >= 1)):
                        value.reload.append(first + 8 * (x - 1) + y // 3)
        if design == "prefill":
            place_next_column(band, x, groups, first, load)
        column_bases.append(bases)
        allocation.base = bases
        for y in range(SLOTS):
            task = column_groups[y // 3].index
            for (ic, jc) in band.grid(x, y):
                allocation.reader[y][allocation.entry(y, bases[y], ic, jc)] = task
    for group in groups:
        order_values(group)


def pack(groups):
    """Words in order from the values in generated order, with the packer's
    closing rules."""
    words = []
    word = []
    previous_tiles = {}
    tiles = {}
    for group in groups:
        for k, value in enumerate(group.values):
            value.group = group.index
            close = False
            if word:
                if len(word) == LANES:
                    close = True
                elif any(v.bank == value.bank and v.cell != value.cell for v in word):
                    close = True
                elif value.group >= word[0].group + 2:
                    close = True
                elif k == 0 and value.prio:
                    close = True
                elif any(previous_tiles.get(y % 12, 0) + tiles.get(y % 12, 0) + 1 > TILE_CAPTURES
                         for y in value.slots):
                    close = True
            if close:
                words.append(word)
                previous_tiles = tiles
                tiles = {}
                word = []
            word.append(value)
            for y in value.slots:
                tiles[y % 12] = tiles.get(y % 12, 0) + 1
    if word:
        words.append(word)
    for number, word in enumerate(words):
        for value in word:
            value.word = number
    return words


def simulate(per_band, early_band, aged, late, ring):
    """Release cycle of every group, at full rate, and the band-start beat
    of every band."""
    groups = [g for band in per_band for g in band]
    words = pack(groups)
    group_words = {}
    for number, word in enumerate(words):
        for value in word:
            if not group_words.get(value.group) or group_words[value.group][-1] != number:
                group_words.setdefault(value.group, []).append(number)
    leave = {}
    close = {}
    band_start = {}
    band_first = {band[0].index: b for b, band in enumerate(per_band)}
    step_end = 0
    stage = -1
    for group in groups:
        i = group.index
        b = group.band
        if i in band_first:
            if i == 0:
                band_start[b] = 0
            else:
                band_start[b] = groups[i - 1].release + (1 if early_band else 2)
        # plan: group stage, step stage and packer
        if i in band_first and (i == 0 or not early_band):
            stage = max(stage, band_start[b] + 1 + WALK_FILL - 1)
        stage += 1
        if i >= LEAD_GROUPS:
            stage = max(stage, groups[i - LEAD_GROUPS].release + 1)
        issue = max(stage + 1, step_end)
        for k, value in enumerate(group.values):
            w = value.word
            close[w] = max(close.get(w, 0), issue + k // STEP_RATE + 1)
        step_end = issue + (len(group.values) + STEP_RATE - 1) // STEP_RATE
        mine = group_words.get(i, [])
        for w in mine:
            if w - 1 in close:
                close[w] = max(close[w], close[w - 1] + 1)
        ready = (close[mine[-1]] if mine else stage + 1) + WINDOW_ENTRY

        t = max(ready, band_start[b] + 1)
        if late:
            # three cells a beat from the band-start beat, in cell order
            t = max(t, band_start[b] + (group.count + 2) // 3 - 1)
        if i not in band_first:
            t = max(t, groups[i - 1].release + 1)
        if ring:
            for reader in [r for value in group.values if not value.prefilled for r in value.reload]:
                t = max(t, groups[reader].release + RING_AGED)
        else:
            for value in group.values:
                for reader in value.war:
                    t = max(t, groups[reader].release + aged)

        def trial(t):
            ok = True
            leaves = {}
            previous = leave.get(mine[0] - 1, -10) if mine else -10
            for w in mine:
                head = previous + 1
                pops = []
                for value in words[w]:
                    if value.group > i:
                        continue
                    release = groups[value.group].release if value.group < i else t
                    if late and early_band and groups[value.group].x == 0:
                        release = min(release, band_start[groups[value.group].band] + value.order // 3)
                    pop = max([head, release + POP_FIRST]
                              + [groups[r].release + READ_AFTER for r in (() if ring else value.war)])
                    if value.group == i and (pop > t + POP_LAST
                                             or (value.prio and pop > t + PRIORITY_LAST)):
                        ok = False
                    pops.append(pop)
                previous = max(pops)
                leaves[w] = previous
            return ok, leaves

        while True:
            ok, leaves = trial(t)
            if ok:
                break
            t += 1
        group.release = t
        leave.update(leaves)
    return groups, band_start


def report(name, groups, band_start, columns, late=False):
    stalls = 0
    beats = 0
    bands = {}
    for group in groups:
        bands.setdefault(group.band, []).append(group)
    lines = []
    for b, members in bands.items():
        idle = members[-1].release - band_start[b] - len(members)
        if late:
            # beats that carry samples ahead of group 0 are not stalls
            carry = min(members[0].release - band_start[b] - 1, (members[0].count + 2) // 3 - 1)
            beats += carry
            idle -= carry
        stalls += idle
        if b > 0 and len(members) > 8:
            extra = members[8].release - bands[b - 1][-1].release - 10
            lines.append(f"BAND {b} start extra {extra}")
    for k in range(0, len(groups) - 8, 8):
        spent = groups[k + 8].release - groups[k].release
        if spent != 8:
            lines.append(f"COLUMN band {groups[k].band} x {groups[k].x} extra {spent - 8}")
    total = groups[-1].release - groups[0].release + 1
    if columns:
        print("\n".join(lines))
    tail = f" sample_beats {beats}" if late else ""
    print(f"RESULT {name} groups {len(groups)} cycles {total} stalled {stalls}{tail}")
    return stalls, lines


def rule_bound(groups):
    """Lower bounds on the stall cycles of each column that follow from two
    rules alone: a reloading group is released at least 9 cycles after the
    group of its last reader (RING_AGED), and the values of groups i to j
    pop three a cycle between cycle 2 of i and cycle 8 of j. Returns
    (band, x, cycles) for every column with a bound above 0."""
    found = []
    for k in range(0, len(groups), 8):
        column = groups[k:k + 8]
        worst = 0
        for group in column:
            for value in group.values:
                if value.prefilled:
                    continue
                for reader in value.reload:
                    worst = max(worst, RING_AGED - (group.index - reader))
        for end in range(k, k + 8):
            count = 0
            for start in range(end, max(-1, end - 16), -1):
                if groups[start].band != groups[end].band:
                    break
                count += len(groups[start].values)
                worst = max(worst, -(-count // LANES) - (POP_LAST - POP_FIRST + 1) - (end - start))
        if worst > 0:
            found.append((column[0].band, column[0].x, worst))
    return found


def run(bands, design, aged, late=False):
    start = 0
    per_band = []
    allocation = Allocation()
    previous_last = None
    for number, band in enumerate(bands):
        groups = band_groups(band, number, start)
        plan_band_entries(band, groups, allocation, design, previous_last)
        previous_last = groups[-8].index
        per_band.append(groups)
        start += len(groups)
    ring = design != "present"
    return simulate(per_band, ring, aged, late, ring)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="present", choices=["present", "ring", "prefill"])
    parser.add_argument("--aged", type=int, default=AGED)
    parser.add_argument("--columns", action="store_true")
    parser.add_argument("--bound", action="store_true", help="print the bus bound")
    parser.add_argument("--rule-bound", action="store_true",
                        help="print the bounds of each column under the reload check and three lanes")
    parser.add_argument("--late", action="store_true",
                        help="render pipe sends three cells a beat, as late as the rule allows")
    parser.add_argument("cases")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    runs = read_cases(args.cases)
    for name in args.runs:
        groups, band_start = run(runs[name], args.design, args.aged, args.late)
        report(name, groups, band_start, args.columns, args.late)
        if args.rule_bound:
            for band, x, cycles in rule_bound(groups):
                print(f"RULE_BOUND {name} band {band} x {x} cycles {cycles}")
        if args.bound:
            total, where = bus_bound(runs[name])
            places = " ".join(f"{b}:{x}:{n}" for b, x, n in where)
            print(f"BOUND {name} {total} {places}")



def bus_bound(bands):
    """Lower bound on stall cycles from the three buses alone: over every
    window of columns ending at a column, the values due there whose cells
    no release before the window guarantees need a third of a cycle each."""
    total = 0
    where = []
    start = 0
    for number, band in enumerate(bands):
        groups = band_groups(band, number, start)
        start += len(groups)
        first = groups[0].index
        pinned = []
        for x in range(band.width):
            column = []
            for group in groups[8 * x:8 * x + 8]:
                for value in group.values:
                    guarantee = next(c.index for c in groups if c.need >= value.key)
                    column.append((guarantee - first) // 8)
            pinned.append(column)
        carried = 0
        for x in range(band.width):
            worst = 0
            for k in range(0, min(x, 8) + 1):
                count = sum(1 for c in range(x - k, x + 1) for g in pinned[c] if g >= x - k)
                worst = max(worst, -(-count // LANES) - 8 * (k + 1))
            extra = max(0, worst - carried)
            carried = max(carried, worst)
            if extra:
                total += extra
                where.append((number, x, extra))
            if not pinned[x]:
                carried = 0
    return total, where


if __name__ == "__main__":
    main()
