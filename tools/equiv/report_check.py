#!/usr/bin/env python3
"""Pass only an equivalence report with every point compared and, register by register, every register paired."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--name", default="proof")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as source:
            report = json.load(source)
        verdict = report["verdict"]
        comparison = report["comparison"]
        designs = report["designs"]
        strictness = report["mode"]["strictness"]
        wall = report["resources"]["wall_s"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"{arguments.report}: no readable report ({error!r})")

    faults = []
    if verdict != "EQUIVALENT" or report.get("exit_code") != 0:
        faults.append(f"verdict {verdict}, exit {report.get('exit_code')}")
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        faults.append("not every comparable point was compared")
    if comparison.get("differences_found"):
        faults.append(f"{comparison['differences_found']} differences")

    # Points left open or skipped, in either design
    for design in designs:
        points = design["compare_points"]
        for key in ("open", "agreed_open", "broken"):
            if points.get(key):
                faults.append(f"{design['role']}: {points[key]} points {key}")
        for key, count in points.get("skipped", {}).items():
            if count:
                faults.append(f"{design['role']}: {count} points skipped as {key}")

    # Register by register, each register of the golden has its partner; the
    # candidate may hold more, which the checker shows to be unread
    summary = f"{arguments.name}: {verdict}, {comparison.get('compare_points_compared')} points, {wall:.1f} s"
    if strictness == "strict":
        registers = report.get("registers")
        if registers is None:
            faults.append("no register section")
        else:
            unpaired = registers["unpaired"]
            if unpaired[0]:
                faults.append(f"{unpaired[0]} registers of the golden without partner")
            summary += f", {registers['paired']} registers paired, {unpaired[1]} of the candidate without partner"

    print(summary)
    for fault in faults:
        print(f"{arguments.name}: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
