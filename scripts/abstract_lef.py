#!/usr/bin/env python3
"""Closes the metal layers of the layout tool's abstract: every layer from M1 to M9 is obstructed over
the whole die, and M1 to M4 are left open over the keep-out square."""
import argparse
import re
import sys

METAL_LAYERS = [f"M{n}" for n in range(1, 10)]
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}
DBU = 1000


def microns(text):
    return round(float(text) * DBU)


def read_abstract(path):
    """The lines of the LEF and its size."""
    with open(path) as lef:
        lines = lef.readlines()
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            return lines, (microns(words[1]), microns(words[3]))
    sys.exit(f"{path}: no SIZE")


def open_area(width, height, holes):
    """Rectangles that cover the die outside the holes: bands between the holes' edges in y, split in x,
    then joined upwards where a band repeats the one below."""
    cuts = sorted({0, height} | {y for hole in holes for y in (hole[1], hole[3]) if 0 < y < height})
    bands = []
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((max(0, h[0]), min(width, h[2])) for h in holes if h[1] <= low and h[3] >= high)
        free, x = [], 0
        for start, end in spans:
            if start > x:
                free.append((x, start))
            x = max(x, end)
        if x < width:
            free.append((x, width))
        bands.append((low, high, free))
    rects, growing = [], {}
    for low, high, free in bands:
        joined = {}
        for span in free:
            if span in growing and growing[span][1] == low:
                joined[span] = (growing.pop(span)[0], high)
            else:
                joined[span] = (low, high)
        for span, (y0, y1) in growing.items():
            rects.append((span[0], y0, span[1], y1))
        growing = joined
    for span, (y0, y1) in growing.items():
        rects.append((span[0], y0, span[1], y1))
    return sorted(rects, key=lambda r: (r[1], r[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    lines, (width, height) = read_abstract(args.lef)
    keepout = round(width / 6)

    # the writer's own obstructions of the metal layers go; the others stay
    body, kept, layer, inside = [], [], None, False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
            continue
        if inside:
            if words[:1] == ["END"]:
                inside = False
                continue
            if words[:1] == ["LAYER"]:
                layer = words[1]
            if layer not in METAL_LAYERS:
                kept.append(line)
            continue
        body.append(line)
    end = max(i for i, line in enumerate(body) if re.match(r"END\s+\S", line) and "LIBRARY" not in line)

    # the obstructions cover the pins too: the router reaches a pin through its own block's
    # obstruction, but not past an edge of obstruction that abuts the pin
    obstruction = ["  OBS\n"]
    for name in METAL_LAYERS:
        holes = [(0, 0, keepout, keepout)] if name in KEEPOUT_LAYERS else []
        obstruction.append(f"    LAYER {name} ;\n")
        for x0, y0, x1, y1 in open_area(width, height, holes):
            obstruction.append(f"     RECT  {x0 / DBU:g} {y0 / DBU:g} {x1 / DBU:g} {y1 / DBU:g} ;\n")
    obstruction.extend(kept)
    obstruction.append("  END\n")

    with open(args.out, "w") as out:
        out.writelines(body[:end] + obstruction + body[end:])
    print(f"{args.out}: M1 to M9 closed, M1 to M4 open over the {keepout / DBU:g} um keep-out")


if __name__ == "__main__":
    main()
