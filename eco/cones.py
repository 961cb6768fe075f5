#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = ("module", "input", "output", "inout", "wire")

# Each leaf gets a run of random values in each of these shares of ones (the AND or OR of 1 to 8
# random words), so that a change behind a wide AND, such as a counter's carry, is still seen.
BIASES = (("and", 1), ("or", 3), ("and", 3), ("or", 5), ("and", 5), ("or", 8), ("and", 8))
SEGMENT = 1024
WIDTH = SEGMENT * len(BIASES)
MASK = (1 << WIDTH) - 1


def fail(message):
    print("cones.py: " + message, file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# LIBRARIES
def read_directions(lef_files):
    directions = {}
    master = None
    pin = None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def python_expression(function):
    """A Liberty function as a Python expression on integers used as bit vectors."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("&", " & ")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    # Juxtaposed operands are an AND in Liberty.
    text = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", text)
    return " ".join(text.split())


def read_functions(liberty_files):
    """{cell: {output pin: compiled function}} for combinational cells, and the set of cells with
    state (flops, latches, clock gates)."""
    functions = {}
    stateful = set()
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or \
                        re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    stateful.add(cell)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    function = match.group(1)
                    if re.search(r"\bI?QN?N?\b|\bIQ", function):
                        stateful.add(cell)
                        continue
                    expression = python_expression(function)
                    try:
                        functions[cell][pin] = (compile(expression, path, "eval"), function)
                    except SyntaxError:
                        fail("cannot read the function %s of %s/%s" % (function, cell, pin))
    if not functions:
        fail("no cells read from the Liberty files")
    return functions, stateful


# NETLISTS
class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        if text.count("endmodule") != 1:
            fail("%s must hold exactly one module" % path)
        header_end = text.find(");")
        body = text[header_end + 2:]
        self.path = path
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(body):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    self.ports["%s[%d]" % (name, bit)] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        statements = 0
        for master, name, pins in CELL.findall(body):
            if master in KEYWORDS:
                continue
            statements += 1
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    # A bus pin, most significant bit first.
                    bits = [plain(bit) for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            connections["%s[%d]" % (pin, index)] = bit
                elif net.strip():
                    connections[pin] = plain(net)
            self.cells[plain(name)] = (master, connections)
        # Every statement must have been read: a cell line that the pattern skips would drop a gate.
        counted = len(re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M))
        if not self.cells or not self.ports or counted != statements:
            fail("%s: read %d of %d cells" % (path, statements, counted))
        self.directions = directions
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        path = self.path
        directions = self.directions
        for name, (master, connections) in self.cells.items():
            if master not in directions:
                fail("no LEF for %s (%s)" % (master, name))
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail("%s has no pin %s" % (master, pin))
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail("net %s has two drivers in %s" % (net, path))
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def register_base(name):
    """A register's RTL name, without the suffix that tells its mapped kind ($_DFFE_PP_ and so on)."""
    return name.split("$")[0]


def match_registers(new, old, is_register):
    """Renames registers of the new netlist whose kind changed to their names in the old one."""
    old_names = {}
    for name, (master, _) in old.cells.items():
        if is_register(master):
            old_names.setdefault(register_base(name), []).append(name)
    renamed = {}
    for name, (master, _) in list(new.cells.items()):
        if not is_register(master) or name in old.cells:
            continue
        candidates = old_names.get(register_base(name), [])
        if len(candidates) == 1 and candidates[0] not in new.cells:
            renamed[name] = candidates[0]
    for name, target in renamed.items():
        new.cells[target] = new.cells.pop(name)
    new.index()
    return renamed


def leaf_value(key, seed):
    """Random bits of a leaf, the same in every netlist."""
    generator = random.Random(hashlib.sha256((seed + "/" + key).encode()).digest())
    value = 0
    for index, (kind, words) in enumerate(BIASES):
        segment = generator.getrandbits(SEGMENT)
        for _ in range(words - 1):
            word = generator.getrandbits(SEGMENT)
            segment = segment & word if kind == "and" else segment | word
        value |= segment << (index * SEGMENT)
    return value


class Simulator:
    """Values of every net of a netlist as bit vectors, with register and macro outputs and input
    ports as leaves."""

    def __init__(self, netlist, functions, stateful, held, seed):
        self.netlist = netlist
        self.functions = functions
        self.stateful = stateful
        self.held = held
        self.seed = seed
        self.values = {}
        self.leaf_cache = {}

    def is_leaf_cell(self, master):
        return master in self.stateful or master not in self.functions or not self.functions[master]

    def leaf(self, key):
        if key not in self.leaf_cache:
            self.leaf_cache[key] = leaf_value(key, self.seed)
        return self.leaf_cache[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if self.netlist.ports.get(current) == "input":
                self.values[current] = self.held.get(current, None)
                if self.values[current] is None:
                    self.values[current] = self.leaf("port " + current)
                stack.pop()
                continue
            if current not in self.netlist.driver:
                fail("%s: net %s has no driver" % (self.netlist.path, current))
            name, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[name]
            if self.is_leaf_cell(master):
                self.values[current] = self.leaf("pin %s %s" % (name, pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if p not in self.functions[master]}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                if len(stack) > 200000:
                    fail("combinational loop through %s" % name)
                stack.extend(missing)
                continue
            code = self.functions[master].get(pin)
            if code is None:
                fail("no function for %s/%s" % (master, pin))
            scope = {p: self.values[n] for p, n in inputs.items()}
            scope["MASK"] = MASK
            self.values[current] = eval(code[0], {}, scope) & MASK
            stack.pop()
        return self.values[net]


# SINKS
def sink_pins(netlist, directions, is_leaf_cell):
    """Inputs of registers, clock gates and macros, as {(cell, pin): net}, without clock and scan pins."""
    sinks = {}
    for name, (master, connections) in netlist.cells.items():
        if not is_leaf_cell(master):
            continue
        for pin, net in connections.items():
            if directions[master].get(pin) == "INPUT" and pin not in ("CLK", "clk", "SE", "SI"):
                sinks[(name, pin)] = net
    return sinks


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="resynthesized netlist of the patched RTL")
    parser.add_argument("layout_netlist", help="netlist of the database that the patch goes into")
    parser.add_argument("--old", required=True, help="synthesized netlist of the start database's RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for cell functions")
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="input port held at 0 or 1")
    parser.add_argument("--prefix", default="feco_", help="prefix of new cell and net names")
    parser.add_argument("--seed", default="cones", help="seed of the random leaf values")
    parser.add_argument("--out", required=True, help="Tcl list of edits")
    parser.add_argument("--summary", help="text summary")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions, stateful = read_functions(args.liberty)
    new = Netlist(args.netlist, directions)
    old = Netlist(args.old, directions)
    layout = Netlist(args.layout_netlist, directions)
    held = {}
    for entry in args.hold:
        port, _, level = entry.partition("=")
        if level not in ("0", "1"):
            fail("bad --hold " + entry)
        held[port] = MASK if level == "1" else 0

    def outputs(master):
        return [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]

    def is_register(master):
        return "CLK" in directions.get(master, {}) and master.startswith(("DFF", "SDF", "ASYNC"))

    renamed = match_registers(new, old, is_register)

    simulate = {key: Simulator(netlist, functions, stateful, held, args.seed)
                for key, netlist in (("new", new), ("old", old), ("layout", layout))}

    # LAYOUT AGAINST ITS SYNTHESIS
    # Every register, clock gate and macro input and every output of the layout must compute what
    # the start synthesis computes, or the leaves or the cell functions have been misread.
    leaf_cell = simulate["old"].is_leaf_cell
    old_sinks = sink_pins(old, directions, leaf_cell)
    layout_sinks = sink_pins(layout, directions, leaf_cell)
    disagree = []
    for key, net in sorted(old_sinks.items()):
        if key not in layout_sinks:
            fail("the layout lacks %s/%s" % key)
        if simulate["old"].value(net) != simulate["layout"].value(layout_sinks[key]):
            disagree.append("%s/%s" % key)
    for port, direction in sorted(old.ports.items()):
        if direction == "output" and port in layout.ports and not port.startswith("scan_out"):
            if simulate["old"].value(port) != simulate["layout"].value(port):
                disagree.append(port)
    if disagree:
        fail("the layout differs from its synthesis at %d point(s), such as %s" % (len(disagree), disagree[0]))

    # CHANGED POINTS
    new_sinks = sink_pins(new, directions, leaf_cell)
    new_registers = sorted(name for name, (master, _) in new.cells.items()
                           if is_register(master) and name not in layout.cells)
    removed_registers = sorted(name for name, (master, _) in old.cells.items()
                               if is_register(master) and name not in new.cells)
    if removed_registers:
        fail("the patch removes registers, which this script does not handle: " + ", ".join(removed_registers[:5]))
    changed_sinks = []
    for key, net in sorted(new_sinks.items()):
        if key[0] in new_registers:
            continue
        if key not in old_sinks:
            fail("%s/%s is new on a cell of the start database" % key)
        if simulate["new"].value(net) != simulate["old"].value(old_sinks[key]):
            if key not in layout_sinks:
                fail("changed input %s/%s is not in the layout" % key)
            changed_sinks.append(key)
    changed_outputs = []
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or port.startswith("scan_out"):
            continue
        if port not in old.ports:
            fail("new output port %s" % port)
        if simulate["new"].value(port) != simulate["old"].value(port):
            changed_outputs.append(port)

    # CONES
    # A cone runs from a net of the new netlist back to registers, macros and input ports, all of
    # which the layout has by the same names.
    cone = set()
    leaves = {}

    def walk(net):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if new.ports.get(net) == "input":
                leaves[net] = ("port", net)
                continue
            if net not in new.driver:
                fail("net %s has no driver" % net)
            name, pin = new.driver[net]
            master, connections = new.cells[name]
            if simulate["new"].is_leaf_cell(master):
                if name not in new_registers:
                    if name not in layout.cells:
                        fail("leaf %s is not in the layout" % name)
                    if pin not in layout.cells[name][1]:
                        fail("leaf pin %s/%s is not connected in the layout" % (name, pin))
                    leaves[net] = ("pin", name, pin)
                continue
            cone.add(name)
            for input_pin, input_net in connections.items():
                if input_pin not in outputs(master):
                    stack.append(input_net)

    for name in new_registers:
        for pin, net in new.cells[name][1].items():
            if pin != "CLK":
                walk(net)
    for key in changed_sinks:
        walk(new_sinks[key])
    for port in changed_outputs:
        walk(port)

    # DEAD CELLS OF THE LAYOUT
    # The changed inputs leave their old nets; cells whose outputs then drive nothing go, back to
    # registers, macros, ports and cells that still drive something.
    lost = {}
    for key in changed_sinks:
        lost.setdefault(layout_sinks[key], set()).add(key)
    for port in changed_outputs:
        buffer, _ = layout.driver[port]
        if not layout.cells[buffer][0].startswith("BUF"):
            fail("output %s is driven by %s, not a buffer" % (port, layout.cells[buffer][0]))
        lost.setdefault(layout.cells[buffer][1]["A"], set()).add((buffer, "A"))
    removed = set()
    stack = list(lost)
    while stack:
        net = stack.pop()
        if net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        master, connections = layout.cells[name]
        if name in removed or leaf_cell(master):
            continue
        alive = False
        for output_pin in outputs(master):
            output_net = connections.get(output_pin)
            if output_net is None:
                continue
            if layout.ports.get(output_net) == "output":
                alive = True
            for load in layout.loads.get(output_net, []):
                if load[0] not in removed and load not in lost.get(output_net, set()):
                    alive = True
        if alive:
            continue
        removed.add(name)
        for input_pin, input_net in connections.items():
            if input_pin not in outputs(master):
                lost.setdefault(input_net, set()).add((name, input_pin))
                stack.append(input_net)

    # EDITS
    # Nets driven inside the cone or by a new register are new; nets read from the layout are
    # named by the register pin or port that drives them.
    def net_reference(net):
        if net in leaves:
            leaf = leaves[net]
            return "port " + tcl_word(leaf[1]) if leaf[0] == "port" else "pin %s %s" % (tcl_word(leaf[1]), leaf[2])
        return "new " + tcl_word(args.prefix + "net_" + net.replace("\\", "").lstrip("_"))

    def cell_name(name):
        return name if name in new_registers else args.prefix + name.lstrip("_")

    lines = []
    for name in sorted(removed):
        lines.append("remove %s" % tcl_word(name))
    for name in new_registers + sorted(cone):
        lines.append("cell %s %s" % (tcl_word(cell_name(name)), new.cells[name][0]))
    for name in new_registers + sorted(cone):
        master, connections = new.cells[name]
        for pin, net in sorted(connections.items()):
            if not (is_register(master) and pin == "CLK"):
                lines.append("connect %s %s %s" % (tcl_word(cell_name(name)), pin, net_reference(net)))
    for name, pin in changed_sinks:
        lines.append("rewire %s %s %s" % (tcl_word(name), pin, net_reference(new_sinks[(name, pin)])))
    for port in changed_outputs:
        lines.append("output %s %s" % (tcl_word(port), net_reference(port)))

    # A new register takes the leaf clock net of an existing register on the same clock net of the
    # netlist, so behind the same clock gates. The database step picks the nearest of these.
    for name in new_registers:
        clock_net = new.cells[name][1].get("CLK")
        references = sorted(other for other, (master, connections) in new.cells.items()
                            if other != name and other in layout.cells and is_register(master)
                            and connections.get("CLK") == clock_net)
        if not references:
            fail("no register shares the clock of " + name)
        lines.append("clockref %s %s" % (tcl_word(name), " ".join(tcl_word(r) for r in references)))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    summary = ["points compared: %d register, clock gate and macro inputs, %d outputs, %d random values each"
               % (len(new_sinks), sum(1 for d in new.ports.values() if d == "output"), WIDTH)]
    summary.append("registers of another mapped kind, under their layout names: %d" % len(renamed))
    summary += ["  %s as %s" % (name, target) for name, target in sorted(renamed.items())]
    summary.append("new registers: %d" % len(new_registers))
    summary += ["  " + name for name in new_registers]
    summary.append("changed register inputs: %d" % len(changed_sinks))
    summary += ["  %s/%s (%s)" % (name, pin, layout.cells[name][0]) for name, pin in changed_sinks]
    summary.append("changed outputs: %d" % len(changed_outputs))
    summary += ["  " + port for port in changed_outputs]
    summary.append("cone cells: %d" % len(cone))
    summary.append("cells added: %d" % (len(cone) + len(new_registers)))
    summary.append("cells removed: %d" % len(removed))
    summary += ["  %s %s" % (name, layout.cells[name][0]) for name in sorted(removed)]
    summary.append("leaf registers and ports: %d" % len(set(leaf[1] for leaf in leaves.values())))
    text = "\n".join(summary) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    if not new_registers and not changed_sinks and not changed_outputs:
        fail("the patch changes no register and no output")


if __name__ == "__main__":
    main()
