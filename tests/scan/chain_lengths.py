#!/usr/bin/env python3
"""Chain lengths of a level, from the chain order files that the scan stitch writes."""

import re
import sys

HEADER = ["chain", "position", "instance", "scan_in", "scan_out"]
PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")

# Chains of each level: its own stitched ports, and for the top the
# partitions' chains, which pass through scan_in[8p+i] to scan_out[8p+i].
PARTITION_PORTS = range(0, 8)
TOP_PORTS = range(32, 36)
PARTITIONS = 4


def fail(message):
    sys.exit(f"chain_lengths: {message}")


def read_order(path, ports):
    try:
        with open(path) as order_file:
            lines = order_file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: the first line is not the header {' '.join(HEADER)}")

    lengths = {}
    instances = set()
    previous_chain = -1
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if len(fields) != len(HEADER):
            fail(f"{where}: {len(fields)} fields, not {len(HEADER)}")
        chain_text, position_text, instance, scan_in, scan_out = fields
        if not chain_text.isdigit() or not position_text.isdigit():
            fail(f"{where}: chain and position must be whole numbers")
        chain = int(chain_text)
        position = int(position_text)
        scan_in_match = PORT.match(scan_in)
        scan_out_match = PORT.match(scan_out)
        if not scan_in_match or scan_in_match.group(1) != "scan_in":
            fail(f"{where}: scan input '{scan_in}' is not a scan_in bit")
        if not scan_out_match or scan_out_match.group(1) != "scan_out":
            fail(f"{where}: scan output '{scan_out}' is not a scan_out bit")
        port = int(scan_in_match.group(2))
        if int(scan_out_match.group(2)) != port:
            fail(f"{where}: chain runs from {scan_in} to {scan_out}")
        if chain >= len(ports) or ports[chain] != port:
            fail(f"{where}: chain {chain} on {scan_in}, expected one of {len(ports)} chains from scan_in[{ports[0]}]")

        # The stitch writes chain after chain, each from position 0 on
        if chain != previous_chain:
            if chain != previous_chain + 1:
                fail(f"{where}: chain {chain} follows chain {previous_chain}")
            previous_chain = chain
            lengths[port] = 0
        if position != lengths[port]:
            fail(f"{where}: position {position} in chain {chain}, expected {lengths[port]}")
        if not instance or instance in instances:
            fail(f"{where}: instance '{instance}' is empty or on a chain already")
        instances.add(instance)
        lengths[port] += 1

    if sorted(lengths) != list(ports):
        fail(f"{path}: chains on scan_in {sorted(lengths)}, expected {list(ports)}")
    return lengths


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in ("gifhorn_partition", "gifhorn"):
        sys.exit("usage: chain_lengths.py gifhorn_partition PARTITION_ORDER | gifhorn PARTITION_ORDER TOP_ORDER")
    level = sys.argv[1]
    partition = read_order(sys.argv[2], PARTITION_PORTS)

    if level == "gifhorn_partition":
        if len(sys.argv) != 3:
            fail("the partition takes one order file")
        lengths = partition
    else:
        if len(sys.argv) != 4:
            fail("the top takes the partition's order file and its own")
        lengths = {}
        for index in range(PARTITIONS):
            for port in PARTITION_PORTS:
                lengths[index * len(PARTITION_PORTS) + port] = partition[port]
        lengths.update(read_order(sys.argv[3], TOP_PORTS))

    for port in sorted(lengths):
        print(f"{lengths[port]:x}")


if __name__ == "__main__":
    main()
