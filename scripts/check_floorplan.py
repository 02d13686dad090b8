#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of the plan."""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

DIE_WIDTH = 220.0
BASE_HEIGHT = 275.0
STRIP_HEIGHT = 0.95 * BASE_HEIGHT
DIE_HEIGHT = {"base": BASE_HEIGHT, "strip": STRIP_HEIGHT}
UTILIZATION_MAX = {"base": 50.0, "strip": 56.0}
SLVT_SHARE_MAX = 35.0
CHAINS = 32
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
KEEPOUT = DIE_WIDTH / 6.0
EDGE_PINS_FIRST = KEEPOUT + 2.33
EDGE_PINS_TOP = STRIP_HEIGHT - 2.25
EAST_MIDDLE = (2.0 + EDGE_PINS_TOP) / 2.0
SRAM_WIDTH = 33.25
WRITE_BUFFER_WEST = DIE_WIDTH / 8.0
READ_RETURN_WEST = DIE_WIDTH - 24.0 - SRAM_WIDTH
TOLERANCE = 0.05

# port groups: edge, span along the edge, layers
PIN_ZONES = [
    (r"dfi_", "west", EDGE_PINS_FIRST, EDGE_PINS_TOP, {"M4", "M6"}),
    (r"fab_rd_", "east", 2.0, EAST_MIDDLE, None),
    (r"fab_wr_", "east", EAST_MIDDLE, EDGE_PINS_TOP, None),
    (r"cmd_", "north", 150.0, DIE_WIDTH - 2.0, {"M5", "M7"}),
    (r"(apb_|irq_|scan_|test_mode|clk$|pclk$|rst_n$|presetn$)", "south", EDGE_PINS_FIRST, READ_RETURN_WEST - 2.0, None),
]

# macros: name pattern, master, DEF orientation (FN is MY)
MACRO_ORIENTATION = [
    (r"write_buffer", "fakeram7_64x256", {"FN", "N"}),
    (r"read_return", "fakeram7_64x256", {"FN"}),
    (r"", "fakeram_256x128", {"FN"}),
    (r"", "fakeram7_128x64", {"N"}),
    (r"", "fakeram7_256x32", {"N"}),
]

# DEF orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}

failures = []
opened = []
pending = set()
listed = set()


def report(name, ok, detail, row=None, alone=True):
    """Prints an item. A miss listed in the pending file under floorplan_NAME is open, not failed, and so is
    one under the row of --open-row when the item's faults are all that row's."""
    key = row or "floorplan_" + name.replace(" ", "_").replace("-", "_")
    if ok:
        verdict = "PASS"
    elif key in pending:
        verdict = "OPEN" if alone else "FAIL"
        listed.add(key)
    else:
        verdict = "FAIL"
    if verdict == "FAIL":
        failures.append(name)
    elif verdict == "OPEN":
        opened.append(f"{name} ({key})")
    print(f"{verdict}  {name}: {detail}" + (f" (pending row {key})" if verdict == "OPEN" else ""))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def sections(path):
    """Splits a DEF into its header lines and the statements of each section."""
    header, found, current, statement = [], defaultdict(list), None, []
    with open(path) as defs:
        for line in defs:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "VIAS"):
                    current = words[0]
                else:
                    header.append(line)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            if words[0] == "-" and statement:
                found[current].append(" ".join(statement))
                statement = []
            statement.extend(words)
            if statement and statement[-1] == ";":
                found[current].append(" ".join(statement))
                statement = []
    return header, found


def unescape(name):
    return name.replace("\\", "")


def pin_shapes(statement, dbu):
    """Every shape of one PINS statement as (layer, x0, y0, x1, y1) in um, or None if one can't be read."""
    words = statement.split()
    shapes, port, k = [], [], 0
    try:
        while k < len(words):
            word = words[k]
            if word == "LAYER":
                layer, k = words[k + 1], k + 2
                while words[k] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    k += 2
                if words[k] != "(" or words[k + 3:k + 5] != [")", "("] or words[k + 7] != ")":
                    return None
                port.append((layer, [int(words[k + n]) for n in (1, 2, 5, 6)]))
                k += 8
                continue
            if word in ("POLYGON", "VIA"):
                return None
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[k + 2]), int(words[k + 3])
                a, b, c, d = ORIENTATIONS[words[k + 5]]
                for layer, (x0, y0, x1, y1) in port:
                    xs = (a * x0 + b * y0, a * x1 + b * y1)
                    ys = (c * x0 + d * y0, c * x1 + d * y1)
                    shapes.append((layer, (x + min(xs)) / dbu, (y + min(ys)) / dbu, (x + max(xs)) / dbu,
                                   (y + max(ys)) / dbu))
                port = []
                k += 6
                continue
            k += 1
    except (IndexError, ValueError, KeyError):
        return None
    return shapes if shapes and not port else None


def flow_scripts(folder):
    """The Tcl scripts of a flow folder, and once each the scripts that they source by a fixed path."""
    queue = sorted(glob.glob(os.path.join(folder, "*.tcl")))
    scripts, missing = {}, []
    while queue:
        path = os.path.normpath(queue.pop(0))
        if path in scripts:
            continue
        with open(path) as script:
            scripts[path] = script.read()
        for sourced in re.findall(r"^\s*source\s+([^\s$\[]+)\s*$", scripts[path], re.M):
            if os.path.isfile(sourced):
                queue.append(sourced)
            else:
                missing.append(f"{sourced} from {path}")
    return scripts, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--variant", choices=sorted(DIE_HEIGHT), default="base")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow scripts of the checked release")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--open-row", help="pending row under which supply pins in the keep-out are open")
    args = parser.parse_args()

    try:
        with open(args.pending) as rows:
            keys = {line.split()[0] for line in rows if line.strip()}
    except FileNotFoundError:
        keys = set()
    pending.update(key for key in keys if key.startswith("floorplan_") or key == args.open_row)

    sizes = read_lef_sizes(args.lef)
    header, found = sections(args.def_file)
    dbu = 1000.0
    rows = []
    for line in header:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) / dbu for n in re.findall(r"-?\d+", line)]
            die = numbers
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]) / dbu, float(words[4]) / dbu, int(words[7]), float(words[11]) / dbu
            rows.append((x, y, x + count * step, y + 0.27))

    # outline
    height = DIE_HEIGHT[args.variant]
    report("outline", abs(die[2] - DIE_WIDTH) < TOLERANCE and abs(die[3] - height) < TOLERANCE,
           f"die {die[2]:.3f} x {die[3]:.3f} um, {DIE_WIDTH} x {height} expected")
    keepout = KEEPOUT

    def in_keepout(x0, y0, x1, y1):
        return x0 < keepout - TOLERANCE and y0 < keepout - TOLERANCE and x1 > 0 and y1 > 0

    # components
    cells = []
    for statement in found["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            report("placed", False, f"{statement.split()[1]} has no place")
            continue
        name, master, _, x, y, orientation = match.groups()
        width, length = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, length = length, width
        x, y = float(x) / dbu, float(y) / dbu
        cells.append((unescape(name), master, x, y, x + width, y + length, orientation))
    unknown = sorted({c[1] for c in cells if c[1] not in sizes})
    report("masters", not unknown, f"{len(cells)} components, unknown masters {unknown[:5]}")

    # utilization over the core less the keep-out
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_area = max(0.0, keepout - core[0]) * max(0.0, keepout - core[1])
    used = sum((c[4] - c[2]) * (c[5] - c[3]) for c in cells if not re.match(r"(FILLER|DECAP)", c[1]))
    utilization = 100.0 * used / (core_area - keepout_area)
    report("utilization", utilization <= UTILIZATION_MAX[args.variant],
           f"{utilization:.1f}% of {core_area - keepout_area:.0f} um2, at most {UTILIZATION_MAX[args.variant]}%")

    # keep-out
    inside = [c[0] for c in cells if in_keepout(*c[2:6])]
    report("keep-out cells", not inside, f"{len(inside)} instances inside, such as {inside[:3]}")
    row_inside = [r for r in rows if in_keepout(*r)]
    report("keep-out rows", not row_inside, f"{len(row_inside)} rows inside")
    blocked = set()
    for statement in found["BLOCKAGES"]:
        match = re.match(r"- (LAYER (\S+)|PLACEMENT).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            box = [float(n) / dbu for n in match.groups()[2:]]
            if box[0] <= 0 and box[1] <= 0 and box[2] >= keepout - TOLERANCE and box[3] >= keepout - TOLERANCE:
                blocked.add(match.group(2) or "PLACEMENT")
    missing = {"PLACEMENT", "M1", "M2", "M3", "M4"} - blocked
    report("keep-out blockages", not missing, f"placement and M1 to M4 over the square, missing {sorted(missing)}")

    # pins
    pins = {}
    for statement in found["PINS"]:
        match = re.match(r"- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                         statement)
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        if not match:
            report("pins placed", False, f"{statement.split()[1]} has no place")
            continue
        name, layer = match.group(1), match.group(2)
        pins[unescape(name)] = (layer, float(match.group(8)) / dbu, float(match.group(9)) / dbu)
    edges = {"west": lambda x, y: abs(x) < 1.0, "east": lambda x, y: abs(x - die[2]) < 1.0,
             "south": lambda x, y: abs(y) < 1.0, "north": lambda x, y: abs(y - die[3]) < 1.0}
    wrong = []
    for name, (layer, x, y) in pins.items():
        zone = next((z for z in PIN_ZONES if re.match(z[0], name)), None)
        if zone is None:
            wrong.append(f"{name} in no zone")
            continue
        _, edge, first, last, layers = zone
        along = y if edge in ("west", "east") else x
        if not edges[edge](x, y) or not first - TOLERANCE <= along <= last + TOLERANCE:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f})")
        elif layers and layer not in layers:
            wrong.append(f"{name} on {layer}")
        elif edge in ("west", "east") and y > EDGE_PINS_TOP + TOLERANCE:
            wrong.append(f"{name} above y {EDGE_PINS_TOP}")
        elif in_keepout(x - 0.1, y - 0.1, x + 0.1, y + 0.1):
            wrong.append(f"{name} in the keep-out")
    report("pin sides and zones", not wrong, f"{len(pins)} pins, {len(wrong)} misplaced {wrong[:4]}")

    # every pin shape, signal or supply, on any layer
    inside, unread, count, supply_count = [], [], 0, 0
    for statement in found["PINS"]:
        name = unescape(statement.split()[1])
        shapes = pin_shapes(statement, dbu)
        if shapes is None:
            unread.append(name)
            continue
        layers = [layer for layer, x0, y0, x1, y1 in shapes if x0 < keepout and y0 < keepout and x1 > 0 and y1 > 0]
        if layers:
            count += len(layers)
            if "USE POWER" in statement or "USE GROUND" in statement:
                supply_count += sum(1 for layer in layers if layer in SUPPLY_LAYERS)
            inside.append(f"{name} on {' '.join(sorted(set(layers)))} ({len(layers)})")
    report("keep-out pins", not inside and not unread,
           f"{count} pin shapes, signal or supply, of any layer in the {keepout:.3f} um square {inside[:4]}"
           + (f", unread pins {unread[:4]}" if unread else ""),
           args.open_row if supply_count else None, supply_count == count and not unread)

    order = []
    for device in range(36):
        spots = [pins[f"dfi_rddata[{144 * beat + 4 * device + bit}]"][2] for beat in range(4) for bit in range(4)
                 if f"dfi_rddata[{144 * beat + 4 * device + bit}]" in pins]
        if spots:
            order.append(min(spots))
    report("dfi byte-lane order", len(order) == 36 and order == sorted(order), "device 0 at the south, rising northwards")

    # macros
    macros = [c for c in cells if c[1].startswith("fakeram")]
    wrong = []
    for name, master, x0, y0, x1, y1, orientation in macros:
        rule = next((r for r in MACRO_ORIENTATION if r[1] == master and re.search(r[0], name)), None)
        if rule is None or orientation not in rule[2]:
            wrong.append(f"{name} {orientation}")
        if master == "fakeram7_64x256" and "write_buffer" in name:
            column = "FN" if x0 < WRITE_BUFFER_WEST + SRAM_WIDTH / 2 else "N"
            if orientation != column:
                wrong.append(f"{name} {orientation} in the {'left' if column == 'FN' else 'right'} column")
    report("macro orientation", len(macros) == 9 and not wrong, f"{len(macros)} macros, wrong {wrong[:4]}")

    # scan chains, traced through buffers from each scan_in to its scan_out
    loads = defaultdict(list)
    driver_of = {}
    port_net = {}
    for statement in found["NETS"]:
        words = statement.split()
        net = words[1]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            inst = unescape(inst)
            if inst == "PIN":
                port_net[unescape(pin)] = net
            elif pin in ("QN", "Y"):
                driver_of[(inst, pin)] = net
            else:
                loads[net].append((inst, pin))
    masters = {c[0]: c[1] for c in cells}
    # Spare flops stay off the chains, with every input on their cluster's tie cell. One that a metal-only
    # patch used has its inputs on logic and counts as a register.
    on_logic = {inst for net, pins in loads.items() if not re.match(r"^spare_\d+_low$", net) for inst, _ in pins}
    flops = {name for name, master in masters.items()
             if master.startswith("SDFH") and (not name.startswith("spare_") or name in on_logic)}
    def next_stage(net):
        """The scan input or scan output that a net reaches through buffers and inverters."""
        frontier, seen, found = [net], set(), []
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                if pin == "SI" and inst in flops:
                    found.append(inst)
                elif pin == "A" and masters.get(inst, "").startswith(("BUF", "HB", "INV", "CKINV")):
                    frontier.append(driver_of.get((inst, "Y")))
            if net in port_of:
                found.append(port_of[net])
        return found

    port_of = {net: port for port, net in port_net.items() if port.startswith("scan_out")}
    lengths, broken, tails = [], [], []
    for k in range(CHAINS):
        stage, length, last = next_stage(port_net.get(f"scan_in[{k}]")), 0, None
        while len(stage) == 1 and stage[0] in flops and length <= len(flops):
            last = stage[0]
            length += 1
            stage = next_stage(driver_of.get((last, "QN")))
        if stage != [f"scan_out[{k}]"]:
            broken.append(k)
        lengths.append(length)
        if last and "first_stage" in last:
            tails.append(k)
    report("scan chains", not broken and sum(lengths) == len(flops),
           f"{CHAINS - len(broken)} of {CHAINS} traced, {sum(lengths)} of {len(flops)} scan flops on them")
    # chains 0 to 30 share the clk flops, and the last chain holds those of pclk
    core_flops = sum(lengths[:CHAINS - 1])
    length_max = -(-core_flops // (CHAINS - 1))
    report("scan chain length", max(lengths) <= length_max and min(lengths[:CHAINS - 1]) >= core_flops // (CHAINS - 1),
           f"longest {max(lengths)}, shortest on clk {min(lengths[:CHAINS - 1])}, at most {length_max} "
           f"({core_flops} clk flops on {CHAINS - 1} chains)")
    report("scan chain ends", not tails, f"chains ending on a synchronizer's first stage {tails}")

    # routing layers set in the flow of the checked release
    scripts, missing = flow_scripts(args.flow)
    settings, unread = [], []
    for path, text in scripts.items():
        for number, line in enumerate(text.split("\n"), 1):
            if "set_routing_layers" not in line:
                continue
            found_layers = re.search(r"set_routing_layers\s+.*-signal\s+M(\d)-M(\d)", line)
            if found_layers:
                settings.append((path, *found_layers.groups()))
            else:
                unread.append(f"{path}:{number}")
    high = sorted({f"M{bottom}-M{top} in {path}" for path, bottom, top in settings if int(top) > TOP_SIGNAL_LAYER})
    layers = sorted({f"M{bottom}-M{top}" for _, bottom, top in settings})
    report("routing layers", bool(settings) and not high and not missing,
           f"signal layers {layers} in {len(settings)} settings of {len(scripts)} scripts of {args.flow} and those "
           f"they source, none above M{TOP_SIGNAL_LAYER}, above {high[:4]}"
           + (f", sourced scripts missing {missing[:4]}" if missing else "")
           + (f", layers not given as numbers at {unread[:4]}" if unread else ""))

    # vt mix
    logic = [c for c in cells if not c[1].startswith(("fakeram", "TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for c in logic if c[1].endswith("_SL"))
    share = 100.0 * slvt / max(1, len(logic))
    report("slvt share", share <= SLVT_SHARE_MAX, f"{share:.1f}% of {len(logic)} cells, at most {SLVT_SHARE_MAX}%")

    for key in sorted(pending - listed):
        print(f"FAIL  pending: {key} is listed, but nothing fails under it")
        failures.append(key)
    if args.open_row and args.open_row not in pending:
        print(f"FAIL  pending: {args.open_row} is not in {args.pending}")
        failures.append(args.open_row)
    opens = f", open {', '.join(opened)}" if opened else ""
    print(f"floorplan check: {'FAILED ' + ', '.join(failures) if failures else 'passed'}{opens}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
