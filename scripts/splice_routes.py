"""Put the routes of the nets that a metal-only patch changed into the patched layout's DEF.

A net routed again whole takes the new routes in place of none. A net with stubs takes the router's
wires, which may add or move shapes only up to the patch's top layer, or up to the flow's where the
net already had wire above the patch's. The layers that change are
printed, the old wires of the nets routed again whole included. Every other net is copied as it is.
"""

import argparse
import re
import sys


def net_entries(text):
    """Entries of the NETS section by net name, each as its list of lines, and the section's bounds."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    lines = text[start + 1:end + 1].split("\n")
    entries = {}
    order = []
    current = None
    for line in lines[1:]:
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            current = [line]
            entries[name] = current
            order.append(name)
        elif current is not None:
            current.append(line)
    return start, end, lines[0], entries, order


def split_entry(lines, name):
    """The header lines of an entry and its routing statements, each without its leading keyword."""
    header = []
    found = []
    for line in lines:
        words = line.strip()
        if not words:
            continue
        ending = words.endswith(";")
        words = words.rstrip(";").rstrip()
        if words.startswith("+ ROUTED "):
            found.append(words[len("+ ROUTED "):])
        elif words.startswith("NEW ") and found:
            found.append(words[len("NEW "):])
        elif not found:
            if words:
                header.append(words)
        else:
            sys.exit(f"{name}: line not understood: {line.strip()}")
        if ending:
            break
    return header, found


def layer_level(layer):
    """The highest metal that a wire or via shape draws on: M3 is 3, VIA34 is 4."""
    digits = re.findall(r"\d", layer)
    if not digits:
        sys.exit(f"layer {layer} not understood")
    return max(int(digit) for digit in digits)


def statement_layers(statement):
    """The layer or via that a routing statement draws: its via if it ends in one, else its layer."""
    words = statement.replace("(", " ").replace(")", " ").split()
    last = words[-1]
    if re.match(r"^[A-Za-z]", last) and last not in ("RECT", "MASK", "VIRTUAL") and not last.startswith("M"):
        return last
    return words[0]


def metal_levels(name):
    """The metals that a layer or a via such as VIA12 draws on."""
    if re.match(r"^M\d+$", name):
        return [int(name[1:])]
    digits = [int(digit) for digit in re.findall(r"\d", name)]
    if not digits:
        sys.exit(f"layer {name} not understood")
    return [min(digits), max(digits)]


def read_shapes(path):
    shapes = {}
    for line in open(path):
        name, layer, *box = line.split()
        shapes.setdefault(name, []).append((layer, *map(int, box)))
    return shapes


def covered(box, shapes):
    """Whether the union of the shapes on the box's layer covers the box; a via must be there as it was."""
    layer = box[0]
    if layer.upper().startswith("VIA") or not re.match(r"^M\d+$", layer):
        return box in shapes
    pieces = [box[1:]]
    for other in shapes:
        if other[0] != layer:
            continue
        x1, y1, x2, y2 = other[1:]
        left = []
        for a1, b1, a2, b2 in pieces:
            if x2 <= a1 or a2 <= x1 or y2 <= b1 or b2 <= y1:
                left.append((a1, b1, a2, b2))
                continue
            if a1 < x1:
                left.append((a1, b1, x1, b2))
            if x2 < a2:
                left.append((x2, b1, a2, b2))
            middle = (max(a1, x1), min(a2, x2))
            if b1 < y1:
                left.append((middle[0], b1, middle[1], y1))
            if y2 < b2:
                left.append((middle[0], y2, middle[1], b2))
        pieces = left
        if not pieces:
            return True
    return not pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF of the patched layout")
    parser.add_argument("--routed", required=True, help="DEF of the scratch design with the new routes")
    parser.add_argument("--nets", required=True, help="the nets routed whole and with stubs")
    parser.add_argument("--top-layer", required=True, help="highest metal on which the router may draw or move wire")
    parser.add_argument("--flow-top-layer", default="M7", help="highest metal of the flow's routing")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    whole = set()
    stubs = set()
    touched = set()
    for line in open(args.nets):
        words = line.split()
        if words and words[0] == "whole":
            whole.add(words[1])
            touched.update(words[2:])
        elif words and words[0] == "stub":
            stubs.add(words[1])

    top = layer_level(args.top_layer)
    moved = []
    drawn = set()
    high_drawn = set()
    flow_top = layer_level(args.flow_top_layer)
    high_path = args.routed.replace(".def", ".high")
    high = {line.strip() for line in open(high_path) if line.strip()}
    before = read_shapes(args.routed.replace(".def", ".before"))
    after = read_shapes(args.routed.replace(".def", ".after"))
    text = open(args.patched).read()
    start, end, title, entries, order = net_entries(text)
    _, _, _, routed, _ = net_entries(open(args.routed).read())

    escaped = {name.replace("\\", ""): name for name in entries}
    wanted = whole | stubs
    routed_plain = {name.replace("\\", ""): name for name in routed}
    missing = sorted(wanted - set(routed_plain))
    if missing:
        sys.exit(f"the scratch design has no routes for {missing}")
    # held nets are special there, so only the changed nets carry regular wires
    extra = sorted(plain for plain, name in routed_plain.items()
                   if plain not in wanted and split_entry(routed[name], plain)[1])
    if extra:
        sys.exit(f"the scratch design routed nets that the patch does not change: {extra[:10]}")

    for plain in sorted(wanted):
        name = escaped.get(plain)
        if name is None:
            sys.exit(f"net {plain} is not in the patched layout")
        _, new = split_entry(routed[routed_plain[plain]], plain)
        if not new:
            sys.exit(f"net {plain} has no routes in the scratch design")
        header, old = split_entry(entries[name], plain)
        if plain in whole and old:
            sys.exit(f"net {plain} is routed whole but kept wires")
        if plain in stubs and not old:
            sys.exit(f"net {plain} has stubs but no wires")
        if plain in stubs:
            uncovered = [box for box in before[plain] if not covered(box, after[plain])]
            outside = [box for box in uncovered if layer_level(box[0]) > (flow_top if plain in high else top)]
            if outside:
                sys.exit(f"net {plain}: the router moved {len(outside)} of its old shapes above {args.top_layer}, "
                         f"first {outside[0]}")
            touched.update(box[0] for box in uncovered)
            if uncovered:
                moved.append(f"{plain}: {len(uncovered)} of {len(before[plain])} old shapes moved, on "
                             + ", ".join(sorted({box[0] for box in uncovered})))
            added = [box for box in after[plain] if not covered(box, before[plain])]
            touched.update(box[0] for box in added)
            # a net that already had wire above the patch's top layer is completed with the flow's
            (high_drawn if plain in high else drawn).update(box[0] for box in added + uncovered)
        else:
            touched.update(statement_layers(statement) for statement in new)
            drawn.update(statement_layers(statement) for statement in new)
        statements = new
        body = [f"      + ROUTED {statements[0]}"] + [f"      NEW {statement}" for statement in statements[1:]]
        body[-1] += " ;"
        entries[name][:] = ["    " + header[0]] + ["      " + line for line in header[1:]] + body

    section = [title]
    for name in order:
        section.extend(line for line in entries[name] if line.strip())
    result = text[:start + 1] + "\n".join(section) + "\n" + text[end + 1:]
    with open(args.output, "w") as out:
        out.write(result)
    print(f"splice: {len(whole)} nets routed whole, {len(stubs)} with stubs")
    for line in moved:
        print(f"splice: {line}")
    if any(max(metal_levels(name)) > top for name in drawn):
        sys.exit(f"the router drew or moved wire above {args.top_layer}: {sorted(drawn)}")
    if any(max(metal_levels(name)) > flow_top for name in high_drawn):
        sys.exit(f"the router drew or moved wire above {args.flow_top_layer}: {sorted(high_drawn)}")
    above = sorted({name for name in high_drawn if max(metal_levels(name)) > top})
    if above:
        print(f"splice: stubs of nets that had wire above {args.top_layer} drew on {' '.join(above)}")
    metals = sorted({f"M{level}" for name in touched for level in metal_levels(name)}, key=lambda name: int(name[1:]))
    cuts = sorted({f"V{level}" for name in touched if not re.match(r"^M\d+$", name)
                   for level in [min(metal_levels(name))]}, key=lambda name: int(name[1:]))
    print(f"splice: layers that the patch changes, old wires of the nets routed again whole included: "
          f"{' '.join(metals + cuts)}")


if __name__ == "__main__":
    main()
