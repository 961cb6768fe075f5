#!/usr/bin/env python3
"""Finds the registers and outputs that a functional patch adds or changes and writes their fan-in
cones, taken from the resynthesized netlist, as a list of edits for the layout database."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def fail(message):
    print("cones.py: " + message, file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_files):
    """Pin directions of every cell master in the LEF files."""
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


def read_netlist(path):
    """Cells as {name: (master, {pin: net})} and ports as {net: direction}."""
    with open(path) as handle:
        text = handle.read()
    header_end = text.find(");")
    body = text[header_end + 2:]
    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, pins in CELL.findall(body):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            if net.strip():
                connections[pin] = plain(net)
        cells[plain(name)] = (master, connections)
    if not cells or not ports:
        fail("no cells or ports read from " + path)
    return cells, ports


def read_instances(path):
    """Instance names of a netlist written by the router."""
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", line)
            if match:
                names.add(plain(match.group(1)))
    if not names:
        fail("no instances read from " + path)
    return names


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="resynthesized netlist of the patched RTL")
    parser.add_argument("layout_netlist", help="netlist of the database that the patch goes into")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for pin directions")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="Tcl list of edits")
    parser.add_argument("--summary", help="text summary")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    cells, ports = read_netlist(args.netlist)
    existing = read_instances(args.layout_netlist)

    def outputs(master):
        if master not in directions:
            fail("no LEF for " + master)
        return [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]

    def is_register(master):
        return "CLK" in directions.get(master, {}) and master.startswith(("DFF", "SDF", "ASYNC"))

    # DRIVERS
    driver = {}
    for name, (master, connections) in cells.items():
        for pin in outputs(master):
            if pin in connections:
                driver[connections[pin]] = (name, pin)

    # NEW REGISTERS AND CHANGED OUTPUTS
    new_registers = sorted(name for name, (master, _) in cells.items()
                           if is_register(master) and name not in existing)
    for name in new_registers:
        if not name.split("$")[0].replace(".", "").replace("_", "").replace("[", "").replace("]", "").isalnum():
            fail("unexpected register name " + name)

    # A cone runs from a net back to registers, input ports and tie cells.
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
            if ports.get(net) == "input":
                leaves[net] = ("port", net)
                continue
            if net not in driver:
                fail("net %s has no driver" % net)
            name, pin = driver[net]
            master, connections = cells[name]
            if is_register(master) or master.startswith(("fakeram", "ICG", "DHL", "DLL")):
                if name not in new_registers:
                    if name not in existing:
                        fail("leaf %s is not in the layout" % name)
                    leaves[net] = ("pin", name, pin)
                continue
            cone.add(name)
            for input_pin, input_net in connections.items():
                if input_pin not in outputs(master):
                    stack.append(input_net)

    for name in new_registers:
        master, connections = cells[name]
        for pin, net in connections.items():
            if pin in ("D", "SI", "SE", "RESET", "SET"):
                walk(net)

    changed_outputs = []
    for net, direction in sorted(ports.items()):
        if direction != "output":
            continue
        reached = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in reached or ports.get(current) == "input" or current not in driver:
                continue
            reached.add(current)
            name, _ = driver[current]
            master, connections = cells[name]
            if name in new_registers:
                changed_outputs.append(net)
                break
            if is_register(master):
                continue
            stack.extend(n for p, n in connections.items() if p not in outputs(master))
    for net in changed_outputs:
        walk(net)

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
    for name in new_registers + sorted(cone):
        master, connections = cells[name]
        lines.append("cell %s %s" % (tcl_word(cell_name(name)), master))
    for name in new_registers + sorted(cone):
        master, connections = cells[name]
        for pin, net in sorted(connections.items()):
            if not (is_register(master) and pin == "CLK"):
                lines.append("connect %s %s %s" % (tcl_word(cell_name(name)), pin, net_reference(net)))
    for net in changed_outputs:
        lines.append("output %s %s" % (tcl_word(net), net_reference(net)))

    # A new register takes the leaf clock net of an existing register on the same clock net of the
    # netlist, so behind the same clock gates. The database step picks the nearest of these.
    for name in new_registers:
        clock_net = cells[name][1].get("CLK")
        references = sorted(other for other, (master, connections) in cells.items()
                            if other != name and other in existing and is_register(master)
                            and connections.get("CLK") == clock_net)
        if not references:
            fail("no register shares the clock of " + name)
        lines.append("clockref %s %s" % (tcl_word(name), " ".join(tcl_word(r) for r in references)))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = {}
    for name in cone:
        masters[cells[name][0]] = masters.get(cells[name][0], 0) + 1
    summary = ["new registers: %d" % len(new_registers)]
    summary += ["  " + name for name in new_registers]
    summary.append("changed outputs: %d" % len(changed_outputs))
    summary += ["  " + net for net in changed_outputs]
    summary.append("cone cells: %d" % len(cone))
    summary.append("cells added: %d" % (len(cone) + len(new_registers)))
    summary.append("leaf registers and ports: %d" % len(set(leaf[1] for leaf in leaves.values())))
    text = "\n".join(summary) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    if not new_registers and not changed_outputs:
        fail("the patch adds no register and changes no output")


if __name__ == "__main__":
    main()
