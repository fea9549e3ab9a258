#!/usr/bin/env python3
"""Copy of a netlist with the first instance of one cell under a name prefix changed to another cell."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("cell")
    parser.add_argument("replacement")
    parser.add_argument("prefix", help="start of the instance name, such as the cells an ECO added")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    instance = re.compile(
        r"^(\s*)" + re.escape(arguments.cell) + r"(\s+)(\\?" + re.escape(arguments.prefix) + r"\S*)", re.M
    )
    match = instance.search(text)
    if match is None:
        sys.exit(f"{arguments.netlist}: no instance of {arguments.cell} named {arguments.prefix}*")
    text = text[: match.start()] + match.expand(r"\1" + arguments.replacement + r"\2\3") + text[match.end() :]
    print(f"{match.group(3)}: {arguments.cell} -> {arguments.replacement}")

    with open(arguments.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
