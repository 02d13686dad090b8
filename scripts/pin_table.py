#!/usr/bin/env python3
"""Writes the pin tables of both outlines, by edge, as reStructuredText."""
import argparse
import re
import sys
import textwrap

from compare_pins import Report, compare, read_pins

BUS = re.compile(r"(.+)\[(\d+)\]$")
EDGES = [("west", "y", "south to north"), ("east", "y", "south to north"), ("north", "x", "west to east"),
         ("south", "x", "west to east")]


class Run:
    """Pins in order along an edge whose buses and layers each come in a fixed turn, with rising bits."""

    def __init__(self):
        self.buses, self.layers, self.bits = [], [], {}
        self.closed = False
        self.count = 0
        self.first = self.last = None

    def takes(self, bus, bit, layer):
        if self.count == 0:
            return True
        if bit is None or self.bits[self.buses[0]][0] is None:
            return False
        if self.count >= 2 and layer != self.layers[self.count % len(self.layers)]:
            return False
        if self.closed:
            return bus == self.buses[self.count % len(self.buses)] and bit > self.bits[bus][-1]
        if bus == self.buses[0]:
            return bit > self.bits[bus][-1]
        return bus not in self.buses

    def add(self, bus, bit, layer, along):
        if self.count < 2 and layer not in self.layers:
            self.layers.append(layer)
        if not self.closed and bus in self.buses:
            self.closed = True
        if not self.closed:
            self.buses.append(bus)
        self.bits.setdefault(bus, []).append(bit)
        self.count += 1
        self.first = along if self.first is None else self.first
        self.last = along


def ranges(bits):
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ", ".join(f"{a}:{b}" if a != b else f"{a}" for a, b in spans)


def runs_of(design, names, edge):
    runs = []
    for name in sorted(names, key=lambda n: design.along(design.pins[n], edge)):
        pin = design.pins[name]
        match = BUS.match(name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        layer = pin["shapes"][0][0]
        if not runs or not runs[-1].takes(bus, bit, layer):
            runs.append(Run())
        runs[-1].add(bus, bit, layer, design.um(design.along(pin, edge)))
    return runs


def table(runs, axis):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 30 34 8 10 9 9", "",
             "   * - Ports", "     - Bits", "     - Pins", "     - Layers", f"     - From {axis} (um)",
             f"     - To {axis} (um)"]
    for run in runs:
        spans = {bus: ranges(run.bits[bus]) for bus in run.buses if run.bits[bus][0] is not None}
        if len(set(spans.values())) > 1:
            ports = ", ".join(f"``{bus}[{spans[bus]}]``" for bus in run.buses)
            bits = ""
        else:
            ports = ", ".join(f"``{bus}``" for bus in run.buses)
            bits = f"[{next(iter(spans.values()))}]" if spans else ""
        lines += [f"   * - {ports}", f"     - {bits}".rstrip(), f"     - {run.count}",
                  f"     - {', '.join(run.layers)}", f"     - {run.first:.3f}", f"     - {run.last:.3f}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="final DEF of the base outline")
    parser.add_argument("strip", help="final DEF of the second outline")
    parser.add_argument("-o", "--output", required=True, help="table file, written only if the comparison passes")
    args = parser.parse_args()

    # the tables stand for both outlines only if the comparison holds
    report = Report(out=sys.stderr)
    base, strip = read_pins(args.base), read_pins(args.strip)
    edges = compare(base, strip, report)
    if report.failed or edges is None:
        print(f"pin comparison: FAILED {', '.join(report.failed)}, no tables written", file=sys.stderr)
        return 1

    names = {edge: [n for n, e in edges["base"].items() if e == edge] for edge, _, _ in EDGES}
    signal = sum(len(v) for v in names.values())
    command = f"python3 -B scripts/pin_table.py {args.base} {args.strip} -o {args.output}"
    supply = sorted(n for n, p in base.pins.items() if p["use"] in ("POWER", "GROUND"))
    same = all(base.pins[n]["shapes"] == strip.pins[n]["shapes"] for n in supply)
    paragraphs = [
        f"The block has {signal:,} signal pins, on the die edges of both outlines. West, east and south pins "
        "have the same positions, layers and shapes in the base and the second outline. North pins have the "
        f"same x positions, layers and shapes in both, on the north edge at y = {base.um(base.die[3]):.3f} um in "
        f"the base outline and at y = {strip.um(strip.die[3]):.3f} um in the second outline. The supply pins "
        f"({', '.join(f'``{n}``' for n in supply)}) are not listed, and their shapes "
        f"{'are the same in both outlines' if same else 'follow the grid of each outline and differ between them'}.",
        "Each row is a run of pins in order along its edge. Positions are the centres of the pin shapes, in um "
        "from the south-west corner of the die. A bit range such as [0:3] runs from bit 0 at the first position "
        "to bit 3 at the last. Where a row names two buses, their pins alternate bit by bit, and where it names "
        "two layers, successive pins alternate between them, starting with the first.",
        f"These tables are generated by ``{command}`` from the final DEF of each outline. The generator runs "
        "the pin comparison between the outlines first and writes no table if any of its rules fails. The file "
        "is not edited by hand.",
    ]
    title = "dddc pin tables"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, width=100, break_on_hyphens=False, break_long_words=False) + [""]
    for edge, axis, order in EDGES:
        title = f"{edge.capitalize()} edge"
        runs = runs_of(base, names[edge], edge)
        lines += ["", title, "=" * len(title), "",
                  f"{len(names[edge]):,} pins in {len(runs)} runs, from {order}.", ""]
        lines += table(runs, axis)
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
