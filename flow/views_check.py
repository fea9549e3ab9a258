#!/usr/bin/env python3
"""Read-back of a level's hand-off views at one speed grade against its final stage and routed figures.

  views_check.py --design NAME --limits LIMITS [--sdc-suffix SUFFIX] [--build DIR] [--routed DIR]
                 --runs DIR [--flat DIR] --out FILE

DIR holds one folder a session, each with one corner loaded: views-MODE-CORNER
(the hand-off files and the standalone constraints of that mode and corner,
such as gifhorn_150mhz_func_slow.sdc for the suffix _150mhz) and
final-MODE-CORNER (the final stage's files and the committed constraints,
layout mode included), each with figures.txt, constraints.txt and
session.log. With both corners in one session the fast corner's clock
arrival mixed in the slow one's, so no figure comes from such a session. The
check fails on a missing file or figure, on constraints of another mode,
corner or grade, on a clk period in any mode of either source other than
the one in LIMITS (the grade's locked limits), on any warning while the
constraints are read or from check_setup, and on a difference beyond the
tolerances below. The routed figures come from the final stage in
build/NAME, or in --build DIR for a level built elsewhere. --routed DIR
names another routed run for a level whose final stage is a copy without
its figures.
"""

import argparse
import pathlib
import re
import sys
import tomllib

MODES = ("func", "scan_shift", "scan_capture", "mbist")
CORNERS = ("slow", "fast")
# The views against the final stage, in the same timer: equal as printed
SAME_NS = 0.001
# The routed run's own figures come from the router's timer, which differs
# from the open timer by up to about 0.02 ns of slack on these layouts and
# counts a partition view's clock pin latency its own way, so they are shown
# beside the read-back and not held to a tolerance
ROUTED_NS = None
# The views' latest clk sink against flat timing's, both in the open timer
FLAT_NS = 0.005
# clk's period against the grade's locked limits: equal as printed
PERIOD_NS = 0.001
SLACK_KINDS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
# What check_setup is expected to list, and why. The asynchronous resets take
# no input delay, since the constraints bound them with set_max_delay instead.
# A partition's timing view has no check on its rst_n pin, since the partition
# times that reset inside, so the pin is an unconstrained endpoint of the block.
KNOWN_SETUP = (
    ("missing set_input_delay", re.compile(r"^(rst_n|trst_n)$")),
    ("unconstrained endpoint", re.compile(r"^u_partition\d+/rst_n$")),
)
LATENCY_KINDS = ("latency_min", "latency_max")
PERIOD = "clock_period_ns"


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        figures[fields[0]] = (float(fields[1]), fields[2] if len(fields) > 2 else "")
    return figures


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


def names(corner):
    return [f"{kind}_{corner}_ns" for kind in SLACK_KINDS + LATENCY_KINDS]


def read_run(folder, corner, constraints):
    read = (folder / "constraints.txt").read_text().split()
    if [pathlib.Path(name).name for name in read] != constraints:
        raise ValueError(f"{folder}: read {' '.join(read) or 'no constraints'}, not {' '.join(constraints)}")
    figures = read_figures(folder / "figures.txt")
    missing = [name for name in names(corner) + [PERIOD] if name not in figures]
    others = [name for name in figures if not name.endswith(f"_{corner}_ns") and name != PERIOD]
    if others:
        raise ValueError(f"{folder}/figures.txt: figures of another corner: {', '.join(others)}")
    if missing:
        raise ValueError(f"{folder}/figures.txt: missing {', '.join(missing)}")
    log = (folder / "session.log").read_text()
    match = re.search(r"views-check: constraints begin\n(.*?)views-check: constraints end", log, re.S)
    if not match:
        raise ValueError(f"{folder}/session.log: no marks around the constraints")
    warnings = [line for line in match.group(1).splitlines() if re.search(r"warning|error", line, re.I)]
    setup_issues = []
    setup_known = []
    warning = None
    for line in (folder / "check_setup.rpt").read_text().splitlines():
        if line.startswith(("Warning", "Error")):
            warning = line
            if not any(kind in line for kind, _ in KNOWN_SETUP):
                setup_issues.append(line)
        elif warning and line.startswith(" "):
            item = line.strip()
            known = any(kind in warning and pattern.match(item) for kind, pattern in KNOWN_SETUP)
            (setup_known if known else setup_issues).append(f"{warning} {item}")
    annotation = (folder / "annotation.rpt").read_text()
    unannotated = re.search(r"Found (\d+) unannotated drivers", annotation)
    partial = re.search(r"Found (\d+) partially unannotated drivers", annotation)
    if not unannotated or not partial:
        raise ValueError(f"{folder}/annotation.rpt: no annotation counts")
    return {"figures": figures, "warnings": warnings, "check_setup": setup_issues, "known": setup_known,
            "unannotated": int(unannotated.group(1)) + int(partial.group(1))}


def routed_latency(path):
    """Earliest and latest rise latency of clk from the final stage's slow report."""
    text = path.read_text()
    match = re.search(r"Clock clk\nrise -> rise\n.*?-+\n\s*(\S+)\s+(\S+) latency", text, re.S)
    if not match:
        raise ValueError(f"{path}: no rise latency of clk")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--sdc-suffix", default="")
    parser.add_argument("--build")
    parser.add_argument("--routed")
    parser.add_argument("--runs", required=True)
    parser.add_argument("--flat")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    runs_dir = pathlib.Path(options.runs)
    final_dir = pathlib.Path(options.build or pathlib.Path("build") / options.design) / "final"
    routed_dir = pathlib.Path(options.routed) if options.routed else final_dir
    rows = []
    failures = []

    def compare(what, value, reference, tolerance):
        difference = value - reference
        if tolerance is None:
            rows.append(f"{what:<44} {value:9.3f} {reference:9.3f} {difference:+7.3f} shown")
            return
        verdict = "ok" if abs(difference) <= tolerance + 1e-9 else "FAIL"
        rows.append(f"{what:<44} {value:9.3f} {reference:9.3f} {difference:+7.3f} {verdict}")
        if verdict == "FAIL":
            failures.append(f"{what}: {value:.3f} against {reference:.3f} (tolerance {tolerance:.3f} ns)")

    try:
        runs = {}
        committed = [f"{options.design}.sdc", f"{options.design}_scan.sdc"]
        for source in ("views", "final"):
            for mode in MODES + (("layout",) if source == "final" else ()):
                for corner in CORNERS:
                    constraints = [f"{options.design}{options.sdc_suffix}_{mode}_{corner}.sdc"] \
                        if source == "views" else committed
                    runs[source, mode, corner] = read_run(runs_dir / f"{source}-{mode}-{corner}", corner,
                                                          constraints)

        rows.append("# warnings while the constraints are read, check_setup items unexplained and "
                    "known, unannotated drivers")
        for (source, mode, corner), run in runs.items():
            session = f"{source}-{mode}-{corner}"
            reference = runs["final", "layout", corner]["unannotated"]
            rows.append(f"{session:<45} {len(run['warnings']):3d} {len(run['check_setup']):3d} "
                        f"{len(run['known']):3d} {run['unannotated']:5d}")
            if source == "views":
                for line in run["warnings"] + run["check_setup"]:
                    failures.append(f"{session}: {line.strip()}")
            if run["unannotated"] != reference:
                failures.append(f"{session}: {run['unannotated']} unannotated drivers, not "
                                f"{reference} as the final stage")

        periods = locked_periods(options.limits)
        rows.append(f"# clk's period against {options.limits}: value, reference, difference")
        for source in ("views", "final"):
            for mode in MODES:
                for corner in CORNERS:
                    compare(f"{source}-{mode}-{corner} {PERIOD}", runs[source, mode, corner]["figures"][PERIOD][0],
                            periods[mode], PERIOD_NS)

        rows.append("# views against the final stage with the committed constraints: value, reference, difference")
        for mode in MODES:
            for corner in CORNERS:
                views = runs["views", mode, corner]["figures"]
                final = runs["final", mode, corner]["figures"]
                for name in names(corner):
                    compare(f"{mode} {name}", views[name][0], final[name][0], SAME_NS)

        rows.append(f"# final stage in layout mode against the routed run ({routed_dir}/figures.txt)")
        routed = read_figures(routed_dir / "figures.txt")
        for corner in CORNERS:
            layout = runs["final", "layout", corner]["figures"]
            for kind in ("setup_wns", "setup_tns", "hold_wns"):
                compare(f"layout {kind}_{corner}_ns", layout[f"{kind}_{corner}_ns"][0],
                        routed[f"{kind}_{corner}_ns"][0], ROUTED_NS)

        rows.append(f"# views' clock latency against the routed run ({routed_dir}/clock_latency.rpt, slow)")
        earliest, latest = routed_latency(routed_dir / "clock_latency.rpt")
        views = runs["views", "func", "slow"]["figures"]
        compare("func latency_min_slow_ns", views["latency_min_slow_ns"][0], earliest, ROUTED_NS)
        compare("func latency_max_slow_ns", views["latency_max_slow_ns"][0], latest, ROUTED_NS)

        if options.flat:
            # Latest sink of the block's own logic, which the partitions' Liberty
            # views leave in sight; sinks inside a partition are the partition's
            # own read-back
            rows.append("# views' latest clk sink against flat timing's latest top-level sink "
                        "(flat/MODE-CORNER/clock_pins.tsv)")
            flat_dir = pathlib.Path(options.flat)
            for mode in MODES:
                for corner in CORNERS:
                    views = runs["views", mode, corner]["figures"]
                    latest = max(float(row.split("\t")[2]) for row in
                                 (flat_dir / f"{mode}-{corner}" / "clock_pins.tsv").read_text().splitlines()[1:]
                                 if row.split("\t")[1] == "top")
                    compare(f"{mode} latency_max_{corner}_ns", views[f"latency_max_{corner}_ns"][0],
                            latest, FLAT_NS)
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f"cannot check: {error}")

    text = "\n".join(rows + [f"FAIL {line}" for line in failures]
                     + [f"views-check {options.design} against {options.limits}: "
                        f"{'FAIL' if failures else 'PASS'}"]) + "\n"
    pathlib.Path(options.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
