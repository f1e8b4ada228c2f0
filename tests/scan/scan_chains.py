#!/usr/bin/env python3
"""Trace the scan chains of a structural netlist and write the shift bench's setup."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
OTHER_STATE = re.compile(r"^(DFF|DHL|DLL|ASYNC|SDF)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = []             # (direction, name, (high, low) or None)
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def split_concatenation(text):
    text = text.strip()
    if not text.startswith("{"):
        return [text]
    parts = []
    body = text[1:-1]
    token = ""
    escaped = False
    for char in body:
        if escaped:
            token += char
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            token += char
        elif char == ",":
            parts.append(token)
            token = ""
        else:
            token += char
    parts.append(token)
    return [part.strip() for part in parts if part.strip()]


def read_port_directions(paths):
    """Output pins by module, from the module headers of Verilog files."""
    outputs = {}
    widths = {}
    for path in paths:
        with open(path) as source:
            text = strip_comments(source.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.groups()
            outputs[name] = set()
            widths[name] = {}
            for declaration in re.finditer(
                    r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)",
                    body):
                direction, _, high, low, names = declaration.groups()
                for port in re.split(r"[\s,]+", names.strip()):
                    if not re.match(r"^\w+$", port):
                        continue
                    width = int(high) - int(low) + 1 if high is not None else None
                    widths[name][port] = width
                    if direction == "output":
                        outputs[name].add(port)
    return outputs, widths


def read_netlist(path, outputs, widths):
    with open(path) as source:
        text = strip_comments(source.read())
    netlist = Netlist()
    header = re.search(r"\bmodule\s+(\\\S+|\w+)", text)
    if not header:
        raise SystemExit(f"{path}: no module")
    netlist.name = header.group(1)
    body = text[header.end():]
    body = body[:body.rfind("endmodule")]
    statements = body.split(";")[1:]

    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]

        if word in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
            direction, _, high, low, names = match.groups()
            for name in re.split(r"[\s,]+", names.strip()):
                if not name:
                    continue
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                netlist.ports.append((direction, name, None if high is None else (int(high), int(low))))
                for bit in bits:
                    if direction == "input":
                        netlist.driver[bit] = ("port", bit)
                    else:
                        netlist.loads[bit].append(("port", bit))
            continue

        if word == "wire":
            continue

        if word == "assign":
            target, value = statement[len("assign"):].split("=", 1)
            target, value = net_key(target), net_key(value)
            netlist.driver[target] = ("assign", value)
            netlist.loads[value].append(("assign", target))
            continue

        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"{path}: cannot read statement: {statement[:120]}")
        master, instance, connections = match.groups()
        if master not in outputs:
            raise SystemExit(f"{path}: no model gives the pins of {master} ({instance})")
        netlist.masters[instance] = master
        pins = netlist.pins[instance] = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", connections):
            if not expression.strip():
                continue
            parts = split_concatenation(expression)
            width = widths[master].get(pin)
            if len(parts) == 1 and width is None:
                bits = [(pin, parts[0])]
            elif len(parts) == 1 and width is not None and width > 1:
                bits = [(f"{pin}[{bit}]", f"{parts[0]}[{bit}]") for bit in range(width)]
            else:
                if width is not None and len(parts) != width:
                    raise SystemExit(f"{path}: {instance}.{pin} has {len(parts)} bits, {master} {width}")
                bits = [(f"{pin}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts)]
            for bit_pin, bit_net in bits:
                net = net_key(bit_net)
                pins[bit_pin] = net
                if re.match(r"^\d+'[bh]", net):
                    continue
                base_pin = bit_pin.split("[")[0]
                if base_pin in outputs[master]:
                    if net in netlist.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    netlist.driver[net] = (instance, bit_pin)
                else:
                    netlist.loads[net].append((instance, bit_pin))
    return netlist


def trace_back(netlist, start, blocks, used):
    """Walk from a scan_out net to its scan_in port. Returns (length, inversions, origin, fault)."""
    length = 0
    inversions = 0
    net = start
    for _ in range(10_000_000):
        source = netlist.driver.get(net)
        if source is None:
            return length, inversions, None, f"net {net} has no driver"
        kind, pin = source
        if kind == "port":
            port = SCAN_PORT.match(pin)
            if port and port.group(1) == "in":
                return length, inversions, int(port.group(2)), None
            return length, inversions, None, f"reaches input port {pin}"
        if kind == "assign":
            net = pin
            continue
        master = netlist.masters[kind]
        if SCAN_FLOP.match(master) and pin == "QN":
            if kind in used:
                return length, inversions, None, f"flop {kind} is on two chains or a loop"
            used.add(kind)
            length += 1
            inversions += 1
            net = netlist.pins[kind].get("SI")
        elif BUFFER.match(master) and pin == "Y":
            net = netlist.pins[kind].get("A")
        elif INVERTER.match(master) and pin == "Y":
            inversions += 1
            net = netlist.pins[kind].get("A")
        elif master in blocks and SCAN_PORT.match(pin):
            chain = int(SCAN_PORT.match(pin).group(2))
            block_length, block_inversions = blocks[master][chain]
            if (kind, chain) in used:
                return length, inversions, None, f"{kind} chain {chain} is used twice"
            used.add((kind, chain))
            length += block_length
            inversions += block_inversions
            net = netlist.pins[kind].get(f"scan_in[{chain}]")
        else:
            return length, inversions, None, f"net {net} is driven by {master} {kind}.{pin}"
        if net is None:
            return length, inversions, None, f"open scan input on the path to {start}"
    return length, inversions, None, "runaway trace"


def scan_loads(netlist, net, blocks, depth=0):
    """Scan inputs that a net reaches through buffers, inverters and assigns."""
    found = []
    for kind, pin in netlist.loads.get(net, []):
        if kind == "port":
            if SCAN_PORT.match(pin):
                found.append((kind, pin, 0))
        elif kind == "assign":
            found += scan_loads(netlist, pin, blocks, depth + 1)
        else:
            master = netlist.masters[kind]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((kind, pin, 0))
            elif master in blocks and pin.startswith("scan_in["):
                found.append((kind, pin, 0))
            elif depth < 8 and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.pins[kind].get("Y")
                extra = 1 if INVERTER.match(master) else 0
                if output:
                    found += [(a, b, c + extra) for a, b, c in scan_loads(netlist, output, blocks, depth + 1)]
    return found


def trace_forward(netlist, chain, blocks, used):
    """Flops from scan_in[chain] up to the first break, for a chain that the backward walk found open."""
    length = 0
    inversions = 0
    net = f"scan_in[{chain}]"
    seen = set()
    while True:
        loads = scan_loads(netlist, net, blocks)
        if len(loads) != 1:
            return length, inversions, net, len(loads)
        kind, pin, extra = loads[0]
        inversions += extra
        if kind == "port" or kind in seen:
            return length, inversions, None, 1
        seen.add(kind)
        master = netlist.masters[kind]
        if master in blocks:
            index = int(SCAN_PORT.match(pin).group(2))
            used.add((kind, index))
            block_length, block_inversions = blocks[master][index]
            length += block_length
            inversions += block_inversions
            net = netlist.pins[kind].get(f"scan_out[{index}]")
        else:
            used.add(kind)
            length += 1
            inversions += 1
            net = netlist.pins[kind].get("QN")
        if net is None:
            return length, inversions, f"{kind} output", 0


def scan_port_count(netlist, name):
    for direction, port, bounds in netlist.ports:
        if port == name:
            return 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1
    return 0


def trace(netlist, blocks, report):
    chains = scan_port_count(netlist, "scan_out")
    if chains == 0 or scan_port_count(netlist, "scan_in") != chains:
        raise SystemExit(f"{netlist.name}: scan_in and scan_out ports missing or unequal")
    used = set()
    results = []
    faults = 0
    for chain in range(chains):
        length, inversions, origin, fault = trace_back(netlist, f"scan_out[{chain}]", blocks, used)
        if fault is None and origin != chain:
            fault = f"starts at scan_in[{origin}]"
        if fault is not None:
            faults += 1
            head, head_inversions, stop, loads = trace_forward(netlist, chain, blocks, used)
            print(f"{netlist.name}: chain {chain} broken: {fault}; from scan_out back {length} flops, "
                  f"from scan_in on {head} flops to {stop} ({loads} scan loads)", file=report)
            length += head
            inversions += head_inversions
        results.append((length, inversions % 2, fault))

    # A spare flop whose clock and scan enable are still on its group's tie
    # net is quiet and stays off the chains; one that a fix has used is not
    quiet = {instance for instance, master in netlist.masters.items() if SCAN_FLOP.match(master)
             and all(re.fullmatch(r"spare_\w+_tie", netlist.pins.get(instance, {}).get(pin, "")) for pin in ("CLK", "SE"))}
    flops = [instance for instance, master in netlist.masters.items() if OTHER_STATE.match(master) and instance not in quiet]
    off_chain = [instance for instance in flops if instance not in used]
    for instance in off_chain[:20]:
        print(f"{netlist.name}: {netlist.masters[instance]} {instance} is on no chain", file=report)
    block_chains = {(instance, chain) for instance, master in netlist.masters.items() if master in blocks
                    for chain in range(len(blocks[master]))}
    for instance, chain in sorted(block_chains - used):
        print(f"{netlist.name}: chain {chain} of {instance} is on no chain", file=report)
    faults += len(off_chain) + len(block_chains - used)
    return results, faults


def write_setup(path, netlist, results, clocks):
    chains = len(results)
    lengths = ", ".join(str(length) for length, _, _ in results)
    inverted = ", ".join(str(parity) for _, parity, _ in results)
    lines = [f"// Generated by tests/scan/scan_chains.py from the {netlist.name} netlist", "",
             "package scan_setup_pkg;", f"  localparam string LEVEL = \"{netlist.name}\";",
             f"  localparam int CHAINS = {chains};",
             f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
             f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};", "endpackage", "",
             "module scan_dut (", "  input logic shift_clock,", "  input logic scan_enable,",
             f"  input logic [{chains - 1}:0] scan_input,", f"  output logic [{chains - 1}:0] scan_output", ");", ""]
    connections = []
    for direction, name, bounds in netlist.ports:
        if name == "scan_in":
            value = "scan_input"
        elif name == "scan_out":
            value = "scan_output"
        elif name == "scan_en":
            value = "scan_enable"
        elif name in clocks:
            value = "shift_clock"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(f"  {netlist.name} dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as setup:
        setup.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", action="append", default=[], help="Verilog of the cells and macros")
    parser.add_argument("--block", action="append", default=[], help="NETLIST of a block that the level contains")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--setup", required=True, help="package and harness for the shift bench")
    args = parser.parse_args()

    outputs, widths = read_port_directions(args.models + args.block)
    blocks = {}
    faults = 0
    for path in args.block:
        block = read_netlist(path, outputs, widths)
        block_results, block_faults = trace(block, {}, sys.stdout)
        faults += block_faults
        blocks[block.name] = [(length, parity) for length, parity, _ in block_results]
        for chain, (length, parity, _) in enumerate(block_results):
            print(f"{block.name}: chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")

    netlist = read_netlist(args.netlist, outputs, widths)
    results, level_faults = trace(netlist, blocks, sys.stdout)
    faults += level_faults
    for chain, (length, parity, _) in enumerate(results):
        print(f"{netlist.name}: chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")
    flops = sum(1 for master in netlist.masters.values() if SCAN_FLOP.match(master))
    inside = sum(sum(length for length, _ in blocks[master]) for master in netlist.masters.values() if master in blocks)
    print(f"{netlist.name}: {flops} scan flops, {inside} in blocks, {sum(r[0] for r in results)} on chains")
    write_setup(args.setup, netlist, results, args.clock)
    print(f"{netlist.name}: {faults} scan faults in the netlist")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
