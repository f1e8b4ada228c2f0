#!/usr/bin/env python3
"""Design description of a metal-only change, from a level's own."""

import argparse
import glob
import json
import os
import sys


def moved(path, copy, folders):
    """The path in the change's copy, where it lies in a copied folder."""
    for folder in folders:
        if path == folder or path.startswith(folder.rstrip("/") + "/"):
            return os.path.join(copy, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True, help="folder that holds the patched copy")
    parser.add_argument("--folder", action="append", required=True, help="a folder of the copy, such as rtl")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every bench line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design.get("bench", {})
    lists = [(design, "files"), (design, "inc"), (bench, "files"), (bench, "inc")]

    missing = []
    for table, key in lists:
        paths = [moved(path, args.copy, args.folder) for path in table.get(key, [])]
        missing += [path for path in paths if not glob.glob(path)]
        if key in table:
            table[key] = paths
    if missing:
        print("eco_design: not in the copy: %s" % " ".join(missing))
        return 1

    if args.plusarg:
        if not bench.get("plusargs"):
            print("eco_design: %s has no bench lines for %s" % (args.design, " ".join(args.plusarg)))
            return 1
        bench["plusargs"] = [" ".join([line] + args.plusarg) for line in bench["plusargs"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
