#!/usr/bin/env python3
# =============================================================================
# unit_placement.py : where each unit's cells lie in a placed DEF
# =============================================================================
"""Prints, for each top-level unit of a placed DEF, its cell count and the 5th
to 95th percentile of its cell origins in x and y (um), as the rows of the
floorplan section's unit table. --registers PREFIX adds a row for the
registers whose names start with PREFIX (such as u_lag/u_lanes.), since the
units keep only their registers' names. Taps, fill and the SRAMs are left out.
A placed-component line that is not read stops the script."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+ ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
SKIP = re.compile(r"__(tapvpwrvgnd|fill|decap)|^sky130_sram")
NAMES = {"u_fifo": "input FIFO", "u_seq": "sequencer", "u_lag": "lag array", "u_mom": "moment unit",
         "u_range": "range stage", "u_kdp": "KDP estimator", "u_out": "output FIFO"}


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--registers", action="append", default=[], help="register name prefix for a row")
    args = parser.parse_args()

    units = None
    groups = {}
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            match = UNITS.match(line)
            if match:
                units = float(match.group(1))
            if line.startswith("COMPONENTS "):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.strip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                sys.exit("unit_placement: component line not read: %s" % line.rstrip())
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if SKIP.search(master):
                continue
            point = (int(match.group(3)) / units, int(match.group(4)) / units)
            unit = name.split("/", 1)[0] if "/" in name else "top"
            groups.setdefault(unit, []).append(point)
            for prefix in args.registers:
                if name.startswith(prefix):
                    groups.setdefault(prefix, []).append(point)
    if units is None or not groups:
        sys.exit("unit_placement: %s has no units or no placed cells" % args.def_file)

    order = [unit for unit in NAMES if unit in groups] + args.registers + \
            sorted(unit for unit in groups if unit not in NAMES and unit not in args.registers)
    print("%-24s %7s  %-14s %-14s" % ("unit", "cells", "x", "y"))
    for unit in order:
        points = groups.get(unit, [])
        if not points:
            print("%-24s %7d" % (unit, 0))
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        label = NAMES.get(unit, unit + "*" if unit in args.registers else unit)
        print("%-24s %7s  %4.0f to %-6.0f %4.0f to %-6.0f" % (
            label, format(len(points), ","), percentile(xs, 0.05), percentile(xs, 0.95),
            percentile(ys, 0.05), percentile(ys, 0.95)))


if __name__ == "__main__":
    main()
