#!/usr/bin/env python3
"""Activity of every memory, lane and clock gate over the virus's power window."""

import argparse
import sys

# what LANES = 2 builds
EXPECTED = {"ring": 8, "bank": 16, "queue": 2, "lane": 8, "gate": 17}

# Memory flags and the gate's enable are taken at the falling edge before the
# rising edge that they serve. Lane flags and the gated clock's edge are taken
# at the falling edge after it.
AHEAD = {"port_a", "port_b", "enable"}

LANE_FLAGS = ("operand", "weight", "result_a", "result_b")


class Run:
    def __init__(self, path):
        self.path = path
        self.figures = {}
        self.probes = {}
        self.flags = {}
        self.counts = {}
        self.verdict = None
        self.problems = []
        self.read()

    def read(self):
        try:
            lines = open(self.path).read().splitlines()
        except OSError as error:
            self.problems.append(f"{self.path}: {error.strerror}")
            return
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "FIGURE":
                    self.figures[fields[1]] = float(fields[2])
                elif fields[0] == "VIRUS_PROBE":
                    self.probes[short(fields[2])] = (fields[1], int(fields[3]), float(fields[4]), float(fields[5]))
                elif fields[0] == "VIRUS_FLAGS":
                    self.flags[(short(fields[1]), fields[2])] = unpack_flags(fields)
                elif fields[0] == "VIRUS_COUNTS":
                    self.counts[(short(fields[1]), fields[2])] = unpack_counts(fields)
                elif fields[0] == "BENCH":
                    self.verdict = line.strip()
            except (IndexError, ValueError):
                self.problems.append(f"{self.path}:{number}: line not understood: {line[:80]}")

    def window(self):
        """First and last sample index of the window, or None."""
        for name in ("virus_start_ns", "virus_end_ns"):
            if name not in self.figures:
                self.problems.append(f"{self.path}: no FIGURE {name}")
                return None
        if not self.probes:
            self.problems.append(f"{self.path}: no probe reported")
            return None
        timings = {(first, last) for _, _, first, last in self.probes.values()}
        sizes = {len(flags) for flags in self.flags.values()} | {len(counts) for counts in self.counts.values()}
        if len(timings) != 1 or len(sizes) != 1:
            self.problems.append(f"{self.path}: the probes disagree on the samples they took")
            return None
        first, last = timings.pop()
        size = sizes.pop()
        period = (last - first) / (size - 1)
        bounds = []
        for name in ("virus_start_ns", "virus_end_ns"):
            index = round((self.figures[name] - first) / period)
            if abs(first + index * period - self.figures[name]) > 0.06 or not 0 <= index < size:
                self.problems.append(f"{self.path}: {name} {self.figures[name]} falls on no falling edge of clk")
                return None
            bounds.append(index)
        if bounds[1] <= bounds[0]:
            self.problems.append(f"{self.path}: the window is empty")
            return None
        self.period = period
        return bounds

    def check_inventory(self):
        found = {"ring": 0, "bank": 0, "queue": 0, "lane": 0, "gate": 0}
        for path, (kind, ports, _, _) in self.probes.items():
            if kind == "memory":
                found[memory_kind(path)] += 1
                names = ["port_a", "port_b"][:ports]
            elif kind == "lane":
                found["lane"] += 1
                names = list(LANE_FLAGS)
            else:
                found["gate"] += 1
                names = ["enable", "gated_edge"]
            for name in names:
                if (path, name) not in self.flags:
                    self.problems.append(f"{self.path}: {path} printed no {name} flags")
        for kind, count in EXPECTED.items():
            if found[kind] != count:
                self.problems.append(f"{self.path}: {found[kind]} {kind} probes, expected {count}")

    def selected(self, path, name, bounds):
        start, end = bounds
        values = self.flags.get((path, name)) or self.counts.get((path, name)) or []
        if name in AHEAD:
            return values[start:end]
        return values[start + 1:end + 1]


def short(path):
    return path.replace("gifhorn_tb.dut.", "").replace(".u_virus_probe", "")


def memory_kind(path):
    if "g_ring" in path:
        return "ring"
    if "g_bank" in path:
        return "bank"
    return "queue"


def unpack_flags(fields):
    size = int(fields[3])
    text = fields[4] if len(fields) > 4 else ""
    if len(text) != 16 * ((size + 63) // 64):
        raise ValueError
    flags = []
    for offset in range(0, len(text), 16):
        word = int(text[offset:offset + 16], 16)
        flags.extend((word >> bit) & 1 for bit in range(64))
    return flags[:size]


def unpack_counts(fields):
    size = int(fields[3])
    text = fields[4] if len(fields) > 4 else ""
    if len(text) != 2 * size:
        raise ValueError
    return [int(text[offset:offset + 2], 16) for offset in range(0, len(text), 2)]


def misses(flags):
    return [cycle for cycle, flag in enumerate(flags) if not flag]


def pattern(missed):
    """Count, first cycles and longest run of missed window cycles."""
    if not missed:
        return "none"
    longest = run = 1
    for previous, cycle in zip(missed, missed[1:]):
        run = run + 1 if cycle == previous + 1 else 1
        longest = max(longest, run)
    first = ", ".join(str(cycle) for cycle in missed[:6])
    return f"{len(missed)} cycles, first {first}, longest run {longest}"


def share(flags):
    return f"{sum(flags)} ({100.0 * sum(flags) / len(flags):.1f}%)"


def lane_figures(run, path, bounds):
    """Per-cycle flags of one lane, with the criterion in "works"."""
    operand = run.selected(path, "operand", bounds)
    weight = run.selected(path, "weight", bounds)
    inputs = [a | b for a, b in zip(operand, weight)]
    result = [a | b for a, b in zip(run.selected(path, "result_a", bounds), run.selected(path, "result_b", bounds))]
    return {
        "operand": operand,
        "inputs": inputs,
        "result": result,
        "works": [a & b for a, b in zip(inputs, result)],
        "multiplier_toggles": run.selected(path, "multiplier_toggles", bounds),
        "result_toggles": run.selected(path, "result_toggles", bounds),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("with_bit", help="log of the virus run with the exercise bit set")
    parser.add_argument("without_bit", help="log of the same run with the bit cleared")
    arguments = parser.parse_args()

    runs = [Run(arguments.with_bit), Run(arguments.without_bit)]
    windows = []
    for run in runs:
        run.check_inventory()
        if run.verdict != "BENCH PASS":
            run.problems.append(f"{run.path}: the bench ended with {run.verdict or 'no verdict'}")
        windows.append(run.window())
    problems = runs[0].problems + runs[1].problems
    if problems or None in windows:
        for problem in problems:
            print(f"virus activity: {problem}")
        print("virus activity: FAIL (the check could not run)")
        return 1
    on, off = runs
    on_window, off_window = windows
    cycles = on_window[1] - on_window[0]
    print(f"window {on.figures['virus_start_ns']} to {on.figures['virus_end_ns']} ns, "
          f"{cycles} clk cycles with the bit, {off_window[1] - off_window[0]} without")

    failures = []

    # memories
    print()
    print(f"{'memory port':52s} {'enabled with bit':>18s} {'without bit':>18s}  misses with bit")
    for path in sorted(p for p, probe in on.probes.items() if probe[0] == "memory"):
        for name in ["port_a", "port_b"][:on.probes[path][1]]:
            with_bit = on.selected(path, name, on_window)
            without_bit = off.selected(path, name, off_window)
            missed = misses(with_bit)
            print(f"{path + ' ' + name:52s} {share(with_bit):>18s} {share(without_bit):>18s}  {pattern(missed)}")
            if missed:
                failures.append(f"{path} {name} idle in {len(missed)} cycles")
    without_memories = [flag for path, probe in off.probes.items() if probe[0] == "memory"
                        for name in ["port_a", "port_b"][:probe[1]]
                        for flag in off.selected(path, name, off_window)]

    # lanes
    print()
    print("lane: cycles in which the register took a new value, and mean bits changed a cycle")
    print(f"{'lane':32s} {'run':8s} {'operand b':>15s} {'mult inputs':>15s} {'butterfly reg':>15s} "
          f"{'works':>15s} {'mult bits':>9s} {'reg bits':>8s}")
    without_lanes = []
    for path in sorted(p for p, probe in on.probes.items() if probe[0] == "lane"):
        for label, run, window in (("with", on, on_window), ("without", off, off_window)):
            figures = lane_figures(run, path, window)
            toggles = figures["multiplier_toggles"]
            result_toggles = figures["result_toggles"]
            print(f"{path:32s} {label:8s} {share(figures['operand']):>15s} {share(figures['inputs']):>15s} "
                  f"{share(figures['result']):>15s} {share(figures['works']):>15s} "
                  f"{sum(toggles) / len(toggles):9.1f} {sum(result_toggles) / len(result_toggles):8.1f}")
            if label == "with":
                missed = misses(figures["works"])
                if missed:
                    failures.append(f"{path} idle in {pattern(missed)}")
            else:
                without_lanes.extend(figures["works"])

    # clock gates
    print()
    print(f"{'clock gate':44s} {'open with bit':>16s} {'without bit':>16s}  misses with bit")
    without_gates = []
    for path in sorted(p for p, probe in on.probes.items() if probe[0] == "gate"):
        with_bit = [e & g for e, g in zip(on.selected(path, "enable", on_window), on.selected(path, "gated_edge", on_window))]
        without_bit = [e & g for e, g in zip(off.selected(path, "enable", off_window), off.selected(path, "gated_edge", off_window))]
        without_gates.extend(without_bit)
        missed = misses(with_bit)
        print(f"{path:44s} {share(with_bit):>16s} {share(without_bit):>16s}  {pattern(missed)}")
        if missed:
            failures.append(f"{path} closed in {len(missed)} cycles")

    # The run without the bit must show idle cycles, or the probes see nothing.
    print()
    for kind, flags in (("memory ports", without_memories), ("lanes", without_lanes), ("clock gates", without_gates)):
        if all(flags):
            failures.append(f"the {kind} never idle without the bit, so their probes cannot be trusted")

    for failure in failures:
        print(f"virus activity: {failure}")
    if failures:
        print("virus activity: FAIL")
        return 1
    print("virus activity: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
