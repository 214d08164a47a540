#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : floorplan, pin, layer and scan targets on DEF
# =============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
UTIL_TARGET = 48.0
UTIL_TOLERANCE = 2.0
KEEPOUT_UM = 30.0
PAIR_STREET_UM = 40.0
RAY_STRIP_UM = 80.0
SCAN_CHAINS = 8
SCAN_SPREAD = 4
TOP_SIGNAL_LAYER = "met4"
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Planned row and orientation of each SRAM slot
MACRO_PLAN = {
    "g0": ("north", "FN"), "g1": ("north", "N"), "g2": ("north", "FN"), "g3": ("north", "N"),
    "g4": ("south", "S"), "g5": ("south", "FS"), "g6": ("south", "S"), "g7": ("south", "FS"),
    "r0": ("east", "N"), "r1": ("east", "FS"),
}

PIN_EDGES = [
    (re.compile(r"^(s_.*|clk_in|rst_in_n)$"), "west"),
    (re.compile(r"^m_.*$"), "east"),
    (re.compile(r"^(clk_core|rst_core_n|st_.*|scan_.*)$"), "south"),
    (re.compile(r"^(VDD|VSS)$"), "west/east"),
]

SETTINGS = {
    "target_util": lambda value: abs(float(value) * 100.0 - UTIL_TARGET) < 1e-6,
    "keepout": lambda value: float(value) >= KEEPOUT_UM,
    "pair_street": lambda value: float(value) >= PAIR_STREET_UM,
    "ray_strip_min": lambda value: float(value) >= RAY_STRIP_UM,
    "signal_layer_max": lambda value: value == TOP_SIGNAL_LAYER,
    "scan_chains": lambda value: int(value) == SCAN_CHAINS,
    "pin_layer_hor": lambda value: LAYER_ORDER.index(value) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER),
    "pin_layer_ver": lambda value: LAYER_ORDER.index(value) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER),
}


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
def read_lef(paths):
    # Returns {macro: (width, height, {pin: direction}, class)}
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = [0.0, 0.0, {}, ""]
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name][3] = words[1]
                elif words[0] == "SIZE":
                    macros[name][0] = float(words[1])
                    macros[name][1] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name][2][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name][2][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macros[name][2][pin] = "SUPPLY"
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.routed_layers = defaultdict(set)
        self.parse()

    def parse(self):
        with open(self.path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = float(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError("no DIEAREA in %s" % self.path)
        self.die = tuple(int(value) for value in die.groups())

        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                 text, re.M):
            site, x, y, count, rows, step_x, step_y = match.groups()
            x, y, count, rows, step_x = int(x), int(y), int(count), int(rows), int(step_x)
            self.rows.append((x, y, x + count * step_x, y + rows))

        components = self.section(text, "COMPONENTS")
        for statement in components:
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
            if not match:
                raise ValueError("unparsed component: %s" % statement[:80])
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                self.components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
            else:
                self.components[name] = (master, None, None, None)

        for statement in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)", statement)
            name = match.group(1)
            ports = []
            for port in re.split(r"\+\s+PORT", statement):
                layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                    port)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                if not layers:
                    continue
                if not place:
                    raise ValueError("pin %s has a shape but no place" % name)
                px, py = int(place.group(1)), int(place.group(2))
                for layer, x0, y0, x1, y1 in layers:
                    ports.append((layer, px + int(x0), py + int(y0), px + int(x1), py + int(y1)))
            self.pins[name] = ports

        for statement in self.section(text, "BLOCKAGES"):
            if not statement.startswith("- PLACEMENT"):
                continue
            soft = "+ SOFT" in statement or "+ PARTIAL" in statement
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                self.blockages.append((soft, tuple(int(value) for value in box)))

        for statement in self.section(text, "NETS"):
            match = re.match(r"-\s+(\S+)", statement)
            name = match.group(1)
            head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)", statement, maxsplit=1)
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
                self.routed_layers[layer].add(name)

    @staticmethod
    def section(text, keyword):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (keyword, keyword), text, re.M | re.S)
        if not match:
            return []
        statements = []
        for chunk in match.group(1).split(";"):
            chunk = " ".join(chunk.split())
            if chunk.startswith("-"):
                statements.append(chunk)
        return statements

    def um(self, value):
        return value / self.units


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def placed_box(component, macros):
    master, x, y, orient = component
    width, height = macros[master][0], macros[master][1]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * 1000), y + round(height * 1000))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=1):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def core_box(design):
    if not design.rows:
        raise ValueError("no ROW in %s" % design.path)
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + 2720)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def result(self, group, ok, message):
        print("%-6s %-12s %s" % ("PASS" if ok else "FAIL", group, message))
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def check_utilization(design, macros, report):
    core = core_box(design)
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    area = 0.0
    for name, component in design.components.items():
        master = component[0]
        if master not in macros:
            report.result("utilization", False, "no LEF for %s (%s)" % (master, name))
            return
        area += macros[master][0] * macros[master][1]
    util = 100.0 * area / core_area
    report.result("utilization", abs(util - UTIL_TARGET) <= UTIL_TOLERANCE,
                  "%.2f %% of a core of %.1f x %.1f um (target %.0f +- %.0f)"
                  % (util, design.um(core[2] - core[0]), design.um(core[3] - core[1]),
                     UTIL_TARGET, UTIL_TOLERANCE))


def find_srams(design):
    srams = {}
    for name, component in design.components.items():
        if component[0] != SRAM:
            continue
        match = re.search(r"(?:^|[./])u_(g[0-7]|r[01])[./]", name.replace("\\", ""))
        slot = match.group(1) if match else name
        srams[slot] = (name, component)
    return srams


def check_macros(design, macros, report):
    core = core_box(design)
    srams = find_srams(design)
    boxes = {}
    for slot, (row, orient) in MACRO_PLAN.items():
        if slot not in srams:
            report.result("macros", False, "no SRAM in slot %s" % slot)
            continue
        name, component = srams[slot]
        if component[1] is None:
            report.result("macros", False, "%s is not placed" % name)
            continue
        box = placed_box(component, macros)
        boxes[slot] = box
        problems = []
        if component[3] != orient:
            problems.append("orientation %s, planned %s" % (component[3], orient))
        if row == "north" and box[3] != core[3]:
            problems.append("top edge %.2f, core top %.2f" % (design.um(box[3]), design.um(core[3])))
        if row == "south" and box[1] != core[1]:
            problems.append("bottom edge %.2f, core bottom %.2f" % (design.um(box[1]), design.um(core[1])))
        if row == "east" and box[2] != core[2]:
            problems.append("east edge %.2f, core east %.2f" % (design.um(box[2]), design.um(core[2])))
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append("outside the core")
        report.result("macros", not problems, "%s %s %s at %.2f %.2f%s"
                      % (slot, name, component[3], design.um(box[0]), design.um(box[1]),
                         ": " + ", ".join(problems) if problems else ""))
    extra = set(srams) - set(MACRO_PLAN)
    if extra:
        report.result("macros", False, "SRAMs outside the plan: %s" % ", ".join(sorted(extra)))
    if len(boxes) != len(MACRO_PLAN):
        return

    # Rows run west to east, pairs share a street, ray SRAMs leave strips
    for row in (["g0", "g1", "g2", "g3"], ["g4", "g5", "g6", "g7"]):
        for west, east in zip(row, row[1:]):
            gap = design.um(boxes[east][0] - boxes[west][2])
            report.result("macros", gap >= PAIR_STREET_UM - 1e-3,
                          "street %s-%s %.2f um (at least %.0f)" % (west, east, gap, PAIR_STREET_UM))
    north_bottom = min(boxes[slot][1] for slot in ("g0", "g1", "g2", "g3"))
    south_top = max(boxes[slot][3] for slot in ("g4", "g5", "g6", "g7"))
    strips = [design.um(north_bottom - boxes["r0"][3]), design.um(boxes["r1"][1] - south_top)]
    report.result("macros", min(strips) >= RAY_STRIP_UM - 1e-3 and boxes["r1"][3] < boxes["r0"][1],
                  "ray strips %.2f and %.2f um (at least %.0f), corridor %.2f um"
                  % (strips[0], strips[1], RAY_STRIP_UM, design.um(boxes["r0"][1] - boxes["r1"][3])))


def check_keepouts(design, macros, report):
    core = core_box(design)
    hard = [box for soft, box in design.blockages if not soft]
    ring = KEEPOUT_UM * design.units
    rings = []
    for slot, (name, component) in sorted(find_srams(design).items()):
        if component[1] is None:
            continue
        box = placed_box(component, macros)
        want = (max(box[0] - ring, core[0]), max(box[1] - ring, core[1]),
                min(box[2] + ring, core[2]), min(box[3] + ring, core[3]))
        rings.append((slot, want))
        ok = any(covers(blockage, want) for blockage in hard)
        report.result("keepout", ok, "%s ring of %.0f um %s" % (slot, KEEPOUT_UM, "present" if ok else "missing"))

    # No standard cell may sit in a ring
    intruders = []
    for name, component in design.components.items():
        master = component[0]
        if master == SRAM or component[1] is None or macros.get(master, [0, 0, {}, ""])[3] == "BLOCK":
            continue
        box = placed_box(component, macros)
        for slot, want in rings:
            if overlap(box, want):
                intruders.append("%s in %s" % (name, slot))
                break
    report.result("keepout", not intruders, "%d cells inside rings%s"
                  % (len(intruders), ": " + ", ".join(intruders[:5]) if intruders else ""))


def check_pins(design, report):
    die = design.die
    problems = []
    counted = 0
    for name, ports in design.pins.items():
        plain = name.replace("\\", "")
        base = re.sub(r"\[\d+\]$", "", plain)
        wanted = None
        for pattern, edge in PIN_EDGES:
            if pattern.match(base):
                wanted = edge
        if wanted is None:
            problems.append("%s has no planned edge" % plain)
            continue
        if not ports:
            problems.append("%s is not placed" % plain)
            continue
        for layer, x0, y0, x1, y1 in ports:
            edges = []
            if x0 <= die[0]:
                edges.append("west")
            if x1 >= die[2]:
                edges.append("east")
            if y0 <= die[1]:
                edges.append("south")
            if y1 >= die[3]:
                edges.append("north")
            if not any(edge in wanted.split("/") for edge in edges):
                problems.append("%s on %s, planned %s" % (plain, "/".join(edges) or "no edge", wanted))
            if wanted != "west/east" and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
                problems.append("%s on %s" % (plain, layer))
            if wanted == "west/east" and layer != "met5":
                problems.append("supply pin %s on %s" % (plain, layer))
        counted += 1
    report.result("pins", not problems, "%d pins checked%s" % (counted, ": " + "; ".join(problems[:8]) if problems else ""))


def check_layers(design, settings_path, report):
    high = [layer for layer in design.routed_layers
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)]
    report.result("layers", not high, "signal wires above %s: %s"
                  % (TOP_SIGNAL_LAYER, ", ".join("%s (%d nets)" % (layer, len(design.routed_layers[layer]))
                                                 for layer in high) or "none"))
    if settings_path is None:
        return
    values = {}
    with open(settings_path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    for key, test in SETTINGS.items():
        if key not in values:
            report.result("settings", False, "%s is not set in %s" % (key, settings_path))
            continue
        report.result("settings", test(values[key]), "%s = %s" % (key, values[key]))


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
def check_scan(design, macros, report):
    # Pin to net map, and per net its driver and loads
    pin_net = {}
    loads = defaultdict(list)
    driver = {}
    port_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
                continue
            pin_net[(inst, pin)] = net
            master = design.components.get(inst, (None,))[0]
            direction = macros.get(master, [0, 0, {}, ""])[2].get(pin, "INOUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            elif direction == "INPUT":
                loads[net].append((inst, pin))

    def master_of(inst):
        return design.components[inst][0]

    def signal_pins(inst, direction):
        pins = macros[master_of(inst)][2]
        return [pin for pin, kind in pins.items() if kind == direction]

    def is_buffer(inst):
        return re.match(r"^sky130_fd_sc_hd__(buf|clkbuf|dlymetal|dlygate|clkdlybuf)", master_of(inst)) is not None

    def is_inverter(inst):
        return re.match(r"^sky130_fd_sc_hd__(inv|clkinv)_", master_of(inst)) is not None

    def is_scan_flop(inst):
        return re.match(r"^sky130_fd_sc_hd__se?dfxtp_\d+$", master_of(inst)) is not None

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for port, port_side in port_net.items():
                if port_side == net:
                    return port
            if net not in driver:
                return None
            source = driver[net][0]
            master = master_of(source)
            if "sdlclkp" in master or "dlclkp" in master:
                net = pin_net.get((source, "CLK"))
            elif re.match(r"^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)", master):
                net = pin_net.get((source, signal_pins(source, "INPUT")[0]))
            else:
                return None
        return None

    def next_stops(net):
        # Scan data pins and scan outputs reached through buffers and inverters,
        # each with the number of inversions on the way
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port, port_side in port_net.items():
                if port_side == current and re.match(r"^scan_out\\?\[\d+\\?\]$", port):
                    stops.append(("PORT", port, inversions))
            for inst, pin in loads.get(current, []):
                if pin == "SCD" and is_scan_flop(inst):
                    stops.append((inst, pin, inversions))
                elif is_buffer(inst) or is_inverter(inst):
                    out = pin_net.get((inst, signal_pins(inst, "OUTPUT")[0]))
                    if out is not None:
                        pending.append((out, inversions + (1 if is_inverter(inst) else 0)))
        return stops

    flops = [name for name in design.components if is_scan_flop(name)]
    chains = []
    visited = set()
    problems = []
    for number in range(SCAN_CHAINS):
        port = None
        for candidate in (r"scan_in\[%d\]" % number, "scan_in[%d]" % number):
            if candidate in port_net:
                port = candidate
        if port is None:
            problems.append("scan_in[%d] drives nothing" % number)
            chains.append([])
            continue
        chain = []
        net = port_net[port]
        end = None
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                problems.append("chain %d breaks after %d flops (%d next stops)" % (number, len(chain), len(stops)))
                break
            inst, pin, inversions = stops[0]
            if inversions % 2:
                problems.append("chain %d is inverted before %s" % (number, inst))
            if inst == "PORT":
                end = pin.replace("\\", "")
                break
            if inst in visited:
                problems.append("chain %d meets %s twice" % (number, inst))
                break
            visited.add(inst)
            chain.append(inst)
            net = pin_net.get((inst, "Q"))
            if net is None:
                problems.append("chain %d: %s has no Q net" % (number, inst))
                break
        if end is not None and end != "scan_out[%d]" % number:
            problems.append("chain %d ends on %s" % (number, end))
        chains.append(chain)

    lengths = [len(chain) for chain in chains]
    report.result("scan", not problems and len(visited) == len(flops) and len(flops) > 0,
                  "%d chains, %d of %d scan flops stitched%s"
                  % (len([chain for chain in chains if chain]), len(visited), len(flops),
                     ": " + "; ".join(problems[:6]) if problems else ""))
    spread = max(lengths) - min(lengths) if lengths else 0
    report.result("scan", len(lengths) == SCAN_CHAINS and spread <= SCAN_SPREAD,
                  "lengths %s (spread %d, at most %d)" % (" ".join(str(n) for n in lengths), spread, SCAN_SPREAD))

    for number, chain in enumerate(chains):
        if not chain:
            continue
        domains = [clock_root(inst) for inst in chain]
        unknown = [inst for inst, domain in zip(chain, domains) if domain is None]
        changes = sum(1 for a, b in zip(domains, domains[1:]) if a != b)
        last = chain[-1].replace("\\", "")
        ends_on_first_stage = re.search(r"(^|[./])stage1([^A-Za-z0-9_]|$)", last) is not None

        # A synchronizer's first stage is followed by the stage it drives
        out_of_order = []
        for position, inst in enumerate(chain[:-1]):
            if re.search(r"(^|[./])stage1([^A-Za-z0-9_]|$)", inst.replace("\\", "")) is None:
                continue
            q_net = pin_net.get((inst, "Q"))
            second = [load for load, pin in loads.get(q_net, []) if pin == "D" and is_scan_flop(load)]
            if chain[position + 1] not in second:
                out_of_order.append(inst.replace("\\", ""))
        ok = not unknown and changes <= 1 and not ends_on_first_stage and not out_of_order
        order = []
        for domain in domains:
            if not order or order[-1] != domain:
                order.append(domain)
        report.result("scan", ok, "chain %d: %d flops, domains %s%s%s%s"
                      % (number, len(chain), " -> ".join(str(domain) for domain in order),
                         ", ends on synchronizer stage %s" % last if ends_on_first_stage else "",
                         ", %d flops with no clock port" % len(unknown) if unknown else "",
                         ", synchronizer out of order at %s" % ", ".join(out_of_order) if out_of_order else ""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
GROUPS = ["utilization", "macros", "keepout", "pins", "layers", "scan"]


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan and scan targets on DEF files.")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage (utilization)")
    parser.add_argument("--placed", help="DEF of the placed design (all other checks)")
    parser.add_argument("--cells", default="build/cells", help="folder of the restricted LEF views")
    parser.add_argument("--settings", help="flow settings to hold to the targets")
    parser.add_argument("--only", nargs="+", choices=GROUPS, help="run these groups alone")
    options = parser.parse_args()

    groups = options.only or GROUPS
    lefs = [os.path.join(options.cells, "sky130_fd_sc_hd.lef"), os.path.join(options.cells, SRAM + ".lef")]
    report = Report()
    try:
        macros = read_lef(lefs)
        if "utilization" in groups:
            if not options.floorplan:
                report.result("utilization", False, "no floorplan DEF given")
            else:
                check_utilization(Def(options.floorplan), macros, report)
        placed_groups = [group for group in groups if group != "utilization"]
        if placed_groups:
            if not options.placed:
                report.result("placed", False, "no placed DEF given")
            else:
                design = Def(options.placed)
                if "macros" in groups:
                    check_macros(design, macros, report)
                if "keepout" in groups:
                    check_keepouts(design, macros, report)
                if "pins" in groups:
                    check_pins(design, report)
                if "layers" in groups:
                    check_layers(design, options.settings, report)
                if "scan" in groups:
                    check_scan(design, macros, report)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.result("run", False, "check could not run: %s" % error)

    print("check_floorplan: %d passed, %d failed" % (report.passes, report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
