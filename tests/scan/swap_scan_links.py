#!/usr/bin/env python3
"""usage: tests/scan/swap_scan_links.py NETLIST CHAIN_REPORT CHAIN POSITION OUTPUT

Swaps the scan inputs of flops POSITION and POSITION + 1 of a chain. The first of them then loops on
itself and the chain is one flop short.
"""

import re
import sys


def scan_input(text, name):
    header = re.compile(r"\s\\?" + re.escape(name) + r"\s*\(")
    match = header.search(text)
    if match is None:
        sys.exit(f"{name} not found in the netlist")
    end = text.index(";", match.end())
    connection = re.compile(r"\.SCD\((\\\S+ |[^()\s]+)\)").search(text, match.end(), end)
    if connection is None:
        sys.exit(f"{name} has no scan input connection")
    return connection.start(1), connection.end(1), connection.group(1)


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip())
    netlist, report, chain, position, output = sys.argv[1:]
    flops = []
    with open(report) as chains:
        for line in chains:
            fields = line.split()
            if fields and fields[0] == chain:
                flops.append(fields[1].replace("\\", ""))
    position = int(position)
    if position + 1 >= len(flops):
        sys.exit(f"chain {chain} has {len(flops)} flops")
    with open(netlist) as source:
        text = source.read()

    first = scan_input(text, flops[position])
    second = scan_input(text, flops[position + 1])
    for start, end, net in sorted([(first[0], first[1], second[2]), (second[0], second[1], first[2])], reverse=True):
        text = text[:start] + net + text[end:]
    with open(output, "w") as target:
        target.write(text)
    print(f"chain {chain}: scan inputs of {flops[position]} and {flops[position + 1]} swapped")


if __name__ == "__main__":
    main()
