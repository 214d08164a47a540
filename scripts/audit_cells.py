#!/usr/bin/env python3
# =============================================================================
# audit_cells.py : netlist instances against the approved cell list
# =============================================================================

import argparse
import re
import sys

KEYWORDS = {
    "assign", "wire", "input", "output", "inout", "reg", "logic", "tri",
    "supply0", "supply1", "parameter", "localparam", "defparam", "genvar",
    "timescale", "default_nettype", "celldefine", "endcelldefine",
}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text


def read_netlist(path):
    # Returns {module: [(cell, instance), ...]}
    with open(path) as handle:
        tokens = TOKEN.findall(strip_comments(handle.read()))
    modules = {}
    current = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            current = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "module":
            current = statement[1]
            modules[current] = []
        elif current is not None and len(statement) >= 3:
            cell = statement[0]
            if cell not in KEYWORDS and not cell.startswith("`"):
                position = 1
                if statement[1] == "#":
                    depth = 0
                    for position in range(2, len(statement)):
                        if statement[position] == "(":
                            depth += 1
                        elif statement[position] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                    position += 1
                if position + 1 < len(statement) and statement[position + 1] == "(":
                    modules[current].append((cell, statement[position]))
        statement = []
    return modules


def main():
    parser = argparse.ArgumentParser(description="Fail on any cell outside the approved list.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--cells", default="build/cells/cells.txt")
    options = parser.parse_args()

    with open(options.cells) as handle:
        approved = {line.strip() for line in handle if line.strip()}
    if not approved:
        print("audit_cells: %s is empty" % options.cells)
        return 1

    failed = False
    for path in options.netlists:
        try:
            modules = read_netlist(path)
        except OSError as error:
            print("%s: FAIL, %s" % (path, error))
            failed = True
            continue

        # Modules defined in the netlist are hierarchy, audited by their contents
        instances = [entry for body in modules.values() for entry in body]
        leaves = [(cell, name) for cell, name in instances if cell not in modules]
        outside = sorted({cell for cell, _ in leaves if cell not in approved})

        if not leaves:
            print("%s: FAIL, no cell instances found" % path)
            failed = True
        elif outside:
            count = sum(1 for cell, _ in leaves if cell in outside)
            print("%s: FAIL, %d of %d instances outside the list (%s)"
                  % (path, count, len(leaves), ", ".join(outside)))
            failed = True
        else:
            types = len({cell for cell, _ in leaves})
            print("%s: PASS, %d instances of %d cell types in %d modules"
                  % (path, len(leaves), types, len(modules)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
