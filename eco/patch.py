"""Work out the functional patch that takes a routed netlist of the old RTL to the new RTL.

Every net of both synthesized netlists gets a structural key: the cell and pin that drive it and the keys
of that cell's inputs, down to register and macro outputs, ports and constants. A register, clock gate,
macro or port whose input key differs between the old and the new netlist has changed. Its new fan-in
cone is copied from the new netlist into the routed one, down to nets that the routed netlist already
carries with the same key. The script writes the edits as a Tcl list for the layout stage to apply.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CONSTANTS = {"1'b0": ("const", 0), "1'b1": ("const", 1), "1'h0": ("const", 0), "1'h1": ("const", 1)}


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions over the input pins."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    if re.search(r"\bI?Q", expression):
                        continue
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def verilog_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        header_end = text.index(");")
        self.ports = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = verilog_name(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        if re.search(r"^\s*assign\b", text, re.M):
            sys.exit(f"{path}: assign statements are not handled")
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        body = text[header_end + 2:]
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
        for cell, name, connections in pattern.findall(body):
            if cell in ("wire", "input", "output", "module", "endmodule"):
                continue
            name = verilog_name(name)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
                if net.startswith("{"):
                    bits = [bit for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = CONSTANTS.get(bit.strip(), verilog_name(bit))
                elif net:
                    pins[pin] = CONSTANTS.get(net, verilog_name(net))
            self.cells[name] = (cell, pins)
            master = directions.get(cell)
            if master is None:
                sys.exit(f"{path}: no LEF for cell {cell}")
            for pin, net in pins.items():
                if isinstance(net, tuple):
                    continue
                direction = master.get(pin)
                if direction is None:
                    sys.exit(f"{path}: {cell} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions
        self.keys = {}

    def is_boundary(self, name):
        return bool(BOUNDARY.match(self.cells[name][0]))

    def inputs(self, name):
        cell, pins = self.cells[name]
        master = self.directions[cell]
        return [(pin, net) for pin, net in sorted(pins.items()) if master.get(pin) != "OUTPUT"]

    def key(self, net):
        if isinstance(net, tuple):
            return net
        if net in self.keys:
            return self.keys[net]
        source = self.driver.get(net)
        if source is None:
            if self.ports.get(net) == "input":
                result = ("port", net)
            else:
                result = ("undriven", net)
        else:
            name, pin = source
            if self.is_boundary(name):
                result = ("register", name, pin)
            else:
                cell = self.cells[name][0]
                result = ("gate", cell_function(cell), pin, tuple((p, self.key(n)) for p, n in self.inputs(name)))
                result = hash(result), result[1], result[2]
                result = ("hash",) + result
        self.keys[net] = result
        return result

    def simulate(self, functions, leaf_value, mask):
        """Values of every net for the random leaf values that leaf_value gives."""
        values = {}

        def value(net):
            if isinstance(net, tuple):
                return mask if net[1] else 0
            if net in values:
                return values[net]
            source = self.driver.get(net)
            if source is None or self.is_boundary(source[0]):
                result = leaf_value(self.key(net))
            else:
                name, pin = source
                cell = self.cells[name][0]
                code = functions.get(cell, {}).get(pin)
                if code is None:
                    sys.exit(f"no Liberty function for {cell}/{pin}")
                inputs = {input_pin: value(input_net) for input_pin, input_net in self.inputs(name)}
                result = eval(code, {}, inputs) & mask
            values[net] = result
            return result

        return value

    def support(self, net):
        """The register, macro and port outputs that a net depends on."""
        if not hasattr(self, "supports"):
            self.supports = {}
        if isinstance(net, tuple):
            return frozenset()
        if net in self.supports:
            return self.supports[net]
        source = self.driver.get(net)
        if source is None or self.is_boundary(source[0]):
            result = frozenset([self.key(net)])
        else:
            result = frozenset().union(*(self.support(input_net) for _, input_net in self.inputs(source[0])))
        self.supports[net] = result
        return result

    def sinks(self):
        """Every input pin of a register, clock gate or macro, and every output port."""
        found = {}
        for name, (cell, pins) in self.cells.items():
            if not BOUNDARY.match(cell):
                continue
            for pin, net in self.inputs(name):
                found[(name, pin)] = net
        for port, kind in self.ports.items():
            if kind == "output":
                found[("port", port)] = port
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--netlist-out", help="with a synthesized netlist as --routed: the patched netlist")
    parser.add_argument("--unbuffered", nargs="*", default=["clk", "pclk", "scan_en", "test_mode"])
    parser.add_argument("-o", "--output", required=True, help="Tcl edits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)

    old_sinks = old.sinks()
    new_sinks = new.sinks()
    changed = []
    added_registers = sorted(name for name in new.cells if new.is_boundary(name) and name not in old.cells)
    removed_registers = sorted(name for name in old.cells if old.is_boundary(name) and name not in new.cells)
    # Synthesis of the changed RTL restructures logic all over the block, so a sink whose cone differs
    # in structure is compared by random simulation of both cones, with the same values on the same
    # leaves. Only a sink whose values differ counts as changed; the equivalence proofs of the patched
    # netlist settle the rest.
    functions = read_liberty_functions(args.liberty)
    mask = (1 << args.patterns) - 1
    generator = random.Random(1)
    leaves = {}

    def leaf_value(key):
        if key not in leaves:
            leaves[key] = generator.getrandbits(args.patterns)
        return leaves[key]

    old_value = old.simulate(functions, leaf_value, mask)
    new_value = new.simulate(functions, leaf_value, mask)
    structural = 0
    for sink, net in sorted(new_sinks.items()):
        if sink[0] in added_registers:
            continue
        if sink not in old_sinks:
            sys.exit(f"sink {sink} is new on an old cell")
        if new.key(net) == old.key(old_sinks[sink]):
            continue
        structural += 1
        if new_value(net) != old_value(old_sinks[sink]):
            changed.append(sink)
    for sink in old_sinks:
        if sink not in new_sinks and sink[0] not in removed_registers:
            sys.exit(f"sink {sink} is gone from the new netlist")
    if removed_registers:
        sys.exit(f"registers removed by the change are not handled: {removed_registers}")

    # Nets of the routed netlist by their values on the same patterns, so that a node of a new cone that
    # the layout already carries is taken from it. A value with few ones or few zeros tells too little
    # and is not matched. The proof of the patched netlist catches a wrong match.
    floor = args.patterns // 64

    def signature(value):
        ones = value.bit_count()
        if min(ones, args.patterns - ones) < floor:
            return None
        return hash(value)

    del old_value
    routed_value = routed.simulate(functions, leaf_value, mask)
    available_values = defaultdict(list)
    for net in sorted(routed.driver, key=lambda net: (len(routed.loads.get(net, [])), net)):
        name, pin = routed.driver[net]
        if routed.is_boundary(name):
            continue
        key = signature(routed_value(net))
        if key is not None:
            available_values[key].append(net)
    del routed_value

    # the routed net behind a port is the port buffer's output; the test controls have no port buffer
    def port_net(port):
        loads = routed.loads.get(port, [])
        buffers = [name for name, pin in loads if cell_function(routed.cells[name][0]) == "BUF"]
        if len(loads) == 1 and len(buffers) == 1:
            return routed.cells[buffers[0]][1]["Y"]
        if port in args.unbuffered or args.netlist_out:
            return port
        sys.exit(f"input port {port} has no single buffer in the routed netlist")

    edits = {"insts": [], "connect": [], "sweep": [], "registers": []}
    created = {}
    counter = [0]

    def new_name(prefix):
        counter[0] += 1
        return f"{prefix}_{counter[0]}"

    register_nets = {}
    for name in added_registers:
        cell, pins = new.cells[name]
        for pin, net in pins.items():
            if directions[cell].get(pin) == "OUTPUT":
                register_nets[(name, pin)] = f"eco_q_{len(register_nets) + 1}"

    def resolve(net):
        key = new.key(net)
        if key[0] == "const":
            return ("const", key[1])
        if key[0] == "port":
            return port_net(key[1])
        if key[0] == "register":
            _, name, pin = key
            if (name, pin) in register_nets:
                return register_nets[(name, pin)]
            if name not in routed.cells:
                sys.exit(f"register {name} is not in the routed netlist")
            routed_net = routed.cells[name][1].get(pin)
            if routed_net is None:
                sys.exit(f"register {name} pin {pin} is open in the routed netlist")
            return routed_net
        if key[0] == "undriven":
            sys.exit(f"net {net} of the new netlist has no driver")
        match = signature(new_value(net))
        if match is not None and match in available_values:
            # values that agree on every pattern can still differ on a rare event, such as an address
            # match, which then shows as a leaf that only one of them reads
            for candidate in available_values[match]:
                if new.support(net) == routed.support(candidate):
                    return candidate
        if key in created:
            return created[key]
        name, pin = new.driver[net]
        cell = new.cells[name][0]
        instance = new_name("eco")
        output = new_name("eco_net")
        created[key] = output
        connections = [(pin, output)]
        for input_pin, input_net in new.inputs(name):
            connections.append((input_pin, resolve(input_net)))
        edits["insts"].append((instance, cell, connections))
        return output

    for name in added_registers:
        cell, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if directions[cell].get(pin) == "OUTPUT":
                connections.append((pin, register_nets[(name, pin)]))
            elif pin == "CLK":
                continue
            else:
                connections.append((pin, resolve(net)))
        edits["registers"].append((name, args.scan_master if cell.startswith("DFF") else cell, connections,
                                   sibling(name, new, routed)))

    for sink in changed:
        name, pin = sink
        if name == "port":
            sys.exit(f"output port {pin} changed; not handled")
        target = resolve(new_sinks[sink])
        old_net = routed.cells[name][1].get(pin)
        edits["connect"].append((name, pin, target))
        if old_net and not isinstance(old_net, tuple):
            edits["sweep"].append(old_net)

    # a full resynthesis for comparison: gates of the new netlist whose fan-in differs in structure
    def gate_keys(netlist):
        keys = defaultdict(int)
        for net, (name, pin) in netlist.driver.items():
            if not netlist.is_boundary(name):
                keys[netlist.key(net)] += 1
        return keys

    old_keys = gate_keys(old)
    new_keys = gate_keys(new)
    resynthesized = sum(max(0, count - old_keys.get(key, 0)) for key, count in new_keys.items())

    write_tcl(args.output, edits)
    if args.netlist_out:
        clocks = {name: resolve(new.cells[name][1]["CLK"]) for name in added_registers}
        removed = write_netlist(args.netlist_out, args.routed, routed, new, edits, clocks)
    with open(args.report, "w") as report:
        report.write(f"registers added: {len(added_registers)}\n")
        for name in added_registers:
            report.write(f"  {name}\n")
        report.write(f"register, gate, macro and port inputs of another structure: {structural}, "
                     f"of another function in {args.patterns} random patterns: {len(changed)}\n")
        for name, pin in changed:
            report.write(f"  {name}/{pin}\n")
        report.write(f"full resynthesis: {resynthesized} of the new netlist's {sum(new_keys.values())} gates "
                     f"have no twin of the same structure in the old netlist's {sum(old_keys.values())}\n")
        report.write(f"gates copied from the new netlist: {len(edits['insts'])}\n")
        usage = defaultdict(int)
        for _, cell, _ in edits["insts"]:
            usage[cell_function(cell)] += 1
        for function, count in sorted(usage.items()):
            report.write(f"  {function} {count}\n")
    print(open(args.report).read(), end="")


def cell_function(cell):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    match = re.match(r"^(.*?)(x\d+(p\d+)?|xp\d+)(_\w+)?$", base)
    name = match.group(1) if match else base
    if re.match(r"^HB\d$", name):
        return "BUF"
    return name


def sibling(name, new, routed):
    """The routed register that shares the new one's clock in the new netlist, by name first."""
    clock = new.cells[name][1]["CLK"]
    stem = re.sub(r"\[\d+\]", "", name.split("$")[0])
    best = None
    for other in sorted(new.loads.get(clock, [])):
        other_name = other[0]
        if other_name == name or other_name not in routed.cells or other[1] != "CLK":
            continue
        score = common_prefix(stem, other_name)
        if best is None or score > best[0]:
            best = (score, other_name)
    if best is None:
        sys.exit(f"no routed register shares the clock of {name}")
    return best[1]


def common_prefix(left, right):
    count = 0
    for a, b in zip(left, right):
        if a != b:
            break
        count += 1
    return count


def verilog_token(name, netlist):
    if isinstance(name, tuple):
        return f"1'b{name[1]}"
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) or name in netlist.ports:
        return name
    return f"\\{name} "


def write_netlist(path, source, netlist, new, edits, clocks):
    """The patch applied to a synthesized netlist, as Verilog: new cells and registers, the changed
    register inputs, and the gates that then drive nothing swept."""
    loads = defaultdict(set)
    for net, pins in netlist.loads.items():
        loads[net].update(pins)
    for name, _, connections, _ in edits["registers"]:
        for pin, net in connections:
            if isinstance(net, str) and not net.startswith("eco_"):
                loads[net].add((name, pin))
    for name, _, connections in edits["insts"]:
        for pin, net in connections:
            if isinstance(net, str) and not net.startswith("eco_"):
                loads[net].add((name, pin))
    rewired = {}
    for name, pin, net in edits["connect"]:
        old_net = netlist.cells[name][1][pin]
        loads[old_net].discard((name, pin))
        rewired[(name, pin)] = net

    removed = []
    pending = list(edits["sweep"])
    while pending:
        net = pending.pop()
        if isinstance(net, tuple) or loads.get(net) or net in netlist.ports or net not in netlist.driver:
            continue
        name = netlist.driver[net][0]
        if netlist.is_boundary(name) or name in removed:
            continue
        removed.append(name)
        for pin, input_net in netlist.inputs(name):
            if not isinstance(input_net, tuple):
                loads[input_net].discard((name, pin))
                pending.append(input_net)

    text = open(source).read()
    header_end = text.index(");") + 2
    body = text[header_end:]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\n", re.S | re.M)
    gone = set(removed)
    pieces = []
    for match in pattern.finditer(body):
        name = verilog_name(match.group(2))
        if name in gone:
            pieces.append((match.start(), match.end(), ""))
            continue
        block = match.group(0)
        for (cell, pin), net in rewired.items():
            if cell == name:
                block, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, f".{pin}({verilog_token(net, netlist)})", block)
                if count != 1:
                    sys.exit(f"{name}: pin {pin} not found once")
        if block != match.group(0):
            pieces.append((match.start(), match.end(), block))
    for start, end, replacement in reversed(pieces):
        body = body[:start] + replacement + body[end:]

    wires = set()
    cells = []
    for name, master, connections, _ in edits["registers"]:
        cell = new.cells[name][0]
        pins = list(connections) + [("CLK", clocks[name])]
        cells.append((cell, name, pins))
    for name, cell, connections in edits["insts"]:
        cells.append((cell, name, connections))
    lines = []
    for cell, name, pins in cells:
        for _, net in pins:
            if isinstance(net, str) and net.startswith("eco_"):
                wires.add(net)
        connections = ", ".join(f".{pin}({verilog_token(net, netlist)})" for pin, net in pins)
        lines.append(f"  {cell} {verilog_token(name, netlist)} ({connections});\n")
    declarations = "".join(f"  wire {net};\n" for net in sorted(wires))
    end = body.rindex("endmodule")
    body = "\n" + declarations + body[:end] + "".join(lines) + body[end:]
    with open(path, "w") as out:
        out.write(text[:header_end] + body)
    return removed


def tcl_word(text):
    if isinstance(text, tuple):
        return f"{{const {text[1]}}}"
    return "{" + text + "}"


def write_tcl(path, edits):
    with open(path, "w") as out:
        out.write("# generated by eco/patch.py\n")
        out.write("set eco_registers {\n")
        for name, master, connections, neighbour in edits["registers"]:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in connections)
            out.write(f"  {{{tcl_word(name)} {master} {{{pins}}} {tcl_word(neighbour)}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name, cell, connections in edits["insts"]:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in connections)
            out.write(f"  {{{name} {cell} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for name, pin, net in edits["connect"]:
            out.write(f"  {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        out.write("}\n")
        out.write("set eco_sweep {\n")
        for net in edits["sweep"]:
            out.write(f"  {tcl_word(net)}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
