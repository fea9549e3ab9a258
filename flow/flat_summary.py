#!/usr/bin/env python3
"""Flat timing summary: collects the figures of each mode and corner, and checks them.

  flat_summary.py --out FILE RUN_DIR...   one line a figure, "MODE CORNER FIGURE VALUE"
  flat_summary.py --check FILE --limits LIMITS
                                          clk's period in each mode as the speed grade's
                                          locked limits give it, every slack at or above
                                          zero, and the clock insertion delays within the
                                          limits of the specification, section "Clock
                                          insertion": 2.7 ns from a partition's clk pin
                                          and 5.1 ns from the block's clk
  --goals SETUP HOLD PARTITION BLOCK      with --check, also the goals of the grade:
                                          setup and hold at least, insertion from a
                                          partition's clk pin and from the block's clk
                                          at most (ns)

A run folder is named MODE-CORNER. A missing folder, file or figure, a line
that does not parse, or limits without clk's period in a mode, fails both steps.
"""

import argparse
import math
import pathlib
import sys
import tomllib

MODES = ("func", "scan_shift", "scan_capture", "mbist")
CORNERS = ("slow", "fast")
PARTITIONS = tuple(f"u_partition{index}" for index in range(4))
FIGURES = (
    ["clock_period_ns", "setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns", "clock_pins",
     "clock_pins_unclocked", "insertion_block_max_ns", "insertion_block_min_ns", "skew_block_ns"]
    + [f"{kind}_{name}_{end}" for name in PARTITIONS
       for kind, end in (("insertion", "max_ns"), ("insertion", "min_ns"), ("skew", "ns"))]
    + [f"memory_{memory}_{figure}" for memory in ("ring", "bank", "queue")
       for figure in ("read_setup_ns", "read_hold_ns", "write_setup_ns", "write_hold_ns",
                      "clock_lead_min_ns", "clock_lead_max_ns")]
)
BLOCK_INSERTION_NS = 5.1
PARTITION_INSERTION_NS = 2.7


def read_run(folder):
    name = folder.name
    if "-" not in name:
        raise ValueError(f"{folder}: a run folder is named MODE-CORNER")
    mode, corner = name.rsplit("-", 1)
    if mode not in MODES or corner not in CORNERS:
        raise ValueError(f"{folder}: unknown mode or corner")
    figures = {}
    for number, line in enumerate((folder / "figures.txt").read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{folder}/figures.txt:{number}: cannot parse {line!r}")
        value = float(fields[1])
        if not math.isfinite(value):
            raise ValueError(f"{folder}/figures.txt:{number}: {line!r} is not a number")
        figures[fields[0]] = value
    missing = [figure for figure in FIGURES if figure not in figures]
    if missing:
        raise ValueError(f"{folder}/figures.txt: missing {', '.join(missing)}")
    return mode, corner, figures


def collect(out, folders):
    runs = {}
    for folder in folders:
        mode, corner, figures = read_run(pathlib.Path(folder))
        runs[(mode, corner)] = figures
    absent = [f"{mode}-{corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in runs]
    if absent:
        raise ValueError(f"no run for {', '.join(absent)}")
    lines = ["# Flat timing of the routed levels, one line a figure: mode corner figure value",
             "# (written by flow/flat_summary.py from each run's figures.txt)"]
    for mode in MODES:
        for corner in CORNERS:
            for figure in FIGURES:
                lines.append(f"{mode} {corner} {figure} {runs[(mode, corner)][figure]:.3f}")
    pathlib.Path(out).write_text("\n".join(lines) + "\n")


def locked_periods(path):
    """clk's period in each mode, from the first [[timing.clock]] entry that matches, as sign-off binds it."""
    with open(path, "rb") as stream:
        clocks = tomllib.load(stream).get("timing", {}).get("clock", [])
    periods = {}
    for mode in MODES:
        for clock in clocks:
            if clock.get("name") in ("clk", "*") and mode in clock.get("modes", MODES) and "period_ns" in clock:
                periods[mode] = float(clock["period_ns"])
                break
        else:
            raise ValueError(f"{path}: no period of clk in the {mode} mode")
    return periods


def check(path, limits, goals=None):
    periods = locked_periods(limits)
    seen = set()
    misses = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in MODES or fields[1] not in CORNERS:
            raise ValueError(f"{path}:{number}: cannot parse {line!r}")
        mode, corner, figure, text = fields
        value = float(text)
        seen.add((mode, corner, figure))
        where = f"{mode} {corner} {figure} {value:.3f}"
        if figure == "clock_period_ns" and abs(value - periods[mode]) > 0.0005:
            misses.append(f"{where}: clk's period is {periods[mode]:.3f} ns in {limits}")
        elif (figure in ("setup_wns_ns", "hold_wns_ns") or figure.endswith(("_setup_ns", "_hold_ns"))) \
                and value < 0:
            misses.append(f"{where}: negative slack")
        elif figure == "clock_pins_unclocked" and value != 0:
            misses.append(f"{where}: clock pins without a clock")
        elif figure == "insertion_block_max_ns" and value > BLOCK_INSERTION_NS:
            misses.append(f"{where}: above {BLOCK_INSERTION_NS} ns from the block's clk")
        elif figure.startswith("insertion_u_partition") and figure.endswith("_max_ns") \
                and value > PARTITION_INSERTION_NS:
            misses.append(f"{where}: above {PARTITION_INSERTION_NS} ns from the partition's clk pin")
        if goals:
            setup, hold, partition, block = goals
            if figure == "setup_wns_ns" and value < setup:
                misses.append(f"{where}: below the goal of {setup:+.3f} ns")
            elif figure == "hold_wns_ns" and value < hold:
                misses.append(f"{where}: below the goal of {hold:+.3f} ns")
            elif figure.startswith("insertion_u_partition") and figure.endswith("_max_ns") and value > partition:
                misses.append(f"{where}: above the goal of {partition:.3f} ns from the partition's clk pin")
            elif figure == "insertion_block_max_ns" and value > block:
                misses.append(f"{where}: above the goal of {block:.3f} ns from the block's clk")
    absent = [f"{mode} {corner} {figure}" for mode in MODES for corner in CORNERS
              for figure in FIGURES if (mode, corner, figure) not in seen]
    if absent:
        raise ValueError(f"{path}: missing {', '.join(absent[:5])}"
                         + (f" and {len(absent) - 5} more" if len(absent) > 5 else ""))
    for miss in misses:
        print("miss:", miss)
    print(f"flat timing: {len(MODES) * len(CORNERS)} runs against {limits}"
          f" (clk {periods['func']:.3f} ns in func), {len(misses)} misses")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out")
    group.add_argument("--check")
    parser.add_argument("--limits")
    parser.add_argument("--goals", nargs=4, type=float, metavar=("SETUP", "HOLD", "PARTITION", "BLOCK"))
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    if (arguments.goals or arguments.limits) and not arguments.check:
        parser.error("--limits and --goals go with --check")
    if arguments.check and not arguments.limits:
        parser.error("--check needs --limits, the speed grade's locked limits")
    try:
        if arguments.out:
            collect(arguments.out, arguments.runs)
            return 0
        return check(arguments.check, arguments.limits, arguments.goals)
    except (OSError, ValueError) as error:
        print(f"flat timing: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
