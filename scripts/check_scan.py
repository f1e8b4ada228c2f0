#!/usr/bin/env python3
"""Hold a placed level's scan chains to the scan rules.

Follows every chain of the placed DEF from its scan_in port to its
scan_out port, through buffers and through the chains of the blocks given
with --block, and fails unless every flop is a scan flop on exactly one
chain, each chain keeps to one clock and does not end on a synchronizer's
first stage, and scan_en reaches every scan flop and block. Prints the
chains and their lengths.
"""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Failed, read_lef, read_settings, tcl_list, unescape  # noqa: E402

SCAN_PORT = re.compile(r"^(scan_in|scan_out)(?:\[(\d+)\])?$")
ENABLE = "scan_en"


def read_liberty(paths):
    """Cells by name: kind (ff, latch, gate or none) and pins."""
    cells = {}
    for path in paths:
        cell = pin = None
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            for line in library:
                line = line.strip()
                group = re.match(r"(cell|pin|ff|latch)\s*\(\s*\"?([^\",)\s]*)", line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = cells[name] = {"kind": None, "pins": {}}
                        pin = None
                    elif cell is None:
                        continue
                    elif kind == "pin":
                        pin = cell["pins"][name] = {"direction": None, "function": None, "clock": False}
                    else:
                        cell["kind"], pin = kind, None
                    continue
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;", line)
                if cell is None or not attribute:
                    continue
                key, value = attribute.groups()
                if key == "clock_gating_integrated_cell":
                    cell["kind"] = "gate"
                elif pin is not None and key in ("direction", "function"):
                    pin[key] = value
                elif pin is not None and key in ("clock", "clock_gate_clock_pin") and value == "true":
                    pin["clock"] = True
    return cells


def role_of(cell):
    """What a Liberty cell is to the chains, with its clock and output pins."""
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    clock = [name for name in inputs if cell["pins"][name]["clock"]]
    if cell["kind"] == "ff":
        scan = {"SI", "SE"} <= set(inputs)
        return {"role": "scan" if scan else "flop", "clock": clock[0] if clock else None, "outputs": outputs}
    if cell["kind"] == "latch":
        return {"role": "latch", "clock": clock[0] if clock else None, "outputs": outputs}
    if cell["kind"] == "gate":
        return {"role": "gate", "input": clock[0] if clock else None, "outputs": outputs}
    if len(inputs) == 1 and len(outputs) == 1:
        function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return {"role": "buffer", "input": inputs[0], "outputs": outputs}
        if function in ("!" + inputs[0], "(!%s)" % inputs[0]):
            return {"role": "inverter", "input": inputs[0], "outputs": outputs}
    return {"role": "logic", "outputs": outputs}


def read_def(path):
    """Components, port directions and net connections of a DEF."""
    components, ports, nets = {}, {}, {}
    section, lines = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words == ["END", section]:
                section = None
                continue
            lines.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text, lines = " ".join(lines), []
            words = text.split()
            if words[0] != "-":
                raise Failed("unread %s line in %s: %s" % (section, path, text[:80]))
            name = unescape(words[1])
            if section == "COMPONENTS":
                components[name] = words[2]
            elif section == "PINS":
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                ports[name] = direction.group(1) if direction else None
            else:
                head = text.split(" + ", 1)[0]
                nets[name] = [(unescape(instance), unescape(pin)) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if not components or not nets:
        raise Failed("%s has no COMPONENTS or NETS" % path)
    return components, ports, nets


def glob_pattern(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


def register_of(instance):
    """The RTL register of a flop: its name without the cell suffix and bit."""
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*$", "", instance))


def analyse(def_path, macros, liberty, blocks, first_stage, domains):
    """Chains and faults of one placed level."""
    components, ports, nets = read_def(def_path)
    roles = {}
    for instance, master in components.items():
        if master in liberty:
            roles[instance] = role_of(liberty[master])
        elif master in macros and macros[master]["class"] == "BLOCK":
            roles[instance] = {"role": "block", "master": master}
        elif master in macros and all(pin["use"] in ("POWER", "GROUND") for pin in macros[master]["pins"].values()):
            roles[instance] = {"role": "physical"}
        else:
            raise Failed("no Liberty or LEF for %s (%s)" % (master, instance))

    net_of, driver, loads = {}, {}, defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if pin not in ports:
                    raise Failed("net %s names no port %s" % (net, pin))
                output = ports[pin] == "INPUT"
            else:
                master = macros.get(components.get(instance))
                if master is None or pin not in master["pins"]:
                    raise Failed("net %s names an unknown pin %s/%s" % (net, instance, pin))
                output = master["pins"][pin]["direction"] == "OUTPUT"
            if output:
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def clock_root(instance, pin):
        net = net_of.get((instance, pin))
        for _ in range(64):
            if net not in driver:
                return None
            source, _ = driver[net]
            if source == "PIN":
                return driver[net][1]
            role = roles[source]
            if role["role"] not in ("buffer", "inverter", "gate") or role["input"] is None:
                return None
            net = net_of.get((source, role["input"]))
        return None

    def sinks(start):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        found, queue, seen = [], [start], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, ()):
                role = roles.get(instance, {}).get("role")
                port = SCAN_PORT.match(pin)
                if instance == "PIN":
                    if port and port.group(1) == "scan_out":
                        found.append((instance, pin))
                elif role in ("buffer", "inverter"):
                    queue.extend(net_of.get((instance, output_pin)) for output_pin in roles[instance]["outputs"])
                elif (role == "scan" and pin == "SI") or (role == "block" and port and port.group(1) == "scan_in"):
                    found.append((instance, pin))
        return sorted(found)

    def part(pin):
        match = SCAN_PORT.match(pin)
        return int(match.group(2) or 0)

    faults = []
    # A spare flop whose clock and scan enable are still on its group's tie
    # net is quiet and stays off the chains; one that a fix has used is not
    def quiet(instance):
        return all(re.fullmatch(r"spare_\w+_tie", net_of.get((instance, pin)) or "") for pin in ("CLK", "SE"))

    spares = sorted(instance for instance, role in roles.items() if role["role"] == "scan" and quiet(instance))
    scan_flops = sorted(instance for instance, role in roles.items() if role["role"] == "scan" and not quiet(instance))
    plain = sorted(instance for instance, role in roles.items() if role["role"] in ("flop", "latch"))
    if plain:
        faults.append("%d flops or latches without scan, such as %s" % (len(plain), plain[0]))

    # Blocks with chains of their own must come with their DEF
    scan_blocks = {}
    for instance, role in roles.items():
        if role["role"] == "block" and any(SCAN_PORT.match(pin) for pin in macros[role["master"]]["pins"]):
            if role["master"] not in blocks:
                raise Failed("block %s (%s) has scan pins and no --block DEF" % (instance, role["master"]))
            scan_blocks[instance] = blocks[role["master"]]

    # Chains, one per scan_in port
    chain_ports = sorted(part(name) for name in ports if SCAN_PORT.match(name) and name.startswith("scan_in"))
    if domains is not None and sorted(domains) != chain_ports:
        faults.append("scan_in ports %s, the settings name chains %s" % (chain_ports, sorted(domains)))
    chains, used = {}, set()
    for index in chain_ports:
        name = "scan_in[%d]" % index if "scan_in[%d]" % index in ports else "scan_in"
        net, members, ended = net_of.get(("PIN", name)), [], False
        while True:
            found = sinks(net)
            if len(found) != 1:
                faults.append("chain %d %s after %s" % (index, "stops" if not found else "forks to %d scan inputs" % len(found),
                                                        members[-1][1] if members else name))
                break
            instance, pin = found[0]
            if instance == "PIN":
                ended = part(pin) == index
                if not ended:
                    faults.append("chain %d comes out at %s" % (index, pin))
                break
            if (instance, pin) in used:
                faults.append("chain %d runs into %s/%s a second time" % (index, instance, pin))
                break
            used.add((instance, pin))
            if roles[instance]["role"] == "scan":
                members.append(("flop", instance))
                net = [net_of.get((instance, output_pin)) for output_pin in roles[instance]["outputs"]]
                net = net[0] if len(net) == 1 else None
            else:
                members.append(("block", instance, part(pin)))
                output_pin = "scan_out[%d]" % part(pin) if "[" in pin else "scan_out"
                net = net_of.get((instance, output_pin))
        chains[index] = {"members": members, "ended": ended}

    # Cover: every scan flop and every block chain once
    on_chains = {member[1] for chain in chains.values() for member in chain["members"] if member[0] == "flop"}
    off = [instance for instance in scan_flops if instance not in on_chains]
    if off:
        faults.append("%d scan flops on no chain, such as %s" % (len(off), off[0]))
    for instance, block in sorted(scan_blocks.items()):
        for number in sorted(block):
            if (instance, "scan_in[%d]" % number) not in used and (instance, "scan_in") not in used:
                faults.append("chain %d of block %s is on no chain" % (number, instance))

    # Clocks, lengths and last stages
    for index, chain in sorted(chains.items()):
        clocks, length, last = set(), 0, None
        for member in chain["members"]:
            if member[0] == "flop":
                clocks.add(clock_root(member[1], roles[member[1]]["clock"]))
                length += 1
                last = member[1]
            else:
                inner = scan_blocks[member[1]].get(member[2])
                if inner is None:
                    faults.append("chain %d enters %s at a chain it lacks" % (index, member[1]))
                    continue
                clocks.add(clock_root(member[1], inner["clock"]))
                length += inner["length"]
                last = "%s/%s" % (member[1], inner["last"]) if inner["last"] else last
        chain.update(clocks=clocks, length=length, last=last)
        if len(clocks) != 1 or None in clocks:
            faults.append("chain %d has clocks %s" % (index, sorted(clock or "none" for clock in clocks)))
        elif domains is not None and index in domains and clocks != {domains[index]}:
            faults.append("chain %d is on %s, the settings put it on %s" % (index, clocks.pop(), domains[index]))
        if last and first_stage.fullmatch(register_of(last.split("/")[-1])):
            faults.append("chain %d ends on the synchronizer stage %s" % (index, last))

    # scan_en: every scan flop's SE and every block's scan_en, not inverted
    reached, queue, seen = set(), [(net_of.get(("PIN", ENABLE)), 0)], set()
    while queue:
        net, inverted = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, ()):
            role = roles.get(instance, {}).get("role")
            if role in ("buffer", "inverter"):
                flip = inverted ^ (role == "inverter")
                queue.extend((net_of.get((instance, output_pin)), flip) for output_pin in roles[instance]["outputs"])
            elif not inverted:
                reached.add((instance, pin))
    missed = [instance for instance in scan_flops if (instance, "SE") not in reached]
    missed += [instance for instance in scan_blocks if (instance, ENABLE) not in reached]
    if missed:
        faults.append("scan_en misses %d scan flops or blocks, such as %s" % (len(missed), missed[0]))

    return {"chains": chains, "faults": faults, "flops": len(scan_flops), "blocks": sorted(scan_blocks), "spares": len(spares)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a block with its own chains")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings, os.path.dirname(os.path.abspath(args.lef_dir)))
        lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
        lef_files += [os.path.join(args.lef_dir, name) for name in ("fakeram_256x64.lef", "fakeregfile_128x64.lef")]
        lef_files += args.lef
        libraries = sorted(glob.glob(os.path.join(args.lib_dir, "asap7sc7p5t_*_*VT_SS_nldm_2*.lib*")))
        for path in lef_files + libraries:
            if not os.path.isfile(path):
                raise Failed("missing %s" % path)
        if len(libraries) != 15:
            raise Failed("%d standard cell libraries in %s, not 15" % (len(libraries), args.lib_dir))
        macros = read_lef(lef_files)
        liberty = read_liberty(libraries)
        first_stage = glob_pattern(settings["scan_first_stage"])
        words = tcl_list(settings["scan_domains"])
        domains = {int(chain): clock for clock, chains in zip(words[0::2], words[1::2]) for chain in tcl_list(chains)}

        # Chains inside the blocks: length, clock pin and last flop of each
        blocks = {}
        for item in args.block:
            master, _, path = item.partition("=")
            inner = analyse(path, macros, liberty, {}, first_stage, None)
            if inner["faults"]:
                raise Failed("block %s fails its own check: %s" % (master, "; ".join(inner["faults"][:3])))
            blocks[master] = {}
            for index, chain in inner["chains"].items():
                (clock,) = chain["clocks"]
                blocks[master][index] = {"length": chain["length"], "clock": clock, "last": chain["last"]}
        result = analyse(args.def_path, macros, liberty, blocks, first_stage, domains)
    except (Failed, OSError, KeyError, ValueError, IndexError) as error:
        print("FAIL  %s: the check could not run: %s" % (args.level, error))
        return 1

    for index, chain in sorted(result["chains"].items()):
        through = ["%s chain %d" % (member[1], member[2]) for member in chain["members"] if member[0] == "block"]
        print("chain %-3d %-8s %6d flops%s, ends on %s" % (
            index, "/".join(sorted(clock or "none" for clock in chain["clocks"])), chain["length"],
            " through " + ", ".join(through) if through else "", chain["last"]))
    for fault in result["faults"]:
        print("FAIL  %s" % fault)
    if result["faults"]:
        print("FAIL  %s: %d scan faults" % (args.level, len(result["faults"])))
        return 1
    print("PASS  %s: %d chains, %d scan flops of its own%s, all on one chain each; %d spare flops off the chains" % (
        args.level, len(result["chains"]), result["flops"],
        " and %d blocks" % len(result["blocks"]) if result["blocks"] else "", result["spares"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
