#!/usr/bin/env python3
"""Copy a netlist with the scan inputs of two flops on different chains swapped."""

import argparse
import re
import sys
from pathlib import Path

from scan_shift import STATEMENT, net_name, read_netlist, trace

SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, nargs=2, default=[3, 20])
    parser.add_argument("--positions", type=int, nargs=2, default=[100, 400])
    args = parser.parse_args()

    cells, loads, _ = read_netlist(args.netlist)
    targets = []
    for chain, position in zip(args.chains, args.positions):
        flops = trace(cells, loads, chain)[0]
        if position >= len(flops):
            sys.exit(f"chain {chain} has {len(flops)} flops, none at {position}")
        targets.append(flops[position])

    # swap the SI nets of the two statements
    text = Path(args.netlist).read_text()
    statements = text.split(";")
    found = {}
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if match and net_name(match.group(2)) in targets:
            found[net_name(match.group(2))] = (index, SCAN_INPUT.search(statement).group(0))
    if len(found) != 2:
        sys.exit("flops to cross not found in the netlist text")
    (first, first_pin), (second, second_pin) = found[targets[0]], found[targets[1]]
    statements[first] = statements[first].replace(first_pin, second_pin)
    statements[second] = statements[second].replace(second_pin, first_pin)
    Path(args.out).write_text(";".join(statements))
    print(f"crossed {targets[0]} (chain {args.chains[0]}) and {targets[1]} (chain {args.chains[1]})")


if __name__ == "__main__":
    main()
