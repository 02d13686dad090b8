#!/usr/bin/env python3
"""Compares the slack of the paths through the block's ports as the top times them with the block's
timing view and with its routed netlist and parasitics."""
import argparse
import sys


def read_table(path, side):
    """{port: (slack, start, end)} of one side (max or min) of a table written by flow/top_timing.tcl."""
    rows = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[2] not in ("max", "min"):
                raise ValueError(f"{path}:{number}: not a row of port, direction, side, slack, start and end")
            if fields[2] == side:
                rows[fields[0]] = (float(fields[3]), fields[4], fields[5])
    if not rows:
        raise ValueError(f"{path}: no {side} rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", nargs=2, metavar=("LIBERTY", "FLAT"), required=True)
    parser.add_argument("--hold", nargs=2, metavar=("LIBERTY", "FLAT"), required=True)
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    args = parser.parse_args()

    failed = False
    print(f"{'port':20} {'check':6} {'view':>9} {'flat':>9} {'diff':>7}")
    for check, side, (view_path, flat_path) in (("setup", "max", args.setup), ("hold", "min", args.hold)):
        try:
            view, flat = read_table(view_path, side), read_table(flat_path, side)
        except (OSError, ValueError) as error:
            print(f"FAIL  {check}: {error}")
            sys.exit(2)
        if set(view) != set(flat):
            print(f"FAIL  {check}: ports differ, {sorted(set(view) ^ set(flat))[:6]}")
            failed = True
        worst = None
        for port in sorted(set(view) & set(flat)):
            difference = flat[port][0] - view[port][0]
            verdict = "" if abs(difference) <= args.tolerance else "  FAIL"
            failed = failed or bool(verdict)
            print(f"{port:20} {check:6} {view[port][0]:9.1f} {flat[port][0]:9.1f} {difference:7.1f}{verdict}")
            if worst is None or abs(difference) > abs(worst[1]):
                worst = (port, difference)
        low = min(set(view) & set(flat), key=lambda p: flat[p][0])
        print(f"{check}: largest difference {worst[1]:.1f} ps at {worst[0]}, least flat slack "
              f"{flat[low][0]:.1f} ps at {low} ({flat[low][1]} to {flat[low][2]})")
    print(f"boundary timing: {'failed' if failed else 'passed'}, tolerance {args.tolerance:g} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
