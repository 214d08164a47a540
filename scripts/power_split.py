#!/usr/bin/env python3
# =============================================================================
# power_split.py : split of sign-off's workload power by kind of cell
# =============================================================================
"""Reads the per-instance power table that sign-off's power check writes
(power/instances.tsv in its output folder) and splits the block's power into
the SRAMs' own Liberty power (clock edges and leakage), the allowance added
to each SRAM, the clock tree (clock buffers, inverters and gates, with the
switching power of the clock nets that they drive), registers and other
logic. The parts must add up to the power_mw figure of the same run's
report, within 0.01 mW, or the script fails.

    power_split.py --run build/signoff/dpm --limits signoff/dpm.limits.toml
"""

import argparse
import collections
import csv
import json
import sys
import tomllib
from pathlib import Path

CLOCK_PREFIXES = ("clkbuf", "clkinv", "clkdlybuf", "sdlclkp", "dlclkp")
REGISTER_PREFIXES = ("dfxtp", "dfxbp", "dfrtp", "dfstp", "dfbbp", "sdfxtp", "sdfxbp",
                     "sedfxtp", "edfxtp", "sdfrtp", "dlxtp", "dlxtn", "dlxbn")
TOLERANCE_MW = 0.01


def kind_of(cell):
    short = cell.replace("sky130_fd_sc_hd__", "")
    if cell.startswith("sky130_sram"):
        return "sram", short
    if short.startswith(CLOCK_PREFIXES):
        return "clock", short
    if short.startswith(REGISTER_PREFIXES):
        return "register", short
    return "other", short


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--run", required=True, help="sign-off output folder of the block")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--total-mw", type=float, help="total to hold the parts to, in place of report.json's")
    parser.add_argument("--top", type=int, default=8, help="cell kinds and units listed")
    args = parser.parse_args()

    run = Path(args.run)
    table = run / "power" / "instances.tsv"
    limits = tomllib.loads(Path(args.limits).read_text())
    macro_mw = limits["power"]["macro_mw"]
    if args.total_mw is None:
        total = json.loads((run / "report.json").read_text())["figures"]["power_mw"]
    else:
        total = args.total_mw

    parts = collections.defaultdict(float)
    cells = collections.defaultdict(float)
    units = collections.defaultdict(float)
    sram_count = collections.Counter()
    rows = 0
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            kind, short = kind_of(row["cell"])
            power = float(row["total_w"]) * 1e3
            parts[kind] += power
            if kind == "sram":
                sram_count[row["cell"]] += 1
                continue
            cells[short] += power
            unit = row["instance"].split("/")[0] if "/" in row["instance"] else "top"
            units[(unit, kind)] += power
    if rows == 0:
        sys.exit(f"FAIL, {table} holds no instance")
    missing = [cell for cell in sram_count if cell not in macro_mw]
    if missing:
        sys.exit(f"FAIL, no allowance for {', '.join(missing)} in {args.limits}")
    allowance = sum(macro_mw[cell] * count for cell, count in sram_count.items())

    names = [("sram", "SRAM Liberty power (clock edges, leakage)"),
             ("allowance", "SRAM allowance"),
             ("clock", "clock tree (buffers, gates, clock nets)"),
             ("register", "registers"),
             ("other", "other logic")]
    parts["allowance"] = allowance
    added = sum(parts[key] for key, _ in names)
    for key, label in names:
        print(f"PART {label:<44} {parts[key]:8.2f} mW {100 * parts[key] / added:5.1f}%")
    print(f"PART {'total':<44} {added:8.2f} mW")
    print(f"SRAMS {sum(sram_count.values())}, {parts['sram'] / sum(sram_count.values()):.3f} mW each from Liberty")
    for cell, power in sorted(cells.items(), key=lambda item: -item[1])[:args.top]:
        print(f"CELL {cell:<20} {power:7.3f} mW")
    for (unit, kind), power in sorted(units.items(), key=lambda item: -item[1])[:args.top]:
        print(f"UNIT {unit:<8} {kind:<9} {power:7.3f} mW")
    if abs(added - total) > TOLERANCE_MW:
        sys.exit(f"FAIL, the parts add up to {added:.3f} mW, the run's power_mw is {total:.3f} mW")
    print(f"PASS, the parts add up to the run's power_mw of {total:.2f} mW")


if __name__ == "__main__":
    main()
