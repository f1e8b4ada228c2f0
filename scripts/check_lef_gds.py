#!/usr/bin/env python3
"""Hold a level's LEF abstract to its GDS: outline and pin names."""

import argparse
import re
import sys

from abstract_lef import Failed, find_macro, read_lef

try:
    import klayout.db as kdb
except ImportError:
    kdb = None


# The GDS layers are named by the kit's KLayout technology file. The
# outline is the top cell's own DIEAREA or BOUNDARY shape, and the pin names
# are the text labels on the metals' LABEL and PIN layers.
def read_layer_map(path):
    """{(layer, datatype): name} from the layer_map of a KLayout technology file."""
    with open(path) as handle:
        text = handle.read()
    entries = {}
    for body in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", body):
            entries[(int(layer), int(datatype))] = name
    if not entries:
        raise Failed("no layer map in %s" % path)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    args = parser.parse_args()
    name = "lef-gds %s" % args.cell

    failures = []
    try:
        if kdb is None:
            raise Failed("this Python has no klayout module")
        lef = read_lef(args.lef)
        macro = find_macro(lef, args.cell, args.lef)
        layer_map = read_layer_map(args.tech)

        layout = kdb.Layout()
        layout.read(args.gds)
        tops = [cell.name for cell in layout.top_cells()]
        if args.cell not in tops:
            raise Failed("%s has no top cell %s (top cells: %s)" % (args.gds, args.cell, ", ".join(tops)))
        top = layout.cell(args.cell)

        # Both outlines in GDS units
        if macro["origin"] != (0, 0):
            raise Failed("%s has an ORIGIN other than 0 0" % args.cell)
        scale = 1.0 / (lef["dbu"] * layout.dbu)
        width, height = macro["size"]
        expected = (0.0, 0.0, width * scale, height * scale)

        def same(box):
            return all(abs(a - b) < 0.5 for a, b in zip((box.left, box.bottom, box.right, box.top), expected))

        def microns(values):
            return "(%.4f, %.4f) to (%.4f, %.4f) um" % tuple(value * layout.dbu for value in values)

        outlines = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if layer_map.get((info.layer, info.datatype)) in ("DIEAREA", "BOUNDARY"):
                region = kdb.Region(top.shapes(index))
                if not region.is_empty():
                    outlines.append(("%s %d/%d" % (layer_map[(info.layer, info.datatype)], info.layer, info.datatype),
                                     region.bbox()))
        outlines.append(("cell box", top.bbox()))
        lines = []
        for label, box in outlines:
            found = (box.left, box.bottom, box.right, box.top)
            if same(box):
                lines.append("PASS  outline     %s %s" % (label, microns(found)))
            else:
                lines.append("FAIL  outline     %s %s, the LEF gives %s" % (label, microns(found), microns(expected)))
                if "outline" not in failures:
                    failures.append("outline")
        if len(outlines) == 1:
            lines.append("      outline     no DIEAREA or BOUNDARY shape, the cell box alone is compared")

        # Pin labels
        labels = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layer_name = layer_map.get((info.layer, info.datatype), "")
            metal = re.fullmatch(r"(M\d+)\.(LABEL|PIN)", layer_name)
            if not metal:
                continue
            for shape in top.shapes(index).each(kdb.Shapes.STexts):
                text = shape.text
                labels.setdefault(text.string, []).append((metal.group(1), text.x, text.y))
        pins = set(macro["pins"])
        only_lef = sorted(pins - set(labels))
        only_gds = sorted(set(labels) - pins)
        if only_lef or only_gds:
            failures.append("pins")
            lines.append("FAIL  pins        %d in the LEF, %d labelled in the GDS" % (len(pins), len(labels)))
            if only_lef:
                lines.append("      only in the LEF (%d): %s" % (len(only_lef), " ".join(only_lef[:10])))
            if only_gds:
                lines.append("      only in the GDS (%d): %s" % (len(only_gds), " ".join(only_gds[:10])))
        else:
            lines.append("PASS  pins        %d pins, each labelled in the GDS" % len(pins))

        # Each label on a shape of its pin
        misplaced = []
        for pin_name in sorted(pins & set(labels)):
            shapes = macro["pins"][pin_name]["shapes"]
            for metal, x, y in labels[pin_name]:
                inside = any(layer == metal
                             and rect[0] * scale <= x <= rect[2] * scale
                             and rect[1] * scale <= y <= rect[3] * scale
                             for layer, rect in shapes)
                if not inside:
                    misplaced.append("%s on %s at (%.3f, %.3f)" % (pin_name, metal, x * layout.dbu, y * layout.dbu))
        if misplaced:
            failures.append("label places")
            lines.append("FAIL  label places %d labels off their LEF pin shapes: %s" % (len(misplaced), ", ".join(misplaced[:5])))
        else:
            lines.append("PASS  label places every label on a LEF shape of its pin")
    except (Failed, OSError, RuntimeError, ValueError) as error:
        print("FAIL  %s: the check could not run: %s" % (name, error))
        return 1

    for line in lines:
        print(line)
    if failures:
        print("FAIL  %s: %s" % (name, ", ".join(failures)))
        return 1
    print("PASS  %s: outline %.3f x %.3f um and %d pin names agree" % (
        name, width / lef["dbu"], height / lef["dbu"], len(macro["pins"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
