#!/usr/bin/env python3
# =============================================================================
# drop_ports.py : turn top-level netlist ports into internal nets
# =============================================================================

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header_pattern = re.compile(r"^\s*module\s+%s\s*\((.*?)\)\s*;" % re.escape(top), re.S | re.M)
    match = header_pattern.search(text)
    if not match:
        raise ValueError("module %s not found" % top)
    end = text.find("endmodule", match.end())
    if end < 0:
        raise ValueError("module %s has no end" % top)
    names = [name.strip() for name in match.group(1).split(",")]
    body = text[match.end():end]

    for port in ports:
        if port not in names:
            raise ValueError("%s is no port of %s" % (port, top))
        names.remove(port)

        direction = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;"
                               % re.escape(port), re.M)
        body, count = direction.subn(lambda found: found.group(1) + "wire" + found.group(2) + port + ";", body)
        if count != 1:
            raise ValueError("direction of %s not found once" % port)

        # A wire declaration of the same name is now doubled
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;\n" % re.escape(port), re.M)
        extra = len(wire.findall(body)) - 1
        if extra > 0:
            body = wire.sub("", body, count=extra)

    header = text[match.start():match.start(1)] + ", ".join(names) + text[match.end(1):match.end()]
    return text[:match.start()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Make ports of a netlist's top module internal nets.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    try:
        result = drop_ports(text, options.top, options.port)
    except ValueError as error:
        print("drop_ports: %s" % error)
        return 1
    with open(options.output, "w") as handle:
        handle.write(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
