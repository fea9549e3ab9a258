#!/usr/bin/env python3
"""Copy of a flat netlist with the named outputs turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{arguments.netlist}: no module header")
    if text.count("endmodule") != 1:
        sys.exit(f"{arguments.netlist}: expected one flat module")

    # Port list without the removed outputs
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in arguments.ports if port not in names]
    if missing:
        sys.exit(f"{arguments.netlist}: no port {' '.join(missing)}")
    kept = [name for name in names if name not in arguments.ports]
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1) :]

    # Their declarations become wires, so that every connection stays as written
    for port in arguments.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"{arguments.netlist}: {port} is not declared once as an output")

    with open(arguments.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
