#!/usr/bin/env python3
"""Tap points of the miss flag ECO in the routed partition netlist.

The patch needs, for each tracker context, the nets that carry its update
strobe, the clear of its SF and the select of its last-bin registers. Names
of such nets do not survive synthesis, so we find them by function: every
register output, port and memory output gets random values, the netlist is
evaluated bit-parallel, and each net is compared with the function that the
RTL gives for the tap, in both polarities. Register outputs and register
inputs keep their names and are taken by name. The result is a Tcl file of
one dict per context for the ECO stage.
"""

import argparse
import random
import re
import sys

sys.setrecursionlimit(100000)
from collections import defaultdict

SF_COUNT = 5
CONTEXTS = 2 * SF_COUNT
FLOP_PREFIX = "sg13g2_sdfrbp"


# Liberty: output pin functions of the combinational cells
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        end = text.find("\n  cell (", start)
        body = text[start:end if end > 0 else len(text)]
        functions = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
            if function and direction and direction.group(1) == "output":
                functions[pin.group(1)] = function.group(1)
        cells[name] = functions
    return cells


def compile_function(expression, inputs):
    """Liberty expression as a Python lambda over a dict of bit vectors."""
    code = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", code)
    return eval(f"lambda v, mask: ({code}) & mask")


# Netlist: instances with their pin connections
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]\.$]+)?\s*\)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name] = (master, {pin.group(1): (pin.group(2) or "").strip() for pin in CONNECTION.finditer(pins)})
    assigns = re.findall(r"assign\s+(\\\S+\s|[\w\[\]\.]+)\s*=\s*(\\\S+\s|[\w\[\]\.']+)\s*;", body)
    return instances, [(a.strip(), b.strip()) for a, b in assigns]


def plain(net):
    return net[1:] if net.startswith("\\") else net


class Netlist:
    def __init__(self, netlist_path, liberty_path, width, seed):
        self.library = read_liberty(liberty_path)
        self.instances, self.assigns = read_netlist(netlist_path)
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.driver = {}
        self.loads = defaultdict(list)
        self.cache = {}
        for name, (master, pins) in self.instances.items():
            outputs = self.library.get(master, {})
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs or (master.startswith(FLOP_PREFIX) and pin in ("Q", "Q_N")) or \
                        (master.startswith("RM_") and "DOUT" in pin) or pin in ("L_HI", "L_LO", "GCLK"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def flop(self, register):
        """Instance of a register by its RTL name."""
        for name, (master, _) in self.instances.items():
            if master.startswith(FLOP_PREFIX) and plain(name).split("$")[0] == register:
                return name
        sys.exit(f"eco taps: no register {register}")

    def simulate(self):
        values = {}
        combinational = []
        for name, (master, pins) in self.instances.items():
            functions = self.library.get(master, {})
            if master.startswith(FLOP_PREFIX) or master.startswith("RM_") or master == "sg13g2_slgcp_1":
                for pin, net in pins.items():
                    if net and self.driver.get(net) == (name, pin):
                        values[net] = self.random.getrandbits(self.width)
            elif master == "sg13g2_tielo":
                values[pins["L_LO"]] = 0
            elif master == "sg13g2_tiehi":
                values[pins["L_HI"]] = self.mask
            elif functions:
                combinational.append(name)
        evaluators = {}
        for name in combinational:
            master, pins = self.instances[name]
            for pin, expression in self.library[master].items():
                evaluators[(name, pin)] = compile_function(expression, None)
        # ports and undriven nets take random values when first read
        for name in self.topological(combinational):
            master, pins = self.instances[name]
            inputs = {}
            for pin, net in pins.items():
                if pin in self.library[master] or not net:
                    continue
                if net not in values:
                    values[net] = self.random.getrandbits(self.width)
                inputs[pin] = values[net]
            for pin, expression in self.library[master].items():
                if pins.get(pin):
                    values[pins[pin]] = evaluators[(name, pin)](inputs, self.mask)
        self.values = values

    def topological(self, combinational):
        members = set(combinational)
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name in combinational:
            master, pins = self.instances[name]
            count = 0
            for pin, net in pins.items():
                if pin in self.library[master] or not net:
                    continue
                source = self.driver.get(net)
                if source and source[0] in members:
                    count += 1
                    users[source[0]].append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(combinational):
            sys.exit(f"eco taps: {len(combinational) - len(order)} cells sit on combinational loops")
        return order

    def bits(self, register):
        """Value vector of a register's output net."""
        name = self.flop(register)
        return self.values[self.instances[name][1]["Q"]]

    def find(self, target, near=None):
        """Nets equal to the target or to its complement, as (net, inverted)."""
        matches = []
        complement = ~target & self.mask
        for net, value in self.values.items():
            if value == target:
                matches.append((net, False))
            elif value == complement:
                matches.append((net, True))
        return matches

    def fanin(self, net):
        """Register names (without bit index) and depth of a net's combinational fan-in."""
        if net in self.cache:
            return self.cache[net]
        self.cache[net] = (set(), 0)
        source = self.driver.get(net)
        if source is None:
            result = ({"<port>"}, 0)
        else:
            name, pin = source
            master, pins = self.instances[name]
            if master.startswith(FLOP_PREFIX):
                result = ({re.sub(r"\[\d+\]$", "", plain(name).split("$")[0])}, 0)
            elif master.startswith("RM_") or master == "sg13g2_slgcp_1":
                result = ({"<macro>"}, 0)
            else:
                registers, depth = set(), 0
                for in_pin, in_net in pins.items():
                    if in_pin in self.library.get(master, {}) or not in_net:
                        continue
                    more, more_depth = self.fanin(in_net)
                    registers |= more
                    depth = max(depth, more_depth + 1)
                result = (registers, depth)
        self.cache[net] = result
        return result

    def support(self, net):
        return self.fanin(net)[0]

    def depth(self, net):
        return self.fanin(net)[1]

    def fanout_cone(self, net):
        """Registers reached from a net through combinational cells."""
        reached = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                master, pins = self.instances[name]
                if master.startswith(FLOP_PREFIX):
                    reached.add((name, pin))
                elif master in self.library and self.library[master]:
                    for out_pin in self.library[master]:
                        if pins.get(out_pin):
                            stack.append(pins[out_pin])
        return reached


def vector_bits(value, width):
    return [(value >> bit) & 1 for bit in range(width)]


def word(netlist, registers):
    """Per-vector integers from a list of register names, bit 0 first."""
    vectors = [vector_bits(netlist.bits(register), netlist.width) for register in registers]
    return [sum(vectors[bit][index] << bit for bit in range(len(registers))) for index in range(netlist.width)]


def pack(values):
    return sum(bit << index for index, bit in enumerate(values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.liberty, args.width, args.seed)
    netlist.simulate()
    width = args.width

    # BIST hand-back: the tracker's clear
    clear = ~netlist.bits("bist_enable_q") & netlist.bits("u_bist_control.enable_q") & netlist.mask
    lines = ["# Generated by flow/eco_taps.py from the routed partition netlist: tap nets of the miss flag ECO"]
    failures = []

    def pick(label, target, support, inverted_ok=True, strongest=False):
        """The net of the target function whose fan-in holds only the given registers, nearest them."""
        matches = [m for m in netlist.find(target) if (inverted_ok or not m[1]) and m[0] in netlist.driver]
        matches = [m for m in matches if netlist.support(m[0]) <= support]
        if not matches:
            failures.append(f"{label}: no net carries it")
            return None
        matches.sort(key=lambda m: (netlist.depth(m[0]), m[1], len(netlist.loads[m[0]])))
        if strongest:
            # A late net's first copy often comes from a weak gate on the
            # critical path, where the ECO's wire would cost the released
            # paths their slack: take the strongest driver a few levels on
            nearest = netlist.depth(matches[0][0])
            close = [m for m in matches if netlist.depth(m[0]) <= nearest + 4]
            close.sort(key=lambda m: (-drive(m[0]), netlist.depth(m[0])))
            return close[0]
        return matches[0]

    def drive(net):
        master = netlist.instances[netlist.driver[net][0]][0]
        strength = re.search(r"_(\d+)$", master)
        return int(strength.group(1)) if strength else 0

    for lane in range(args.lanes):
        tracker = f"g_lane[{lane}].u_tracker"
        window_done = netlist.bits(f"{tracker}.window_done_q")
        channel = word(netlist, [f"{tracker}.channel_q"])
        sf = word(netlist, [f"{tracker}.sf_q[{bit}]" for bit in range(3)])
        threshold = word(netlist, [f"{tracker}.threshold_q[{bit}]" for bit in range(8)])
        peak = word(netlist, [f"{tracker}.peak_q[{bit}]" for bit in range(16)])
        peak_bin = word(netlist, [f"{tracker}.peak_bin_q[{bit}]" for bit in range(9)])
        noise = [word(netlist, [f"{tracker}.noise_q[{16 * index + bit}]" for bit in range(16)])
                 for index in range(CONTEXTS)]
        last = [word(netlist, [f"{tracker}.last_bin_q[{9 * index + bit}]" for bit in range(9)])
                for index in range(CONTEXTS)]
        index_of = [(SF_COUNT * channel[v] + sf[v]) & 0xF for v in range(width)]

        # qualify and agree of the window now ending, from the selected context
        def selected(fields, v):
            return fields[index_of[v]][v] if index_of[v] < CONTEXTS else 0

        def agrees(v):
            mask = ((((32 << sf[v]) & 0x3FF) - 1) & 0x3FF) & 0x1FF
            difference = (peak_bin[v] - selected(last, v)) & mask
            return difference in (0, 1, mask)

        qualify = pack([int(selected(noise, v) != 0 and (peak[v] << 4) > selected(noise, v) * threshold[v])
                        for v in range(width)])
        agree = pack([int(agrees(v)) for v in range(width)])
        support = {f"{tracker}.{name}" for name in ("channel_q", "sf_q", "threshold_q", "peak_q", "peak_bin_q",
                                                    "noise_q", "last_bin_q")}
        qualify_tap = pick(f"lane {lane} qualify", qualify, support, inverted_ok=False, strongest=True)
        agree_tap = pick(f"lane {lane} agree", agree, support, inverted_ok=False, strongest=True)
        if qualify_tap and agree_tap:
            lines.append(f"dict set eco_trackers {lane} {{"
                         f" qualify {{{plain(qualify_tap[0])}}} qualify_inverted {int(qualify_tap[1])}"
                         f" agree {{{plain(agree_tap[0])}}} agree_inverted {int(agree_tap[1])} }}")

        for index in range(CONTEXTS):
            sf_index = index % SF_COUNT
            update = window_done & pack([int(index_of[v] == index) for v in range(width)])
            sf_clear = netlist.bits(f"sf_clear_q[{sf_index}]")
            label = f"lane {lane} context {index}"
            update_tap = pick(f"{label} update", update,
                              {f"{tracker}.window_done_q", f"{tracker}.channel_q", f"{tracker}.sf_q"}, inverted_ok=False)
            clear_tap = pick(f"{label} clear", (clear | sf_clear) & netlist.mask,
                             {"bist_enable_q", "u_bist_control.enable_q", "sf_clear_q"},
                             inverted_ok=False)
            holdoff = netlist.flop(f"{tracker}.holdoff_q[{index}]")
            runs = {netlist.flop(f"{tracker}.run_count_q[{2 * index + bit}]") for bit in range(2)} | {holdoff}
            lasts = {netlist.flop(f"{tracker}.last_bin_q[{9 * index + bit}]") for bit in range(9)}
            if update_tap is None or clear_tap is None:
                continue

            # Every net that carries the update strobe or its complement, and
            # the pins where it enters other logic: each such pin feeds the run
            # registers, the last-bin registers or neither, never a mix
            # The strobe enters the logic as itself or gated by the clear
            strobe = (update & ~(clear | sf_clear)) & netlist.mask
            family = {net: (inverted, 0) for net, inverted in netlist.find(update)}
            family.update({net: (inverted, 1) for net, inverted in netlist.find(strobe) if net not in family})
            run_loads, last_loads, last_mixed = [], [], False
            for net, (inverted, gated) in family.items():
                for name, pin in netlist.loads[net]:
                    master, pins = netlist.instances[name]
                    outputs = [pins[out] for out in netlist.library.get(master, {}) if pins.get(out)]
                    if any(out in family for out in outputs):
                        continue
                    if master.startswith(FLOP_PREFIX):
                        reached = {name}
                    else:
                        reached = set()
                        for out in outputs:
                            reached |= {flop for flop, _ in netlist.fanout_cone(out)}
                    load = f"{{{plain(name)}/{pin}}} {int(inverted)}{gated}"
                    if reached and reached <= runs:
                        run_loads.append(load)
                    elif reached and reached <= lasts:
                        last_loads.append(load)
                    elif reached & runs:
                        failures.append(f"{label}: update load {plain(name)}/{pin} feeds the run registers "
                                        f"and others: {sorted(reached - runs)[:4]}")
                    elif reached & lasts:
                        last_mixed = True
            if not run_loads:
                failures.append(f"{label}: the update strobe reaches no run register alone")

            # Where the strobe reaches the last-bin registers only through logic
            # that the noise registers share, the patch takes their load select
            # instead, which is later
            select = ""
            if last_mixed or not last_loads:
                last_loads = []
                select_tap = pick(f"{label} last-bin select", (clear | (update & qualify)) & netlist.mask,
                                  support | {"bist_enable_q", "u_bist_control.enable_q", f"{tracker}.window_done_q"},
                                  inverted_ok=False)
                if select_tap:
                    reached = {name for name, pin in netlist.fanout_cone(select_tap[0])}
                    if reached != lasts:
                        failures.append(f"{label}: the last-bin select also reaches {sorted(reached - lasts)[:4]}"
                                        f" or misses {sorted(lasts - reached)[:4]}")
                    select = plain(select_tap[0])
            lines.append(f"dict set eco_taps {lane},{index} {{"
                         f" sf {sf_index}"
                         f" update {{{plain(update_tap[0])}}}"
                         f" clear {{{plain(clear_tap[0])}}}"
                         f" holdoff {{{plain(holdoff)}}}"
                         f" run_loads {{{' '.join(run_loads)}}}"
                         f" last_loads {{{' '.join(last_loads)}}}"
                         f" select {{{select}}}"
                         f" }}")
    if failures:
        print("\n".join(failures))
        sys.exit(f"eco taps: {len(failures)} taps not found")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco taps: {args.lanes * CONTEXTS} contexts, written to {args.out}")


if __name__ == "__main__":
    main()
