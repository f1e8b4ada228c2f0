#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets.

Reads the placed DEF, the cell and macro LEFs and the level's layout
settings (flow/LEVEL.tcl, read by tclsh), and fails on any target that is
missed or that cannot be judged.
"""

import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failed(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_settings(path, platform):
    script = (
        "set platform {%s}\n"
        "source %s\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || [string match tcl* $name] || $name in {argv argv0 argc env auto_path errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n" % (platform, path)
    )
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failed("cannot read the settings %s: %s" % (path, error))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    """Split a Tcl list of words and braced groups, one level deep."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_lef(paths):
    macros = {}
    current = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": None, "pins": {}, "class": ""}
                    macros[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = words[1]
                elif words[0] == "PIN":
                    pin = {"direction": "", "rects": [], "use": "SIGNAL"}
                    current["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["rects"].append(tuple(float(v) for v in words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in current["pins"]:
                        pin = None
                    elif words[1] in macros:
                        current = None
    return macros


def statements(lines):
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "net_layers": set(), "rows": [], "regions": {}, "groups": {}}
    sections = defaultdict(list)
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section:
                sections[section].append(line)
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                section = words[0]
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
                design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "ROW":
                origin_x, origin_y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = float(words[11])
                design["rows"].append((origin_x, origin_y, count_x * step_x if count_y == 1 else step_x, count_y))
    if "die" not in design or "dbu" not in design:
        raise Failed("%s has no DIEAREA or UNITS" % path)

    for text in statements(sections["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+)", text)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        if not match:
            continue
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "place": (float(place.group(2)), float(place.group(3)), place.group(4)) if place else None,
            "status": place.group(1) if place else None,
        }

    for text in statements(sections["PINS"]):
        match = re.match(r"-\s+(\S+)", text)
        if not match:
            continue
        pin = {"layers": re.findall(r"\+\s+LAYER\s+(\S+)", text), "place": None,
               "special": "+ SPECIAL" in text, "use": ""}
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if place:
            pin["place"] = (float(place.group(2)), float(place.group(3)))
        use = re.search(r"\+\s+USE\s+(\w+)", text)
        if use:
            pin["use"] = use.group(1)
        design["pins"][unescape(match.group(1))] = pin

    for text in statements(sections["NETS"]):
        match = re.match(r"-\s+(\S+)", text)
        if not match:
            continue
        head = text.split("+", 1)[0]
        design["nets"][unescape(match.group(1))] = [
            (unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d|Pad)\b", text))

    for text in statements(sections["SPECIALNETS"]):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d|Pad)\b", text))

    for text in statements(sections["REGIONS"]):
        match = re.match(r"-\s+(\S+)", text)
        if match:
            numbers = [float(v) for v in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for v in v]
            boxes = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]
            design["regions"][match.group(1)] = boxes

    for text in statements(sections["GROUPS"]):
        words = text.rstrip(";").split()
        region = re.search(r"\+\s+REGION\s+(\S+)", text)
        members = []
        for word in words[2:]:
            if word == "+":
                break
            members.append(unescape(word))
        design["groups"][words[1]] = {"members": members, "region": region.group(1) if region else None}
    return design


def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def bbox(component, macros, dbu):
    x, y, orient = component["place"]
    width, height = oriented_size(macros[component["master"]]["size"], orient)
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def pin_side(master, orient):
    """Side of the instance on which the master's signal pins lie."""
    width, height = master["size"]
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            if x0 <= 0.001:
                sides.add("left")
            elif x1 >= width - 0.001:
                sides.add("right")
            elif y0 <= 0.001:
                sides.add("bottom")
            elif y1 >= height - 0.001:
                sides.add("top")
    if len(sides) != 1:
        return None
    side = sides.pop()
    turn = {
        "N": {}, "FN": {"left": "right", "right": "left"},
        "S": {"left": "right", "right": "left", "top": "bottom", "bottom": "top"},
        "FS": {"top": "bottom", "bottom": "top"},
        "W": {"left": "bottom", "bottom": "right", "right": "top", "top": "left"},
        "E": {"left": "top", "top": "right", "right": "bottom", "bottom": "left"},
        "FW": {"left": "top", "top": "left", "right": "bottom", "bottom": "right"},
        "FE": {"left": "bottom", "bottom": "left", "right": "top", "top": "right"},
    }[orient]
    return turn.get(side, side)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_index(name):
    return LAYERS.index(name)


class Check:
    def __init__(self):
        self.failures = []
        self.lines = []

    def judge(self, name, passed, detail):
        self.lines.append("%s  %-18s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures.append(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--congestion", help="global route congestion report of the same layout")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings, os.path.dirname(os.path.abspath(args.lef_dir)))
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += [os.path.join(args.lef_dir, name) for name in ("fakeram_256x64.lef", "fakeregfile_128x64.lef")]
        lefs += args.lef
        for path in lefs:
            if not os.path.isfile(path):
                raise Failed("missing LEF %s" % path)
        macros = read_lef(lefs)
        design = read_def(args.def_path)
        check = Check()
        run_checks(check, settings, macros, design)
        if "spare_group" in settings:
            check_spares(check, settings, macros, design, args.congestion)
    except (Failed, OSError, KeyError, ValueError, IndexError) as error:
        print("FAIL  %s: the check could not run: %s" % (args.level, error))
        return 1

    for line in check.lines:
        print(line)
    if check.failures:
        print("FAIL  %s: %s" % (args.level, ", ".join(check.failures)))
        return 1
    print("PASS  %s: floorplan and scan targets hold" % args.level)
    return 0


def run_checks(check, settings, macros, design):
    dbu = design["dbu"]
    die = tuple(v / dbu for v in design["die"])
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    components = design["components"]

    unplaced = [name for name, component in components.items() if component["place"] is None]
    unknown = sorted({component["master"] for component in components.values()} - set(macros))
    if unknown:
        raise Failed("masters without a LEF: %s" % ", ".join(unknown[:5]))
    check.judge("placed", not unplaced, "%d components, %d unplaced" % (len(components), len(unplaced)))

    cells = {name: c for name, c in components.items() if macros[c["master"]]["class"] == "CORE"}
    blocks = {name: c for name, c in components.items() if macros[c["master"]]["class"] == "BLOCK"}

    # Utilization over the rows, from the placed cells
    row_area = sum(length * 0.27 / dbu if count == 1 else 0 for _, _, length, count in design["rows"])
    if not row_area:
        raise Failed("no rows")
    cell_area = sum(math.prod(macros[c["master"]]["size"]) for c in cells.values()
                    if not re.match(r"^(FILLER|DECAP)", c["master"]))
    utilization = cell_area / row_area
    if "utilization" in settings:
        target = float(settings["utilization"])
        band = float(settings["utilization_band"])
        check.judge("utilization", abs(utilization - target) <= band,
                    "%.1f%% of the rows, target %.0f%% +- %.0f" % (100 * utilization, 100 * target, 100 * band))
    else:
        check.judge("utilization", utilization <= 1.0, "%.1f%% of the rows" % (100 * utilization))

    # Outline
    if "die_aspect" in settings:
        aspect = die_width / die_height
        target = float(settings["die_aspect"])
        check.judge("aspect", abs(aspect - target) <= float(settings["die_aspect_band"]),
                    "%.3f x %.3f um, %.3f:1 west to east, target %.2f" % (die_width, die_height, aspect, target))
    if "aspect_max" in settings:
        aspect = max(die_width, die_height) / min(die_width, die_height)
        check.judge("aspect", aspect <= float(settings["aspect_max"]),
                    "%.3f x %.3f um, %.3f:1, at most %s" % (die_width, die_height, aspect, settings["aspect_max"]))

    # Vt
    counted = [c["master"] for c in cells.values() if not PHYSICAL.match(c["master"])]
    slvt = sum(1 for master in counted if master.endswith("_SL"))
    share = slvt / max(1, len(counted))
    check.judge("slvt", share <= float(settings["slvt_share_max"]),
                "%d of %d cells, %.1f%%, at most %.0f%%" % (slvt, len(counted), 100 * share, 100 * float(settings["slvt_share_max"])))

    # Pins by edge
    edge_of = {}
    words = tcl_list(settings["pin_edges"])
    for edge, patterns in zip(words[0::2], words[1::2]):
        for pattern in tcl_list(patterns):
            edge_of[pattern] = edge
    wrong = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        wanted = [edge for pattern, edge in edge_of.items() if re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name)]
        if not wanted:
            wrong.append("%s (no edge set)" % name)
            continue
        if pin["place"] is None:
            wrong.append("%s (unplaced)" % name)
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        sides = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        if min(sides, key=sides.get) != wanted[0] or min(sides.values()) > 0.5:
            wrong.append("%s (%s, not %s)" % (name, min(sides, key=sides.get), wanted[0]))
    check.judge("pin_sides", not wrong, "%d pins, %d off their edge %s" % (len(signal_pins), len(wrong), " ".join(wrong[:4])))

    # Layers
    top_signal = layer_index(settings["top_signal_layer"])
    top_power = layer_index(settings["top_power_layer"])
    high_pins = [name for name, pin in signal_pins.items() if any(layer_index(l) > top_signal for l in pin["layers"])]
    high_nets = sorted(l for l in design["net_layers"] if layer_index(l) > top_signal)
    high_power = sorted(l for l in design["special_layers"] if layer_index(l) > top_power)
    route_top = layer_index(settings["signal_layers"].split("-")[1])
    check.judge("layers", not high_pins and not high_nets and not high_power and route_top <= top_signal,
                "signals up to %s (pins over it: %d, wires: %s, router: %s), power up to %s (%s)" % (
                    settings["top_signal_layer"], len(high_pins), high_nets or "none", settings["signal_layers"],
                    settings["top_power_layer"], " ".join(sorted(design["special_layers"])) or "none"))

    # Register file fence
    if "fence_name" in settings:
        region = design["regions"].get(settings["fence_name"])
        group = design["groups"].get(settings["fence_name"])
        if not region or not group:
            check.judge("fence", False, "no region or group %s" % settings["fence_name"])
        else:
            boxes = [tuple(v / dbu for v in box) for box in region]
            pattern = re.compile(settings["fence_prefix"].replace(".", r"\.").replace("*", ".*").replace("[", r"\[").replace("]", r"\]"))
            members = [name for name, c in cells.items() if pattern.fullmatch(name) and not PHYSICAL.match(c["master"])]
            outside = []
            for name in members:
                box = bbox(cells[name], macros, dbu)
                if not any(b[0] - 0.001 <= box[0] and box[2] <= b[2] + 0.001 and b[1] - 0.001 <= box[1] and box[3] <= b[3] + 0.001 for b in boxes):
                    outside.append(name)
            intruders = [name for name, c in cells.items() if not pattern.fullmatch(name) and not PHYSICAL.match(c["master"])
                         and any(overlap(bbox(c, macros, dbu), b) for b in boxes) and name not in group["members"]]
            member_area = sum(math.prod(macros[cells[name]["master"]]["size"]) for name in members)
            region_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
            extent = " ".join("(%.3f %.3f) to (%.3f %.3f) um" % b for b in boxes)
            check.judge("fence", members and not outside,
                        "%d register-file cells, %d outside %s; %d other cells inside; region %s, %.1f um2, "
                        "cells %.1f um2 (%.1f%%)" % (
                            len(members), len(outside), settings["fence_name"], len(intruders), extent, region_area,
                            member_area, 100 * member_area / region_area if region_area else 0.0))

    # Macros: orientation and keep-outs
    srams = {name: c for name, c in blocks.items() if c["master"].startswith("fake")}
    if srams:
        depth = float(settings["macro_pin_clearance"])
        core = (min(r[0] for r in design["rows"]) / dbu, min(r[1] for r in design["rows"]) / dbu,
                max(r[0] + r[2] for r in design["rows"]) / dbu, max(r[1] for r in design["rows"]) / dbu + 0.27)
        facing_wall = []
        for name, component in srams.items():
            box = bbox(component, macros, dbu)
            side = pin_side(macros[component["master"]], component["place"][2])
            front = {"left": (box[0] - depth, box[1], box[0], box[3]), "right": (box[2], box[1], box[2] + depth, box[3]),
                     "bottom": (box[0], box[1] - depth, box[2], box[1]), "top": (box[0], box[3], box[2], box[3] + depth)}.get(side)
            if front is None or front[0] < die[0] or front[2] > die[2] or front[1] < die[1] or front[3] > die[3] \
                    or any(overlap(front, bbox(other, macros, dbu)) for other_name, other in blocks.items() if other_name != name):
                facing_wall.append("%s (%s)" % (name, side))
        check.judge("macro_pins", not facing_wall, "%d SRAMs, %d with pins not facing %.0f um of logic %s" % (
            len(srams), len(facing_wall), depth, " ".join(facing_wall[:4])))

        halo = float(settings["macro_halo"])
        crowded = 0
        boxes = [bbox(c, macros, dbu) for c in blocks.values()]
        for name, component in cells.items():
            if PHYSICAL.match(component["master"]):
                continue
            box = bbox(component, macros, dbu)
            if any(overlap(box, (b[0] - halo + 0.01, b[1] - halo + 0.01, b[2] + halo - 0.01, b[3] + halo - 0.01)) for b in boxes):
                crowded += 1
        check.judge("keep_outs", crowded == 0, "%d cells within %.1f um of a macro" % (crowded, halo))

    # Channels between tiles
    tiles = {name: bbox(c, macros, dbu) for name, c in blocks.items() if c["master"] == settings.get("tile_master")}
    if tiles:
        columns = sorted({round(b[0], 1) for b in tiles.values()})
        rows = sorted({round(b[1], 1) for b in tiles.values()})
        nearest = []
        for name, box in tiles.items():
            # Widths are rounded to the DEF's grid, since the LEF's sizes
            # in floating point would put a channel of exactly the limit over it
            right = [round(other[0] - box[2], 4) for other in tiles.values() if abs(other[1] - box[1]) < 0.1 and other[0] > box[2] - 0.1]
            above = [round(other[1] - box[3], 4) for other in tiles.values() if abs(other[0] - box[0]) < 0.1 and other[1] > box[3] - 0.1]
            nearest += [min(right)] if right else []
            nearest += [min(above)] if above else []
        widest = max(nearest) if nearest else 0.0
        expected = [int(v) for v in settings["tile_grid"].split()]
        check.judge("channels", nearest and widest <= float(settings["channel_max"]) and min(nearest) >= 0
                    and [len(rows), len(columns)] == expected,
                    "%d tiles in %d rows x %d columns, channels %.2f to %.2f um, at most %s" % (
                        len(tiles), len(rows), len(columns), min(nearest) if nearest else 0, widest, settings["channel_max"]))

    check_chains(check, settings, macros, design, cells, blocks)


def check_chains(check, settings, macros, design, cells, blocks):
    """Follow every chain from scan_in to scan_out through the netlist."""
    net_of = {}
    loads = defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            master = design["components"].get(inst, {}).get("master")
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    loads[net].append((inst, pin))
                else:
                    driver[net] = (inst, pin)
            elif master and macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = design["components"][source]["master"]
            through = "CLK" if master.startswith("ICG") else "A"
            net = net_of.get((source, through))
        return None

    def scan_loads(net):
        """Scan inputs reached from a net, through buffers and inverters."""
        found, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if pin == "SI" or pin.startswith("scan_in") or (inst == "PIN" and pin.startswith("scan_out")):
                    found.append((inst, pin))
                elif inst != "PIN" and re.match(r"^(BUF|INV|CKINV|HB)", design["components"][inst]["master"]):
                    queue.append(net_of.get((inst, "Y")))
        return found

    first_stage = re.compile(settings["scan_first_stage"].replace(".", r"\.").replace("*", ".*").replace("[", r"\[").replace("]", r"\]"))
    # A spare flop whose clock and scan enable are still on its group's tie
    # net is quiet and stays off the chains; one that a fix has used is not
    quiet = {name for name, c in cells.items() if c["master"].startswith("SDF")
             and all(re.fullmatch(r"spare_\w+_tie", net_of.get((name, pin)) or "") for pin in ("CLK", "SE"))}
    flops = {name for name, c in cells.items() if c["master"].startswith("SDF") and name not in quiet}
    plain = [name for name, c in cells.items() if re.match(r"^(DFF|ASYNC)", c["master"])]
    domains = tcl_list(settings["scan_domains"])
    wanted = []
    for clock, chains in zip(domains[0::2], domains[1::2]):
        wanted += [(int(chain), clock) for chain in tcl_list(chains)]
    through = dict(zip(tcl_list(settings.get("scan_through_tiles", ""))[0::2], tcl_list(settings.get("scan_through_tiles", ""))[1::2]))

    seen = set()
    faults = []
    lengths = []
    for chain, clock in wanted:
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        members = []
        ended = False
        for _ in range(len(flops) + 64):
            if net is None:
                faults.append("chain %d breaks" % chain)
                break
            step = scan_loads(net)
            if len(step) != 1:
                faults.append("chain %d forks or stops at %s" % (chain, net))
                break
            inst, pin = step[0]
            if inst == "PIN":
                ended = pin == "scan_out[%d]" % chain
                if not ended:
                    faults.append("chain %d ends on %s" % (chain, pin))
                break
            if pin == "SI":
                members.append(inst)
                net = net_of.get((inst, "QN"))
            else:
                part = pin[len("scan_in"):]
                members.append("%s%s" % (inst, part))
                net = net_of.get((inst, "scan_out" + part))
        flop_members = [m for m in members if m in flops]
        if ended:
            roots = {clock_root(m) for m in flop_members}
            if roots - {clock}:
                faults.append("chain %d mixes clocks %s" % (chain, sorted(r or "none" for r in roots)))
            if flop_members and first_stage.fullmatch(flop_members[-1]):
                faults.append("chain %d ends on the synchronizer stage %s" % (chain, flop_members[-1]))
            if str(chain) in through and not any(m.startswith(through[str(chain)] + "[") for m in members):
                faults.append("chain %d misses tile %s" % (chain, through[str(chain)]))
        seen.update(flop_members)
        lengths.append(len(flop_members))
    missing = flops - seen
    if missing:
        faults.append("%d scan flops on no chain" % len(missing))
    if plain:
        faults.append("%d flops without scan" % len(plain))
    check.judge("scan_chains", not faults, "%d chains, %s flops each; %s" % (
        len(wanted), "/".join(str(n) for n in lengths), "; ".join(faults[:4]) or "all flops stitched, one clock a chain"))

    enable = net_of.get(("PIN", "scan_en"))
    fanout = len(loads.get(enable, []))
    check.judge("scan_enable", enable is not None and 0 < fanout <= int(settings["scan_enable_fanout"]),
                "scan_en drives %d loads, at most %s" % (fanout, settings["scan_enable_fanout"]))


def read_congestion(path, dbu):
    """GCells that the global route's congestion report lists, in um."""
    boxes = []
    with open(path) as handle:
        for line in handle:
            if line.strip().startswith("bbox ="):
                numbers = [float(v) for v in re.findall(r"-?\d+\.\d+", line)]
                if len(numbers) != 4:
                    raise Failed("unreadable line in %s: %s" % (path, line.strip()))
                boxes.append(tuple(numbers))
            elif line.strip() and not re.match(r"^(violation type|srcs|comment|bbox)", line.strip()):
                raise Failed("unreadable line in %s: %s" % (path, line.strip()))
    return boxes


def check_spares(check, settings, macros, design, congestion):
    """Spare groups: number, contents, placement, ties and spread."""
    dbu = design["dbu"]
    components = design["components"]
    wanted = {}
    words = tcl_list(settings["spare_group"])
    for master, count in zip(words[0::2], words[1::2]):
        wanted[master] = int(count)
    groups = defaultdict(list)
    for name, component in components.items():
        match = re.fullmatch(r"spare_([a-z]\d+)_(\d\d)", name)
        if match:
            groups[match.group(1)].append(name)
        elif name.startswith("spare_"):
            raise Failed("spare cell %s is not named by its group" % name)

    # Contents, status and ties
    connected_pins = {member for members in design["nets"].values() for member in members}
    faults = []
    centres = {}
    for group, names in sorted(groups.items()):
        have = defaultdict(int)
        for name in names:
            have[components[name]["master"]] += 1
        if dict(have) != wanted:
            faults.append("group %s holds %s" % (group, " ".join("%s %d" % item for item in sorted(have.items()))))
        loose = [name for name in names if components[name]["status"] != "FIXED"]
        if loose:
            faults.append("group %s has %d cells not fixed" % (group, len(loose)))
        tie = "spare_%s_tie" % group
        tied = set(design["nets"].get(tie, []))
        for name in names:
            master = macros[components[name]["master"]]
            for pin, info in master["pins"].items():
                if info.get("use") in ("POWER", "GROUND"):
                    continue
                on_tie = (name, pin) in tied
                connected = (name, pin) in connected_pins
                if info["direction"] == "INPUT" and not on_tie:
                    faults.append("%s/%s is not on %s" % (name, pin, tie))
                elif info["direction"] == "OUTPUT" and components[name]["master"] == settings["spare_tie"]:
                    if not on_tie:
                        faults.append("%s/%s does not drive %s" % (name, pin, tie))
                elif info["direction"] == "OUTPUT" and connected:
                    faults.append("%s/%s is not open" % (name, pin))
        if any(components[name]["place"] is None for name in names):
            continue
        boxes = [bbox(components[name], macros, dbu) for name in names]
        centres[group] = (sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes), sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes),
                          (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)))
    count = len(groups)
    cells = sum(len(names) for names in groups.values())
    standard = sum(1 for name, c in components.items()
                   if macros[c["master"]]["class"] == "CORE" and not PHYSICAL.match(c["master"]) and not name.startswith("spare_"))
    check.judge("spare_groups", count == int(settings["spare_groups"]) and not faults,
                "%d groups of %d cells (%d wanted), %d spare cells, %.2f%% of %d standard cells; %s" % (
                    count, sum(wanted.values()), int(settings["spare_groups"]), cells,
                    100.0 * cells / max(1, standard), standard, "; ".join(faults[:4]) or "each whole, fixed, inputs tied, outputs open"))

    # Fence: groups named f* lie in it and belong to its group
    if "fence_name" in settings:
        region = design["regions"].get(settings["fence_name"], [])
        members = set(design["groups"].get(settings["fence_name"], {}).get("members", []))
        wrong = []
        for group, (x, y, box) in centres.items():
            inside = any(b[0] / dbu <= box[0] and box[2] <= b[2] / dbu and b[1] / dbu <= box[1] and box[3] <= b[3] / dbu for b in region)
            touching = any(overlap(box, tuple(v / dbu for v in b)) for b in region)
            in_group = all(name in members for name in groups[group])
            if group.startswith("f") != inside or (group.startswith("f") and not in_group) or (not group.startswith("f") and touching):
                wrong.append(group)
        fenced = sum(1 for group in centres if group.startswith("f"))
        check.judge("spare_fence", not wrong and fenced == len(tcl_list(settings["spare_fence_heights"])),
                    "%d groups in %s, %d in its way or astray %s" % (fenced, settings["fence_name"], len(wrong), " ".join(wrong[:4])))

    # Spread: apart from each other, and every free point of the core near one
    gap = float(settings["spare_min_gap"])
    close = [(a, b) for a in sorted(centres) for b in sorted(centres) if a < b
             and math.hypot(centres[a][0] - centres[b][0], centres[a][1] - centres[b][1]) < gap]
    rows = design["rows"]
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[0] + r[2] for r in rows) / dbu, max(r[1] for r in rows) / dbu + 0.27)
    blocks = [bbox(c, macros, dbu) for c in components.values() if macros[c["master"]]["class"] == "BLOCK"]
    farthest, where = 0.0, None
    step = 2.0
    y = core[1]
    while y <= core[3] and centres:
        x = core[0]
        while x <= core[2]:
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blocks):
                distance = min(math.hypot(x - cx, y - cy) for cx, cy, _ in centres.values())
                if distance > farthest:
                    farthest, where = distance, (x, y)
            x += step
        y += step
    reach = float(settings["spare_reach"])
    check.judge("spare_spread", centres and not close and farthest <= reach,
                "groups at least %.0f um apart (%d pairs closer), farthest free point %.1f um from a group at %s, at most %.0f" % (
                    gap, len(close), farthest, "(%.0f, %.0f)" % where if where else "none", reach))

    # Congestion
    if congestion:
        spots = read_congestion(congestion, dbu)
        crowded = [group for group, (_, _, box) in sorted(centres.items())
                   if any(overlap(box, spot) for spot in spots)]
        check.judge("spare_congestion", not crowded, "%d congested GCells in %s, %d groups on one %s" % (
            len(spots), os.path.basename(congestion), len(crowded), " ".join(crowded[:4])))


if __name__ == "__main__":
    sys.exit(main())
