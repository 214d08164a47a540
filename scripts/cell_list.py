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

# The kit's LEF draws some signal pins in met1 but omits the contacts under
# them. The router cannot see those contacts, and on xor2_2 it dropped the A
# pin's contact 0.17 um from one of B's, below the 0.19 um mcon spacing of the
# kit's rules. Every approved cell is searched against the kit's GDS.
MCON_LAYER = (67, 44)
MET1_LAYER = (68, 20)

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
# Contacts under met1 signal pins
# -----------------------------------------------------------------------------
MACRO_STATEMENT = re.compile(r"(CLASS .*|FOREIGN \S+|SIZE .*|SYMMETRY .*|SITE .*) ;$")
PIN_STATEMENT = re.compile(r"(DIRECTION|USE|SHAPE|ANTENNAGATEAREA|ANTENNADIFFAREA) .* ;$")
RECT_STATEMENT = re.compile(r"RECT( -?[\d.]+){4} ;$")


def parse_macro(name, body):
    # Pins as {name: (use, {layer: rects})} and obstructions as {layer: rects}.
    # Any statement not known here is an error, so no shape is skipped unseen.
    # A FOREIGN offset or an ORIGIN other than 0 0 is refused because LEF and
    # GDS coordinates are compared as they stand.
    lines = [line.strip() for line in body.splitlines() if line.strip()]
    if lines[:1] != ["MACRO " + name] or lines[-1:] != ["END " + name]:
        raise ValueError("macro is not closed by END %s" % name)
    pins = {}
    obstructions = {}
    pin = None
    shapes = None
    layer = None
    for line in lines[1:-1]:
        if shapes is not None:
            if line == "END":
                shapes = None
            elif re.match(r"LAYER \S+ ;$", line):
                layer = line.split()[1]
                shapes.setdefault(layer, [])
            elif RECT_STATEMENT.match(line) and layer is not None:
                shapes[layer].append(tuple(float(value) for value in line.split()[1:5]))
            else:
                raise ValueError("statement not parsed: %s" % line)
        elif pin is not None:
            if line == "END " + pin:
                pin = None
            elif line == "PORT":
                shapes = pins[pin][1]
                layer = None
            elif line.startswith("USE "):
                pins[pin] = (line.split()[1], pins[pin][1])
            elif not PIN_STATEMENT.match(line):
                raise ValueError("statement not parsed: %s" % line)
        elif line.startswith("PIN ") and len(line.split()) == 2:
            pin = line.split()[1]
            pins[pin] = ("SIGNAL", {})
        elif line == "OBS":
            shapes = obstructions
            layer = None
        elif line.startswith("ORIGIN "):
            if [float(value) for value in line.split()[1:3]] != [0.0, 0.0]:
                raise ValueError("origin %s is not 0 0" % " ".join(line.split()[1:3]))
        elif not MACRO_STATEMENT.match(line):
            raise ValueError("statement not parsed: %s" % line)
    if pin is not None or shapes is not None:
        raise ValueError("PIN, PORT or OBS not closed")
    return pins, obstructions


def rect_region(kdb, rects, dbu):
    region = kdb.Region()
    for rect in rects:
        region.insert(kdb.Box(*[int(round(value / dbu)) for value in rect]))
    return region.merged()


def find_hidden_contacts(lef_text, names, gds_path):
    # Returns {cell: [(pin, added boxes, count already in the LEF)]} and the
    # faults of cells that cannot be read
    import klayout.db as kdb
    layout = kdb.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        sys.exit("cell_list: cannot read %s (%s)" % (gds_path, error))
    dbu = layout.dbu
    mcon = layout.find_layer(*MCON_LAYER)
    met1 = layout.find_layer(*MET1_LAYER)
    macros = lef_macros(lef_text)
    found = {}
    faults = []

    for name in names:
        if name not in macros:
            faults.append("%s: no LEF macro" % name)
            continue
        start, end = macros[name]
        try:
            pins, obstructions = parse_macro(name, lef_text[start:end])
        except ValueError as error:
            faults.append("%s: LEF macro cannot be read, %s" % (name, error))
            continue
        cell = layout.cell(name)
        if cell is None:
            faults.append("%s: no layout in %s" % (name, gds_path))
            continue

        signal_pins = [(pin, shapes["met1"]) for pin, (use, shapes) in sorted(pins.items())
                       if use not in ("POWER", "GROUND") and shapes.get("met1")]
        if not signal_pins:
            continue
        if mcon is None or met1 is None:
            faults.append("%s: no met1 or mcon layer in %s" % (name, gds_path))
            continue

        # Contacts that the LEF shows already, on any pin or as obstructions
        shown_rects = list(obstructions.get("mcon", []))
        for _, shapes in pins.values():
            shown_rects += shapes.get("mcon", [])
        shown = rect_region(kdb, shown_rects, dbu)

        drawn_met1 = kdb.Region(cell.begin_shapes_rec(met1))
        taken = set()
        for pin, rects in signal_pins:
            pin_region = rect_region(kdb, rects, dbu)
            if not (pin_region - drawn_met1).is_empty():
                faults.append("%s: met1 of pin %s is not drawn in the layout" % (name, pin))
                continue
            added = []
            under = 0
            iterator = cell.begin_shapes_rec(mcon)
            while not iterator.at_end():
                box = iterator.shape().bbox().transformed(iterator.trans())
                iterator.next()
                if not pin_region.overlapping(kdb.Region(box)).is_empty():
                    under += 1
                    if (kdb.Region(box) - shown).is_empty() or (box.left, box.bottom) in taken:
                        continue
                    taken.add((box.left, box.bottom))
                    added.append(box)
            if under == 0:
                faults.append("%s: no mcon under the met1 of pin %s in the layout" % (name, pin))
                continue
            found.setdefault(name, []).append((pin, added, under - len(added)))

    return found, faults, dbu


def add_hidden_contacts(text, found, dbu):
    # New contacts go first in the OBS section, which is opened if the macro
    # has none
    macros = lef_macros(text)
    pieces = []
    position = 0
    for name in sorted(found, key=lambda cell: macros[cell][0]):
        boxes = [box for _, added, _ in found[name] for box in added]
        if not boxes:
            continue
        start, end = macros[name]
        body = text[start:end]
        rects = "".join("        RECT %.3f %.3f %.3f %.3f ;\n"
                        % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
                        for box in boxes)
        if "\n  OBS\n" in body:
            body = body.replace("\n  OBS\n", "\n  OBS\n      LAYER mcon ;\n" + rects, 1)
        else:
            closing = "END %s\n" % name
            body = body[:-len(closing)] + "  OBS\n      LAYER mcon ;\n" + rects + "  END\n" + closing
        pieces += [text[position:start], body]
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def contact_lines(found):
    lines = []
    for name in sorted(found):
        for pin, added, shown in found[name]:
            lines.append("  %-40s %-4s %2d added %2d shown" % (name, pin, len(added), shown))
    return lines


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the restricted cell views.")
    parser.add_argument("--out", default="build/cells")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--table", action="store_true",
                        help="print the approved-cell table (reStructuredText) and exit")
    parser.add_argument("--gds", help="cell layouts (default: the kit's sky130_fd_sc_hd.gds)")
    parser.add_argument("--search-lef", metavar="LEF",
                        help="print the macros of LEF with their hidden contacts added, and exit")
    options = parser.parse_args()

    kit = os.path.join(options.pdk_root, "sky130A", "libs.ref")
    cell_dir = os.path.join(kit, "sky130_fd_sc_hd")
    sram_dir = os.path.join(kit, "sky130_sram_macros")
    gds_path = options.gds or os.path.join(cell_dir, "gds", "sky130_fd_sc_hd.gds")

    # Contact search alone, on a LEF of its own
    if options.search_lef:
        with open(options.search_lef) as handle:
            search_text = handle.read()
        search_names = sorted(re.findall(r"^MACRO (\S+)", search_text, re.M))
        found, faults, dbu = find_hidden_contacts(search_text, search_names, gds_path)
        for fault in faults:
            sys.stderr.write("cell_list: %s\n" % fault)
        if faults:
            sys.exit("cell_list: %d of %d cells cannot be read" % (len(faults), len(search_names)))
        sys.stdout.write("\n".join(contact_lines(found)) + "\n\n")
        sys.stdout.write(add_hidden_contacts(search_text, found, dbu))
        return 0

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

    # Restricted cell LEF with the contacts that it hides. Every approved cell
    # is read before any view is written.
    restricted_lef = restrict_lef(lef_text, macros, removed)
    found, faults, dbu = find_hidden_contacts(restricted_lef, kept, gds_path)
    for fault in faults:
        sys.stderr.write("cell_list: %s\n" % fault)
    if faults:
        sys.exit("cell_list: %d approved cells cannot be read, no view written" % len(faults))
    restricted_lef = add_hidden_contacts(restricted_lef, found, dbu)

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
    added = sum(len(boxes) for pins in found.values() for _, boxes, _ in pins)
    lines.append("Cell LEF: %d contacts under met1 signal pins added as mcon obstructions"
                 " in %d cells:" % (added, sum(1 for pins in found.values()
                                               if any(boxes for _, boxes, _ in pins))))
    lines += contact_lines(found)
    printed = len(lines)
    lines.append("")
    for name in sorted(removed):
        lines.append("removed %-8s %s" % (removed[name], name))
    summary = "\n".join(lines) + "\n"
    write_if_changed(os.path.join(options.out, "summary.txt"), summary)
    sys.stdout.write("\n".join(lines[:printed]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
