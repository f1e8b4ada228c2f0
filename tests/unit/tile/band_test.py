#!/usr/bin/env python3
"""Band test of the tile against its definition by fx and fy."""

import argparse
import sys

import numpy as np

MOTION = np.arange(-2048, 2048, dtype=np.int64)

# Rule as the tile computes it. On an axis that is not clamped,
# fx = x - ceil(mx / 8) and fx + (ax != 0) = x - floor(mx / 8), so the
# definition's x - 8 <= fx and fx + (ax != 0) <= x + 6 become
# -48 <= mx <= 64, and the rows give -8 (25 - y) <= my <= 8 (y + 2). A
# clamped axis has ax = 0 and a fixed fx, so its result is the flag that
# reprojection sends.
RULE = {"x_low": -48, "x_high": 64, "row_above": 2, "row_below": 25, "clamp": 1}

# Every legal width is checked in the 260 columns at each edge, which hold
# every column where |mx| <= 2048 can clamp, and these widths in full
WIDTHS = [32, 36, 40, 44, 60, 64, 1916, 1920, 3836, 3840]
EDGE = 260
BAND_COUNTS = [1, 2, 3, 5, 24, 159, 160]

# Seven pixels at the frame and band edges whose axis is clamped, so that
# its flag and not the motion decides, each (axis, position, motion,
# expected) with expected True for inside the band
def edge_pixels(width):
    return [
        ("x", dict(x=8, width=width), 73, True),
        ("x", dict(x=9, width=width), 73, False),
        ("x", dict(x=width - 7, width=width), -49, True),
        ("x", dict(x=width - 8, width=width), -57, False),
        ("y", dict(band=0, bands=160, row=0), 17, True),
        ("y", dict(band=1, bands=160, row=0), 200, False),
        ("y", dict(band=159, bands=160, row=23), -17, True),
    ]


def read_rule(path):
    rule = dict(RULE)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in rule:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            rule[words[0]] = int(words[1])
    return rule


# Definition, as in the specification's Arithmetic section
def inside_x_definition(x, width, mx):
    hx = np.clip(8 * x - mx, 0, 8 * (width - 1))
    fx = hx >> 3
    ax = hx & 7
    return (x - 8 <= fx) & (fx + (ax != 0) <= x + 6)


def inside_y_definition(band, bands, row, my):
    hy = np.clip(8 * (24 * band + row) - my, 0, 8 * (24 * bands - 1))
    fy = (hy >> 3) - 24 * band
    ay = hy & 7
    return (-2 <= fy) & (fy + (ay != 0) <= 25)


# Flags from reprojection: task_clamp[0] and [1] for x, [2] and [3] for y
def flags_x(x, width, mx):
    hx = 8 * x - mx
    low = hx < 0
    high = hx > 8 * (width - 1)
    return low | high, np.where(low, x <= 8, x >= width - 7)


def flags_y(band, bands, row, my):
    hy = 8 * (24 * band + row) - my
    low = hy < 0
    high = hy > 8 * (24 * bands - 1)
    return low | high, np.where(low, band == 0, band == bands - 1)


# The tile's rule
def inside_x_rule(rule, clamped, passes, mx):
    motion = (rule["x_low"] <= mx) & (mx <= rule["x_high"])
    if not rule["clamp"]:
        return motion
    return np.where(clamped, passes, motion)


def inside_y_rule(rule, clamped, passes, row, my):
    motion = (-8 * (rule["row_below"] - row) <= my) & (my <= 8 * (row + rule["row_above"]))
    if not rule["clamp"]:
        return motion
    return np.where(clamped, passes, motion)


def check_x(rule):
    cases = 0
    clamped_cases = 0
    for width in range(32, 3841, 4):
        if width in WIDTHS:
            columns = np.arange(width, dtype=np.int64)
        else:
            columns = np.concatenate([np.arange(EDGE), np.arange(width - EDGE, width)])
            columns = np.unique(columns[(columns >= 0) & (columns < width)]).astype(np.int64)
        x = columns[:, None]
        mx = MOTION[None, :]
        clamped, passes = flags_x(x, width, mx)
        expected = inside_x_definition(x, width, mx)
        got = inside_x_rule(rule, clamped, passes, mx)
        wrong = np.argwhere(expected != got)
        if len(wrong):
            index, motion = wrong[0]
            print(f"BAND FAIL: W {width}, x {columns[index]}, mx {MOTION[motion]}: rule gives "
                  f"{'inside' if got[index, motion] else 'outside'}, definition "
                  f"{'inside' if expected[index, motion] else 'outside'}")
            return False
        # The fraction that the tile asserts for an axis that is not clamped
        hx = 8 * x - mx
        fraction = np.broadcast_to((-mx) & 7, hx.shape)
        if np.any((hx & 7)[~clamped] != fraction[~clamped]):
            print(f"BAND FAIL: W {width}: ax differs from -mx mod 8 on an unclamped column")
            return False
        cases += expected.size
        clamped_cases += int(clamped.sum())
    print(f"x: {cases} cases over every width from 32 to 3840, {clamped_cases} clamped, rule equals definition")
    return True


def check_y(rule):
    cases = 0
    clamped_cases = 0
    for bands in BAND_COUNTS:
        band = np.repeat(np.arange(bands, dtype=np.int64), 24)[:, None]
        row = np.tile(np.arange(24, dtype=np.int64), bands)[:, None]
        my = MOTION[None, :]
        clamped, passes = flags_y(band, bands, row, my)
        expected = inside_y_definition(band, bands, row, my)
        got = inside_y_rule(rule, clamped, passes, row, my)
        wrong = np.argwhere(expected != got)
        if len(wrong):
            index, motion = wrong[0]
            print(f"BAND FAIL: NB {bands}, band {band[index, 0]}, y {row[index, 0]}, my {MOTION[motion]}: "
                  f"rule gives {'inside' if got[index, motion] else 'outside'}, definition "
                  f"{'inside' if expected[index, motion] else 'outside'}")
            return False
        hy = 8 * (24 * band + row) - my
        fraction = np.broadcast_to((-my) & 7, hy.shape)
        if np.any((hy & 7)[~clamped] != fraction[~clamped]):
            print(f"BAND FAIL: NB {bands}: ay differs from -my mod 8 on an unclamped row")
            return False
        cases += expected.size
        clamped_cases += int(clamped.sum())
    print(f"y: {cases} cases over band counts {BAND_COUNTS}, {clamped_cases} clamped, rule equals definition")
    return True


def check_edges(rule):
    good = True
    for axis, place, motion, inside in edge_pixels(3840):
        m = np.int64(motion)
        if axis == "x":
            clamped, passes = flags_x(place["x"], place["width"], m)
            definition = inside_x_definition(place["x"], place["width"], m)
            got = inside_x_rule(rule, clamped, passes, m)
        else:
            clamped, passes = flags_y(place["band"], place["bands"], place["row"], m)
            definition = inside_y_definition(place["band"], place["bands"], place["row"], m)
            got = inside_y_rule(rule, clamped, passes, place["row"], m)
        where = ", ".join(f"{key} {value}" for key, value in place.items())
        verdict = "inside" if got else "outside"
        print(f"edge pixel {axis}: {where}, motion {motion}: clamped {int(clamped)}, "
              f"passes {int(passes)}, {verdict}")
        if bool(definition) != inside or bool(got) != inside:
            print(f"BAND FAIL: edge pixel {axis} at {where}, motion {motion}: expected "
                  f"{'inside' if inside else 'outside'}")
            good = False
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rule", help="file of rule constants, one 'name value' a line")
    arguments = parser.parse_args()
    rule = read_rule(arguments.rule) if arguments.rule else dict(RULE)

    good = check_edges(rule)
    good = check_x(rule) and good
    good = check_y(rule) and good
    if not good:
        print("BAND FAIL")
        return 1
    print("BAND PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
