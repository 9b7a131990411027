#!/usr/bin/env python3
"""Compares the hand-off views of two releases: which timing arcs of the Liberty models moved, by how much,
and whether the LEF abstracts are the same. Usage: compare_views.py OLD_FOLDER NEW_FOLDER [--ps 1]"""

import argparse
import difflib
import os
import re
import sys

DESIGN = "beam_searcher"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def arcs(path):
    """(pin, related pin, timing type, table) -> values, from the structure of OpenROAD's timing models."""
    result = {}
    pin = related = kind = table = None
    for line in open(path):
        line = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)', line)
        if match:
            pin, related, kind = match.group(1), "", ""
            continue
        if line.startswith("timing()"):
            related, kind = "", ""
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', line)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
        match = re.match(r"(\w+)\(\w*\)\s*\{", line)
        if match:
            table = match.group(1)
        match = re.match(r'values\((.*)\);', line)
        if match and pin:
            values = [float(v) for v in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", match.group(1))]
            result[(pin, related, kind, table)] = values
        match = re.match(r"capacitance\s*:\s*([0-9.e-]+)", line)
        if match and pin:
            result[(pin, "", "capacitance", "")] = [float(match.group(1))]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--ps", type=float, default=1.0, help="smallest change reported, in ps or fF")
    args = parser.parse_args()
    status = 0
    for corner in CORNERS:
        paths = [os.path.join(folder, f"{DESIGN}_{corner}.lib") for folder in (args.old, args.new)]
        for path in paths:
            if not os.path.isfile(path):
                print(f"FAIL {path} not found")
                return 1
        old, new = arcs(paths[0]), arcs(paths[1])
        if not old or not new:
            print(f"FAIL no arcs read at {corner}")
            return 1
        moved = []
        for key in sorted(set(old) | set(new)):
            if key not in old or key not in new:
                moved.append((key, None))
                continue
            if len(old[key]) != len(new[key]):
                moved.append((key, None))
                continue
            change = max(abs(a - b) for a, b in zip(old[key], new[key])) * 1000.0
            if change >= args.ps:
                moved.append((key, change))
        print(f"{corner}: {len(old)} arcs and capacitances in the old views, {len(new)} in the new, {len(moved)} moved by "
              f"{args.ps:g} ps (fF) or more")
        for (pin, related, kind, table), change in moved:
            text = "added or removed" if change is None else f"{change:.1f}"
            print(f"  {pin:24s} {related:12s} {kind:22s} {table:18s} {text}")
    lefs = [os.path.join(folder, f"{DESIGN}.lef") for folder in (args.old, args.new)]
    for path in lefs:
        if not os.path.isfile(path):
            print(f"FAIL {path} not found")
            return 1
    old_lef, new_lef = (open(path).read().splitlines() for path in lefs)
    changed = [line for line in difflib.unified_diff(old_lef, new_lef, lineterm="", n=0)
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    print(f"LEF: {'unchanged' if not changed else f'{len(changed)} lines differ'}")
    for line in changed[:40]:
        print("  " + line)
    return status


if __name__ == "__main__":
    sys.exit(main())
