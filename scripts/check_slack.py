#!/usr/bin/env python3
"""Timing of each level at one stage against signoff/pending."""
import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def slacks(log):
    try:
        text = Path(log).read_text()
    except OSError as error:
        raise SystemExit(f"{log}: cannot be read ({error.strerror})")
    found = {}
    for kind in ("max", "min"):
        values = re.findall(rf"^worst slack {kind} (-?[0-9.]+)\s*$", text, re.M)
        if not values:
            raise SystemExit(f"{log}: no 'worst slack {kind}' line")
        found[kind] = float(values[-1])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "LOG"), required=True)
    parser.add_argument("--stage", default="place")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()
    listed = pending_keys(options.pending) if Path(options.pending).exists() else set()

    failed = 0
    for name, log in options.level:
        for kind, slack in slacks(log).items():
            key = f"{name}_{options.stage}_{'setup' if kind == 'max' else 'hold'}_slack"
            state = "ok" if slack >= 0 else ("listed" if key in listed else "FAIL")
            print(f"{key} {slack:+.1f} ps {state}")
            failed += state == "FAIL"
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
