#!/usr/bin/env python3
"""Copy of a netlist with the cell that drives one net changed to another cell."""

import argparse
import re
import sys

OUTPUT_PINS = ("Y", "X")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("net")
    parser.add_argument("cell")
    parser.add_argument("replacement")
    parser.add_argument("--spares", help="mapping of the ECO stage; the driver must be one of its cells")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # Instances whose output pin is on the net
    net = re.escape(arguments.net)
    pins = "|".join(OUTPUT_PINS)
    instance = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\([^;]*?\.(?:" + pins + r")\(\s*" + net + r"\s*\)[^;]*\);)", re.M)
    drivers = list(instance.finditer(text))
    if len(drivers) != 1:
        sys.exit(f"{arguments.netlist}: {len(drivers)} drivers of {arguments.net}, expected one")
    match = drivers[0]
    name = match.group(4)
    if match.group(2) != arguments.cell:
        sys.exit(f"{arguments.netlist}: {name} drives {arguments.net} as {match.group(2)}, not {arguments.cell}")

    if arguments.spares:
        used = set()
        with open(arguments.spares) as mapping:
            header = mapping.readline().rstrip("\n").split("\t")
            for row in mapping:
                used.update(dict(zip(header, row.rstrip("\n").split("\t"))).get("cells", "").split())
        if name not in used:
            sys.exit(f"{arguments.spares}: {name} is not a spare of the ECO")

    text = text[: match.start(2)] + arguments.replacement + text[match.end(2) :]
    print(f"{name}: {arguments.cell} -> {arguments.replacement} (drives {arguments.net})")

    with open(arguments.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
