#!/usr/bin/env python3
# =============================================================================
# check_window.py : the power window of a sustained variant against the bench
# =============================================================================
"""The [power] window of signoff/BLOCK_sustained.toml must be the sustained
part that the throughput run prints (first to last data word taken). Fails on
a missing file, a missing line or a window that differs by 0.1 ns or more."""

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--throughput", required=True, help="workload.txt of make throughput")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        sys.exit("check_window: FAIL, %s sets no power window" % args.config)
    with open(args.throughput) as handle:
        match = re.search(r"^THROUGHPUT sustained window ([\d.]+) ns to ([\d.]+) ns", handle.read(), re.M)
    if not match:
        sys.exit("check_window: FAIL, %s prints no sustained window" % args.throughput)
    bench = (float(match.group(1)), float(match.group(2)))
    config = (float(power["from_ns"]), float(power["to_ns"]))
    if any(abs(a - b) >= 0.1 for a, b in zip(bench, config)):
        sys.exit("check_window: FAIL, %s window %.1f to %.1f ns, the bench's %.1f to %.1f ns"
                 % ((args.config,) + config + bench))
    print("check_window: PASS, %s window %.1f to %.1f ns is the bench's" % ((args.config,) + config))


if __name__ == "__main__":
    main()
