#!/usr/bin/env python3
# Broken scan chain for the scan shift check

import re
import sys


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: scan_swap.py NETLIST CHAINS OUTPUT CHAIN POSITION POSITION")
    netlist, chain_list, output, chain = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
    positions = sys.argv[5:7]

    # Find the two flops in the chain list
    flops = {}
    with open(chain_list) as report:
        header = report.readline().split()
        if not {"chain", "position", "flop"} <= set(header):
            sys.exit(f"{chain_list} has no header of chain, position and flop")
        for line in report:
            fields = line.split()
            if len(fields) != len(header):
                break
            row = dict(zip(header, fields))
            if row["chain"] == chain and row["position"] in positions:
                flops[row["position"]] = row["flop"].replace("\\[", "[").replace("\\]", "]")
    if len(flops) != 2:
        sys.exit(f"chain {chain} has no flops at positions {positions[0]} and {positions[1]}")
    print(f"swapping the scan inputs of {flops[positions[0]]} and {flops[positions[1]]}")

    # Find the scan input net of each flop
    with open(netlist) as source:
        text = source.read()
    spans = []
    for flop in flops.values():
        header = re.search(r"^ SDFH\w+ \\?" + re.escape(flop) + r" \s*\(", text, re.MULTILINE)
        if header is None:
            sys.exit(f"{flop} is not in {netlist}")
        end = text.index(");\n", header.end())
        pin = re.compile(r"\.SI\((.*?)\)(?=,|\)|\n)", re.DOTALL).search(text, header.end(), end + 2)
        if pin is None:
            sys.exit(f"{flop} has no SI connection")
        spans.append((pin.start(1), pin.end(1), pin.group(1)))

    # Exchange the two nets
    spans.sort()
    (first_start, first_end, first_net), (second_start, second_end, second_net) = spans
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    with open(output, "w") as result:
        result.write(text)
    print(f"scan inputs {first_net.strip()} and {second_net.strip()} exchanged in {output}")


if __name__ == "__main__":
    main()
