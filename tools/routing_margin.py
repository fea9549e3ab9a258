#!/usr/bin/env python3
# Gcell edges over their free tracks, from laypnr's global route log: routing_margin.py LOG [LOG ...]

import re
import sys

OVER_ADJUSTED = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)$")
OVER_FREE = re.compile(r"\[WARNING GRT-9014\] (\d+) gcell edges have more wires than free tracks\.")
TABLE_TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def routes(path):
    # Each global route ends with the router's summary, an incremental one
    # without the congestion table, and a route without overflow with the
    # table alone
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path} ({error.strerror})")
    found = []
    route = None
    in_table = False

    def close(number):
        if route["free"] is None:
            raise ValueError(f"{path}:{route['line']}: no count of the edges over their free tracks")
        if route["edges"] is None:
            raise ValueError(f"{path}:{route['line']}: no count of the edges over their adjusted capacity")
        found.append((route["edges"], route["tracks"], route["free"], route["line"]))

    for number, line in enumerate(lines, 1):
        if "GRT-9010" in line:
            match = OVER_ADJUSTED.search(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            if route:
                close(number)
            route = {"edges": int(match.group(1)), "tracks": int(match.group(2)),
                     "free": 0 if match.group(3) == "all have free tracks." else None, "line": number}
        elif "GRT-9014" in line:
            match = OVER_FREE.search(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            if route and route["free"] is None:
                route["free"] = int(match.group(1))
            else:
                if route:
                    close(number)
                route = {"edges": None, "tracks": None, "free": int(match.group(1)), "line": number}
        elif "GRT-0096" in line:
            in_table = True
        elif in_table and line.startswith("Total"):
            match = TABLE_TOTAL.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            tracks = int(match.group(5))
            if route is None:
                if tracks:
                    raise ValueError(f"{path}:{number}: {tracks} tracks over capacity, but no count of the edges")
                route = {"edges": 0, "tracks": 0, "free": 0, "line": number}
            elif route["tracks"] is not None and route["tracks"] != tracks:
                raise ValueError(f"{path}:{number}: the table holds {tracks} tracks over capacity, "
                                 f"the summary {route['tracks']}")
            close(number)
            route = None
            in_table = False
    if in_table:
        raise ValueError(f"{path}: a final congestion report without its total")
    if route:
        close(len(lines))
    if not found:
        raise ValueError(f"{path}: no global route summary")
    return found


def main():
    if len(sys.argv) < 2:
        print("routing margin: FAIL: usage: routing_margin.py LOG [LOG ...]")
        return 1
    failed = False
    for path in sys.argv[1:]:
        try:
            found = routes(path)
        except ValueError as error:
            print(f"routing margin: FAIL: {error}")
            failed = True
            continue
        for index, (edges, tracks, over_free, number) in enumerate(found, 1):
            print(f"routing margin: {path} route {index} (line {number}): {edges} gcell edges over their "
                  f"adjusted capacity by {tracks} tracks, {over_free} over their free tracks")
        last = found[-1][2]
        verdict = "PASS" if all(route[2] == 0 for route in found) else "FAIL"
        failed |= verdict == "FAIL"
        print(f"routing margin: {path}: {last} gcell edges over their free tracks after the last route: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
