#!/usr/bin/env python3
"""Prints the power.sources of signoff/dddc.toml for the bump map, as feed points on the M9 straps under each pad."""
import argparse
import re
from collections import defaultdict

PITCH = 50.0
PAD = 16.0
# first bump of each rail, in um from the south-west corner of the base outline; both rails share the
# columns, and their rows alternate 25 um apart
FIRST = {"VDD": (10.0, 12.5), "VSS": (10.0, 37.5)}


def straps(path):
    """The x of each upright M9 strap of VDD and VSS."""
    found, net, inside = defaultdict(set), None, False
    with open(path) as defs:
        for line in defs:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                match = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and net in FIRST:
                    x0, y0, x1, y1 = (int(n) / 1000.0 for n in match.groups())
                    if x0 == x1:
                        found[net].add(x0)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--width", type=float, default=220.0)
    parser.add_argument("--height", type=float, default=275.0)
    args = parser.parse_args()
    found = straps(args.def_file)
    for net, (x_first, y_first) in FIRST.items():
        points = []
        x = x_first
        while x < args.width:
            under = sorted(s for s in found[net] if abs(s - x) <= PAD / 2)
            if not under:
                under = [min(found[net], key=lambda s: abs(s - x))]
            y = y_first
            while y < args.height:
                for strap in under:
                    for offset in (-7.0, 0.0, 7.0):
                        if 0.0 < y + offset < args.height:
                            points.append((strap, y + offset))
                y += PITCH
            x += PITCH
        print(f"sources.{net} = [")
        for k in range(0, len(points), 4):
            print("  " + " ".join(f'["M9", {px:.2f}, {py:g}],' for px, py in points[k:k + 4]))
        print("]")


if __name__ == "__main__":
    main()
