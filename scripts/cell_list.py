#!/usr/bin/env python3
# =============================================================================
# cell_list.py : restricted sky130_fd_sc_hd views for the block
# =============================================================================

import argparse
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_LIB = SRAM + "_TT_1p8V_25C.lib"

KEEP_DELAY_CELLS = 2
SRAM_ANTENNA_GATE_AREA = "0.06"

# Cells whose LEF omits the contacts under a met1 input pin. The router cannot
# see them, and on xor2_2 it dropped the A pin's contact 0.17 um from one of
# B's, below the 0.19 um mcon spacing of the kit's rules.
HIDDEN_CONTACT_CELLS = ["sky130_fd_sc_hd__xor2_2"]
MCON_LAYER = (67, 44)

CLASSES = [
    ("drive0", "Drive-0 variants"),
    ("strong", "Drive 12 and up, except clock buffers"),
    ("complex", "Complex gates of five or more inputs"),
    ("async", "Flops with asynchronous set or reset"),
    ("latch", "Latches other than the clock gates"),
    ("delay", "Delay cells other than the two shortest"),
]


# -----------------------------------------------------------------------------
# Liberty reading
# -----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{};]|[^{};"/\\]+|[/\\]',
                   re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_statement(text):
    text = text.strip()
    match = re.match(r'([A-Za-z_][\w]*)\s*\((.*)\)\s*$', text, re.S)
    if match:
        inner = match.group(2)
        if '"' in inner:
            args = re.findall(r'"([^"]*)"', inner)
        else:
            args = [arg.strip() for arg in inner.split(",")]
        return match.group(1), args, None
    if ":" in text:
        name, value = text.split(":", 1)
        return name.strip(), None, value.strip().strip('"')
    raise ValueError("unparsed Liberty statement: %r" % text[:80])


def parse_liberty(text):
    # Returns the library group and, per cell, its (start, end) span in text
    root = Group("root", [])
    stack = [root]
    spans = {}
    pending = []
    start_of = {}
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        if token == "{":
            kind, args, _ = parse_statement("".join(pending))
            group = Group(kind, args)
            stack[-1].groups.append(group)
            stack.append(group)
            if kind == "cell" and len(stack) == 3:
                line_start = text.rfind("\n", 0, match.start()) + 1
                start_of[id(group)] = line_start
            pending = []
        elif token == "}":
            if "".join(pending).strip():
                raise ValueError("statement without ';' before '}'")
            group = stack.pop()
            if group.kind == "cell" and len(stack) == 2:
                end = match.end()
                if text.startswith("\n", end):
                    end += 1
                spans[group.args[0]] = (start_of[id(group)], end)
            pending = []
        elif token == ";":
            statement = "".join(pending).strip()
            if statement:
                name, args, value = parse_statement(statement)
                stack[-1].attrs[name] = value if value is not None else args
            pending = []
        else:
            pending.append(token)
    if len(stack) != 1 or len(root.groups) != 1:
        raise ValueError("unbalanced Liberty groups")
    return root.groups[0], spans


def intrinsic_delay(table):
    # First entry of a delay table: smallest input transition and load
    first_row = table.attrs["values"][0]
    return float(first_row.split(",")[0])


def cell_delay(cell):
    delays = []
    for pin in cell.find("pin"):
        for timing in pin.find("timing"):
            for kind in ("cell_rise", "cell_fall"):
                for table in timing.find(kind):
                    delays.append(intrinsic_delay(table))
    if not delays:
        raise ValueError("no delay table in %s" % cell.args[0])
    return sum(delays) / len(delays)


# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------
def base_name(name):
    short = name[len(PREFIX):]
    return short[len("lpflow_"):] if short.startswith("lpflow_") else short


def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def is_clock_buffer(name):
    return re.match(r"clk(buf|inv)", base_name(name)) is not None


def is_physical(name):
    return re.match(r"(decap|decapkapwr|fill|tap|conb|diode)", base_name(name)) is not None


def is_delay_cell(name):
    return "dly" in base_name(name)


def signal_inputs(cell):
    return [pin for pin in cell.find("pin")
            if pin.attrs.get("direction") == "input"]


def classify(cells):
    # First matching class wins, in the order of the requirements' list
    removed = {}
    delay_cells = []
    for name, cell in sorted(cells.items()):
        sequential = cell.find("ff") + cell.find("latch") + cell.find("statetable")
        strength = drive(name)
        if is_physical(name):
            continue
        if strength == 0:
            removed[name] = "drive0"
        elif strength is not None and strength >= 12 and not is_clock_buffer(name):
            removed[name] = "strong"
        elif not sequential and len(signal_inputs(cell)) >= 5:
            removed[name] = "complex"
        elif any("clear" in ff.attrs or "preset" in ff.attrs
                 for ff in cell.find("ff")):
            removed[name] = "async"
        elif cell.find("latch") and "clock_gating_integrated_cell" not in cell.attrs:
            removed[name] = "latch"
        elif is_delay_cell(name):
            delay_cells.append((cell_delay(cell), name))
    delay_cells.sort()
    for _, name in delay_cells[KEEP_DELAY_CELLS:]:
        removed[name] = "delay"
    return removed, delay_cells


# -----------------------------------------------------------------------------
# Writers
# -----------------------------------------------------------------------------
def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(path + ".tmp", path)


def restrict_liberty(text, spans, removed):
    pieces = []
    position = 0
    for start, end in sorted(spans[name] for name in removed if name in spans):
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def lef_macros(text):
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)\n.*?^END \1\n", text, re.S | re.M):
        macros[match.group(1)] = (match.start(), match.end())
    return macros


def restrict_lef(text, macros, removed):
    pieces = []
    position = 0
    for start, end in sorted(macros[name] for name in removed if name in macros):
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def met1_input_rects(body):
    rects = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        if "DIRECTION INPUT" not in pin.group(2):
            continue
        for layer in re.finditer(r"LAYER (\S+) ;\n((?:\s*RECT .*\n)+)", pin.group(2)):
            if layer.group(1) == "met1":
                rects += [tuple(float(v) for v in line.split()[1:5])
                          for line in layer.group(2).strip().splitlines()]
    return rects


def add_hidden_contacts(text, macros, gds_path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds_path)
    layer = layout.find_layer(*MCON_LAYER)
    pieces = []
    position = 0
    added = 0
    for name in HIDDEN_CONTACT_CELLS:
        start, end = macros[name]
        body = text[start:end]
        cell = layout.cell(name)
        if cell is None or layer is None:
            raise ValueError("%s: no layout or no mcon layer in %s" % (name, gds_path))
        pins = met1_input_rects(body)
        contacts = []
        for shape in cell.shapes(layer).each():
            box = shape.bbox()
            x0, y0, x1, y1 = (box.left * layout.dbu, box.bottom * layout.dbu,
                              box.right * layout.dbu, box.top * layout.dbu)
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            if any(a <= middle_x <= c and b <= middle_y <= d for a, b, c, d in pins):
                contacts.append("        RECT %.3f %.3f %.3f %.3f ;\n" % (x0, y0, x1, y1))
        if not contacts or "  OBS\n" not in body:
            raise ValueError("%s: no contact under a met1 input pin, or no OBS section" % name)
        body = body.replace("  OBS\n", "  OBS\n      LAYER mcon ;\n" + "".join(contacts), 1)
        pieces += [text[position:start], body]
        position = end
        added += len(contacts)
    pieces.append(text[position:])
    return "".join(pieces), added


def relax_sram_liberty(text):
    # Drop the 0.04 ns transition limit of the input buses only
    pattern = re.compile(r"^(\s*bus\s*\(\w+\)\s*\{\s*\n(?:(?!\s*pin\s*\().*\n)*?)"
                         r"\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    result, count = pattern.subn(r"\1", text)
    if count == 0 or "max_transition       : 0.04" in result:
        raise ValueError("SRAM Liberty: 0.04 ns limits not found as expected")
    return result, count


def add_sram_antenna(text):
    count = 0

    def add(match):
        nonlocal count
        count += 1
        return match.group(0) + match.group(1) + "ANTENNAGATEAREA %s ;\n" % SRAM_ANTENNA_GATE_AREA

    if "ANTENNAGATEAREA" in text:
        raise ValueError("SRAM LEF already carries antenna values")
    result = re.sub(r"^( +)DIRECTION INPUT ;\n", add, text, flags=re.M)
    return result, count


def table_rst(kept):
    # Approved cells as a reStructuredText list-table, one row per set of drives
    families = {}
    for name in kept:
        family = re.sub(r"_\d+$", "", name[len(PREFIX):])
        strength = drive(name)
        families.setdefault(family, []).append(strength if strength is not None else 0)
    rows = {}
    for family, drives in families.items():
        key = ", ".join(str(d) for d in sorted(drives)) if any(drives) else "none"
        rows.setdefault(key, []).append(family)
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 15 85", "",
             "   * - Sizes", "     - Families"]
    for key in sorted(rows, key=lambda k: [int(x) for x in k.split(", ")] if k != "none" else [-1]):
        lines += ["   * - %s" % key, "     - %s" % ", ".join(sorted(rows[key]))]
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the restricted cell views.")
    parser.add_argument("--out", default="build/cells")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--table", action="store_true",
                        help="print the approved-cell table (reStructuredText) and exit")
    options = parser.parse_args()

    kit = os.path.join(options.pdk_root, "sky130A", "libs.ref")
    cell_dir = os.path.join(kit, "sky130_fd_sc_hd")
    sram_dir = os.path.join(kit, "sky130_sram_macros")

    # Liberty views
    libraries = {}
    for corner in CORNERS:
        path = os.path.join(cell_dir, "lib", "%s%s.lib" % (PREFIX, corner))
        with open(path) as handle:
            text = handle.read()
        library, spans = parse_liberty(text)
        cells = {cell.args[0]: cell for cell in library.find("cell")}
        libraries[corner] = (text, spans, cells)

    names = sorted(libraries[CORNERS[0]][2])
    for corner in CORNERS[1:]:
        if sorted(libraries[corner][2]) != names:
            sys.exit("cell_list: corner %s lists other cells than %s" % (corner, CORNERS[0]))

    # Classes are decided on the slow corner
    removed, delay_cells = classify(libraries["ss_100C_1v60"][2])

    # Cell LEF and technology LEF
    with open(os.path.join(cell_dir, "lef", "sky130_fd_sc_hd.lef")) as handle:
        lef_text = handle.read()
    with open(os.path.join(cell_dir, "techlef", "sky130_fd_sc_hd__nom.tlef")) as handle:
        tech_text = handle.read()
    macros = lef_macros(lef_text)
    sites = set(re.findall(r"^SITE (\S+)", tech_text, re.M))

    # Cells in the LEF alone (tap and fill) are checked against the classes by name
    for name in sorted(set(macros) - set(names)):
        if is_physical(name):
            continue
        if drive(name) == 0 or (drive(name) >= 12 and not is_clock_buffer(name)):
            removed[name] = "drive0" if drive(name) == 0 else "strong"
    missing = sorted(set(names) - set(macros))
    if missing:
        sys.exit("cell_list: no LEF macro for %s" % ", ".join(missing))

    kept = sorted((set(names) | set(macros)) - set(removed))
    for name in kept:
        body = lef_text[macros[name][0]:macros[name][1]]
        for site in re.findall(r"^\s*SITE (\S+) ;", body, re.M):
            if site not in sites:
                sys.exit("cell_list: %s uses site %s, not in the technology LEF" % (name, site))

    if options.table:
        sys.stdout.write(table_rst(kept))
        return 0

    os.makedirs(options.out, exist_ok=True)

    # Restricted Liberty, one per corner
    for corner in CORNERS:
        text, spans, _ = libraries[corner]
        restricted = restrict_liberty(text, spans, removed)
        header = ("/* Restricted view written by scripts/cell_list.py from %s%s.lib."
                  " %d cells removed. */\n" % (PREFIX, corner, len([n for n in removed if n in spans])))
        write_if_changed(os.path.join(options.out, "%s%s.lib" % (PREFIX, corner)),
                         header + restricted)

    # Restricted cell LEF
    restricted_lef = restrict_lef(lef_text, macros, removed)
    restricted_lef, contacts = add_hidden_contacts(restricted_lef, lef_macros(restricted_lef),
                                                   os.path.join(cell_dir, "gds", "sky130_fd_sc_hd.gds"))
    write_if_changed(os.path.join(options.out, "sky130_fd_sc_hd.lef"), restricted_lef)

    # SRAM run-time copies
    with open(os.path.join(sram_dir, "lib", SRAM_LIB)) as handle:
        sram_lib, relaxed = relax_sram_liberty(handle.read())
    write_if_changed(os.path.join(options.out, SRAM_LIB), sram_lib)
    with open(os.path.join(sram_dir, "lef", SRAM + ".lef")) as handle:
        sram_lef, antennas = add_sram_antenna(handle.read())
    write_if_changed(os.path.join(options.out, SRAM + ".lef"), sram_lef)

    # Approved names
    write_if_changed(os.path.join(options.out, "cells.txt"),
                     "\n".join(kept + [SRAM]) + "\n")

    # Summary
    lines = ["%-8s %-42s %s" % ("class", "description", "removed")]
    for key, description in CLASSES:
        count = sum(1 for value in removed.values() if value == key)
        lines.append("%-8s %-42s %d" % (key, description, count))
    lines.append("%-8s %-42s %d" % ("kept", "Approved standard cells", len(kept)))
    lines.append("")
    lines.append("delay cells by intrinsic delay at ss (mean of rise and fall):")
    for delay, name in delay_cells:
        state = "removed" if name in removed else "kept"
        lines.append("  %-40s %.3f ns  %s" % (name, delay, state))
    lines.append("")
    lines.append("SRAM Liberty: %d input limits of 0.04 ns removed" % relaxed)
    lines.append("SRAM LEF: ANTENNAGATEAREA %s on %d input pins" % (SRAM_ANTENNA_GATE_AREA, antennas))
    lines.append("Cell LEF: %d contacts under met1 input pins as mcon obstructions (%s)"
                 % (contacts, ", ".join(HIDDEN_CONTACT_CELLS)))
    lines.append("")
    for name in sorted(removed):
        lines.append("removed %-8s %s" % (removed[name], name))
    summary = "\n".join(lines) + "\n"
    write_if_changed(os.path.join(options.out, "summary.txt"), summary)
    sys.stdout.write("\n".join(lines[:len(CLASSES) + 2 + len(delay_cells) + 5]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
