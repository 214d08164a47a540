#!/usr/bin/env python3
# =============================================================================
# sram_read_hold.py : SRAM dout0 hold after clk0 rises, by SPICE
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
MACRO_NETLIST = PDK / "libs.ref/sky130_sram_macros/spice" / f"{MACRO}.spice"
MODELS = PDK / "libs.tech/combined/sky130.lib.spice"

# Corner of each timing view: process, temperature, supply, clock period.
# The macro reads in the low half of the period, and at tt its read took
# more than the 1.5 ns that a 3 ns period leaves, so each period leaves room.
CORNERS = {
    "slow":    ("ss", 100, 1.60, 12.0),
    "typical": ("tt", 25, 1.80, 6.0),
    "fast":    ("ff", -40, 1.95, 5.0),
}

# dout0 at the Liberty minimum capacitance of the pin, 50 ps clock ramp
LOAD_FF = 1.7225
CLOCK_RAMP_NS = 0.05

# Largest time step; the simulator takes smaller ones at every edge
STEP_PS = 50

ONES = 0xFFFFFFFF
ADDR_ONES = 5
ADDR_ZEROS = 9

# Port-0 cycles: (csb0, web0, addr0, din0, measured edge)
# A measured edge opens its cycle. Read and write follow a read of ones, and
# zeros follows a read of zeros, where dout0 must not rise.
CYCLES = [
    (1, 1, 0, 0, None),
    (0, 0, ADDR_ONES, ONES, None),
    (0, 0, ADDR_ZEROS, 0, None),
    (0, 1, ADDR_ONES, 0, None),
    (0, 1, ADDR_ZEROS, 0, "read"),
    (0, 1, ADDR_ONES, 0, "zeros"),
    (0, 0, ADDR_ZEROS, 0, "write"),
]

# Power-up before the first clock edge
SETTLE_NS = 2.0


# -----------------------------------------------------------------------------
# Netlist preparation
# -----------------------------------------------------------------------------
def corner_files(process):
    """Model files that the models' corner section reads, in reading order."""
    text = MODELS.read_text()
    match = re.search(rf"^\.lib {process}\s*$(.*?)^\.endl", text, re.M | re.S)
    if not match:
        sys.exit(f"no section {process} in {MODELS}")
    files = []

    def walk(path):
        files.append(path)
        for include in re.findall(r'^\.include\s+"?([^"\s]+)"?', path.read_text(), re.M):
            walk((path.parent / include).resolve())

    for include in re.findall(r'^\.include\s+"?([^"\s]+)"?', match.group(1), re.M):
        walk((MODELS.parent / include).resolve())
    return files


def statements(block):
    """Lines of a SPICE block with continuations joined and comments dropped."""
    joined = []
    for line in block.splitlines():
        if not line.strip() or line.lstrip().startswith("*"):
            continue
        if line.startswith("+") and joined:
            joined[-1] += " " + line[1:]
        else:
            joined.append(line)
    return joined


def parameters(text):
    """name = value pairs of a statement, values with their braces."""
    return re.findall(r"(\w+)\s*=\s*(\{[^}]*\}|\S+)", text)


class Device:
    """A device subcircuit of the models, for one corner."""

    def __init__(self, name, files):
        self.name = name
        for path in files:
            text = path.read_text()
            match = re.search(rf"^\.subckt\s+{name}\s+d g s b(.*?)^\.ends", text, re.M | re.S | re.I)
            if match:
                break
        else:
            sys.exit(f"no subcircuit {name} in the corner's model files")
        self.defaults = {}
        self.models = []
        self.instance = None
        body = statements(match.group(1))
        for key, value in parameters(body[0] if not body[0].startswith(".") else ""):
            self.defaults[key.lower()] = value
        for line in body:
            if line.lower().startswith(".param"):
                for key, value in parameters(line[6:]):
                    self.defaults[key.lower()] = value
            elif line.lower().startswith(".model"):
                words = line.split()
                self.models.append((words[1], words[2].lower(), parameters(" ".join(words[3:]))))
            elif line[0] in "mM":
                self.instance = parameters(" ".join(line.split()[6:]))
        if self.instance is None or not self.models:
            sys.exit(f"{name}: no device or no model")

    def resolve(self, expression, geometry):
        """Replace the subcircuit's own parameters by numbers or global terms."""
        values = dict(self.defaults)
        values.update(geometry)
        for _ in range(8):
            changed = False
            for key, value in values.items():
                replacement = "(" + value.strip("{}") + ")"
                expression, count = re.subn(rf"(?<![\w.]){key}(?![\w(])", replacement, expression)
                changed |= count > 0
            if not changed:
                return expression
        sys.exit(f"{self.name}: parameters do not resolve in {expression}")

    def model_card(self, label, width, length):
        """The bin that holds the geometry, with its terms resolved."""
        geometry = {"w": str(width), "l": str(length), "nf": "1", "mult": "1"}
        for name, kind, pairs in self.models:
            bounds = {key.lower(): float(value) for key, value in pairs
                      if key.lower() in ("lmin", "lmax", "wmin", "wmax")}
            if len(bounds) != 4:
                sys.exit(f"{self.name}: model {name} has no bin bounds")
            inside = (bounds["lmin"] <= length * 1e-6 * (1 + 1e-9) and length * 1e-6 < bounds["lmax"]
                      and bounds["wmin"] <= width * 1e-6 * (1 + 1e-9) and width * 1e-6 < bounds["wmax"])
            if not inside:
                continue
            terms = []
            for key, value in pairs:
                if value.startswith("{"):
                    value = "{" + self.resolve(value.strip("{}"), geometry) + "}"
                terms.append(f"{key}={value}")
            return f".model {label} {kind}\n+ " + "\n+ ".join(terms)
        sys.exit(f"{self.name}: no bin holds w={width} l={length}")

    def instance_terms(self, width, length):
        geometry = {"w": str(width), "l": str(length), "nf": "1", "mult": "1"}
        terms = []
        for key, value in self.instance:
            if value.startswith("{"):
                value = "{" + self.resolve(value.strip("{}"), geometry) + "}"
            terms.append(f"{key}={value}")
        return " ".join(terms)


def hoist_device_models(work, corner):
    """Device models at the top level, one card per device geometry.

    The models put every device in a subcircuit that holds its own model
    cards, so each of the macro's 270,000 devices gets its own copy of them
    and setting the macro up takes hours. Here each geometry gets one model
    card, the bin that holds it, with the subcircuit's parameters written in.
    """
    process = CORNERS[corner][0]
    files = corner_files(process)
    netlist = MACRO_NETLIST.read_text()
    pattern = re.compile(r"^X(\S+) (\S+) (\S+) (\S+) (\S+) (sky130_fd_pr__\w+) (.*)$", re.M)
    devices = {}
    cards = {}

    def replace(match):
        name = match.group(6)
        if name not in devices:
            devices[name] = Device(name, files)
        values = {key.lower(): value for key, value in parameters(match.group(7))}
        width, length = float(values["w"]), float(values["l"])
        label = f"h_{name[len('sky130_fd_pr__'):]}_w{width:g}_l{length:g}".replace(".", "p")
        if label not in cards:
            cards[label] = devices[name].model_card(label, width, length)
        terms = devices[name].instance_terms(width, length)
        return (f"M{match.group(1)} {match.group(2)} {match.group(3)} {match.group(4)} {match.group(5)} "
                f"{label} {terms} m={values.get('m', '1')}")

    netlist, count = pattern.subn(replace, netlist)
    if count == 0 or re.search(r"^X\S+ .* sky130_fd_pr__", netlist, re.M):
        sys.exit("a device of the macro netlist was not converted")
    (work / f"models_{corner}.spice").write_text("\n".join(cards.values()) + "\n")
    (work / f"macro_{corner}.spice").write_text(netlist)
    return count, len(cards)


# -----------------------------------------------------------------------------
# Deck
# -----------------------------------------------------------------------------
def macro_pins():
    for line in MACRO_NETLIST.read_text().splitlines():
        if line.startswith(f".SUBCKT {MACRO} "):
            return line.split()[2:]
    sys.exit(f"no subcircuit {MACRO} in {MACRO_NETLIST}")


def node_of(pin):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if match:
        return f"{match.group(1)}_{match.group(2)}"
    return {"vccd1": "vdd", "vssd1": "0"}.get(pin, pin)


def edge_time(period, index):
    return SETTLE_NS + index * period


def write_deck(work, corner):
    process, temperature, supply, period = CORNERS[corner]

    # Inputs change half a period ahead of their cycle's rising edge
    def pwl(values):
        points = [(0.0, values[0])]
        for index in range(1, len(values)):
            change = edge_time(period, index) - period / 2
            points += [(change, values[index - 1]), (change + CLOCK_RAMP_NS, values[index])]
        return " ".join(f"{time:.4f}n {value * supply:.3f}" for time, value in points)

    lines = [
        f"* {MACRO}: dout0 hold after clk0 rises, {corner} corner",
        f".lib {MODELS} {process}",
        f".include models_{corner}.spice",
        f".include macro_{corner}.spice",
        f".temp {temperature}",
        f"vsupply vdd 0 pwl(0 0 0.5n {supply})",
        f"vclk0 clk0 0 pulse(0 {supply} {SETTLE_NS}n {CLOCK_RAMP_NS}n {CLOCK_RAMP_NS}n "
        f"{period / 2 - CLOCK_RAMP_NS}n {period}n)",
        "vclk1 clk1 0 0",
        f"vcsb1 csb1 0 {supply}",
        f"vcsb0 csb0 0 pwl({pwl([cycle[0] for cycle in CYCLES])})",
        f"vweb0 web0 0 pwl({pwl([cycle[1] for cycle in CYCLES])})",
    ]
    for bit in range(9):
        lines.append(f"vaddr0_{bit} addr0_{bit} 0 pwl({pwl([(cycle[2] >> bit) & 1 for cycle in CYCLES])})")
        lines.append(f"vaddr1_{bit} addr1_{bit} 0 0")
    for bit in range(32):
        lines.append(f"vdin0_{bit} din0_{bit} 0 pwl({pwl([(cycle[3] >> bit) & 1 for cycle in CYCLES])})")
        lines.append(f"cload0_{bit} dout0_{bit} 0 {LOAD_FF}f")
    for bit in range(4):
        lines.append(f"vwmask0_{bit} wmask0_{bit} 0 {supply}")
    lines.append("xsram " + " ".join(node_of(pin) for pin in macro_pins()) + f" {MACRO}")

    # Measurements at each marked edge
    stop = edge_time(period, len(CYCLES) - 1) + 2.0
    lines.append(".options klu")
    lines.append(f".tran {STEP_PS}p {stop:.3f}n 0 {STEP_PS}p uic")
    for index, cycle in enumerate(CYCLES):
        case = cycle[4]
        if case is None:
            continue
        edge = edge_time(period, index)
        rise = index + 1
        for bit in range(32):
            if case == "zeros":
                lines.append(f".meas tran {case}_max_{bit} max v(dout0_{bit}) "
                             f"from={edge - 0.1:.3f}n to={edge + period / 2:.3f}n")
                continue
            lines.append(f".meas tran {case}_before_{bit} find v(dout0_{bit}) at={edge - 0.1:.3f}n")
            for label, level in (("t10", 0.9), ("t50", 0.5)):
                lines.append(f".meas tran {case}_{label}_{bit} trig v(clk0) val={supply / 2} rise={rise} "
                             f"targ v(dout0_{bit}) val={level * supply:.4f} fall=1 td={edge - 0.2:.3f}n")
    lines.append(".end")
    (work / f"{corner}.sp").write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def run_corner(work, corner, threads):
    folder = work / corner
    folder.mkdir(exist_ok=True)
    (folder / ".spiceinit").write_text(f"set num_threads={threads}\n")
    deck = (work / f"{corner}.sp").read_text().replace(".include ", ".include ../")
    (folder / "deck.sp").write_text(deck)
    log = folder / "deck.log"
    with open(log, "w") as output:
        result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, stdout=output,
                                stderr=subprocess.STDOUT, timeout=7200)
    if result.returncode != 0:
        sys.exit(f"{corner}: ngspice exited {result.returncode}, see {log}")
    values = {}
    for line in log.read_text().splitlines():
        match = re.match(r"^(\w+)\s+=\s+(\S+)", line)
        if match:
            values[match.group(1).lower()] = match.group(2)
    return values


def summarize(corner, values):
    _, _, supply, _ = CORNERS[corner]
    rows = []
    for case in ("read", "write"):
        for label in ("t10", "t50"):
            times = []
            for bit in range(32):
                before = values.get(f"{case}_before_{bit}")
                value = values.get(f"{case}_{label}_{bit}")
                if before is None or value is None:
                    sys.exit(f"{corner}: no measurement {case}_{label}_{bit}")
                if float(before) < 0.9 * supply:
                    sys.exit(f"{corner}: dout0[{bit}] read {float(before):.3f} V, not ones, before the {case} edge")
                times.append(float(value) * 1e9)
            rows.append((case, label, min(times), max(times)))
    highest = max(float(values[f"zeros_max_{bit}"]) for bit in range(32))
    if highest > 0.1 * supply:
        sys.exit(f"{corner}: dout0 rose to {highest:.3f} V after a read of zeros")
    return rows, highest


def main():
    parser = argparse.ArgumentParser(description="dout0 hold of the SRAM macro after clk0 rises")
    parser.add_argument("--out", default="build/sram_hold")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    args = parser.parse_args()

    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for corner in args.corners:
        devices, cards = hoist_device_models(work, corner)
        print(f"{corner}: {devices} device lines on {cards} top-level model cards")
        write_deck(work, corner)

    with ThreadPoolExecutor(len(args.corners)) as pool:
        results = dict(zip(args.corners, pool.map(lambda corner: run_corner(work, corner, args.threads),
                                                   args.corners)))

    report = ["corner   case   level  earliest_ns  latest_ns"]
    figures = []
    for corner in args.corners:
        rows, highest = summarize(corner, results[corner])
        for case, label, earliest, latest in rows:
            report.append(f"{corner:8} {case:6} {label:6} {earliest:11.3f} {latest:10.3f}")
        hold = min(earliest for case, label, earliest, latest in rows if label == "t10")
        figures.append(f"HOLD {corner:8} {hold:.3f} ns (zeros read: dout0 at most {highest:.3f} V after the edge)")
    report += figures
    (work / "results.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
