#!/usr/bin/env python3
"""Hold a level's LEF abstract to its pin edges, supply pins and blockages."""

import argparse
import fnmatch
import sys

from abstract_lef import Failed, find_macro, layer_number, read_lef

EDGES = ("west", "east", "south", "north")


def layer_range(text):
    """'M1-M7' or 'M8,M9' as a list of layer names."""
    names = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        if high:
            first, last = layer_number(low), layer_number(high)
            if first is None or last is None or first > last:
                raise Failed("bad layer range %s" % part)
            names += ["M%d" % number for number in range(first, last + 1)]
        elif part:
            names.append(part)
    return names


def touches(rect, edge, width, height):
    x1, y1, x2, y2 = rect
    return {"west": x1 == 0, "east": x2 == width, "south": y1 == 0, "north": y2 == height}[edge]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--edge", action="append", default=[], metavar="EDGE=PATTERNS",
                        help="signal pins that must stand on EDGE, as glob patterns")
    parser.add_argument("--supply-layers", default="", help="layers that each supply pin must have shapes on")
    parser.add_argument("--blocked", default="", help="layers blocked over the whole outline")
    parser.add_argument("--open", default="", help="layers with no blockage")
    args = parser.parse_args()
    name = "abstract %s" % args.cell

    lines, failures = [], []

    def judge(title, passed, detail):
        lines.append("%s  %-8s %s" % ("PASS" if passed else "FAIL", title, detail))
        if not passed:
            failures.append(title)

    try:
        lef = read_lef(args.lef)
        macro = find_macro(lef, args.cell, args.lef)
        width, height = macro["size"]
        signals = {pin: data for pin, data in macro["pins"].items() if data["use"] not in ("POWER", "GROUND")}
        supplies = {pin: data for pin, data in macro["pins"].items() if data["use"] in ("POWER", "GROUND")}

        # Pins by edge
        groups = []
        for option in args.edge:
            edge, _, patterns = option.partition("=")
            if edge not in EDGES or not patterns.split():
                raise Failed("bad --edge %s" % option)
            groups.append((edge, patterns.split()))
        if not groups:
            raise Failed("no --edge given")
        unmatched, wrong, idle = [], [], []
        counts = {}
        for pin, data in sorted(signals.items()):
            edges = {edge for edge, patterns in groups if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)}
            if len(edges) != 1:
                unmatched.append(pin)
                continue
            edge = edges.pop()
            if not data["shapes"]:
                wrong.append("%s has no shape" % pin)
            elif not all(touches(rect, edge, width, height) for _, rect in data["shapes"]):
                wrong.append("%s off the %s edge" % (pin, edge))
            counts[edge] = counts.get(edge, 0) + 1
        for edge, patterns in groups:
            for pattern in patterns:
                if not any(fnmatch.fnmatchcase(pin, pattern) for pin in signals):
                    idle.append(pattern)
        detail = "%d signal pins, %s" % (len(signals), ", ".join(
            "%d %s" % (counts[edge], edge) for edge in EDGES if edge in counts))
        if wrong:
            detail += "; %d misplaced: %s" % (len(wrong), ", ".join(wrong[:8]))
        judge("edges", not wrong, detail)

        problems = []
        if unmatched:
            problems.append("pins in no group or in two: %s" % " ".join(unmatched[:8]))
        if idle:
            problems.append("patterns with no pin: %s" % " ".join(idle))
        judge("names", not problems, "; ".join(problems) or "every pin in exactly one edge group")

        # Supply pins
        layers = layer_range(args.supply_layers)
        if layers:
            missing = []
            for supply in ("POWER", "GROUND"):
                if not any(data["use"] == supply for data in supplies.values()):
                    missing.append("no %s pin" % supply.lower())
            for pin, data in sorted(supplies.items()):
                held = {layer for layer, _ in data["shapes"]}
                for layer in layers:
                    if layer not in held:
                        missing.append("%s has nothing on %s" % (pin, layer))
            detail = ", ".join("%s %s" % (pin, "/".join(
                "%d %s" % (sum(1 for layer, _ in data["shapes"] if layer == wanted), wanted) for wanted in layers))
                for pin, data in sorted(supplies.items()))
            judge("supplies", not missing, detail + ("; " + ", ".join(missing) if missing else ""))

        # Blockages
        blocked = layer_range(args.blocked)
        open_layers = layer_range(args.open)
        if blocked or open_layers:
            short = [layer for layer in blocked if not any(
                rect[0] <= 0 and rect[1] <= 0 and rect[2] >= width and rect[3] >= height
                for obs_layer, rect in macro["obs"] if obs_layer == layer)]
            crowded = sorted({layer for layer, _ in macro["obs"] if layer in open_layers})
            problems = []
            if short:
                problems.append("not blocked over the outline: %s" % " ".join(short))
            if crowded:
                problems.append("blocked but meant to be open: %s" % " ".join(crowded))
            judge("blockage", not problems, "%s blocked over %s%s%s" % (
                args.blocked or "nothing", "%.3f x %.3f um" % (width / lef["dbu"], height / lef["dbu"]),
                ", %s open" % args.open if open_layers else "",
                "; " + "; ".join(problems) if problems else ""))
    except (Failed, OSError, ValueError) as error:
        print("FAIL  %s: the check could not run: %s" % (name, error))
        return 1

    for line in lines:
        print(line)
    if failures:
        print("FAIL  %s: %s" % (name, ", ".join(failures)))
        return 1
    print("PASS  %s: pins on their edges, supplies and blockages as given" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
