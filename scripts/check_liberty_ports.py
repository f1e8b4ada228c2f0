#!/usr/bin/env python3
"""Hold each Liberty view of a level to the ports of its final netlist."""

import argparse
import re
import sys


class Failed(Exception):
    pass


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Failed("unreadable text at character %d" % position)
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise Failed("unreadable text at character %d" % position)


def parse_group(stream, name, arguments):
    """A group as {'name', 'arguments', 'attributes', 'groups'}; the stream stands after its '{'."""
    group = {"name": name, "arguments": arguments, "attributes": {}, "groups": []}
    while True:
        token = next(stream, None)
        if token is None:
            raise Failed("group %s(%s) never ends" % (name, ", ".join(arguments)))
        if token == "}":
            return group
        if token in "(){}:;,":
            raise Failed("unexpected '%s' in group %s" % (token, name))
        after = next(stream, None)
        if after == ":":
            value = []
            for part in stream:
                if part == ";":
                    break
                value.append(part)
            else:
                raise Failed("attribute %s never ends" % token)
            group["attributes"][token] = " ".join(value).strip('"')
        elif after == "(":
            values = []
            for part in stream:
                if part == ")":
                    break
                if part != ",":
                    values.append(part.strip('"'))
            else:
                raise Failed("arguments of %s never end" % token)
            following = next(stream, None)
            if following == "{":
                group["groups"].append(parse_group(stream, token, values))
            elif following == ";":
                pass
            elif following == "}":
                return group
            else:
                raise Failed("unexpected '%s' after %s(...)" % (following, token))
        else:
            raise Failed("unexpected '%s' after %s in group %s" % (after, token, name))


def read_liberty(path):
    if path.endswith(".gz"):
        import gzip
        with gzip.open(path, "rt") as handle:
            text = handle.read()
    else:
        with open(path) as handle:
            text = handle.read()
    stream = tokens(text)
    if next(stream, None) != "library" or next(stream, None) != "(":
        raise Failed("%s does not start with a library group" % path)
    arguments = []
    for token in stream:
        if token == ")":
            break
        arguments.append(token.strip('"'))
    if next(stream, None) != "{":
        raise Failed("%s: library group without a body" % path)
    library = parse_group(stream, "library", arguments)
    if next(stream, None) is not None:
        raise Failed("%s: text after the library group" % path)
    return library


def bus_bits(name):
    """'a[3:0]' or 'a[2]' as (base, [bits]); a plain name as (name, None)."""
    match = re.fullmatch(r"(.+?)\[(\d+)(?::(\d+))?\]", name)
    if not match:
        return name, None
    first = int(match.group(2))
    last = int(match.group(3)) if match.group(3) is not None else first
    step = 1 if last >= first else -1
    return match.group(1), list(range(first, last + step, step))


def liberty_pins(library, cell_name):
    """{pin: direction} of the cell, bus pins expanded bit by bit."""
    types = {}
    for group in library["groups"]:
        if group["name"] == "type" and group["arguments"]:
            attributes = group["attributes"]
            try:
                first, last = int(attributes["bit_from"]), int(attributes["bit_to"])
            except (KeyError, ValueError):
                raise Failed("type %s has no bit_from and bit_to" % group["arguments"][0])
            step = 1 if last >= first else -1
            bits = list(range(first, last + step, step))
            if "bit_width" in attributes and int(attributes["bit_width"]) != len(bits):
                raise Failed("type %s: bit_width and the range disagree" % group["arguments"][0])
            types[group["arguments"][0]] = bits
    cells = [group for group in library["groups"] if group["name"] == "cell" and group["arguments"] == [cell_name]]
    if len(cells) != 1:
        raise Failed("%d cells named %s" % (len(cells), cell_name))
    pins = {}
    for group in cells[0]["groups"]:
        if group["name"] == "pin":
            for name in group["arguments"]:
                pins[name] = group["attributes"].get("direction")
        elif group["name"] == "bus":
            base = group["arguments"][0]
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                raise Failed("bus %s has an unknown type %s" % (base, bus_type))
            direction = group["attributes"].get("direction")
            for bit in types[bus_type]:
                pins["%s[%d]" % (base, bit)] = direction
            for member in group["groups"]:
                if member["name"] != "pin":
                    continue
                for name in member["arguments"]:
                    member_base, bits = bus_bits(name)
                    if bits is None and re.fullmatch(r"\d+", name):
                        member_base, bits = base, [int(name)]
                    if member_base != base or any(bit not in types[bus_type] for bit in bits or [None]):
                        raise Failed("bus %s holds a pin %s outside its range" % (base, name))
                    for bit in bits:
                        pins["%s[%d]" % (base, bit)] = member["attributes"].get("direction", direction)
    return pins


# Verilog netlist

def netlist_ports(path, module):
    """{port: direction} of the module, buses expanded bit by bit."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+\\?%s\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not match:
        raise Failed("%s has no module %s" % (path, module))
    header, body = match.group(2), match.group(3)

    def names(words):
        return [word.strip().lstrip("\\").strip() for word in words.split(",") if word.strip()]

    declared = {}
    order = []

    def declare(statement, where):
        found = re.fullmatch(r"\s*(input|output|inout)\s+(?:(?:wire|reg|logic|signed)\s+)*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+?)\s*", statement, re.S)
        if not found:
            raise Failed("unparsed port declaration in %s: %s" % (where, " ".join(statement.split())[:80]))
        direction = found.group(1)
        for name in names(found.group(5)):
            if not re.fullmatch(r"[^\s\[\]]+", name):
                raise Failed("unparsed port name %s" % name)
            if found.group(2):
                first, last = int(found.group(3)), int(found.group(4))
                step = 1 if last >= first else -1
                bits = ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]
            else:
                bits = [name]
            declared[name] = (direction, bits)

    if re.search(r"\b(input|output|inout)\b", header):
        parts = re.split(r",\s*(?=(?:input|output|inout)\b)", header.strip())
        for part in parts:
            declare(part, "the header")
        order = list(declared)
    else:
        order = names(header)
        for statement in body.split(";"):
            if re.match(r"\s*(input|output|inout)\b", statement):
                declare(statement, "the body")
    ports = {}
    for name in order:
        if name not in declared:
            raise Failed("port %s of %s has no direction" % (name, module))
        direction, bits = declared[name]
        for bit in bits:
            ports[bit] = direction
    if not ports:
        raise Failed("module %s has no ports" % module)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    try:
        ports = netlist_ports(args.netlist, args.cell)
    except (Failed, OSError) as error:
        print("FAIL  liberty %s: the check could not run: %s" % (args.cell, error))
        return 1

    status = 0
    for path in args.lib:
        name = "liberty %s %s" % (args.cell, path.rsplit("/", 1)[-1])
        try:
            pins = liberty_pins(read_liberty(path), args.cell)
        except (Failed, OSError, ValueError) as error:
            print("FAIL  %s: the check could not run: %s" % (name, error))
            status = 1
            continue
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        turned = sorted(port for port in set(ports) & set(pins) if pins[port] != ports[port])
        if missing or extra or turned:
            status = 1
            if missing:
                print("      ports without a pin (%d): %s" % (len(missing), " ".join(missing[:10])))
            if extra:
                print("      pins without a port (%d): %s" % (len(extra), " ".join(extra[:10])))
            if turned:
                print("      other direction (%d): %s" % (len(turned), " ".join(
                    "%s %s/%s" % (port, ports[port], pins[port]) for port in turned[:10])))
            print("FAIL  %s: %d missing, %d extra, %d turned of %d ports" % (name, len(missing), len(extra), len(turned), len(ports)))
        else:
            print("PASS  %s: %d ports, each a pin of the same direction" % (name, len(ports)))
    return status


if __name__ == "__main__":
    sys.exit(main())
