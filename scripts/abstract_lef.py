"""Reader for the macro LEF of a hardened level, strict on what it reads."""

import re


class Failed(Exception):
    pass


MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"}
PIN_SKIPPED = {"SHAPE", "MUSTJOIN", "TAPERRULE", "PROPERTY", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
HEADER_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


def statements(path):
    """(line number, words) for each statement, a block line or one ending in ';'."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    pending, start = [], 0
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if not pending:
            start = number
        pending += words
        if pending[-1] == ";":
            yield start, pending[:-1]
            pending = []
        elif pending[0] in ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS"):
            yield start, pending
            pending = []
    if pending:
        raise Failed("%s: statement at line %d never ends" % (path, start))


def read_rect(words, dbu, number):
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        numbers = [round(float(value) * dbu) for value in values]
    except ValueError:
        raise Failed("line %d: bad rectangle %s" % (number, " ".join(words)))
    if words[0] == "RECT" and len(numbers) == 4:
        x1, y1, x2, y2 = numbers
    elif words[0] == "POLYGON" and len(numbers) >= 6 and len(numbers) % 2 == 0:
        x1, x2 = min(numbers[0::2]), max(numbers[0::2])
        y1, y2 = min(numbers[1::2]), max(numbers[1::2])
    else:
        raise Failed("line %d: bad shape %s" % (number, " ".join(words)))
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_lef(path):
    """{'dbu', 'macros': {name: {'size', 'origin', 'class', 'pins', 'obs'}}} in database units.

    A pin is {'direction', 'use', 'shapes': [(layer, rect)]}; obs is [(layer, rect)].
    """
    dbu = None
    macros = {}
    macro = pin = None
    block = None
    layer = None
    for number, words in statements(path):
        key = words[0]
        where = "%s:%d" % (path, number)
        if block == "UNITS":
            if key == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                dbu = int(float(words[2]))
            elif words == ["END", "UNITS"]:
                block = None
            elif key not in ("TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"):
                raise Failed("%s: unparsed line in UNITS: %s" % (where, " ".join(words)))
        elif block in ("PORT", "OBS"):
            if key == "END" and len(words) == 1:
                block = "PIN" if block == "PORT" else "MACRO"
                layer = None
            elif key == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                if layer is None or dbu is None:
                    raise Failed("%s: shape without a layer or units" % where)
                shape = (layer, read_rect(words, dbu, number))
                if block == "PORT":
                    pin["shapes"].append(shape)
                else:
                    macro["obs"].append(shape)
            elif key == "CLASS" and block == "PORT":
                pass
            else:
                raise Failed("%s: unparsed line in %s: %s" % (where, block, " ".join(words)))
        elif block == "PIN":
            if key == "END":
                if words[1:] != [pin["name"]]:
                    raise Failed("%s: pin %s ends as %s" % (where, pin["name"], " ".join(words[1:])))
                block = "MACRO"
            elif key == "PORT":
                block = "PORT"
            elif key in ("DIRECTION", "USE") and len(words) >= 2:
                pin[key.lower()] = words[1]
            elif key in PIN_SKIPPED or key.startswith("ANTENNA"):
                pass
            else:
                raise Failed("%s: unparsed line in pin %s: %s" % (where, pin["name"], " ".join(words)))
        elif block == "MACRO":
            if key == "END":
                if words[1:] != [macro["name"]]:
                    raise Failed("%s: macro %s ends as %s" % (where, macro["name"], " ".join(words[1:])))
                block = None
            elif key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                if pin["name"] in macro["pins"]:
                    raise Failed("%s: pin %s given twice" % (where, pin["name"]))
                macro["pins"][pin["name"]] = pin
                block = "PIN"
            elif key == "OBS":
                block = "OBS"
            elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif key == "ORIGIN" and len(words) == 3:
                macro["origin"] = (round(float(words[1]) * dbu), round(float(words[2]) * dbu))
            elif key == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif key in MACRO_SKIPPED:
                pass
            else:
                raise Failed("%s: unparsed line in macro %s: %s" % (where, macro["name"], " ".join(words)))
        else:
            if key == "UNITS":
                block = "UNITS"
            elif key == "MACRO" and len(words) == 2:
                if dbu is None:
                    raise Failed("%s: macro before the units" % where)
                macro = {"name": words[1], "size": None, "origin": (0, 0), "class": None, "pins": {}, "obs": []}
                macros[macro["name"]] = macro
                block = "MACRO"
            elif words == ["END", "LIBRARY"]:
                break
            elif key in HEADER_SKIPPED:
                pass
            else:
                raise Failed("%s: unparsed line: %s" % (where, " ".join(words)))
    else:
        raise Failed("%s: no END LIBRARY" % path)
    if block is not None:
        raise Failed("%s: %s block never ends" % (path, block))
    for macro in macros.values():
        if macro["size"] is None:
            raise Failed("%s: macro %s has no SIZE" % (path, macro["name"]))
    return {"dbu": dbu, "macros": macros}


def find_macro(lef, name, path):
    if name not in lef["macros"]:
        raise Failed("%s holds no macro %s (found: %s)" % (path, name, ", ".join(sorted(lef["macros"])) or "none"))
    return lef["macros"][name]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None
