#!/usr/bin/env python3
# =============================================================================
# clock_wires.py : clock nets whose wiring differs between two DEFs
# =============================================================================

import argparse
import re
import sys


def read_nets(path):
    """Connections and wiring of every clock net in the NETS section."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL, no NETS section in {path}")
    for statement in section.group(1).split(";\n"):
        statement = statement.strip()
        if not statement.startswith("- ") or "+ USE CLOCK" not in statement:
            continue
        head, _, wiring = statement.partition("+ ROUTED")
        name = head.split()[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", head.split("+ USE")[0])
        segments = sorted(" ".join(part.split()) for part in wiring.split("NEW"))
        nets[name] = (pins, segments)
    if not nets:
        sys.exit(f"FAIL, no clock net in {path}")
    return nets


def read_arrivals(path):
    """ARRIVAL lines of clock_insertion.tcl: (corner, pin) to ns."""
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("ARRIVAL "):
                _, corner, pin, value = line.split()
                arrivals[(corner, pin)] = float(value)
    return arrivals


def compare_arrivals(before_path, after_path):
    before = read_arrivals(before_path)
    after = read_arrivals(after_path)
    if set(before) != set(after):
        sys.exit(f"FAIL, {before_path} and {after_path} list different pins")
    worst = {}
    for corner, pin in sorted(before):
        delta = after[(corner, pin)] - before[(corner, pin)]
        print(f"INSERTION {corner} {pin} {before[(corner, pin)]:.4f} {after[(corner, pin)]:.4f} {delta:+.4f}")
        if abs(delta) >= abs(worst.get(corner, 0.0)):
            worst[corner] = delta
    for corner, delta in sorted(worst.items()):
        print(f"INSERTION {corner} largest change {delta:+.4f} ns over the changed nets' input pins")
    print(f"INSERTION {len(before)} pin arrivals compared")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--start", help="DEF before the change")
parser.add_argument("--final", help="DEF after the change")
parser.add_argument("--sinks", help="file for the changed nets' pins, one INSTANCE/PIN a line")
parser.add_argument("--arrivals", nargs=2, metavar=("BEFORE", "AFTER"),
                    help="compare clock_insertion.tcl logs instead")
args = parser.parse_args()

if args.arrivals:
    compare_arrivals(*args.arrivals)
    sys.exit(0)
if not args.start or not args.final:
    sys.exit("FAIL, --start and --final are needed")

start = read_nets(args.start)
final = read_nets(args.final)

changed = []
for name in sorted(set(start) | set(final)):
    if name not in start or name not in final:
        changed.append(name)
        print(f"CLOCKWIRE {name} {'added' if name in final else 'removed'}")
        continue
    before = set(start[name][1])
    after = set(final[name][1])
    if start[name][0] != final[name][0] or before != after:
        changed.append(name)
        print(f"CLOCKWIRE {name} changed: {len(before - after)} of {len(before)} segments and vias "
              f"gone, {len(after - before)} new")

pins = []
for name in changed:
    for instance, pin in final.get(name, start.get(name))[0]:
        if instance != "PIN":
            pins.append(f"{instance}/{pin}")
if args.sinks:
    with open(args.sinks, "w") as handle:
        handle.write("".join(f"{pin}\n" for pin in pins))
print(f"CLOCKWIRE {len(changed)} of {len(final)} clock nets changed, {len(pins)} pins on them")
