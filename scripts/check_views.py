#!/usr/bin/env python3
"""Holds a block's abstract LEF and timing views to its final DEF: pins, outline, obstructions,
keep-out and supply pins."""
import argparse
import re
import sys
import tomllib

import klayout.db as kdb

METAL_LAYERS = [f"M{n}" for n in range(1, 10)]
SIGNAL_LAYERS = METAL_LAYERS[:7]
KEEPOUT_LAYERS = METAL_LAYERS[:4]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = ["VDD", "VSS"]
DBU = 1000

# DEF orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}

failures = []
opened = []
open_row = {"key": None, "listed": False, "used": False}


class Unreadable(Exception):
    pass


def report(name, ok, detail, known=False, alone=False):
    """Prints an item. With an open row in the pending file, a miss whose faults are all the row's known
    ones is open, not failed."""
    listed = known and open_row["listed"]
    open_row["used"] |= listed and not ok
    verdict = "PASS" if ok else "OPEN" if listed and alone else "FAIL"
    print(f"{verdict}  {name}: {detail}" + (f" (pending row {open_row['key']})" if verdict == "OPEN" else ""))
    if verdict == "FAIL":
        failures.append(name)
    elif verdict == "OPEN":
        opened.append(name)


def region(rects):
    return kdb.Region([kdb.Box(*r) for r in rects])


def area(reg):
    return reg.area() / DBU / DBU


def microns(text):
    return round(float(text) * DBU)


def read_def(path):
    """Die, pins {name: (direction, use, [(layer, rect)])} and supply straps {(net, layer): [rect]}."""
    die, scale, pins, straps = None, None, {}, {}
    section, statement = None, []

    def number(text):
        return round(float(text) * DBU / scale)

    def pin(words):
        name = words[1].replace("\\", "")
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes, port, k = [], [], 2
        while k < len(words):
            word = words[k]
            if word == "PORT":
                port = []
            elif word == "LAYER":
                if words[k + 2] != "(" or words[k + 6] != "(":
                    raise Unreadable(f"pin {name}: layer shape without two points")
                port.append((words[k + 1], [int(words[k + n]) for n in (3, 4, 7, 8)]))
                k += 10
                continue
            elif word in ("POLYGON", "VIA"):
                raise Unreadable(f"pin {name}: {word} shapes are not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[k + 2]), int(words[k + 3]), words[k + 5]
                a, b, c, d = ORIENTATIONS[orient]
                for layer, (x0, y0, x1, y1) in port:
                    xs = (a * x0 + b * y0, a * x1 + b * y1)
                    ys = (c * x0 + d * y0, c * x1 + d * y1)
                    shapes.append((layer, tuple(number(v) for v in
                                                (x + min(xs), y + min(ys), x + max(xs), y + max(ys)))))
                port = []
            k += 1
        if port or not shapes:
            raise Unreadable(f"pin {name}: shapes without a placement")
        pins[name] = (direction, use, shapes)

    def special(words):
        net = words[1]
        if net not in SUPPLIES:
            return
        text = " ".join(words)
        for segment in re.split(r" (?:\+ (?:ROUTED|FIXED|COVER)|NEW) ", text)[1:]:
            parts = segment.split()
            layer, width = parts[0], int(parts[1])
            if layer not in SUPPLY_LAYERS:
                continue
            if "POLYGON" in parts or "RECT" in parts:
                raise Unreadable(f"{net}: {layer} shapes other than paths are not read")
            points, last = [], None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                last = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                points.append(last)
            if width == 0 or len(points) != 2:
                continue
            (x0, y0), (x1, y1) = points
            half = width // 2
            if x0 == x1:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                raise Unreadable(f"{net}: diagonal {layer} wire")
            straps.setdefault((net, layer), []).append(tuple(number(v) for v in rect))

    with open(path) as defs:
        for line in defs:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(n) for n in re.findall(r"-?\d+", line)]
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[0] == "-" and statement:
                raise Unreadable(f"{section}: statement without an end: {' '.join(statement[:4])}")
            statement.extend(words)
            if statement[-1] == ";":
                (pin if section == "PINS" else special)(statement)
                statement = []
    if scale is None or die is None or len(die) != 4 or not pins:
        raise Unreadable(f"{path}: units, die area or pins missing")
    return tuple(round(v * DBU / scale) for v in die), pins, straps


def read_lef(path):
    """Size, origin, pins {name: (direction, use, [(layer, rect)])} and obstructions {layer: [rect]}."""
    size, origin, pins, obstructions = None, (0, 0), {}, {}
    pin, layer, inside_obs = None, None, False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0] == "#":
                continue
            key = words[0]
            if key == "SIZE":
                size = (microns(words[1]), microns(words[3]))
            elif key == "ORIGIN":
                origin = (microns(words[1]), microns(words[2]))
            elif key == "PIN":
                pin = words[1]
                pins[pin] = [None, "SIGNAL", []]
            elif key == "OBS":
                inside_obs = True
            elif key == "END" and (len(words) == 1 and inside_obs):
                inside_obs = False
            elif key == "END" and pin and words[1:2] == [pin]:
                pin = None
            elif key == "DIRECTION" and pin:
                pins[pin][0] = words[1]
            elif key == "USE" and pin:
                pins[pin][1] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                rect = tuple(microns(w) for w in words[1:5])
                if pin:
                    pins[pin][2].append((layer, rect))
                elif inside_obs:
                    obstructions.setdefault(layer, []).append(rect)
                else:
                    raise Unreadable(f"{path}: RECT outside a pin or OBS")
            elif key in ("POLYGON", "VIA") and (pin or inside_obs):
                raise Unreadable(f"{path}: {key} shapes are not read")
    if size is None or not pins:
        raise Unreadable(f"{path}: no SIZE or no pins")
    return size, origin, {name: tuple(value) for name, value in pins.items()}, obstructions


def read_liberty(path):
    """Name, nominal voltage, pin directions and the late clock tree delay at the clock pins."""
    with open(path) as lib:
        text = lib.read()
    name = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not name or not voltage:
        raise Unreadable(f"{path}: no library name or nom_voltage")
    directions, latency = {}, {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*pin\(\"([^\"]+)\"\)", text, re.M)]
    for (start, pin), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        body = text[start:end]
        found = re.search(r"direction\s*:\s*(\w+)", body)
        if not found:
            raise Unreadable(f"{path}: pin {pin} without a direction")
        directions[pin] = found.group(1)
        tree = re.search(r"timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([\d.]+)", body)
        if tree:
            latency[pin] = float(tree.group(1))
    return name.group(1), float(voltage.group(1)), directions, latency


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--sources", help="sign-off configuration whose power.sources lie on the supply pins")
    parser.add_argument("--open-row",
                        help="pending row under which supply pins and bump feed points in the keep-out are open")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    if args.open_row:
        open_row["key"] = args.open_row
        try:
            with open(args.pending) as rows:
                open_row["listed"] = args.open_row in {line.split()[0] for line in rows if line.strip()}
        except FileNotFoundError:
            pass

    try:
        die, def_pins, straps = read_def(args.def_file)
        size, origin, lef_pins, obstructions = read_lef(args.lef)
        libraries = [read_liberty(path) for path in args.liberty]
        sources = {}
        if args.sources:
            # the sources stand in the configuration or in a file that it includes
            with open(args.sources, "rb") as config:
                settings = tomllib.load(config)
            includes = settings.get("include", [])
            for path in [args.sources] + ([includes] if isinstance(includes, str) else includes):
                with open(path, "rb") as config:
                    sources.update(tomllib.load(config).get("power", {}).get("sources", {}))
    except (OSError, KeyError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL  views unreadable: {error}")
        sys.exit(2)

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    report("lef size", size == (width, height) and origin == (0, 0) and die[:2] == (0, 0),
           f"SIZE {size[0] / DBU:g} x {size[1] / DBU:g}, origin {origin}, die {width / DBU:g} x {height / DBU:g} um")
    die_box = region([(0, 0, width, height)])
    keepout_side = round(width / 6)
    keepout = region([(0, 0, keepout_side, keepout_side)])

    # pins
    signals = {n for n, (_, use, _) in def_pins.items() if use not in ("POWER", "GROUND")}
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report("pin names", not missing and not extra,
           f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF, missing {missing[:5]}, extra {extra[:5]}")
    wrong = []
    for name in sorted(signals & set(lef_pins)):
        direction, _, shapes = def_pins[name]
        lef_direction, _, lef_shapes = lef_pins[name]
        if sorted(shapes) != sorted(lef_shapes) or direction != lef_direction:
            wrong.append(name)
    report("pin shapes", not wrong,
           f"{len(signals & set(lef_pins)) - len(wrong)} signal pins equal in layer, shape and direction, "
           f"differing {wrong[:5]}")

    # obstructions
    detail, closed = [], True
    for layer in METAL_LAYERS:
        pins_here = region([r for _, _, shapes in lef_pins.values() for l, r in shapes if l == layer])
        blocked = region(obstructions.get(layer, []))
        target = die_box - pins_here
        if layer in KEEPOUT_LAYERS:
            target -= keepout
        gap = area(target - blocked)
        in_keepout = area(blocked & keepout) if layer in KEEPOUT_LAYERS else 0.0
        outside = area(blocked - die_box)
        if layer in SIGNAL_LAYERS and (gap or in_keepout or outside):
            closed = False
        detail.append(f"{layer} open {gap:.3f}" + (f" in keep-out {in_keepout:.3f}" if in_keepout else "")
                      + (f" outside {outside:.3f}" if outside else ""))
    report("obstructions", closed, "um2 of M1 to M7 not obstructed outside the pins and the keep-out: "
           + ", ".join(detail))

    # keep-out, clear of every pin shape, signal or supply, on any layer
    inside, count, supply_count = [], 0, 0
    for source, pins in (("LEF", lef_pins), ("DEF", def_pins)):
        for name, (_, use, shapes) in pins.items():
            for layer, rect in shapes:
                if area(region([rect]) & keepout) > 0:
                    inside.append(f"{source} {name} {layer}")
                    count += 1
                    if use in ("POWER", "GROUND") and layer in SUPPLY_LAYERS:
                        supply_count += 1
    report("keep-out pins", not inside,
           f"{count} pin shapes of the LEF and the DEF in the {keepout_side / DBU:g} um square, signal or supply, "
           f"on any layer, such as {sorted(set(inside))[:6]}", known=supply_count > 0, alone=supply_count == count)

    # supply pins over the straps
    detail, supplied = [], True
    for net in SUPPLIES:
        for layer in SUPPLY_LAYERS:
            shapes = region([r for l, r in lef_pins.get(net, (None, None, []))[2] if l == layer])
            stubs = region([r for l, r in def_pins.get(net, (None, None, []))[2] if l == layer])
            metal = region(straps.get((net, layer), []))
            uncovered = area(metal - keepout - shapes)
            beyond = area(shapes - metal - stubs)
            count = len(straps.get((net, layer), []))
            if not count or uncovered or beyond:
                supplied = False
            detail.append(f"{net} {layer} {count} straps, {uncovered:.3f} um2 without pin, {beyond:.3f} um2 off the straps")
    report("supply pins", supplied, "pins over the straps outside the keep-out: " + ", ".join(detail))

    if args.sources:
        off, outside, kept_out, total = [], 0, 0, 0
        for net, points in sources.items():
            shapes = region([r for l, r in lef_pins.get(net, (None, None, []))[2] if l == "M9"])
            for layer, x, y in points:
                total += 1
                point = kdb.Box(microns(x) - 1, microns(y) - 1, microns(x) + 1, microns(y) + 1)
                if not (0 < microns(x) < width and 0 < microns(y) < height):
                    outside += 1
                    off.append(f"{net} ({x}, {y}) outside")
                elif area(kdb.Region(point) & keepout) > 0:
                    kept_out += 1
                    off.append(f"{net} ({x}, {y}) in the keep-out")
                elif layer != "M9" or area(kdb.Region(point) - shapes) > 0:
                    off.append(f"{net} {layer} ({x}, {y})")
        report("bump sources", total > 0 and not off,
               f"{total - len(off)} of {total} feed points on an M9 pin of their rail, {outside} outside the outline, "
               f"{kept_out} in the keep-out, off {off[:4]}", known=kept_out > 0, alone=kept_out == len(off))
    else:
        print("NOTE  bump sources: not checked, no sign-off configuration given")

    # timing views
    for name, voltage, directions, _ in libraries:
        lib_missing = sorted(signals - set(directions))
        lib_extra = sorted(set(directions) - signals)
        turned = sorted(p for p in signals & set(directions)
                        if directions[p] != (def_pins[p][0] or "").lower())
        report(f"liberty {name} pins", not lib_missing and not lib_extra and not turned,
               f"{len(directions)} pins, missing {lib_missing[:4]}, extra {lib_extra[:4]}, direction {turned[:4]}")
    if len(libraries) > 1:
        ranked = sorted(libraries, key=lambda library: library[1])
        clocks = sorted(set.intersection(*(set(library[3]) for library in libraries)))
        falling = bool(clocks) and len({library[1] for library in libraries}) == len(libraries)
        rows = []
        for clock in clocks:
            delays = [library[3][clock] for library in ranked]
            falling = falling and all(a > b for a, b in zip(delays, delays[1:]))
            rows.append(clock + " " + " > ".join(f"{library[0]} {d:g}" for library, d in zip(ranked, delays)))
        report("liberty corners", falling,
               f"late clock tree delay falls as the voltage rises: {'; '.join(rows) or 'no clock pin in every view'}")

    if open_row["key"] and not open_row["listed"]:
        print(f"FAIL  pending: {open_row['key']} is not in {args.pending}")
        failures.append(open_row["key"])
    elif open_row["key"] and not open_row["used"]:
        print(f"FAIL  pending: {open_row['key']} is listed, but nothing fails under it")
        failures.append(open_row["key"])
    opens = f", open {', '.join(opened)} ({open_row['key']})" if opened else ""
    print("views check: " + ("failed: " + ", ".join(failures) if failures else "passed") + opens)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
