#!/usr/bin/env python3
"""Copy the released sources under build/eco/src and apply the patches of eco/ to the copy.

Release 2.1's change (the tracker's miss flag) is made as patches of
release 2.0's rtl/, model/, tb/ and tests/, which stay as released. The
copy gets the design descriptions of both levels, build/eco/design.json (the
top) and build/eco/gifhorn_partition.json, with paths from the project root.
"""

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

SOURCES = ["rtl", "model", "tb", "tests", "designs", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--out", default="build/eco/src", help="patched copy, relative to the root")
    args = parser.parse_args()
    os.chdir(args.root)

    # fresh copy of the released files
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for name in SOURCES:
        target = os.path.join(args.out, name)
        if os.path.isdir(name):
            shutil.copytree(name, target, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            shutil.copy2(name, target)

    # Every hunk must apply exactly, so a patch that no longer fits the
    # released files stops the build instead of leaving a half-patched copy.
    patches = sorted(glob.glob("eco/*.patch"))
    if not patches:
        sys.exit("eco: no patches in eco/")
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "-d", args.out,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco: {patch} does not apply")
        rejects = glob.glob(os.path.join(args.out, "**", "*.rej"), recursive=True)
        if rejects:
            sys.exit(f"eco: {patch} left rejects: {' '.join(rejects)}")

    # The patched testbench reads its vectors from the default copy; another
    # copy gets its own folder instead
    default_out = "build/eco/src"
    if os.path.normpath(args.out) != default_out:
        for bench_file in glob.glob(os.path.join(args.out, "tb", "*.sv")):
            with open(bench_file) as handle:
                text = handle.read()
            with open(bench_file, "w") as handle:
                handle.write(text.replace(default_out + "/", os.path.normpath(args.out) + "/"))

    # Vector folders from the patched model and generator
    cases = os.path.join(args.out, "tests", "cases")
    subprocess.run([sys.executable, os.path.join(cases, "generate.py"), "--output", cases], check=True)

    # Design descriptions of the patched copy, with paths from the project root
    def moved(path):
        return os.path.join(args.out, path)

    for source, target in (("design.json", "design.json"),
                           (os.path.join("designs", "gifhorn_partition.json"), "gifhorn_partition.json")):
        with open(os.path.join(args.out, source)) as handle:
            design = json.load(handle)
        design["files"] = [moved(path) for path in design["files"]]
        design["inc"] = [moved(path) for path in design["inc"]]
        bench = design["bench"]
        bench["files"] = [moved(path) for path in bench["files"]]
        bench["inc"] = [moved(path) for path in bench["inc"]]
        bench["data"] = [moved(path) for path in bench["data"]]
        design["spec"] = "doc/specification.rst"
        design["model"] = moved(design["model"])
        with open(os.path.join(os.path.dirname(args.out), target), "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")

if __name__ == "__main__":
    main()
