#!/usr/bin/env python3
"""Compares the pins of the base outline's DEF with those of the second outline's DEF."""
import argparse
import re
import sys

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINPROPERTIES",
            "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
SUPPLY_USES = {"POWER", "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}
SHOWN = 4

# pin shape corners under each orientation, about the pin's own origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.declared = None
        self.statements = 0
        self.pins = {}
        self.problems = []

    def um(self, value):
        return value / self.dbu

    def edge_of(self, pin):
        """The one die edge that every shape of the pin touches, or None."""
        x0, y0, x1, y1 = self.die
        found = set()
        for _, (a, b, c, d) in pin["shapes"]:
            if a < x0 or b < y0 or c > x1 or d > y1:
                return None
            touches = {edge for edge, hit in (("west", a == x0), ("east", c == x1), ("south", b == y0),
                                              ("north", d == y1)) if hit}
            if len(touches) != 1:
                return None
            found |= touches
        return found.pop() if len(found) == 1 else None

    def along(self, pin, edge):
        _, (a, b, c, d) = pin["shapes"][0]
        return (b + d) / 2 if edge in ("west", "east") else (a + c) / 2


def parse_pin(words):
    """One PINS statement as a dict, or a string that says why it could not be read."""
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        return "not a pin statement"
    pin = {"name": words[1], "use": "SIGNAL", "shapes": [], "ports": 0}
    pending = []
    position = 2
    placed = False

    def place(status, x, y, orientation):
        turn = ORIENTATIONS.get(orientation)
        if turn is None:
            return f"orientation {orientation}"
        for layer, (a, b, c, d) in pending:
            (p, q), (r, s) = turn(a, b), turn(c, d)
            pin["shapes"].append((layer, (x + min(p, r), y + min(q, s), x + max(p, r), y + max(q, s))))
        pending.clear()
        return None

    while position < len(words) - 1:
        if words[position] != "+":
            return f"unexpected {words[position]}"
        key = words[position + 1] if position + 1 < len(words) else ""
        rest = words[position + 2:]
        try:
            if key in ("NET", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                if key == "NET":
                    pin["net"] = rest[0]
                position += 3
            elif key == "USE":
                pin["use"] = rest[0]
                position += 3
            elif key == "SPECIAL":
                position += 2
            elif key == "PORT":
                if pending:
                    return "shapes of a port without a place"
                pin["ports"] += 1
                position += 2
            elif key == "LAYER":
                layer, step = rest[0], 1
                while rest[step] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    step += 2
                if rest[step] != "(" or rest[step + 3:step + 5] != [")", "("] or rest[step + 7] != ")":
                    return "unread layer shape"
                corners = [int(rest[step + k]) for k in (1, 2, 5, 6)]
                pending.append((layer, tuple(corners)))
                position += 2 + step + 8
            elif key in ("PLACED", "FIXED", "COVER"):
                if rest[0] != "(" or rest[3] != ")":
                    return "unread place"
                problem = place(key, int(rest[1]), int(rest[2]), rest[4])
                if problem:
                    return problem
                placed = True
                position += 7
            else:
                return f"unsupported + {key}"
        except (IndexError, ValueError):
            return f"unread + {key}"
    if pending or not placed or not pin["shapes"]:
        return "no placed shape"
    pin["shapes"].sort()
    return pin


def read_pins(path):
    """Units, die area and pins of a DEF, read up to the end of its PINS section."""
    design = Design(path)
    section, statement, top, done = None, [], [], False
    try:
        lines = open(path)
    except OSError as error:
        design.problems.append(f"cannot open: {error.strerror}")
        return design
    with lines:
        for line in lines:
            if section not in (None, "PINS"):
                if line.startswith("END"):
                    words = line.split()
                    if words[:2] == ["END", section]:
                        section = None
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            # pins, one statement from its dash to its semicolon
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    if statement:
                        design.problems.append(f"unfinished pin {statement[1] if len(statement) > 1 else ''}")
                    done = True
                    break
                statement.extend(words)
                if statement[-1] == ";":
                    design.statements += 1
                    pin = parse_pin(statement)
                    if isinstance(pin, str):
                        design.problems.append(f"{statement[1] if len(statement) > 1 else '?'}: {pin}")
                    elif pin["name"] in design.pins:
                        design.problems.append(f"{pin['name']} twice")
                    else:
                        design.pins[pin["name"]] = pin
                    statement = []
                continue

            # header statements, which can span lines
            top.extend(words)
            if top[-1] != ";":
                continue
            key, top = top, []
            if key[0] in SECTIONS:
                section = key[0]
            elif key[0] == "PINS":
                section = "PINS"
                design.declared = int(key[1]) if len(key) == 3 and key[1].isdigit() else None
            elif key[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(key) == 5:
                design.dbu = int(key[3])
            elif key[0] == "DIEAREA":
                numbers = [int(n) for n in key[1:] if re.fullmatch(r"-?\d+", n)]
                if len(numbers) == 4 and numbers[0] < numbers[2] and numbers[1] < numbers[3]:
                    design.die = tuple(numbers)
                else:
                    design.problems.append("DIEAREA is not one rectangle")

    if design.dbu is None:
        design.problems.append("no UNITS DISTANCE MICRONS")
    if design.die is None:
        design.problems.append("no DIEAREA")
    if not done:
        design.problems.append("no complete PINS section")
    elif design.declared != design.statements:
        design.problems.append(f"PINS declares {design.declared}, {design.statements} found")
    return design


class Report:
    def __init__(self, out=sys.stdout, pending=(), open_row=None):
        self.out = out
        self.failed = []
        self.opened = []
        self.pending = set(pending)
        self.open_row = open_row
        self.used = False

    def note(self, text):
        print(text, file=self.out)

    def rule(self, name, ok, detail, differences=(), known=False, alone=False):
        """Prints a rule. With an open row in the pending file, a miss whose faults are all the row's known
        ones is open, not failed."""
        shown = ", ".join(differences[:SHOWN])
        if len(differences) > SHOWN:
            shown += f" and {len(differences) - SHOWN} more"
        listed = known and self.open_row in self.pending
        self.used |= listed and not ok
        verdict = "PASS" if ok else "OPEN" if listed and alone else "FAIL"
        row = f" (pending row {self.open_row})" if verdict == "OPEN" else ""
        self.note(f"{verdict}  {name}: {detail}{'; ' + shown if shown else ''}{row}")
        if verdict == "FAIL":
            self.failed.append(name)
        elif verdict == "OPEN":
            self.opened.append(name)

    def close(self, pending_path):
        """Fails an open row that the pending file lacks, or under which nothing failed."""
        if not self.open_row:
            return
        if self.open_row not in self.pending:
            self.note(f"FAIL  pending: {self.open_row} is not in {pending_path}")
            self.failed.append(self.open_row)
        elif not self.used:
            self.note(f"FAIL  pending: {self.open_row} is listed, but nothing fails under it")
            self.failed.append(self.open_row)


def compare(base, strip, report):
    """Applies every rule to the two outlines and returns the edge of each signal pin."""
    for label, design in (("base", base), ("strip", strip)):
        detail = f"{len(design.pins)} pins"
        if design.die and design.dbu:
            x0, y0, x1, y1 = design.die
            detail += f", die {design.um(x1 - x0):.3f} x {design.um(y1 - y0):.3f} um"
        report.rule(f"read {label}", not design.problems, f"{design.path}, {detail}", design.problems)
    if not (base.die and strip.die and base.dbu and strip.dbu):
        return None
    if base.dbu != strip.dbu:
        report.rule("units", False, f"{base.dbu} and {strip.dbu} database units per um")
        return None

    # outlines, the north edge 5% of the height lower
    shift = base.die[3] - strip.die[3]
    height = base.die[3] - base.die[1]
    report.rule("outlines", base.die[:3] == strip.die[:3] and 20 * shift == height,
                f"same width and south-west corner, north edge {base.um(shift):.3f} um lower, "
                f"{base.um(height) * 0.05:.3f} um expected")

    # pin set
    only_base = sorted(set(base.pins) - set(strip.pins))
    only_strip = sorted(set(strip.pins) - set(base.pins))
    supply = sorted(n for n, p in base.pins.items() if p["use"] in SUPPLY_USES)
    report.rule("same pins", not only_base and not only_strip,
                f"{len(set(base.pins) & set(strip.pins))} in both, {len(only_base)} in base only, "
                f"{len(only_strip)} in strip only",
                [f"{n} base only" for n in only_base] + [f"{n} strip only" for n in only_strip])

    # edge of every signal pin against its own die
    edges = {}
    stray = []
    for label, design in (("base", base), ("strip", strip)):
        edges[label] = {}
        for name, pin in design.pins.items():
            if pin["use"] in SUPPLY_USES:
                continue
            edge = design.edge_of(pin)
            if edge is None:
                stray.append(f"{name} in {label}")
            else:
                edges[label][name] = edge
    counts = {e: sum(1 for v in edges["base"].values() if v == e) for e in ("west", "east", "south", "north")}
    report.rule("one edge each", not stray,
                "every signal pin inside its die on exactly one edge, in base "
                + ", ".join(f"{e} {n}" for e, n in counts.items()), stray)

    # west, east and south
    common = [n for n in edges["base"] if n in strip.pins]
    fixed = [n for n in common if edges["base"][n] != "north"]
    moved = []
    for name in sorted(fixed):
        same = base.pins[name]["shapes"] == strip.pins[name]["shapes"]
        if edges["strip"].get(name) != edges["base"][name] or not same:
            moved.append(describe(name, base, strip))
    report.rule("west, east and south unchanged", not moved,
                f"{len(moved)} of {len(fixed)} pins differ in position, layer or shape", moved)

    # north
    north = [n for n in common if edges["base"][n] == "north"]
    wrong = []
    for name in sorted(north):
        lowered = sorted((layer, (a, b - shift, c, d - shift)) for layer, (a, b, c, d) in base.pins[name]["shapes"])
        if edges["strip"].get(name) != "north" or strip.pins[name]["shapes"] != lowered:
            wrong.append(describe(name, base, strip))
    order_base = sorted(north, key=lambda n: base.along(base.pins[n], "north"))
    order_strip = sorted((n for n in north if edges["strip"].get(n) == "north"),
                         key=lambda n: strip.along(strip.pins[n], "north"))
    if order_base != order_strip:
        first = next((k for k, (a, b) in enumerate(zip(order_base, order_strip)) if a != b), len(order_strip))
        wrong.append(f"order differs from position {first}")
    report.rule("north moved with the edge", not wrong,
                f"{len(wrong)} of {len(north)} pins off their base x, layer and shape {base.um(shift):.3f} um lower",
                wrong)

    # stretch of the west and east edges above the strip's north edge
    top = strip.die[3]
    inside, supply_there = [], set()
    for label, design in (("base", base), ("strip", strip)):
        for name, pin in design.pins.items():
            high = [s for s in pin["shapes"] if s[1][3] > top]
            if pin["use"] in SUPPLY_USES:
                if any(s[1][0] == design.die[0] or s[1][2] == design.die[2] for s in high):
                    supply_there.add(f"{name} in {label}")
            elif edges[label].get(name) in ("west", "east") and high:
                inside.append(f"{name} in {label} at y {design.um(design.along(pin, 'west')):.3f}")
    detail = f"no west or east signal pin above y {strip.um(top):.3f} um in either outline"
    if supply_there:
        detail += f" (supply shapes there are not held to it: {', '.join(sorted(supply_there))})"
    report.rule("strip stretch clear", not inside, detail, inside)

    # keep-out square at the south-west corner, a sixth of the width, clear of every pin shape on every layer
    inside, shapes, supply_shapes = [], 0, 0
    for label, design in (("base", base), ("strip", strip)):
        x0, y0, x1, _ = design.die
        side = (x1 - x0) / 6
        for name, pin in design.pins.items():
            found = [layer for layer, (a, b, c, d) in pin["shapes"]
                     if a < x0 + side and b < y0 + side and c > x0 and d > y0]
            if found:
                shapes += len(found)
                if pin["use"] in SUPPLY_USES:
                    supply_shapes += sum(1 for layer in found if layer in SUPPLY_LAYERS)
                inside.append(f"{name} in {label} on {' '.join(sorted(set(found)))} ({len(found)})")
    side = base.um((base.die[2] - base.die[0]) / 6)
    report.rule("keep-out clear", not inside,
                f"no pin shape, signal or supply, on any layer in the {side:.3f} um square of either outline, "
                f"{shapes} shapes inside", inside, known=supply_shapes > 0, alone=supply_shapes == shapes)

    report.note(f"compared {len(common)} signal pins ({len(fixed)} west, east and south, {len(north)} north) "
                f"and {len(supply)} supply pins by name ({', '.join(supply)})")
    return edges


def describe(name, base, strip):
    def where(design):
        pin = design.pins[name]
        layer, (a, b, c, d) = pin["shapes"][0]
        extra = f" +{len(pin['shapes']) - 1}" if len(pin["shapes"]) > 1 else ""
        return f"{layer} ({design.um((a + c) / 2):.3f}, {design.um((b + d) / 2):.3f}){extra}"
    return f"{name} {where(base)} -> {where(strip)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base outline")
    parser.add_argument("strip", help="DEF of the second outline")
    parser.add_argument("--open-row", help="pending row under which supply pins in the keep-out are open")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = set()
    if args.open_row:
        try:
            with open(args.pending) as rows:
                keys = {line.split()[0] for line in rows if line.strip()}
        except FileNotFoundError:
            pass
    report = Report(pending=keys, open_row=args.open_row)
    compare(read_pins(args.base), read_pins(args.strip), report)
    report.close(args.pending)
    opens = f", open {', '.join(report.opened)} ({args.open_row})" if report.opened else ""
    print(f"pin comparison: {'FAILED ' + ', '.join(report.failed) if report.failed else 'passed'}{opens}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
