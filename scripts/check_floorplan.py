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
TIE_CELL = "sky130_fd_sc_hd__conb_1"
TAP_CELL = "sky130_fd_sc_hd__tapvpwrvgnd_1"
SITE_HEIGHT_UM = 2.72

# Spare clusters: kind and master of each spare, its reach over the free rows
# and its share of the placed cells
SPARE_CELLS = {
    "inverter_0": "inv_4", "inverter_1": "inv_4", "buffer_0": "buf_4", "buffer_1": "buf_4",
    "nand_0": "nand2_2", "nand_1": "nand2_2", "nor_0": "nor2_2", "nor_1": "nor2_2",
    "and": "and2_2", "or": "or2_2", "xor": "xor2_2", "mux": "mux2_2",
    "aoi": "a21oi_2", "oai": "o21ai_2", "flop_0": "sdfxtp_2", "flop_1": "sdfxtp_2",
}
SPARE_REACH_UM = 250.0
SPARE_SHARE = (1.0, 3.0)
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
SPARE_TIE_NAME = re.compile(r"^spare_tie_(\d+)$")
SPARE_TIE_NET = "spare_tie_%d_low"
SPARE_TIE_NET_NAME = re.compile(r"^spare_tie_\d+_low$")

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
    "spare_reach": lambda value: abs(float(value) - SPARE_REACH_UM) < 1e-6,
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
        self.row_sites = []
        self.components = {}
        self.placement = {}
        self.vias = {}
        self.wiring = {}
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
            self.row_sites.append((x, y, x + count * step_x, step_x, round(SITE_HEIGHT_UM * self.units)))

        components = self.section(text, "COMPONENTS")
        for statement in components:
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
            if not match:
                raise ValueError("unparsed component: %s" % statement[:80])
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                self.components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
                self.placement[name] = place.group(1)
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
            if SPARE_TIE_NET_NAME.match(name) and len(head) > 1:
                self.wiring[name] = statement[len(head[0]):]

        for statement in self.section(text, "VIAS"):
            match = re.match(r"-\s+(\S+)", statement)
            layers = set()
            rule = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if rule:
                layers.update(rule.groups())
            layers.update(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", statement))
            self.vias[match.group(1)] = layers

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
        self.skips = 0

    def skip(self, group, message):
        print("%-6s %-12s %s" % ("SKIP", group, message))
        self.skips += 1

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
# Connectivity
# -----------------------------------------------------------------------------
class Netlist:
    # Pin to net map, and per net its driver, loads and port
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_net = {}
        self.net_port = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                    self.net_port[net] = pin.replace("\\", "")
                    continue
                self.pin_net[(inst, pin)] = net
                direction = self.pins_of(inst).get(pin, "INOUT")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))

    def master_of(self, inst):
        return self.design.components[inst][0]

    def pins_of(self, inst):
        master = self.design.components.get(inst, (None,))[0]
        return self.macros.get(master, [0, 0, {}, ""])[2]

    def signal_pins(self, inst, direction):
        return [pin for pin, kind in self.pins_of(inst).items() if kind == direction]

    def is_buffer(self, inst):
        return re.match(r"^sky130_fd_sc_hd__(buf|clkbuf|dlymetal|dlygate|clkdlybuf)", self.master_of(inst)) is not None

    def is_inverter(self, inst):
        return re.match(r"^sky130_fd_sc_hd__(inv|clkinv)_", self.master_of(inst)) is not None

    def is_scan_flop(self, inst):
        return re.match(r"^sky130_fd_sc_hd__se?dfxtp_\d+$", self.master_of(inst)) is not None

    def is_clock_gate(self, inst):
        return re.match(r"^sky130_fd_sc_hd__s?dlclkp_", self.master_of(inst)) is not None

    def trace_back(self, net, through_gates=False):
        # Walks from a net back through buffers and inverters (and clock gates
        # if asked) to a port or to the first other driver. Returns the port
        # name or the (instance, pin) reached, and the instances passed.
        passed = []
        for _ in range(64):
            if net is None:
                return None, passed
            if net in self.net_port:
                return self.net_port[net], passed
            if net not in self.driver:
                return None, passed
            source, pin = self.driver[net]
            if self.is_buffer(source) or self.is_inverter(source):
                passed.append(source)
                net = self.pin_net.get((source, self.signal_pins(source, "INPUT")[0]))
            elif through_gates and self.is_clock_gate(source):
                passed.append(source)
                net = self.pin_net.get((source, "CLK"))
            else:
                return (source, pin), passed
        return None, passed


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
def trace_chains(netlist):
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
            for port, port_side in netlist.port_net.items():
                if port_side == current and re.match(r"^scan_out\\?\[\d+\\?\]$", port):
                    stops.append(("PORT", port, inversions))
            for inst, pin in netlist.loads.get(current, []):
                if pin == "SCD" and netlist.is_scan_flop(inst):
                    stops.append((inst, pin, inversions))
                elif netlist.is_buffer(inst) or netlist.is_inverter(inst):
                    out = netlist.pin_net.get((inst, netlist.signal_pins(inst, "OUTPUT")[0]))
                    if out is not None:
                        pending.append((out, inversions + (1 if netlist.is_inverter(inst) else 0)))
        return stops

    chains = []
    visited = set()
    problems = []
    for number in range(SCAN_CHAINS):
        port = None
        for candidate in (r"scan_in\[%d\]" % number, "scan_in[%d]" % number):
            if candidate in netlist.port_net:
                port = candidate
        if port is None:
            problems.append("scan_in[%d] drives nothing" % number)
            chains.append([])
            continue
        chain = []
        net = netlist.port_net[port]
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
            net = netlist.pin_net.get((inst, "Q"))
            if net is None:
                problems.append("chain %d: %s has no Q net" % (number, inst))
                break
        if end is not None and end != "scan_out[%d]" % number:
            problems.append("chain %d ends on %s" % (number, end))
        chains.append(chain)
    return chains, visited, problems


def check_scan(design, macros, report):
    netlist = Netlist(design, macros)

    def clock_root(inst):
        root, passed = netlist.trace_back(netlist.pin_net.get((inst, "CLK")), through_gates=True)
        return root if isinstance(root, str) else None

    flops = [name for name in design.components if netlist.is_scan_flop(name)]
    chains, visited, problems = trace_chains(netlist)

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
            q_net = netlist.pin_net.get((inst, "Q"))
            second = [load for load, pin in netlist.loads.get(q_net, []) if pin == "D" and netlist.is_scan_flop(load)]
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
# Spare cells
# -----------------------------------------------------------------------------
def read_via_layers(paths, design):
    # Layers of every via, from the technology LEF and the DEF's own VIAS
    layers = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    layers[name] = set()
                elif name is not None and len(words) >= 2 and words[0] == "LAYER":
                    layers[name].add(words[1])
                elif name is not None and words[:2] == ["END", name]:
                    name = None
    layers.update(design.vias)
    return layers


def read_pin_shapes(path, wanted):
    # Returns {(macro, pin): [(layer, x0, y0, x1, y1)]} in microns for the macros wanted
    shapes = defaultdict(list)
    macro = pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in wanted else None
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                shapes[(macro, pin)].append((layer,) + tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return shapes


def placed_shape(shape, component, macros, units):
    # A pin rectangle of a cell, moved to the cell's place and orientation
    master, x, y, orient = component
    width, height = macros[master][0], macros[master][1]
    layer, x0, y0, x1, y1 = shape
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    else:
        raise ValueError("orientation %s of a %s is not handled" % (orient, master))
    return (layer, x + round(box[0] * units), y + round(box[1] * units), x + round(box[2] * units),
            y + round(box[3] * units))


def segment_worst(low, high, y, centres):
    # Largest distance from a point of the segment [low, high] at height y to
    # its nearest centre. The squared distance is x^2 plus the lower envelope
    # of one line per centre, so the largest value lies on an end or on a
    # corner of that envelope.
    lines = sorted(((-2.0 * cx, cx * cx + (y - cy) ** 2) for cx, cy in centres), key=lambda line: (-line[0], line[1]))
    hull = []
    for slope, offset in lines:
        if hull and hull[-1][0] == slope:
            continue
        while len(hull) >= 2:
            (s1, o1), (s2, o2) = hull[-2], hull[-1]
            if (offset - o1) * (s1 - s2) <= (o2 - o1) * (s1 - slope):
                hull.pop()
            else:
                break
        hull.append((slope, offset))
    points = [low, high]
    for (s1, o1), (s2, o2) in zip(hull, hull[1:]):
        x = (o2 - o1) / (s1 - s2)
        if low < x < high:
            points.append(x)
    worst = (-1.0, None)
    for x in points:
        value = min(x * x + slope * x + offset for slope, offset in hull)
        worst = max(worst, (max(value, 0.0) ** 0.5, x))
    return worst


def free_pieces(x0, x1, y0, y1, boxes):
    pieces = [(x0, x1)]
    for box in boxes:
        if box[1] >= y1 or box[3] <= y0:
            continue
        cut = []
        for a, b in pieces:
            if box[2] <= a or box[0] >= b:
                cut.append((a, b))
                continue
            if box[0] > a:
                cut.append((a, box[0]))
            if box[2] < b:
                cut.append((box[2], b))
        pieces = cut
    return pieces


def check_spares(design, macros, approved, report, via_layers=None, pin_shapes=None):
    netlist = Netlist(design, macros)
    spares = defaultdict(dict)
    ties = {}
    placed_cells = 0
    for name, component in design.components.items():
        master = component[0]
        if master != SRAM and master != TAP_CELL and not re.match(r"^sky130_fd_sc_hd__(fill|decap)", master):
            placed_cells += 1
        match = SPARE_NAME.match(name)
        if match:
            spares[int(match.group(1))][match.group(2)] = name
        match = SPARE_TIE_NAME.match(name)
        if match:
            ties[int(match.group(1))] = name

    # Count, kinds and masters of each cluster
    problems = []
    for number in sorted(set(spares) | set(ties)):
        cells = spares.get(number, {})
        missing = sorted(set(SPARE_CELLS) - set(cells))
        extra = sorted(set(cells) - set(SPARE_CELLS))
        if missing:
            problems.append("cluster %d lacks %s" % (number, " ".join(missing)))
        if extra:
            problems.append("cluster %d has unknown spares %s" % (number, " ".join(extra)))
        if number not in ties:
            problems.append("cluster %d has no tie cell" % number)
        members = [(kind, name) for kind, name in cells.items() if kind in SPARE_CELLS]
        if number in ties:
            members.append((None, ties[number]))
        for kind, name in members:
            master, x = design.components[name][0], design.components[name][1]
            wanted = TIE_CELL if kind is None else "sky130_fd_sc_hd__" + SPARE_CELLS[kind]
            if master != wanted:
                problems.append("%s is %s, not %s" % (name, master, wanted))
            if master not in approved:
                problems.append("%s is not on the approved list" % master)
            if x is None or design.placement.get(name) != "FIXED":
                problems.append("%s is not fixed" % name)
    spare_cells = sum(len(cells) for cells in spares.values())
    share = 100.0 * spare_cells / placed_cells if placed_cells else 0.0
    if not spares:
        problems.append("no spare cells")
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        problems.append("share outside %.1f to %.1f %%" % SPARE_SHARE)
    report.result("spare-count", not problems, "%d clusters, %d spare cells and %d ties in %s, %.2f %% of %d placed cells%s"
                  % (len(spares), spare_cells, len(ties), os.path.basename(design.path), share, placed_cells,
                     ": " + "; ".join(problems[:6]) if problems else ""))

    # Straight-line reach of every row site, those under the soft street
    # blockages included, since a change may need a gate there as well
    centres = []
    for number in sorted(set(spares) | set(ties)):
        boxes = [placed_box(design.components[name], macros) for name in list(spares.get(number, {}).values())
                 + ([ties[number]] if number in ties else []) if design.components[name][1] is not None]
        if boxes:
            centres.append((design.um(min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0,
                            design.um(min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2.0))
    if not centres or not design.row_sites:
        report.result("spare-reach", False, "no placed cluster or no rows in %s" % design.path)
    else:
        soft = [box for soft, box in design.blockages if soft]
        worst = (-1.0, None)
        sites = 0
        street_sites = 0
        unjudged = 0
        for x0, y0, x1, step, height in design.row_sites:
            y = design.um(y0 + height / 2.0)
            count = (x1 - x0) // step
            if count <= 0:
                unjudged += 1
                continue
            sites += count
            covered = sum(d - c for c, d in free_pieces(x0, x0 + count * step, y0, y0 + height, soft))
            street_sites += count - covered // step
            distance, x = segment_worst(design.um(x0 + step / 2.0), design.um(x0 + count * step - step / 2.0), y, centres)
            if x is None:
                unjudged += 1
                continue
            worst = max(worst, (distance, (x, y)))
        distance, where = worst
        ok = unjudged == 0 and where is not None and 0 <= distance <= SPARE_REACH_UM
        report.result("spare-reach", ok,
                      "worst of %d row sites, %d of them under soft blockages, %.1f um from a cluster (reach %.0f)%s%s"
                      % (sites, street_sites, distance, SPARE_REACH_UM,
                         " at %.1f %.1f" % where if where else "",
                         "; %d rows could not be judged" % unjudged if unjudged else ""))

    # Every spare input on its own cluster's tie net, every gate output open
    problems = []
    pins = 0
    tied = 0
    for number, cells in sorted(spares.items()):
        tie_net = SPARE_TIE_NET % number
        if number in ties and netlist.driver.get(tie_net) != (ties[number], "LO"):
            problems.append("%s is not driven by %s/LO" % (tie_net, ties[number]))
        for inst, pin in netlist.loads.get(tie_net, []):
            if inst not in cells.values():
                problems.append("%s also drives %s/%s" % (tie_net, inst, pin))
        for kind, name in sorted(cells.items()):
            if kind not in SPARE_CELLS:
                continue
            inputs = ["D"] if kind.startswith("flop") else netlist.signal_pins(name, "INPUT")
            for pin in inputs:
                pins += 1
                net = netlist.pin_net.get((name, pin))
                if net != tie_net:
                    problems.append("%s/%s on %s, not %s" % (name, pin, net, tie_net))
                else:
                    tied += 1
            if kind.startswith("flop"):
                continue
            for pin in netlist.signal_pins(name, "OUTPUT"):
                net = netlist.pin_net.get((name, pin))
                if net is not None and (netlist.loads.get(net) or net in netlist.net_port):
                    problems.append("%s/%s drives %s" % (name, pin, net))
    report.result("spare-ties", pins > 0 and not problems, "%d of %d spare inputs on the tie net of their cluster, gate outputs open%s"
                  % (tied, pins, ": " + "; ".join(problems[:6]) if problems else ""))

    # Tie wiring of the routed layout
    if via_layers is None:
        report.skip("spare-wiring", "tie wiring not checked: no routed DEF given")
    else:
        # Each pin must be reached on met1 or above: a pin drawn in li1 alone
        # needs a contact from li1 to met1 inside its own shape, since the net
        # has no li1 wire that could join it to another pin.
        problems = []
        wire_layers = set()
        contacts = 0
        tie_pins = 0
        for number in sorted(ties):
            net = SPARE_TIE_NET % number
            connections = [pair for pair in design.nets.get(net, []) if pair[0] != "PIN"]
            wiring = design.wiring.get(net, "")
            layers, vias = parse_wiring(wiring)
            wire_layers.update(layers)
            unknown = [name for name, x, y in vias if name not in via_layers]
            if unknown:
                problems.append("%s: via %s has no definition" % (net, unknown[0]))
            drops = [(x, y) for name, x, y in vias if {"li1", "met1"} <= via_layers.get(name, set())]
            if not wiring:
                problems.append("%s is not routed" % net)
            elif "li1" in layers:
                problems.append("%s has li1 wire" % net)
            elif not [layer for layer in layers if layer in LAYER_ORDER[1:]]:
                problems.append("%s has no wire on met1 or above" % net)
            for inst, pin in connections:
                tie_pins += 1
                component = design.components[inst]
                shapes = [placed_shape(shape, component, macros, design.units)
                          for shape in pin_shapes.get((component[0], pin), [])]
                if not shapes:
                    problems.append("%s/%s has no shape in the LEF" % (inst, pin))
                    continue
                if any(shape[0] != "li1" for shape in shapes):
                    continue
                inside = [point for point in drops
                          if any(box[1] <= point[0] <= box[3] and box[2] <= point[1] <= box[4] for box in shapes)]
                if inside:
                    contacts += 1
                else:
                    problems.append("%s/%s has no contact from li1 to met1" % (inst, pin))
        known = [layer for layer in LAYER_ORDER if layer in wire_layers] + sorted(wire_layers - set(LAYER_ORDER))
        report.result("spare-wiring", bool(ties) and not problems,
                      "%d tie nets, %d pins, %d of them in li1 with a contact to met1, wires on %s%s"
                      % (len(ties), tie_pins, contacts, " ".join(known) or "no layer",
                         ": " + "; ".join(problems[:6]) if problems else ""))

    # Spare flops on the ungated clock tree and in the chains
    flops = [name for cells in spares.values() for kind, name in cells.items() if kind.startswith("flop")]
    problems = []
    depths = []
    for name in sorted(flops):
        root, passed = netlist.trace_back(netlist.pin_net.get((name, "CLK")), through_gates=True)
        gates = [inst for inst in passed if netlist.is_clock_gate(inst)]
        if root != "clk_core":
            problems.append("%s/CLK reaches %s, not clk_core" % (name, root if isinstance(root, str) else root and "/".join(root)))
        elif gates:
            problems.append("%s/CLK passes clock gate %s" % (name, gates[0]))
        depths.append(len(passed))
    report.result("spare-clock", bool(flops) and not problems, "%d spare flops, clock from clk_core through %s cells%s"
                  % (len(flops), "%d to %d" % (min(depths), max(depths)) if depths else "no",
                     ": " + "; ".join(problems[:6]) if problems else ""))

    chains, visited, chain_problems = trace_chains(netlist)
    problems = []
    for name in sorted(flops):
        number = int(SPARE_NAME.match(name).group(1))
        root, passed = netlist.trace_back(netlist.pin_net.get((name, "SCE")))
        if root != "scan_en":
            problems.append("%s/SCE on %s, not scan_en" % (name, netlist.pin_net.get((name, "SCE"))))
        if netlist.pin_net.get((name, "D")) != SPARE_TIE_NET % number:
            problems.append("%s/D is not tied low" % name)
        elif netlist.driver.get(SPARE_TIE_NET % number, (None, None))[1] != "LO":
            problems.append("%s/D is tied high" % name)
        source, passed = netlist.trace_back(netlist.pin_net.get((name, "SCD")))
        from_chain = (isinstance(source, str) and re.match(r"^scan_in\[\d+\]$", source)) or \
            (isinstance(source, tuple) and source[1] == "Q" and netlist.is_scan_flop(source[0]))
        if not from_chain:
            problems.append("%s/SCD is not driven from a chain" % name)
        if name not in visited:
            problems.append("%s is in no chain" % name)
    lengths = [len(chain) for chain in chains]
    report.result("spare-scan", bool(flops) and not problems,
                  "%d spare flops, SCE, D and SCD traced, chains of %s flops%s"
                  % (len(flops), " ".join(str(length) for length in lengths),
                     ": " + "; ".join(problems[:6]) if problems else ""))


def parse_wiring(text):
    # Layers that carry wire, and each via with its place, from a net's routing
    layers = set()
    vias = []
    for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", text)[1:]:
        point = (None, None)
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = 0
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                point = (int(x) if x != "*" else point[0], int(y) if y != "*" else point[1])
                points += 1
                index = close + 1
                continue
            if word == "RECT":
                layers.add(layer)
                close = words.index(")", index)
                index = close + 1
                continue
            if word == "+":
                break
            if word in ("STYLE", "TAPERRULE", "MASK"):
                index += 2
                continue
            if word in ("TAPER", "VIRTUAL"):
                index += 1
                continue
            vias.append((word, point[0], point[1]))
            index += 1
        if points >= 2:
            layers.add(layer)
    return layers, vias


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
GROUPS = ["utilization", "macros", "keepout", "pins", "layers", "scan", "spares"]


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan and scan targets on DEF files.")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage (utilization)")
    parser.add_argument("--placed", help="DEF of the placed design (all other checks)")
    parser.add_argument("--cells", default="build/cells", help="folder of the restricted LEF views")
    parser.add_argument("--settings", help="flow settings to hold to the targets")
    parser.add_argument("--routed", help="DEF of the routed design (spare checks and their tie wiring)")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                                                           "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef"),
                        help="technology LEF, for the layers of the vias in the routed DEF")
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
                if "spares" in groups:
                    with open(os.path.join(options.cells, "cells.txt")) as handle:
                        approved = set(handle.read().split())
                    if options.routed:
                        routed = Def(options.routed)
                        masters = set(component[0] for component in routed.components.values())
                        check_spares(routed, macros, approved, report, read_via_layers([options.tech_lef], routed),
                                     read_pin_shapes(lefs[0], masters))
                    else:
                        check_spares(design, macros, approved, report)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.result("run", False, "check could not run: %s" % error)

    print("check_floorplan: %d passed, %d failed, %d not checked" % (report.passes, report.failures, report.skips))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
