#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : chain lengths and a broken-chain netlist copy
# =============================================================================

import argparse
import re
import sys


def read_chains(path, count):
    chains = [[] for _ in range(count)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) >= count:
                raise ValueError("%s:%d: unreadable line: %s" % (path, number, line.rstrip()))
            chains[int(fields[0])].append(fields[1])
    for index, chain in enumerate(chains):
        if not chain:
            raise ValueError("%s: chain %d is empty" % (path, index))
    return chains


def plain_name(name):
    # The list escapes brackets, the netlist escapes whole identifiers
    return name.replace("\\", "").strip()


def instance_span(text, name):
    pattern = re.compile(r"^\s*\S+\s+\\?%s\s+\(" % re.escape(plain_name(name)), re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise ValueError("instance %s found %d times" % (name, len(found)))
    end = text.find(");", found[0].end())
    if end < 0:
        raise ValueError("instance %s has no end" % name)
    return found[0].start(), end + 2


def pin_connection(block, pin):
    match = re.search(r"\.%s\(([^()]*)\)" % pin, block)
    if not match:
        raise ValueError("pin %s not found in: %s" % (pin, block[:80]))
    return match


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
def flop_instances(text):
    pattern = re.compile(r"^\s*sky130_fd_sc_hd__\w*df\w*\s+(\\\S+ |\S+)\s*\(", re.M)
    return [plain_name(found.group(1)) for found in pattern.finditer(text)]


def lengths(arguments):
    chains = read_chains(arguments.chains, arguments.count)

    # Every flop of the netlist must sit in exactly one chain
    if arguments.netlist:
        with open(arguments.netlist) as handle:
            flops = flop_instances(handle.read())
        listed = [plain_name(name) for chain in chains for name in chain]
        missing = sorted(set(listed) - set(flops))
        unlisted = sorted(set(flops) - set(listed))
        if missing or unlisted or len(set(listed)) != len(listed):
            for name in missing[:10]:
                print("listed flop not in the netlist: %s" % name, file=sys.stderr)
            for name in unlisted[:10]:
                print("flop in no chain: %s" % name, file=sys.stderr)
            raise ValueError("%d listed, %d distinct, %d flops in %s, %d missing, %d in no chain"
                             % (len(listed), len(set(listed)), len(flops), arguments.netlist,
                                len(missing), len(unlisted)))

    for index, chain in enumerate(chains):
        print("+chain_length_%d=%d" % (index, len(chain)))


def bypass(arguments):
    chains = read_chains(arguments.chains, arguments.count)
    chain = chains[arguments.chain]
    position = arguments.position
    if not 2 <= position < len(chain):
        raise ValueError("position %d outside 2 to %d" % (position, len(chain) - 1))

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Flop at position takes its scan input from two flops upstream, so the
    # flop between them drops out of the chain.
    source_start, source_end = instance_span(text, chain[position - 2])
    source_net = pin_connection(text[source_start:source_end], "Q").group(1)

    start, end = instance_span(text, chain[position])
    block = text[start:end]
    scan_pin = pin_connection(block, "SCD")
    block = block[:scan_pin.start(1)] + source_net + block[scan_pin.end(1):]

    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print("chain %d: %s now takes SCD from %s, skipping %s"
          % (arguments.chain, plain_name(chain[position]), plain_name(source_net), plain_name(chain[position - 1])))


def main():
    parser = argparse.ArgumentParser(description="Scan chain list helper")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch step")
    parser.add_argument("--count", type=int, default=8, help="number of chains")
    commands = parser.add_subparsers(dest="command", required=True)

    count = commands.add_parser("lengths", help="print one plusarg per chain length")
    count.add_argument("--netlist", help="netlist whose flops must all be listed")

    cut = commands.add_parser("bypass", help="write a netlist copy with one flop bypassed")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--output", required=True)
    cut.add_argument("--chain", type=int, default=3)
    cut.add_argument("--position", type=int, default=500)

    arguments = parser.parse_args()
    try:
        {"lengths": lengths, "bypass": bypass}[arguments.command](arguments)
    except (OSError, ValueError) as error:
        print("scan_chains: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
