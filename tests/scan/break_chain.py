#!/usr/bin/env python3
"""Copy of a netlist with one scan chain connection broken, for the scan shift's failing case."""

import re
import sys

HEADER = ["chain", "position", "instance", "scan_in", "scan_out"]


def fail(message):
    sys.exit(f"break_chain: {message}")


def chain_instances(order_path, port):
    instances = {}
    with open(order_path) as order_file:
        lines = order_file.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{order_path}: not a chain order file")
    for line in lines[1:]:
        chain, position, instance, scan_in, _ = line.split("\t")
        if scan_in == f"scan_in[{port}]":
            instances[int(position)] = instance.replace("\\", "")
    return instances


def scan_input(text, instance):
    # Escaped names end at a space, so the instance is matched with it
    found = re.search(r"\s\\" + re.escape(instance) + r" \s*\(", text)
    if not found and re.fullmatch(r"[A-Za-z_][\w$]*", instance):
        found = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not found:
        fail(f"instance {instance} is not in the netlist")
    end = text.index(");", found.end())
    pin = re.compile(r"\.SCD\((\s*\\?\S+?\s*)\)").search(text, found.end(), end)
    if not pin:
        fail(f"instance {instance} has no SCD connection")
    return pin


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: break_chain.py NETLIST ORDER_FILE PORT POSITION OUT_NETLIST")
    netlist, order_path, port_text, position_text, out_path = sys.argv[1:]
    port, position = int(port_text), int(position_text)
    instances = chain_instances(order_path, port)
    if position < 1 or position not in instances:
        fail(f"chain on scan_in[{port}] has no flop {position} with one before it ({len(instances)} flops)")

    # The flop at POSITION takes the scan input of the flop before it, which
    # drops that flop from the chain and shortens it by one
    with open(netlist) as handle:
        text = handle.read()
    target = scan_input(text, instances[position])
    source = scan_input(text, instances[position - 1])
    old_net, new_net = target.group(1).strip(), source.group(1).strip()
    if old_net == new_net:
        fail(f"flops {position - 1} and {position} already share their scan input {old_net}")
    text = text[:target.start(1)] + new_net + " " + text[target.end(1):]
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"chain on scan_in[{port}]: SCD of flop {position} ({instances[position]}) moved from {old_net} "
          f"to {new_net}, the scan input of flop {position - 1} ({instances[position - 1]}), "
          f"so the chain is {len(instances) - 1} flops long")


if __name__ == "__main__":
    main()
