#!/usr/bin/env python3
# =============================================================================
# check_handoff.py : hand-off views of dpm held to each other
# =============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
TOP = "dpm"
AREA_TOLERANCE = 0.001
EDGE_SLACK_UM = 0.0005

PIN_EDGES = [
    (re.compile(r"^(s_.*|clk_in|rst_in_n)$"), "west"),
    (re.compile(r"^m_.*$"), "east"),
    (re.compile(r"^(clk_core|rst_core_n|st_.*|scan_.*)$"), "south"),
]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
EDGE_ORDER = ["west", "south", "east", "north"]

# The GDS carries numbers only, so the kit's metal numbers are written here
GDS_METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
GDS_PIN = 16
GDS_LABEL = 5

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]


class ViewError(Exception):
    pass


# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def split_bit(name):
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bus_bits(base, first, last):
    low, high = min(first, last), max(first, last)
    return ["%s[%d]" % (base, index) for index in range(low, high + 1)]


def glob_regex(pattern):
    # Only * and ? are wildcards, brackets are bus subscripts
    pattern = pattern.replace("\\[", "[").replace("\\]", "]")
    text = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.compile("^%s$" % text)


def short_list(names, limit=6):
    names = sorted(names)
    text = " ".join(names[:limit])
    if len(names) > limit:
        text += " and %d more" % (len(names) - limit)
    return text


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
class LefView:
    def __init__(self, path):
        self.path = path
        self.width = None
        self.height = None
        self.origin = (0.0, 0.0)
        self.macros = []
        self.pins = {}
        self.problems = []
        self.parse()

    def parse(self):
        with open(self.path) as handle:
            text = "\n".join(line.split("#", 1)[0] for line in handle)
        self.tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.position = 0

        while self.position < len(self.tokens):
            word = self.next()
            if word == "MACRO":
                self.read_macro(self.next())
            elif word == "UNITS":
                self.skip_block("UNITS")
            elif word in ("PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
                name = word if word == "PROPERTYDEFINITIONS" else self.next()
                self.skip_block(name)
            elif word == "END":
                self.next()
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                          "CLEARANCEMEASURE", "USEMINSPACING"):
                self.statement()
            else:
                self.problems.append("unparsed statement %s" % word)
                self.statement()

        if self.macros != [TOP]:
            raise ViewError("%s holds macros %s, expected %s alone" % (self.path, self.macros or "none", TOP))
        if self.width is None:
            raise ViewError("%s has no SIZE for %s" % (self.path, TOP))

    def next(self):
        if self.position >= len(self.tokens):
            raise ViewError("%s ends inside a statement" % self.path)
        word = self.tokens[self.position]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            word = self.next()
            if word == "END" and self.tokens[self.position:self.position + 1] == [name]:
                self.position += 1
                return

    def read_macro(self, name):
        self.macros.append(name)
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise ViewError("%s: macro %s is not closed" % (self.path, name))
                return
            if name != TOP:
                continue
            if word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise ViewError("%s: SIZE %s" % (self.path, " ".join(words)))
                self.width, self.height = float(words[0]), float(words[2])
            elif word == "ORIGIN":
                words = self.statement()
                self.origin = (float(words[0]), float(words[1]))
            elif word == "PIN":
                self.read_pin(self.next())
            elif word == "OBS":
                while self.next() != "END":
                    pass
            elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                self.statement()
            else:
                self.problems.append("unparsed statement %s in macro %s" % (word, name))
                self.statement()

    def read_pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        if name in self.pins:
            self.problems.append("pin %s appears twice" % name)
        self.pins[name] = pin
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise ViewError("%s: pin %s is not closed" % (self.path, name))
                return
            if word == "DIRECTION":
                pin["direction"] = self.statement()[0].lower()
            elif word == "USE":
                pin["use"] = self.statement()[0].upper()
            elif word == "PORT":
                self.read_port(name, pin)
            elif word.startswith("ANTENNA") or word in ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                                                        "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"):
                self.statement()
            else:
                self.problems.append("unparsed statement %s in pin %s" % (word, name))
                self.statement()

    def read_port(self, name, pin):
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return
            words = self.statement()
            if word == "LAYER":
                layer = words[0]
                continue
            if words[:1] == ["MASK"]:
                words = words[2:]
            if word == "CLASS":
                continue
            if word in ("RECT", "POLYGON") and layer is not None:
                values = [float(value) for value in words]
                xs = [value + self.origin[0] for value in values[0::2]]
                ys = [value + self.origin[1] for value in values[1::2]]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            else:
                self.problems.append("pin %s has a %s shape that is not read" % (name, word))

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def supply_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] in ("POWER", "GROUND")}


# -----------------------------------------------------------------------------
# Verilog netlist
# -----------------------------------------------------------------------------
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "genvar", "specify"}
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire\b|reg\b|logic\b)?\s*(?:signed\b)?\s*"
                         r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]*);", re.M)
NET_DECLARATION = re.compile(r"^\s*wire\b\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]*);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def identifier(word):
    word = word.strip()
    return word[1:] if word.startswith("\\") else word


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.problems = []
        self.instances = set()
        self.cell_types = set()
        self.nets = set()
        self.parse()

    def parse(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)

        header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % TOP, text, re.S)
        if not header:
            raise ViewError("%s has no module %s" % (self.path, TOP))
        end = text.find("endmodule", header.end())
        if end < 0:
            raise ViewError("%s: module %s has no endmodule" % (self.path, TOP))
        body = text[header.end():end]
        port_list = header.group(1)

        # ANSI header
        if re.search(r"\b(input|output|inout)\b", port_list):
            direction, first, last = None, None, None
            for item in port_list.split(","):
                match = re.match(r"\s*(?:(input|output|inout)\b\s*(?:wire\b|reg\b|logic\b)?\s*(?:signed\b)?\s*"
                                 r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?)?\s*(\\\S+|[A-Za-z_][\w$]*)\s*$", item)
                if not match:
                    raise ViewError("%s: port list item %r not read" % (self.path, item.strip()))
                if match.group(1):
                    direction = match.group(1)
                    first = match.group(2)
                    last = match.group(3)
                if direction is None:
                    raise ViewError("%s: port %s has no direction" % (self.path, match.group(4)))
                self.declare(identifier(match.group(4)), direction, first, last)
        else:
            listed = [identifier(name) for name in port_list.split(",") if name.strip()]
            for match in DECLARATION.finditer(body):
                direction, first, last, names = match.groups()
                for name in names.split(","):
                    self.declare(identifier(name), direction, first, last)
            declared = {split_bit(name)[0] for name in self.ports}
            if set(listed) != declared or len(listed) != len(set(listed)):
                self.problems.append("port list and declarations differ: %s"
                                     % short_list(set(listed) ^ declared))

        for match in INSTANCE.finditer(body):
            cell, name = match.groups()
            if cell in VERILOG_KEYWORDS:
                continue
            self.cell_types.add(cell)
            self.instances.add(identifier(name))
        for match in NET_DECLARATION.finditer(body):
            first, last, names = match.groups()
            for name in names.split(","):
                name = identifier(name)
                if first is None:
                    self.nets.add(name)
                else:
                    self.nets.update(bus_bits(name, int(first), int(last)))
        self.nets.update(self.ports)

    def declare(self, name, direction, first, last):
        names = [name] if first is None else bus_bits(name, int(first), int(last))
        for bit in names:
            if bit in self.ports:
                self.problems.append("port %s declared twice" % bit)
            self.ports[bit] = direction


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.children = []

    def names(self):
        return [name.strip().strip('"') for name in self.arguments.split(",") if name.strip()]


LIBERTY_ITEM = re.compile(
    r'\s*(?:'
    r'(?P<group>\w+)\s*\((?P<group_args>(?:[^()"]|"[^"]*")*)\)\s*\{'
    r'|(?P<simple>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'
    r'|(?P<complex>\w+)\s*\((?:[^()"]|"(?:[^"\\]|\\.)*")*\)\s*;?'
    r'|(?P<close>\})\s*;?'
    r')', re.S)


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")

    root = Group("file", "", 0)
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_ITEM.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ViewError("%s: line %d not read: %s" % (path, line, text[position:].strip()[:60]))
            break
        position = match.end()
        if match.group("group"):
            group = Group(match.group("group"), match.group("group_args"), text.count("\n", 0, match.start()) + 1)
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple")] = match.group("value").strip().strip('"')
        elif match.group("close"):
            if len(stack) == 1:
                raise ViewError("%s: unbalanced brace near line %d" % (path, text.count("\n", 0, position) + 1))
            stack.pop()
    if len(stack) != 1:
        raise ViewError("%s: %d groups are not closed" % (path, len(stack) - 1))

    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError("%s holds %d library groups" % (path, len(libraries)))
    return libraries[0]


class LibertyView:
    def __init__(self, path):
        self.path = path
        self.library = read_liberty(path)
        self.cells = [group for group in self.library.children if group.kind == "cell"]
        self.pins = {}
        self.supplies = set()
        self.area = None
        self.problems = []
        cells = [cell for cell in self.cells if cell.names() == [TOP]]
        if cells:
            self.read_cell(cells[0])

    def read_cell(self, cell):
        if "area" in cell.attributes:
            self.area = float(cell.attributes["area"])
        types = {}
        for group in self.library.children:
            if group.kind == "type":
                types[group.names()[0]] = group
        for group in cell.children:
            if group.kind == "pg_pin":
                self.supplies.update(group.names())
            elif group.kind == "pin":
                for name in group.names():
                    self.add_pin(name, group.attributes.get("direction"))
            elif group.kind == "bus":
                self.read_bus(group, types)

    def read_bus(self, bus, types):
        base = bus.names()[0]
        kind = types.get(bus.attributes.get("bus_type"))
        if kind is None:
            self.problems.append("bus %s has no type" % base)
            return
        bits = bus_bits(base, int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
        direction = bus.attributes.get("direction")
        members = {}
        for pin in bus.children:
            if pin.kind != "pin":
                continue
            for name in pin.names():
                range_match = re.match(r"^(?:%s)?\[?(\d+)(?::(\d+))?\]?$" % re.escape(base), name)
                if not range_match:
                    self.problems.append("bus %s holds pin %s" % (base, name))
                    continue
                first = int(range_match.group(1))
                last = int(range_match.group(2) or first)
                for bit in bus_bits(base, first, last):
                    members[bit] = pin.attributes.get("direction", direction)
        stray = set(members) - set(bits)
        if stray:
            self.problems.append("bus %s pins outside its type: %s" % (base, short_list(stray)))
        for bit in bits:
            self.add_pin(bit, members.get(bit, direction))

    def add_pin(self, name, direction):
        if name in self.pins:
            self.problems.append("pin %s appears twice" % name)
        self.pins[name] = direction


# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
class GdsView:
    def __init__(self, path):
        import klayout.db as db

        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        self.dbu = self.layout.dbu
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ViewError("%s has %d top cells" % (path, len(tops)))
        self.top = tops[0]
        self.pin_shapes = {}
        self.labels = defaultdict(list)
        for layer, number in GDS_METALS.items():
            self.pin_shapes[layer] = self.boxes(number, GDS_PIN)
            index = self.layout.find_layer(number, GDS_LABEL)
            if index is None:
                continue
            for shape in self.top.shapes(index).each():
                if shape.is_text():
                    text = shape.text
                    self.labels[text.string].append((layer, text.x * self.dbu, text.y * self.dbu))

    def boxes(self, number, datatype):
        index = self.layout.find_layer(number, datatype)
        if index is None:
            return []
        found = []
        for shape in self.top.shapes(index).each():
            if shape.is_text():
                continue
            box = shape.bbox()
            found.append((box.left * self.dbu, box.bottom * self.dbu, box.right * self.dbu, box.top * self.dbu))
        return found

    def layers_near(self, box):
        # Layer and datatype pairs of every shape that meets the box
        import klayout.db as db

        search = db.Box(int(round(box[0] / self.dbu)), int(round(box[1] / self.dbu)),
                        int(round(box[2] / self.dbu)), int(round(box[3] / self.dbu)))
        seen = set()
        for index in self.layout.layer_indexes():
            iterator = self.top.begin_shapes_rec_touching(index, search)
            if not iterator.at_end():
                info = self.layout.get_info(index)
                seen.add("%d/%d" % (info.layer, info.datatype))
        return sorted(seen)


def nearby(gds, box, problems):
    # Layers under the first few failing pins, to show what the GDS holds there
    if len(problems) >= 3:
        return ""
    return " (shapes there: %s)" % (" ".join(gds.layers_near(box)) or "none")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(x, y, box, slack=EDGE_SLACK_UM):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


# -----------------------------------------------------------------------------
# SDC
# -----------------------------------------------------------------------------
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "sdc_version", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate",
    "set_units", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
}
TCL_COMMANDS = {
    "set", "unset", "if", "for", "foreach", "while", "proc", "return", "expr", "llength", "lindex", "list",
    "lappend", "concat", "info", "puts", "string", "format", "incr", "join", "split", "break", "continue",
    "global", "upvar", "catch", "error", "source",
}
MACHINE_PATH = re.compile(r"(?<![\w.$/])/(?:work|var|opt|tmp|home|usr)(?![\w.-])[^\s\]\[{}\"';]*"
                          r"|\$(?:::)?env\b|\benv\(")
CLOCK_PAIR_OPTIONS = {"-from", "-to", "-rise_from", "-rise_to", "-fall_from", "-fall_to"}
QUERY_OPTIONS_WITH_VALUE = {"-filter", "-of_objects", "-hsc"}


class Word:
    def __init__(self, text, kind, line, expand=False):
        self.text = text
        self.kind = kind
        self.line = line
        self.expand = expand

    def literal(self):
        if self.kind == "braced":
            return self.text
        if "[" in self.text.replace("\\[", "") or "$" in self.text:
            return None
        return self.text.replace("\\[", "[").replace("\\]", "]")


class Command:
    def __init__(self, line, words):
        self.line = line
        self.words = words

    def name(self):
        return self.words[0].literal() if self.words else None


class TclError(Exception):
    pass


def skip_braces(text, position, line):
    depth = 0
    while position < len(text):
        char = text[position]
        if char == "\\":
            line += text[position + 1:position + 2] == "\n"
            position += 2
            continue
        if char == "\n":
            line += 1
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return position + 1, line
        position += 1
    raise TclError("brace not closed")


def skip_brackets(text, position, line):
    depth = 0
    while position < len(text):
        char = text[position]
        if char == "\\":
            line += text[position + 1:position + 2] == "\n"
            position += 2
            continue
        if char == "{":
            position, line = skip_braces(text, position, line)
            continue
        if char == "\n":
            line += 1
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
            if depth == 0:
                return position + 1, line
        position += 1
    raise TclError("bracket not closed")


def read_word(text, position, line):
    expand = False
    if text.startswith("{*}", position) and position + 3 < len(text) and not text[position + 3].isspace():
        expand = True
        position += 3
    start_line = line
    if text[position] == "{":
        end, line = skip_braces(text, position, line)
        return Word(text[position + 1:end - 1], "braced", start_line, expand), end, line
    if text[position] == '"':
        index = position + 1
        while index < len(text) and text[index] != '"':
            if text[index] == "\\":
                index += 2
                continue
            if text[index] == "[":
                index, line = skip_brackets(text, index, line)
                continue
            line += text[index] == "\n"
            index += 1
        if index >= len(text):
            raise TclError("quote not closed")
        return Word(text[position + 1:index], "quoted", start_line, expand), index + 1, line
    index = position
    while index < len(text) and text[index] not in " \t\r\n;":
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == "[":
            index, line = skip_brackets(text, index, line)
            continue
        index += 1
    return Word(text[position:index], "bare", start_line, expand), index, line


def tcl_commands(text, line=1):
    commands = []
    position = 0
    while position < len(text):
        char = text[position]
        if char in " \t\r;":
            position += 1
            continue
        if char == "\n":
            line += 1
            position += 1
            continue
        if text.startswith("\\\n", position):
            line += 1
            position += 2
            continue
        if char == "#":
            while position < len(text) and text[position] != "\n":
                if text[position] == "\\" and text[position + 1:position + 2] == "\n":
                    line += 1
                    position += 1
                position += 1
            continue

        start_line = line
        words = []
        while position < len(text):
            while position < len(text) and (text[position] in " \t\r" or text.startswith("\\\n", position)):
                if text[position] == "\\":
                    line += 1
                    position += 1
                position += 1
            if position >= len(text) or text[position] in "\n;":
                break
            word, position, line = read_word(text, position, line)
            words.append(word)
        if words:
            commands.append(Command(start_line, words))
    return commands


def substitutions(word):
    # Bracketed commands inside a word that is not braced
    found = []
    text = word.text
    position = 0
    line = word.line
    while position < len(text):
        char = text[position]
        if char == "\\":
            position += 2
            continue
        if char == "\n":
            line += 1
        if char == "[":
            end, end_line = skip_brackets(text, position, line)
            found.extend(tcl_commands(text[position + 1:end - 1], line))
            position, line = end, end_line
            continue
        position += 1
    return found


class Sdc:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        try:
            top_level = tcl_commands(self.text)
        except TclError as error:
            raise ViewError("%s could not be parsed: %s" % (path, error))
        self.commands = []
        self.procs = set()
        for command in top_level:
            self.walk(command)

    def walk(self, command):
        self.commands.append(command)
        name = command.name()
        words = command.words
        scripts = []
        expressions = []
        if name == "if":
            index = 1
            while index < len(words):
                expressions.append(words[index])
                index += 1
                if index < len(words) and words[index].literal() == "then":
                    index += 1
                if index < len(words):
                    scripts.append(words[index])
                    index += 1
                if index < len(words) and words[index].literal() == "elseif":
                    index += 1
                    continue
                if index < len(words) and words[index].literal() == "else":
                    scripts.append(words[index + 1])
                break
        elif name in ("foreach", "proc", "catch") and len(words) >= 2:
            scripts.append(words[-1] if name != "catch" else words[1])
            if name == "proc":
                self.procs.add(words[1].literal())
        elif name == "while" and len(words) == 3:
            expressions.append(words[1])
            scripts.append(words[2])
        elif name == "for" and len(words) == 5:
            scripts.extend([words[1], words[3], words[4]])
            expressions.append(words[2])
        elif name == "expr":
            expressions.extend(words[1:])

        for word in words:
            if word in scripts:
                for inner in tcl_commands(word.text, word.line):
                    self.walk(inner)
            elif word in expressions or word.kind != "braced":
                for inner in substitutions(Word(word.text, "bare", word.line)):
                    self.walk(inner)


def query_patterns(command, variables):
    # Name patterns of a get_* query, and whether it names objects at all
    patterns = []
    unresolved = []
    regexp = False
    by_object = False
    words = command.words[1:]
    index = 0
    while index < len(words):
        word = words[index]
        text = word.literal()
        if text is not None and word.kind == "bare" and text.startswith("-"):
            if text == "-regexp":
                regexp = True
            if text == "-of_objects":
                by_object = True
            if text in QUERY_OPTIONS_WITH_VALUE:
                index += 1
            index += 1
            continue
        if text is None:
            text = resolve(word, variables)
        if text is None:
            unresolved.append(word.text)
        else:
            patterns.extend(text.split())
        index += 1
    return patterns, unresolved, regexp, by_object


def resolve(word, variables):
    # Value of the last literal set of the variable above the word
    match = re.match(r"^\$\{?(?:::)?(\w+)\}?$", word.text)
    if not match or word.kind != "bare":
        return None
    value = None
    for line, text in variables.get(match.group(1), []):
        if line <= word.line:
            value = text
    return value


def matches(pattern, names, regexp):
    if regexp:
        expression = re.compile("^(?:%s)$" % pattern)
    else:
        expression = glob_regex(pattern)
    return [name for name in names if expression.match(name)]


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def result(self, group, ok, message):
        print("%-6s %-11s %s" % ("PASS" if ok else "FAIL", group, message))
        if ok:
            self.passes += 1
        else:
            self.failures += 1


VIEW_NAMES = {
    "lef": "LEF", "gds": "GDS", "netlist": "netlist", "netlist_pg": "netlist with supplies",
    "lib_slow": "slow Liberty", "lib_typical": "typical Liberty", "lib_fast": "fast Liberty",
    "sdc_func": "func constraints", "sdc_shift": "shift constraints",
}


def missing_views(report, group, views, names):
    absent = [VIEW_NAMES[name] for name in names if views.get(name) is None]
    if absent:
        report.result(group, False, "not run, %s could not be read" % ", ".join(absent))
    return bool(absent)


# -----------------------------------------------------------------------------
# Pin sets and directions
# -----------------------------------------------------------------------------
def check_pin_sets(views, report):
    sources = [("LEF", "lef"), ("dpm.v", "netlist")] + \
              [("%s Liberty" % corner, "lib_" + corner) for corner in CORNERS] + [("GDS labels", "gds")]
    if missing_views(report, "pins", views, [key for label, key in sources] + ["netlist_pg"]):
        return
    supply_names = set(views["lef"].supply_pins())
    sets = {
        "LEF": set(views["lef"].signal_pins()),
        "dpm.v": set(views["netlist"].ports),
        "GDS labels": set(views["gds"].labels) - supply_names,
    }
    for corner in CORNERS:
        sets["%s Liberty" % corner] = set(views["lib_" + corner].pins)

    # Names grouped by the views that lack them
    reference = sets["LEF"]
    problems = ["%s has no signal pins" % label for label, names in sets.items() if not names]
    everywhere = set.intersection(*sets.values())
    lacking = defaultdict(list)
    for name in set.union(*sets.values()) - everywhere:
        lacking[tuple(label for label, names in sets.items() if name not in names)].append(name)
    for labels, names in sorted(lacking.items()):
        problems.append("%s missing from %s" % (short_list(names), ", ".join(labels)))
    report.result("pins", not problems, "%d signal pins in LEF, dpm.v, three Liberty cells and GDS labels%s"
                  % (len(reference), ": " + "; ".join(problems) if problems else " are the same"))

    # Supply pins
    netlist_pg = views["netlist_pg"]
    pg_supplies = set(netlist_pg.ports) - set(views["netlist"].ports)
    problems = []
    if not supply_names:
        problems.append("LEF has no POWER or GROUND pin")
    if pg_supplies != supply_names:
        problems.append("dpm_pg.v supplies %s" % (short_list(pg_supplies) or "none"))
    lost = set(views["netlist"].ports) - set(netlist_pg.ports)
    if lost:
        problems.append("dpm_pg.v lacks %s" % short_list(lost))
    labelled = set(views["gds"].labels) & supply_names
    if labelled != supply_names:
        problems.append("GDS has no label for %s" % short_list(supply_names - labelled))
    in_netlist = supply_names & set(views["netlist"].ports)
    if in_netlist:
        problems.append("dpm.v has %s" % short_list(in_netlist))
    for corner in CORNERS:
        supplies = views["lib_" + corner].supplies
        if supplies != supply_names:
            problems.append("%s Liberty pg_pins %s" % (corner, short_list(supplies) or "none"))
    report.result("power", not problems, "supply pins %s in LEF, dpm_pg.v, GDS labels and Liberty pg_pins, "
                  "absent from dpm.v%s" % (short_list(supply_names) or "none",
                                          ": " + "; ".join(problems) if problems else ""))


def check_directions(views, report):
    if missing_views(report, "directions", views, ["lef", "netlist"] + ["lib_" + corner for corner in CORNERS]):
        return
    lef = views["lef"].signal_pins()
    problems = []
    counts = defaultdict(int)
    compared = 0
    for name in sorted(lef):
        wanted = lef[name]["direction"]
        if wanted is None:
            problems.append("%s has no LEF direction" % name)
            continue
        counts[wanted] += 1
        others = [("dpm.v", views["netlist"].ports)]
        others += [("%s Liberty" % corner, views["lib_" + corner].pins) for corner in CORNERS]
        for label, pins in others:
            if name not in pins:
                continue
            direction = pins[name]
            if direction is None:
                problems.append("%s has no direction in %s" % (name, label))
            elif direction.lower() != wanted:
                problems.append("%s %s in LEF, %s in %s" % (name, wanted, direction, label))
        compared += 1
    report.result("directions", compared > 0 and not problems,
                  "%d pins compared in LEF, dpm.v and Liberty (%s)%s"
                  % (compared, ", ".join("%d %s" % (count, kind) for kind, count in sorted(counts.items())),
                     ": " + "; ".join(problems[:6]) if problems else ""))


# -----------------------------------------------------------------------------
# Edges and layers
# -----------------------------------------------------------------------------
def planned_edge(name):
    base = split_bit(name)[0]
    for pattern, edge in PIN_EDGES:
        if pattern.match(base):
            return edge
    return None


def touched_edges(shape, lef):
    layer, x0, y0, x1, y1 = shape
    edges = []
    if x0 <= EDGE_SLACK_UM:
        edges.append("west")
    if x1 >= lef.width - EDGE_SLACK_UM:
        edges.append("east")
    if y0 <= EDGE_SLACK_UM:
        edges.append("south")
    if y1 >= lef.height - EDGE_SLACK_UM:
        edges.append("north")
    return edges


def check_edges(views, report):
    if missing_views(report, "edges", views, ["lef"]):
        return
    lef = views["lef"]
    signals = lef.signal_pins()
    edge_problems = []
    layer_problems = []
    edge_counts = defaultdict(int)
    layer_counts = defaultdict(int)
    for name, pin in sorted(signals.items()):
        wanted = planned_edge(name)
        if wanted is None:
            edge_problems.append("%s has no planned edge" % name)
            continue
        if not pin["shapes"]:
            edge_problems.append("%s has no shape" % name)
            continue
        for shape in pin["shapes"]:
            edges = touched_edges(shape, lef)
            if wanted not in edges:
                edge_problems.append("%s on %s, planned %s" % (name, "/".join(edges) or "no edge", wanted))
            if shape[0] not in SIGNAL_LAYERS:
                layer_problems.append("%s on %s" % (name, shape[0]))
            layer_counts[shape[0]] += 1
        edge_counts[wanted] += 1
    report.result("edges", bool(signals) and not edge_problems,
                  "%d signal pins on a %.2f x %.2f um outline (%s)%s"
                  % (len(signals), lef.width, lef.height,
                     ", ".join("%d %s" % (edge_counts[edge], edge) for edge in EDGE_ORDER if edge_counts[edge]),
                     ": " + "; ".join(edge_problems[:6]) if edge_problems else ""))
    report.result("layers", bool(signals) and not layer_problems,
                  "signal pin shapes on %s, allowed %s to %s%s"
                  % (", ".join("%s (%d)" % item for item in sorted(layer_counts.items())) or "nothing",
                     SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1],
                     ": " + "; ".join(layer_problems[:6]) if layer_problems else ""))

    supplies = lef.supply_pins()
    problems = []
    straps = 0
    for name, pin in sorted(supplies.items()):
        sides = set()
        for shape in pin["shapes"]:
            edges = touched_edges(shape, lef)
            sides.update(edge for edge in edges if edge in ("west", "east"))
            if shape[0] != SUPPLY_LAYER:
                problems.append("%s on %s" % (name, shape[0]))
            if not set(edges) & {"west", "east"}:
                problems.append("%s shape at %.2f %.2f off the west and east edges" % (name, shape[1], shape[2]))
            straps += 1
        if sides != {"west", "east"}:
            problems.append("%s ends only on %s" % (name, ", ".join(sorted(sides)) or "no edge"))
    report.result("supply", bool(supplies) and not problems,
                  "%d supply pins with %d strap ends on %s, west and east%s"
                  % (len(supplies), straps, SUPPLY_LAYER, ": " + "; ".join(problems[:6]) if problems else ""))


# -----------------------------------------------------------------------------
# GDS pins and labels
# -----------------------------------------------------------------------------
def check_gds(views, report):
    if missing_views(report, "gds", views, ["lef", "gds"]):
        return
    lef = views["lef"]
    gds = views["gds"]
    report.result("gds", gds.top.name == TOP,
                  "top cell %s, database unit %g um" % (gds.top.name, gds.dbu))

    shape_problems = []
    label_problems = []
    signals = lef.signal_pins()
    for name, pin in sorted(signals.items()):
        for shape in pin["shapes"]:
            layer, box = shape[0], shape[1:]
            if layer not in GDS_METALS:
                shape_problems.append("%s on %s, which has no GDS number here" % (name, layer))
                continue
            number = GDS_METALS[layer]
            if not any(overlaps(box, other) for other in gds.pin_shapes[layer]):
                shape_problems.append("%s: no %d/%d shape over %.3f %.3f%s"
                                      % (name, number, GDS_PIN, box[0], box[1], nearby(gds, box, shape_problems)))
            labels = [label for label in gds.labels.get(name, []) if label[0] == layer]
            if not labels:
                label_problems.append("%s: no label on %d/%d%s"
                                      % (name, number, GDS_LABEL, nearby(gds, box, label_problems)))
            elif not any(inside(x, y, box) for _, x, y in labels):
                label_problems.append("%s: label at %.3f %.3f, outside the LEF pin"
                                      % (name, labels[0][1], labels[0][2]))
    pin_count = sum(len(shapes) for shapes in gds.pin_shapes.values())
    label_count = sum(len(labels) for labels in gds.labels.values())
    report.result("gds-pins", bool(signals) and not shape_problems,
                  "%d signal pins against %d shapes on the pin datatype %d%s"
                  % (len(signals), pin_count, GDS_PIN, ": " + "; ".join(shape_problems[:5]) if shape_problems else ""))
    report.result("gds-labels", bool(signals) and not label_problems,
                  "%d signal pins against %d labels on datatype %d, each inside its LEF pin%s"
                  % (len(signals), label_count, GDS_LABEL,
                     ": " + "; ".join(label_problems[:5]) if label_problems else ""))

    problems = []
    supplies = lef.supply_pins()
    for name, pin in sorted(supplies.items()):
        uncovered = [shape for shape in pin["shapes"]
                     if not any(overlaps(shape[1:], other) for other in gds.pin_shapes.get(shape[0], []))]
        if uncovered:
            problems.append("%s: %d of %d strap ends have no pin shape" % (name, len(uncovered), len(pin["shapes"])))
        labels = [label for label in gds.labels.get(name, []) if label[0] == SUPPLY_LAYER]
        if not labels:
            problems.append("%s has no label on %d/%d" % (name, GDS_METALS[SUPPLY_LAYER], GDS_LABEL))
        elif not any(inside(x, y, shape[1:]) for _, x, y in labels for shape in pin["shapes"]):
            problems.append("%s label outside its LEF shapes" % name)
    report.result("gds-power", bool(supplies) and not problems,
                  "%d supply pins with pin shapes and labels on %s%s"
                  % (len(supplies), SUPPLY_LAYER, ": " + "; ".join(problems) if problems else ""))


# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
def check_sdc(mode, views, report):
    group = "sdc-" + mode
    sdc = views.get("sdc_" + mode)
    if sdc is None:
        report.result(group, False, "not run, the %s constraints could not be read" % mode)
        return
    name = os.path.basename(sdc.path)

    sources = [command for command in sdc.commands if command.name() == "source"]
    report.result(group, not sources, "%s sources %s" % (name, "; ".join(
        "%s on line %d" % (" ".join(word.text for word in command.words[1:]), command.line)
        for command in sources) or "no file"))

    paths = []
    for number, line in enumerate(sdc.text.splitlines(), 1):
        for match in MACHINE_PATH.finditer(line):
            paths.append("%s on line %d" % (match.group(0), number))
    report.result(group, not paths, "%s names %s" % (name, "; ".join(paths[:5]) or "no machine path"))

    unknown = defaultdict(list)
    for command in sdc.commands:
        command_name = command.name()
        if command_name is None:
            unknown[command.words[0].text].append(command.line)
        elif command_name not in SDC_COMMANDS | TCL_COMMANDS | sdc.procs:
            unknown[command_name].append(command.line)
    report.result(group, bool(sdc.commands) and not unknown,
                  "%d commands, %s" % (len(sdc.commands), "; ".join(
                      "%s undefined on lines %s" % (command_name, " ".join(str(line) for line in lines))
                      for command_name, lines in sorted(unknown.items())) or "each SDC, Tcl or defined in the file"))

    # Variables with a literal value
    variables = defaultdict(list)
    for command in sorted(sdc.commands, key=lambda command: command.line):
        if command.name() == "set" and len(command.words) == 3:
            variables[command.words[1].literal()].append((command.line, command.words[2].literal()))

    if missing_views(report, group, views, ["netlist"]):
        return
    netlist = views["netlist"]
    ports = set(netlist.ports) | {split_bit(port)[0] for port in netlist.ports}

    # Clocks created here
    clocks = set()
    for command in sdc.commands:
        if command.name() not in ("create_clock", "create_generated_clock"):
            continue
        texts = [word.literal() for word in command.words]
        if "-name" in texts:
            clocks.add(texts[texts.index("-name") + 1])
        else:
            for inner in substitutions(command.words[-1]):
                if inner.name() == "get_ports":
                    clocks.update(query_patterns(inner, variables)[0][:1])

    # Ports
    port_problems = []
    port_count = 0
    for command in sdc.commands:
        if command.name() != "get_ports":
            continue
        patterns, unresolved, regexp, by_object = query_patterns(command, variables)
        for text in unresolved:
            port_problems.append("%s on line %d can't be read" % (text, command.line))
        for pattern in patterns:
            port_count += 1
            if not matches(pattern, ports, regexp):
                port_problems.append("%s on line %d matches no port" % (pattern, command.line))
    report.result(group, port_count > 0 and not port_problems, "%d get_ports names and patterns%s"
                  % (port_count, ": " + "; ".join(port_problems[:6]) if port_problems else ", each matches a port"))

    # Clock references
    clock_problems = []
    hidden = defaultdict(list)
    references = 0
    for command in sdc.commands:
        command_name = command.name()
        words = command.words
        if command_name == "get_clocks":
            patterns, unresolved, regexp, by_object = query_patterns(command, variables)
            for text in unresolved:
                clock_problems.append("%s on line %d can't be read" % (text, command.line))
            for pattern in patterns:
                references += 1
                if not matches(pattern, clocks, regexp):
                    clock_problems.append("get_clocks %s on line %d" % (pattern, command.line))
        for index, word in enumerate(words[1:], 1):
            if word.expand:
                value = resolve(Word(word.text, word.kind, word.line), variables)
                if value is None:
                    hidden[word.text].append(str(word.line))
                    continue
                expanded = value.split()
                if "-clock" in expanded[:-1]:
                    references += 1
                    clock = expanded[expanded.index("-clock") + 1]
                    if clock not in clocks:
                        clock_problems.append("-clock %s on line %d" % (clock, command.line))
                continue
            option = word.literal()
            named = option == "-clock" or \
                (command_name == "set_clock_uncertainty" and option in CLOCK_PAIR_OPTIONS) or \
                (command_name == "set_clock_groups" and option == "-group")
            if not named or index + 1 >= len(words):
                continue
            value_word = words[index + 1]
            if value_word.kind == "bare" and value_word.text.startswith("["):
                continue
            value = value_word.literal()
            if value is None:
                value = resolve(value_word, variables)
            if value is None:
                clock_problems.append("%s %s on line %d can't be read" % (option, value_word.text, command.line))
                continue
            for clock in value.split():
                references += 1
                if not matches(clock, clocks, False):
                    clock_problems.append("%s %s on line %d" % (option, clock, command.line))
    for text, lines in sorted(hidden.items()):
        clock_problems.append("options in {*}%s, set by a command, can't be read on lines %s"
                              % (text, " ".join(lines)))
    report.result(group, bool(clocks) and references > 0 and not clock_problems,
                  "clocks %s created, %d references%s"
                  % (" ".join(sorted(clocks)) or "none", references,
                     ": " + "; ".join(clock_problems[:6]) if clock_problems else ", each to one of them"))

    # Instance pins, cells, library cells and nets by name
    object_problems = []
    by_name = 0
    by_object = 0
    targets = {
        "get_pins": lambda pattern: [name for name in netlist.instances
                                     if glob_regex(pattern.rsplit("/", 1)[0]).match(name)] if "/" in pattern else [],
        "get_cells": lambda pattern: matches(pattern, netlist.instances, False),
        "get_nets": lambda pattern: matches(pattern, netlist.nets, False),
        "get_lib_cells": lambda pattern: matches(pattern.rsplit("/", 1)[-1], netlist.cell_types, False),
    }
    for command in sdc.commands:
        command_name = command.name()
        if command_name not in targets:
            continue
        patterns, unresolved, regexp, of_objects = query_patterns(command, variables)
        by_object += of_objects
        for text in unresolved:
            object_problems.append("%s %s on line %d can't be read" % (command_name, text, command.line))
        for pattern in patterns:
            by_name += 1
            if not targets[command_name](pattern):
                object_problems.append("%s %s on line %d" % (command_name, pattern, command.line))
    report.result(group, not object_problems,
                  "%d names in get_pins, get_cells, get_nets or get_lib_cells, %d queries by -of_objects "
                  "(a pin is found when the part before its last '/' is an instance in dpm.v)%s"
                  % (by_name, by_object, ": not found " + "; ".join(object_problems[:6]) if object_problems else ""))


# -----------------------------------------------------------------------------
# Liberty cells
# -----------------------------------------------------------------------------
def check_liberty(views, report):
    for corner in CORNERS:
        group = "lib-" + corner
        library = views.get("lib_" + corner)
        if library is None:
            report.result(group, False, "not run, the %s Liberty view could not be read" % corner)
            continue
        names = [", ".join(cell.names()) for cell in library.cells]
        problems = []
        if names != [TOP]:
            problems.append("cells %s, expected %s alone" % (" ".join(names) or "none", TOP))
        if library.area is None:
            problems.append("no area")
        lef = views.get("lef")
        if lef is None:
            problems.append("no LEF outline to compare")
        elif library.area is not None:
            outline = lef.width * lef.height
            error = abs(library.area - outline) / outline
            if error > AREA_TOLERANCE:
                problems.append("area %.3f um2, LEF outline %.3f um2, %.1f%% apart"
                                % (library.area, outline, 100.0 * error))
        report.result(group, not problems, "%s: %s" % (os.path.basename(library.path), "; ".join(problems) or
                                                      "one cell %s, area %.3f um2 as the LEF outline"
                                                      % (TOP, library.area)))


# -----------------------------------------------------------------------------
# Pin table
# -----------------------------------------------------------------------------
def pin_centre(shapes, edge):
    xs = [(shape[1] + shape[3]) / 2.0 for shape in shapes]
    ys = [(shape[2] + shape[4]) / 2.0 for shape in shapes]
    if edge in ("south", "north"):
        return sum(xs) / len(xs)
    return sum(ys) / len(ys)


def write_pin_table(lef, path):
    rows = []
    ports = defaultdict(dict)
    for name, pin in lef.signal_pins().items():
        base, index = split_bit(name)
        ports[base][index] = pin
    for base, bits in ports.items():
        indexes = sorted(index for index in bits if index is not None)
        if None in bits and indexes:
            raise ViewError("%s is both a bus and a single pin" % base)
        groups = [[None]] if None in bits else []
        for index in indexes:
            if groups and groups[-1][-1] == index - 1:
                groups[-1].append(index)
            else:
                groups.append([index])
        for run in groups:
            ordered = list(reversed(run))
            pins = [bits[index] for index in ordered]
            label = base if run == [None] else \
                "%s[%d]" % (base, run[0]) if len(run) == 1 else "%s[%d:%d]" % (base, run[-1], run[0])
            shapes = [pin["shapes"] for pin in pins]
            if not all(shapes):
                raise ViewError("%s has a bit without a shape" % label)
            edges = sorted({edge for shape_list in shapes for shape in shape_list
                            for edge in touched_edges(shape, lef)}, key=EDGE_ORDER.index)
            edge = edges[0] if len(edges) == 1 else ", ".join(edges)
            layers = ", ".join(sorted({shape[0] for shape_list in shapes for shape in shape_list}))
            first = pin_centre(shapes[0], edges[0] if edges else "west")
            last = pin_centre(shapes[-1], edges[0] if edges else "west")
            position = "%.3f" % first if len(pins) == 1 else "%.3f to %.3f" % (first, last)
            direction = {"input": "in", "output": "out"}.get(pins[0]["direction"], pins[0]["direction"])
            sort_key = (EDGE_ORDER.index(edges[0]) if edges else len(EDGE_ORDER), min(first, last))
            rows.append((sort_key, label, direction, edge, layers, position))

    for name, pin in lef.supply_pins().items():
        centres = sorted((shape[2] + shape[4]) / 2.0 for shape in pin["shapes"])
        if not centres:
            raise ViewError("supply pin %s has no shape" % name)
        layers = ", ".join(sorted({shape[0] for shape in pin["shapes"]}))
        rows.append(((len(EDGE_ORDER) + 1, 0.0), name, "inout", "west, east", layers,
                     "%.3f to %.3f" % (centres[0], centres[-1])))
    rows.sort(key=lambda row: (row[0], row[1]))

    headings = ("Port", "Dir", "Edge", "Layer", "Position (um)")
    table = [headings] + [row[1:] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        ".. Written by scripts/check_handoff.py from the LEF view %s." % os.path.basename(lef.path),
        "",
        "The pins of the LEF view are listed in the table below. A position is the",
        "centre of a pin along its edge, in um from the south-west corner of the",
        "%.2f x %.2f um outline (y on the west and east edges, x on the south and" % (lef.width, lef.height),
        "north edges). For a bus it runs from the first bit of the name to the last.",
        "",
        rule,
        "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(),
        rule,
    ]
    for row in table[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(rows)


# -----------------------------------------------------------------------------
# Twin blocks
# -----------------------------------------------------------------------------
# The 4-lane block and its 8-lane derivative drop into the same slot, so their
# LEF views must agree pin for pin: outline, names, directions, uses, and each
# shape's layer and rectangle, supply pins included.
def rounded(shape):
    return (shape[0],) + tuple(round(value, 4) for value in shape[1:])


def check_twin(views, twin_path, report):
    if missing_views(report, "twin", views, ["lef"]):
        return
    try:
        twin = LefView(twin_path)
    except Exception as error:
        report.result("twin", False, "%s could not be read: %s" % (twin_path, error))
        return
    if twin.problems:
        report.result("twin", False, "%s: %s" % (twin_path, "; ".join(twin.problems[:5])))
        return
    lef = views["lef"]
    size = (round(lef.width, 4), round(lef.height, 4))
    twin_size = (round(twin.width, 4), round(twin.height, 4))
    report.result("twin", size == twin_size, "outline %g by %g um, %s %g by %g um"
                  % (size + (os.path.basename(twin_path),) + twin_size))

    names, twin_names = set(lef.pins), set(twin.pins)
    problems = []
    if names - twin_names:
        problems.append("only here: %s" % short_list(sorted(names - twin_names)))
    if twin_names - names:
        problems.append("only in %s: %s" % (os.path.basename(twin_path), short_list(sorted(twin_names - names))))
    report.result("twin", not problems, "%d pins here, %d in %s%s" % (
        len(names), len(twin_names), os.path.basename(twin_path),
        ": " + "; ".join(problems) if problems else ", the same names"))

    kinds = []
    moved = []
    for name in sorted(names & twin_names):
        pin, other = lef.pins[name], twin.pins[name]
        if (pin["direction"], pin["use"]) != (other["direction"], other["use"]):
            kinds.append("%s %s %s against %s %s" % (name, pin["direction"], pin["use"].lower(),
                                                     other["direction"], other["use"].lower()))
        shapes = sorted(rounded(shape) for shape in pin["shapes"])
        twin_shapes = sorted(rounded(shape) for shape in other["shapes"])
        if shapes != twin_shapes:
            first = next((a, b) for a, b in zip(shapes + [None] * len(twin_shapes), twin_shapes + [None] * len(shapes))
                         if a != b)
            moved.append("%s %s against %s" % (name, first[0], first[1]))
    common = len(names & twin_names)
    report.result("twin", not kinds, "directions and uses of %d common pins%s" % (
        common, ": " + "; ".join(kinds[:6]) + (" and %d more" % (len(kinds) - 6) if len(kinds) > 6 else "")
        if kinds else " are the same"))
    shape_count = sum(len(lef.pins[name]["shapes"]) for name in names & twin_names)
    report.result("twin", not moved, "%d shapes of %d common pins%s" % (
        shape_count, common, ": " + "; ".join(moved[:6]) + (" and %d more" % (len(moved) - 6) if len(moved) > 6 else "")
        if moved else " on the same layers at the same places"))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the hand-off views of %s against each other." % TOP)
    parser.add_argument("--views", default="build/handoff", help="folder of the hand-off views")
    parser.add_argument("--lef", help="LEF view in place of the folder's")
    parser.add_argument("--gds", help="GDS view in place of the folder's")
    parser.add_argument("--netlist", help="netlist in place of the folder's")
    parser.add_argument("--netlist-pg", help="netlist with supply pins in place of the folder's")
    for corner in CORNERS:
        parser.add_argument("--lib-" + corner, help="%s Liberty view in place of the folder's" % corner)
    for mode in MODES:
        parser.add_argument("--sdc-" + mode, help="%s constraints in place of the folder's" % mode)
    parser.add_argument("--pin-table", help="write the pin map as a reStructuredText table")
    parser.add_argument("--twin-lef", help="LEF view of the other block of the slot, held pin for pin to this one")
    return parser.parse_args()


def main():
    options = parse_arguments()
    views_folder = options.views
    files = {
        "lef": (options.lef, "%s.lef" % TOP, LefView),
        "gds": (options.gds, "%s.gds" % TOP, GdsView),
        "netlist": (options.netlist, "%s.v" % TOP, Netlist),
        "netlist_pg": (options.netlist_pg, "%s_pg.v" % TOP, Netlist),
    }
    for corner in CORNERS:
        files["lib_" + corner] = (getattr(options, "lib_" + corner), "%s_%s.lib" % (TOP, corner), LibertyView)
    for mode in MODES:
        files["sdc_" + mode] = (getattr(options, "sdc_" + mode), "%s_%s.sdc" % (TOP, mode), Sdc)

    report = Report()
    views = {}
    read = []
    for key, (given, default_name, reader) in files.items():
        path = given or os.path.join(views_folder, default_name)
        if not os.path.isfile(path):
            report.result("files", False, "%s is missing" % path)
            views[key] = None
            continue
        try:
            views[key] = reader(path)
            read.append(path)
        except Exception as error:
            report.result("files", False, "%s could not be read: %s" % (path, error))
            views[key] = None
    folders = sorted(set(os.path.dirname(path) or "." for path in read))
    report.result("files", len(read) == len(files), "%d of %d views read from %s"
                  % (len(read), len(files), " and ".join(folders) or "nowhere"))
    for key, view in views.items():
        if view is not None and getattr(view, "problems", None):
            report.result("parse", False, "%s: %s" % (view.path, "; ".join(view.problems[:5])))

    checks = [check_pin_sets, check_directions, check_edges, check_gds,
              lambda views, report: check_sdc("func", views, report),
              lambda views, report: check_sdc("shift", views, report),
              check_liberty]
    for check in checks:
        try:
            check(views, report)
        except Exception as error:
            report.result("run", False, "a check stopped: %s: %s" % (type(error).__name__, error))

    if options.twin_lef:
        try:
            check_twin(views, options.twin_lef, report)
        except Exception as error:
            report.result("run", False, "the twin check stopped: %s: %s" % (type(error).__name__, error))

    if options.pin_table:
        try:
            if views.get("lef") is None:
                raise ViewError("no LEF view")
            rows = write_pin_table(views["lef"], options.pin_table)
            report.result("pin-table", True, "%d rows written to %s" % (rows, options.pin_table))
        except Exception as error:
            report.result("pin-table", False, "not written: %s" % error)

    print("check_handoff: %d passed, %d failed" % (report.passes, report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
