#!/usr/bin/env python3
"""Checks that the supply points given to sign-off are the ones that the flow drew.

  supply_taps.py CONFIG TAPS

CONFIG is a level's sign-off configuration, whose [power] sources are copied
from TAPS, the file that the flow writes: the top's taps from its power-grid
stage, the partition's landings from its abstract stage. Exits 1 when a rail or a
point differs, or when either file or its [power] sources are missing.
"""

import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    found = table.get("power", {}).get("sources")
    if not found:
        raise ValueError(f"{path}: no [power] sources")
    return {net: [(layer, round(x, 3), round(y, 3)) for layer, x, y in points]
            for net, points in found.items()}


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        given = sources(sys.argv[1])
        drawn = sources(sys.argv[2])
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"supply taps: {error}", file=sys.stderr)
        return 1
    misses = []
    for net in sorted(set(given) | set(drawn)):
        if given.get(net) != drawn.get(net):
            misses.append(net)
            print(f"supply taps: {net} differs: configuration {given.get(net)}, layout {drawn.get(net)}")
    if misses:
        return 1
    print(f"supply taps: {sum(len(points) for points in given.values())} points on "
          f"{len(given)} rails agree with the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
