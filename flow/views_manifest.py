#!/usr/bin/env python3
"""Manifest of a hand-off folder: views_manifest.py FOLDER DESIGN, one CSV row a file."""

import csv
import hashlib
import pathlib
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "scan_shift", "scan_capture", "mbist")
# Constraints are written for each speed grade, the 150 MHz ones with a suffix
GRADES = (("_150mhz", "150"), ("", "126.75"))


def describe(name, design):
    stem = name[len(design):]
    if stem == ".gds":
        return "gds", "", "", ""
    if stem == ".lef":
        return "lef", "", "", ""
    if stem == ".v":
        return "verilog", "", "", ""
    if stem == "_pg.v":
        return "verilog_supply", "", "", ""
    for corner in CORNERS:
        if stem == f"_{corner}.lib":
            return "liberty", "", "", corner
        if stem == f"_{corner}.spef":
            return "spef", "", "", corner
        for mode in MODES:
            for suffix, grade in GRADES:
                if stem == f"{suffix}_{mode}_{corner}.sdc":
                    return "sdc", grade, mode, corner
    raise ValueError(f"{name} is no view of {design}")


def main():
    folder = pathlib.Path(sys.argv[1])
    design = sys.argv[2]
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    # The scripts and constraints that the views are made from, as they stand in the work tree
    sources = ["flow/sdc", "flow/views.mk", "flow/views.tcl", "flow/setup.tcl",
               "flow/gifhorn.settings.tcl", "flow/gifhorn_partition.settings.tcl", "tools/tools.mk"]
    sources += [str(path) for path in pathlib.Path("flow").glob("views_*")]
    changed = subprocess.run(["git", "status", "--porcelain", "--", *sources],
                             capture_output=True, text=True, check=True).stdout.strip()
    source = commit + ("+modified" if changed else "")
    rows = []
    for path in sorted(folder.iterdir()):
        if path.name == "manifest.csv":
            continue
        kind, grade, mode, corner = describe(path.name, design)
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        rows.append([path.name, kind, grade, mode, corner, path.stat().st_size, digest.hexdigest(), source])
    with (folder / "manifest.csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "kind", "grade_mhz", "mode", "corner", "bytes", "sha256", "commit"])
        writer.writerows(rows)


if __name__ == "__main__":
    main()
