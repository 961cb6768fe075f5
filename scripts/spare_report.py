#!/usr/bin/env python3
"""Spare cells and revision ties of a layout, held to the record of the spare stage."""
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
LEF_FILES += [os.path.join(PLATFORM, "lef", f"fakeram_256x{width}.lef") for width in (64, 128)]

RECORD_HEADER = ["instance", "master", "x_um", "y_um", "orient", "cluster", "clock", "role"]
SPARE_ROLES = ("gate", "flop", "tie")
REVISION_ROLES = ("revision_low", "revision_high", "revision_reader")
CLOCKS = ("clk", "hclk")
SPARE_NAME = re.compile(r"^(spare_\d+)_")
DEF_ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
              "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}
TURNED = ("R90", "R270", "MYR90", "MXR90")
CLOCK_CELL = re.compile(r"^(BUF|INV|HB|ICG)")
REGISTER = re.compile(r"^(DFF|SDF)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
# Cell area as sign-off counts it: class CORE with the tie cells, no fill, decap, tap or macro.
COUNTED_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
REVISION_BITS = range(4)        # bits 11:8 of ID
PAIR_GAP = 1.0                  # um between the centres of a bit's two cells
READER_REACH = 3.0              # um from either cell to the bit's reader
TRACE_DEPTH = 64
CONSTANT = re.compile(r"^\d*'")
CHANGES_HEADER = ["kind", "name"]
CHANGE_KINDS = ("net", "spare", "pin")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", default="build/flow/spares.tsv")
    parser.add_argument("--def", dest="layout", default="build/flow/final.def")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--nets-from-def", action="store_true",
                        help="take connections from the DEF's NETS instead of a netlist (a stage before the final one)")
    parser.add_argument("--synth", default="build/synth/cobija_bf.v")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="+", default=LEF_FILES)
    parser.add_argument("--reference-area", type=float, default=8409.0,
                        help="um2 of standard cells that the spare share is taken of (release 2.2)")
    parser.add_argument("--share-range", type=float, nargs=2, default=[1.0, 2.5], metavar=("MIN", "MAX"),
                        help="spare area in percent of the reference area")
    parser.add_argument("--max-area-without-spares", type=float, default=8494.0)
    parser.add_argument("--changes", metavar="CHANGES.tsv",
                        help="change record of a metal-only ECO on the recorded layout: the layout is the ECO's, and "
                             "the spares listed in it are held as used")
    parser.add_argument("--revision", type=int, default=0,
                        help="revision value that the layout must read, bit 0 of the field first")
    parser.add_argument("--base-release", default="2.3",
                        help="release of the layout that an ECO is made on, whose netlists are the synthesized one "
                             "and the record")
    parser.add_argument("--out", help="report file; the report also goes to stdout")
    parser.add_argument("--expect-fail", metavar="FILE",
                        help="pass only if the report fails with every line of FILE in its output")
    return parser.parse_args()


# REPORT
class Report:
    def __init__(self):
        self.lines = []
        self.failures = Counter()
        self.pending = defaultdict(list)

    def title(self, text, mark="="):
        if self.lines and self.lines[-1]:
            self.lines.append("")
        self.lines += [text, mark * len(text), ""]

    def text(self, text=""):
        self.lines.append(text)

    def table(self, header, rows):
        cells = [[str(value) for value in row] for row in [header] + rows]
        widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        out = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
        for row in cells[1:]:
            out.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        out.append(rule)
        self.lines += out + [""]

    def fail(self, check, text):
        self.failures[check] += 1
        self.pending[check].append(f"FAIL {check}: {text}")

    def flush(self, *checks):
        lines = [line for check in (checks or list(self.pending)) for line in self.pending.pop(check, [])]
        if lines:
            self.lines += ["Failures::", ""] + [f"    {line}" for line in lines] + [""]


def micron(value):
    return f"{value:.3f}"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# SETTINGS
def tcl_setting(text, name):
    match = re.search(rf"^[ \t]*set[ \t]+{re.escape(name)}[ \t]+", text, re.M)
    if not match:
        raise ValueError(f"no 'set {name}'")
    position = match.end()
    if text[position] == "{":
        depth = 0
        for index in range(position, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[position + 1:index]
        raise ValueError(f"unbalanced braces in {name}")
    return re.match(r"[^\s;]+", text[position:]).group(0)


class Settings:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        words = tcl_setting(text, "spare_mix").split()
        if not words or len(words) % 2:
            raise ValueError("spare_mix is not a list of master and count")
        self.mix = [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]
        self.flop = tcl_setting(text, "spare_flop")
        self.tie = tcl_setting(text, "spare_tie")
        self.target = float(tcl_setting(text, "spare_target"))
        self.revision = re.compile(tcl_setting(text, "revision_pattern"))
        if self.flop not in [master for master, _ in self.mix]:
            raise ValueError(f"spare_flop {self.flop} is not in spare_mix")


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}          # name -> direction
        self.signal_pins = []


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        found = 0
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            master = Master(match.group(1))
            body = match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]*);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise ValueError(f"{path}: MACRO {master.name} without CLASS or SIZE")
            master.kind = " ".join(kind.group(1).split())
            master.width, master.height = float(size.group(1)), float(size.group(2))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                use = use.group(1) if use else "SIGNAL"
                if use in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise ValueError(f"{path}: pin {pin.group(1)} of {master.name} has no DIRECTION")
                master.pins[pin.group(1)] = direction.group(1)
                master.signal_pins.append(pin.group(1))
            masters[master.name] = master
            found += 1
        if not found:
            raise ValueError(f"{path}: no MACRO read")
    return masters


# RECORD
class Row:
    def __init__(self, fields, number):
        self.number = number
        self.instance, self.master, x, y, self.orient, self.cluster, self.clock, self.role = fields
        self.x = float(x)
        self.y = float(y)


def read_record(path, report):
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != RECORD_HEADER:
        report.fail("record", f"{path}: header is not '{' '.join(RECORD_HEADER)}'")
        return rows
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(RECORD_HEADER):
            report.fail("record", f"line {number}: {len(fields)} fields instead of {len(RECORD_HEADER)}")
            continue
        try:
            row = Row(fields, number)
        except ValueError:
            report.fail("record", f"line {number}: cannot read the location '{fields[2]} {fields[3]}'")
            continue
        problem = None
        if row.role not in SPARE_ROLES + REVISION_ROLES:
            problem = f"role '{row.role}'"
        elif row.orient not in DEF_ORIENT.values():
            problem = f"orientation '{row.orient}'"
        elif row.role == "flop" and row.clock not in CLOCKS:
            problem = f"flop clock '{row.clock}'"
        elif row.role != "flop" and row.clock != "-":
            problem = f"clock '{row.clock}' on a {row.role}"
        elif row.role in SPARE_ROLES:
            match = SPARE_NAME.match(row.instance)
            if not match or match.group(1) != row.cluster:
                problem = f"spare {row.instance} in cluster '{row.cluster}'"
        elif not re.fullmatch(r"revision_\d+", row.cluster):
            problem = f"revision cell {row.instance} in cluster '{row.cluster}'"
        if row.instance in seen:
            problem = f"{row.instance} recorded twice"
        if problem:
            report.fail("record", f"line {number}: {problem}")
            continue
        seen.add(row.instance)
        rows.append(row)
    if not rows:
        report.fail("record", f"{path}: no rows")
    revision = Counter(row.role for row in rows if row.role in REVISION_ROLES)
    for role in REVISION_ROLES:
        # Records written before the readers were fixed have no reader rows.
        if role == "revision_reader" and not revision[role]:
            continue
        if revision[role] != len(REVISION_BITS):
            report.fail("record", f"{path}: {revision[role]} rows of role {role}, not {len(REVISION_BITS)}")
    return rows


# CHANGES
class Changes:
    def __init__(self, path):
        self.path = path
        self.nets = set()
        self.spares = []
        self.pins = set()       # (instance, pin)


def read_changes(path, report):
    changes = Changes(path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != CHANGES_HEADER:
        report.fail("changes", f"{path}: header is not '{' '.join(CHANGES_HEADER)}'")
        return changes
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(CHANGES_HEADER) or fields[0] not in CHANGE_KINDS or not fields[1].strip():
            report.fail("changes", f"line {number}: cannot read '{line}'")
            continue
        kind, name = fields
        if kind == "net":
            changes.nets.add(name)
        elif kind == "spare":
            if name in changes.spares:
                report.fail("changes", f"line {number}: spare {name} listed twice")
                continue
            changes.spares.append(name)
        else:
            instance, _, pin = name.rpartition("/")
            if not instance or not pin:
                report.fail("changes", f"line {number}: pin '{name}' is not INSTANCE/PIN")
                continue
            if (instance, pin) in changes.pins:
                report.fail("changes", f"line {number}: pin {name} listed twice")
                continue
            changes.pins.add((instance, pin))
    return changes


# DEF
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status, self.x, self.y, self.orient = name, master, status, x, y, orient


class Layout:
    def __init__(self):
        self.dbu = None
        self.components = {}
        self.ports = {}         # port -> direction
        self.nets = {}          # net -> [(instance or None, pin)]


def section(text, name, path):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end or end.start() < start.end():
        raise ValueError(f"{path}: no {name} section")
    return int(start.group(1)), text[start.end():end.start()]


def read_def(path, with_nets):
    with open(path) as handle:
        text = handle.read()
    layout = Layout()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    layout.dbu = int(units.group(1))

    count, body = section(text, "COMPONENTS", path)
    place = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", body, re.M):
        name = unescape(match.group(1))
        placed = place.search(match.group(3))
        if placed:
            status, x, y, orient = placed.groups()
            if orient not in DEF_ORIENT:
                raise ValueError(f"{path}: component {name} has orientation {orient}")
            component = Component(name, match.group(2), status, int(x), int(y), DEF_ORIENT[orient])
        else:
            component = Component(name, match.group(2), "UNPLACED", None, None, None)
        layout.components[name] = component
    if len(layout.components) != count:
        raise ValueError(f"{path}: COMPONENTS gives {count}, {len(layout.components)} read")

    if with_nets:
        count, body = section(text, "PINS", path)
        for match in re.finditer(r"^\s*-\s+(\S+)([^;]*);", body, re.M):
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", match.group(2))
            layout.ports[unescape(match.group(1))] = direction.group(1) if direction else "INOUT"
        if len(layout.ports) != count:
            raise ValueError(f"{path}: PINS gives {count}, {len(layout.ports)} read")
        count, body = section(text, "NETS", path)
        pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        for match in re.finditer(r"^\s*-\s+(\S+)([^;]*);", body, re.M):
            connections = match.group(2).split("+", 1)[0]
            terms = []
            for instance, name in pin.findall(connections):
                terms.append((None if instance == "PIN" else unescape(instance), unescape(name)))
            layout.nets[unescape(match.group(1))] = terms
        if len(layout.nets) != count:
            raise ValueError(f"{path}: NETS gives {count}, {len(layout.nets)} read")
    return layout


def centre(component, masters, dbu):
    master = masters[component.master]
    width, height = master.width, master.height
    if component.orient in TURNED:
        width, height = height, width
    return component.x / dbu + width / 2, component.y / dbu + height / 2


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# CONNECTIONS
class Connections:
    """Cells, drivers and readers of one netlist, a Verilog file or the NETS of a DEF."""

    def __init__(self, label):
        self.label = label
        self.cells = {}                     # instance -> (master, {pin: net})
        self.drivers = defaultdict(list)    # net -> [(instance or None for a port, pin)]
        self.readers = defaultdict(list)
        self.unknown = Counter()
        self.traced = {}

    def add_pin(self, instance, master, pin, net):
        direction = master.pins.get(pin) or master.pins.get(re.sub(r"\[\d+\]$", "", pin))
        if direction is None:
            self.unknown[f"pin {master.name}.{pin}"] += 1
            return
        if direction in ("OUTPUT", "INOUT"):
            self.drivers[net].append((instance, pin))
        if direction in ("INPUT", "INOUT"):
            self.readers[net].append((instance, pin))

    def add_port(self, name, direction):
        if direction in ("input", "INPUT", "inout", "INOUT"):
            self.drivers[name].append((None, name))
        if direction in ("output", "OUTPUT", "inout", "INOUT"):
            self.readers[name].append((None, name))

    def others(self, terms, instance):
        return [term for term in terms if term[0] != instance]

    def clock_of(self, net):
        """Port at the root of a clock net behind buffers, inverters and clock gates, or None and why."""
        start = net
        for _ in range(TRACE_DEPTH):
            if net in self.traced:
                self.traced[start] = self.traced[net]
                return self.traced[net]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                found = (None, f"net {net} has {len(drivers)} drivers")
                break
            instance, pin = drivers[0]
            if instance is None:
                found = (pin, None)
                break
            master, pins = self.cells[instance]
            if not CLOCK_CELL.match(master):
                found = (None, f"reaches {instance} ({master})")
                break
            through = "CLK" if master.startswith("ICG") else "A"
            if through not in pins:
                found = (None, f"{instance} ({master}) has no {through}")
                break
            net = pins[through]
        else:
            found = (None, f"more than {TRACE_DEPTH} levels")
        self.traced[start] = found
        return found


def verilog_connections(path, masters, label):
    netlist = cell_models.read_netlist(path)
    connections = Connections(label)
    alias = {}

    def root(net):
        net = net.lstrip("\\")
        while net in alias:
            net = alias[net]
        return net

    for left, right in netlist.assigns:
        if not CONSTANT.match(right) and root(left) != root(right):
            alias[root(left)] = root(right)
    for direction, name, width in netlist.ports:
        if width:
            high, low = width
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                connections.add_port(root(f"{name}[{index}]"), direction)
        else:
            connections.add_port(root(name), direction)
    for master_name, instance, pins in netlist.instances:
        instance = instance.lstrip("\\")
        master = masters.get(master_name)
        if master is None:
            connections.unknown[f"master {master_name}"] += 1
        nets = {}
        for pin, bits in pins.items():
            if len(bits) == 1:
                nets[pin] = bits[0] if CONSTANT.match(bits[0]) else root(bits[0])
            else:
                for index, bit in enumerate(bits):
                    nets[f"{pin}[{len(bits) - 1 - index}]"] = bit if CONSTANT.match(bit) else root(bit)
        if master is not None:
            for pin, net in nets.items():
                if not CONSTANT.match(net):
                    connections.add_pin(instance, master, pin, net)
        connections.cells[instance] = (master_name, nets)
    return connections


def def_connections(layout, masters, label):
    connections = Connections(label)
    for name, direction in layout.ports.items():
        connections.add_port(name, direction)
    pins = defaultdict(dict)
    for net, terms in layout.nets.items():
        for instance, pin in terms:
            if instance is None:
                if pin not in layout.ports:
                    connections.unknown[f"port {pin}"] += 1
                continue
            component = layout.components.get(instance)
            if component is None:
                connections.unknown[f"instance {instance}"] += 1
                continue
            pins[instance][pin] = net
            master = masters.get(component.master)
            if master:
                connections.add_pin(instance, master, pin, net)
    for name, component in layout.components.items():
        connections.cells[name] = (component.master, pins.get(name, {}))
        if component.master not in masters:
            connections.unknown[f"master {component.master}"] += 1
    return connections


def report_unknown(report, check, connections):
    for what, count in sorted(connections.unknown.items()):
        report.fail(check, f"{connections.label}: {what} not in the LEF files ({count} times)")


# 1. SURVIVAL
def check_survival(report, rows, layout, path):
    report.title("Survival")
    dbu = layout.dbu
    counts = Counter()
    for row in rows:
        group = "revision" if row.role in REVISION_ROLES else "spare"
        counts[group, "recorded"] += 1
        component = layout.components.get(row.instance)
        if component is None:
            report.fail("survival", f"{row.instance} missing from the DEF")
            counts[group, "missing"] += 1
            continue
        kept = True
        if component.master != row.master:
            report.fail("survival", f"{row.instance} resized: {row.master} in the record, "
                        f"{component.master} in the DEF")
            counts[group, "resized"] += 1
            kept = False
        if component.x is None:
            report.fail("survival", f"{row.instance} is unplaced in the DEF")
            counts[group, "moved"] += 1
            continue
        x, y = round(row.x * dbu), round(row.y * dbu)
        if (component.x, component.y, component.orient) != (x, y, row.orient):
            shift = f"({(component.x - x) / dbu:+.3f}, {(component.y - y) / dbu:+.3f})"
            report.fail("survival", f"{row.instance} moved by {shift} um: {micron(row.x)} {micron(row.y)} "
                        f"{row.orient} in the record, {micron(component.x / dbu)} {micron(component.y / dbu)} "
                        f"{component.orient} in the DEF")
            counts[group, "moved"] += 1
            kept = False
        if component.status != "FIXED":
            report.fail("survival", f"{row.instance} is {component.status}, not FIXED")
            counts[group, "not fixed"] += 1
            kept = False
        if kept:
            counts[group, "kept"] += 1
    recorded = {row.instance for row in rows}
    for name in sorted(layout.components):
        if SPARE_NAME.match(name) and name not in recorded:
            report.fail("survival", f"{name} is in the DEF but not in the record")
            counts["spare", "unrecorded"] += 1
    columns = ["recorded", "kept", "moved", "resized", "missing", "not fixed", "unrecorded"]
    report.text(f"Every recorded cell against ``{path}``: same master, location and orientation, and FIXED.")
    report.text()
    report.table(["Cells"] + [column.capitalize() for column in columns],
                 [[group] + [counts[group, column] for column in columns] for group in ("spare", "revision")])
    report.flush("survival")


# 2. CONNECTIONS
def own_tie(connections, net, row, by_name, settings):
    """Drivers of an input's net other than the spare itself, and whether they are one tie cell of its cluster."""
    drivers = connections.others(connections.drivers.get(net, []), row.instance)
    ties = [instance for instance, _ in drivers if instance in by_name and by_name[instance].role == "tie"
            and by_name[instance].cluster == row.cluster and connections.cells[instance][0] == settings.tie]
    return drivers, len(drivers) == 1 and len(ties) == 1


def check_connections(report, rows, connections, masters, settings, changes=None):
    report.title("Connections")
    report.text(f"Connections of the spares in {connections.label}.")
    report.text()
    used = set(changes.spares) if changes else set()
    if changes:
        report.text(f"The spares listed as used in ``{changes.path}`` are counted here as spares; their pins are "
                    "held under Used spares. Every other spare must be as the spare stage left it, so a tie net "
                    "can have lost only pins of used spares.")
        report.text()
    report_unknown(report, "connections", connections)
    by_name = {row.instance: row for row in rows}
    counts = Counter()
    for row in rows:
        if row.role not in SPARE_ROLES:
            continue
        before = report.failures["connections"] + report.failures["scan"]
        check_spare(report, row, connections, masters, settings, by_name, counts, row.instance in used)
        if changes and row.role != "tie" and row.instance not in used \
                and report.failures["connections"] + report.failures["scan"] > before:
            report.fail("changes", f"{row.instance} is not free and is not listed as a used spare in {changes.path}")
    report.table(["Figure", "Count"],
                 [["spare gates", counts["gate"]], ["spare flops", counts["flop"]], ["spare tie cells", counts["tie"]],
                  ["inputs on their cluster's tie cells", counts["tied inputs"]],
                  ["flops on clk, traced", counts["flops on clk"]], ["flops on hclk, traced", counts["flops on hclk"]],
                  ["open outputs", counts["open outputs"]]])
    report.flush("connections", "scan", "slvt", "changes")


def check_spare(report, row, connections, masters, settings, by_name, counts, used):
    cell = connections.cells.get(row.instance)
    if cell is None:
        report.fail("connections", f"{row.instance} missing from {connections.label}")
        return
    master_name, pins = cell
    for name in sorted({master_name, row.master}):
        if SLVT.search(name):
            report.fail("slvt", f"{row.instance} is SLVT ({name})")
    master = masters.get(master_name)
    if master is None:
        return
    counts[row.role] += 1
    if "SI" in master.pins:
        report.fail("scan", f"{row.instance} has a scan input ({master_name})")
    if used:
        return
    for pin in master.signal_pins:
        direction = master.pins[pin]
        net = pins.get(pin)
        if direction == "OUTPUT":
            if net is None:
                counts["open outputs"] += 1
                continue
            readers = connections.others(connections.readers.get(net, []), row.instance)
            if row.role == "tie":
                strangers = [term for term in readers if term[0] is None
                             or by_name.get(term[0]) is None or by_name[term[0]].cluster != row.cluster]
                if strangers:
                    instance, load = strangers[0]
                    report.fail("connections", f"{row.instance} tie net {net} reaches {instance or 'port'} {load} "
                                f"outside {row.cluster} ({len(strangers)} pins)")
                continue
            if readers:
                instance, load = readers[0]
                check = "scan" if row.role == "flop" else "connections"
                report.fail(check, f"{row.instance} output {pin} drives {len(readers)} pins on net {net} "
                            f"(first: {instance or 'port'} {load})")
            else:
                counts["open outputs"] += 1
            continue
        if pin == "CLK" and row.role == "flop":
            clock, why = connections.clock_of(net) if net else (None, "CLK is open")
            if clock != row.clock:
                report.fail("connections", f"{row.instance} CLK on {clock or 'no clock'} ({why or 'port'}), "
                            f"recorded on {row.clock}")
            else:
                counts[f"flops on {clock}"] += 1
            continue
        if net is None:
            report.fail("connections", f"{row.instance} input {pin} is open")
            continue
        if CONSTANT.match(net):
            report.fail("connections", f"{row.instance} input {pin} on the constant {net}, not on a tie cell")
            continue
        drivers, tied = own_tie(connections, net, row, by_name, settings)
        if not tied:
            names = ", ".join(f"{instance or 'port'} {output}" for instance, output in drivers) or "nothing"
            report.fail("connections", f"{row.instance} input {pin} on net {net} driven by {names}, "
                        f"not by one tie-low cell of {row.cluster}")
        else:
            counts["tied inputs"] += 1


# USED SPARES
def changed_pins(row, master, pins, connections, by_name, settings):
    """Pins of a spare not as the spare stage leaves them, with their nets."""
    changed = {}
    for pin in master.signal_pins:
        net = pins.get(pin)
        if master.pins[pin] == "OUTPUT":
            if net is not None and connections.others(connections.readers.get(net, []), row.instance):
                changed[pin] = net
        elif pin == "CLK" and row.role == "flop":
            if net is None or connections.clock_of(net)[0] != row.clock:
                changed[pin] = net
        elif net is None or not own_tie(connections, net, row, by_name, settings)[1]:
            changed[pin] = net
    return changed


def nearest_cell(net, instance, layout, connections, masters, here):
    """Distance from here to the centre of the nearest other placed cell on net, and that cell."""
    best = (math.inf, None)
    for other, _ in connections.drivers.get(net, []) + connections.readers.get(net, []):
        component = layout.components.get(other) if other and other != instance else None
        if component is None or component.x is None or component.master not in masters:
            continue
        best = min(best, (manhattan(here, centre(component, masters, layout.dbu)), other))
    return best


def check_used(report, rows, layout, connections, masters, settings, changes):
    report.title("Used spares")
    check = "used spares"
    by_name = {row.instance: row for row in rows}
    used = set(changes.spares)
    report.text(f"The spares listed as used in ``{changes.path}``, in {connections.label}. Each must be a spare gate "
                "or flop of the record whose output drives a load, each input on a net with one driver that is no "
                "tie cell, or on a tie cell of its own cluster, and a flop's CLK still on its recorded clock. Every "
                "pin that left its tie net or open output must be a pin row of the changes, and every pin row of a "
                "spare must be such a pin.")
    report.text()
    changed_of = {}
    counts = Counter()
    table = []
    for name in changes.spares:
        row = by_name.get(name)
        if row is None or row.role not in ("gate", "flop"):
            report.fail(check, f"{name} is listed as a used spare but is "
                        + (f"a {row.role} cell in the record" if row else "not in the record"))
            continue
        cell = connections.cells.get(name)
        if cell is None or cell[0] not in masters:
            report.fail(check, f"{name} is " + ("missing from " if cell is None else f"{cell[0]}, not in the LEF "
                                                "files, in ") + connections.label)
            continue
        master_name, pins = cell
        master = masters[master_name]
        changed = changed_of[name] = changed_pins(row, master, pins, connections, by_name, settings)
        outputs = []
        for pin in master.signal_pins:
            net = pins.get(pin)
            if master.pins[pin] == "OUTPUT":
                outputs.append(net or "open")
                if net is None:
                    report.fail(check, f"{name} output {pin} is open")
                    continue
                others = connections.others(connections.drivers.get(net, []), name)
                if others:
                    report.fail(check, f"{name} output {pin} shares net {net} with {others[0][0] or 'port'} "
                                f"{others[0][1]} ({len(others)} other drivers)")
                if not connections.others(connections.readers.get(net, []), name):
                    report.fail(check, f"{name} output {pin} drives net {net}, which has no load")
            elif pin == "CLK" and row.role == "flop":
                clock, why = connections.clock_of(net) if net else (None, "CLK is open")
                if clock != row.clock:
                    report.fail(check, f"{name} CLK on {clock or 'no clock'} ({why or 'port'}), "
                                f"recorded on {row.clock}")
                else:
                    counts[f"flops on {clock}"] += 1
            elif net is None:
                report.fail(check, f"{name} input {pin} is open")
            elif CONSTANT.match(net):
                report.fail(check, f"{name} input {pin} on the constant {net}")
            else:
                drivers, tied = own_tie(connections, net, row, by_name, settings)
                ties = [instance for instance, _ in drivers if instance in connections.cells
                        and masters.get(connections.cells[instance][0]) is not None
                        and masters[connections.cells[instance][0]].kind in TIE_CLASSES]
                if tied:
                    counts["tied inputs"] += 1
                elif ties:
                    report.fail(check, f"{name} input {pin} on net {net} of the tie cell {ties[0]}, not of "
                                f"{row.cluster}")
                elif len(drivers) != 1:
                    names = ", ".join(f"{instance or 'port'} {output}" for instance, output in drivers) or "nothing"
                    report.fail(check, f"{name} input {pin} on net {net} driven by {names}")
        if not changed:
            report.fail(check, f"{name} is listed as used in {changes.path} but is as the spare stage left it: "
                        "inputs on its cluster's tie cells, outputs open")
        for pin, net in sorted(changed.items()):
            counts["moved pins"] += 1
            if (name, pin) not in changes.pins:
                report.fail("changes", f"{name}/{pin} changed, now on {net or 'no net'}, but is not a pin row of "
                            f"{changes.path}")
            if net is not None and net not in changes.nets:
                report.fail("changes", f"net {net} of {name}/{pin} is not a net row of {changes.path}")

        farthest, through = "-", "-"
        component = layout.components.get(name)
        if component is not None and component.x is not None:
            here = centre(component, masters, layout.dbu)
            taps = [(nearest_cell(net, name, layout, connections, masters, here)[0], net)
                    for net in sorted({net for net in changed.values() if net is not None})]
            if taps:
                farthest, through = max(taps)
                farthest = distance(farthest)
        table.append([name, master_name, row.cluster, len(changed), farthest, through, ", ".join(outputs)])

    for instance, pin in sorted(changes.pins):
        row = by_name.get(instance)
        if row is None or row.role not in SPARE_ROLES:
            continue
        if instance not in used:
            report.fail("changes", f"{instance}/{pin} is a pin row of {changes.path} but {instance} is not listed as "
                        "a used spare")
        elif instance in changed_of and pin not in changed_of[instance]:
            report.fail("changes", f"{instance}/{pin} is a pin row of {changes.path} but did not change")

    report.text("Farthest um: over the nets that a used spare's moved pins are on, the largest distance from the "
                "spare's centre to the centre of the nearest other cell on the net (Manhattan), the net's nearest "
                "pin standing for the pin; Set by: that net.")
    report.text()
    report.table(["Instance", "Master", "Cluster", "Pins moved", "Farthest um", "Set by", "Output net"], table)
    report.table(["Figure", "Count"],
                 [["used spares", len(changes.spares)], ["pins moved", counts["moved pins"]],
                  ["inputs kept on their cluster's tie cells", counts["tied inputs"]],
                  ["used flops on clk, traced", counts["flops on clk"]],
                  ["used flops on hclk, traced", counts["flops on hclk"]]])
    report.flush(check, "changes")


# 3. REVISION FIELD
def revision_name(pattern, bit, kind):
    values = iter([str(bit), kind])
    return re.sub(r"\([^)]*\)", lambda match: next(values), pattern.pattern.strip("^$")).replace("\\", "")


def check_revision(report, connections, masters, settings, layout=None, record=(), expected=None, value=None,
                   moved=None):
    """value None: every bit reads its tie-low cell, as synthesis leaves them; else the value the bits must read."""
    label = connections.label
    report.title(f"Revision field, {label}", "-")
    check = f"revision ({label})"
    found = defaultdict(dict)
    for instance, (master, _) in connections.cells.items():
        match = settings.revision.match(instance)
        if match:
            found[int(match.group(1))][match.group(2)] = instance
    for bit in sorted(set(found) - set(REVISION_BITS)):
        report.fail(check, f"unexpected revision bit {bit}")
    rows = []
    found_readers = {}
    for bit in REVISION_BITS:
        cells = found.get(bit, {})
        low, high = cells.get("low"), cells.get("high")
        read = "high" if value is not None and value >> bit & 1 else "low"
        entry = {"net": "-", "readers": [], "gap": "-", "reach": "-"}
        for kind, instance, family in (("low", low, "TIELO"), ("high", high, "TIEHI")):
            if instance is None:
                report.fail(check, f"bit {bit} has no tie-{kind} cell {revision_name(settings.revision, bit, kind)}")
                continue
            master_name, pins = connections.cells[instance]
            master = masters.get(master_name)
            if master is None or not master_name.startswith(family):
                report.fail(check, f"bit {bit}: {instance} is {master_name}, not a {family} cell")
                continue
            outputs = [pin for pin in master.signal_pins if master.pins[pin] == "OUTPUT"]
            net = pins.get(outputs[0]) if outputs else None
            if kind == read:
                if net is None:
                    report.fail(check, f"bit {bit}: {instance} drives no net")
                    continue
                entry["net"] = net
                others = connections.others(connections.drivers.get(net, []), instance)
                readers = connections.readers.get(net, [])
                if others:
                    report.fail(check, f"bit {bit}: net {net} of {instance} has another driver "
                                f"{others[0][0] or 'port'} {others[0][1]}")
                if not readers:
                    report.fail(check, f"bit {bit}: net {net} of {instance} has no reader")
                entry["readers"] = readers
            elif net is not None and connections.readers.get(net):
                reader = connections.readers[net][0]
                report.fail(check, f"bit {bit}: output of {instance} is read by {reader[0] or 'port'} {reader[1]}")
        read_cell = low if read == "low" else high
        if expected is not None and bit in expected:
            lost = sorted(set(expected[bit]) - set(entry["readers"]))
            for name, pin in lost:
                report.fail(check, f"bit {bit}: {name} {pin} reads the bit in the synthesized netlist but is not on "
                            f"net {entry['net']} of {read_cell}")
            # The synthesized netlist reads every bit low, so a reader pin on a tie-high cell was moved.
            if moved is not None and read == "high":
                for name, pin in sorted(set(expected[bit]) & set(entry["readers"])):
                    if (name, pin) not in moved:
                        report.fail(check, f"bit {bit}: {name} {pin} reads {read_cell} but is not a pin row of the "
                                    "changes")
        found_readers[bit] = list(entry["readers"])
        recorded = [row.instance for row in record if row.role == "revision_reader" and row.cluster == f"revision_{bit}"]
        if layout is not None and recorded and recorded[0] not in [name for name, _ in entry["readers"]]:
            report.fail(check, f"bit {bit}: the recorded reader {recorded[0]} does not read net {entry['net']}")
        if layout is not None and low and high:
            parts = [layout.components.get(name) for name in (low, high)]
            readers = [layout.components.get(name) for name, _ in entry["readers"] if name]
            if None in parts or any(part.x is None for part in parts):
                report.fail(check, f"bit {bit}: the pair is not placed in the DEF")
            else:
                low_centre, high_centre = (centre(part, masters, layout.dbu) for part in parts)
                entry["gap"] = manhattan(low_centre, high_centre)
                if entry["gap"] > PAIR_GAP:
                    report.fail(check, f"bit {bit}: the pair stands {entry['gap']:.2f} um apart "
                                f"(at most {PAIR_GAP:g} um)")
                placed = [reader for reader in readers if reader is not None and reader.x is not None]
                if placed:
                    reader_centres = [centre(reader, masters, layout.dbu) for reader in placed]
                    entry["reach"] = max(min(manhattan(point, other) for other in reader_centres)
                                         for point in (low_centre, high_centre))
                    if entry["reach"] > READER_REACH:
                        report.fail(check, f"bit {bit}: the pair stands {entry['reach']:.2f} um from its reader "
                                    f"(at most {READER_REACH:g} um)")
                elif entry["readers"]:
                    report.fail(check, f"bit {bit}: no reader of net {entry['net']} is placed in the DEF")
                if placed and len(placed) == 1 and not abut_in_row(parts + placed, masters, layout.dbu):
                    report.fail(check, f"bit {bit}: {low}, {high} and their reader {placed[0].name} do not abut "
                                "in one row")
        rows.append(([bit] if value is None else [bit, read]) + [
                     entry["net"], ", ".join(f"{name or 'port'} {pin}" for name, pin in entry["readers"]) or "-",
                     entry["gap"] if isinstance(entry["gap"], str) else f"{entry['gap']:.2f}",
                     entry["reach"] if isinstance(entry["reach"], str) else f"{entry['reach']:.2f}"])
    if value is None:
        report.table(["Bit", "Tie-low net", "Readers", "Pair gap um", "To reader um"], rows)
    else:
        report.table(["Bit", "Reads", "Net read", "Readers", "Pair gap um", "To reader um"], rows)
    report.flush(check)
    return found_readers


# Low, high and reader side by side in one row: low then high, with the reader at either end.
def abut_in_row(parts, masters, dbu):
    low, high, reader = parts
    if len({low.y, high.y, reader.y}) != 1:
        return False
    width = {part.name: round(masters[part.master].width * dbu) for part in parts}
    if low.x + width[low.name] != high.x:
        return False
    return high.x + width[high.name] == reader.x or reader.x + width[reader.name] == low.x


# 4. REACH
def unit_of(name):
    parts = name.split(".")
    if len(parts) >= 3:
        return ".".join(parts[:2])
    return parts[0] if len(parts) == 2 else "(top)"


def distance(value, digits=2):
    return "none" if math.isinf(value) else f"{value:.{digits}f}"


def check_reach(report, rows, layout, connections, masters, settings, changes=None, base_release=None):
    report.title("Reach")
    check = "reach"
    spares = {row.instance: row for row in rows if row.role in SPARE_ROLES}
    used = set(changes.spares) if changes else set()
    types = [master for master, _ in settings.mix]
    points = defaultdict(list)      # type or (flop, clock) -> centres
    for row in spares.values():
        if row.instance in used:
            continue
        component = layout.components.get(row.instance)
        if component is None or component.x is None or component.master not in masters:
            continue
        if component.master == settings.flop:
            cell = connections.cells.get(row.instance)
            clock = connections.clock_of(cell[1]["CLK"])[0] if cell and cell[1].get("CLK") else None
            if clock:
                points[settings.flop, clock].append(centre(component, masters, layout.dbu))
        elif component.master in types:
            points[component.master].append(centre(component, masters, layout.dbu))

    target = settings.target
    groups = defaultdict(list)
    by_type = defaultdict(list)
    outside = 0
    registers = sorted(name for name, component in layout.components.items()
                       if REGISTER.match(component.master) and name not in spares)
    for name in registers:
        component = layout.components[name]
        cell = connections.cells.get(name)
        if cell is None or not cell[1].get("CLK"):
            report.fail(check, f"register {name} has no clock pin in {connections.label}")
            continue
        clock, why = connections.clock_of(cell[1]["CLK"])
        if clock not in CLOCKS:
            report.fail(check, f"register {name} is clocked by {clock or 'no port'} ({why or 'port'})")
            continue
        if component.x is None or component.master not in masters:
            report.fail(check, f"register {name} is not placed in the DEF")
            continue
        here = centre(component, masters, layout.dbu)
        distances = {}
        for master in types:
            key = (master, clock) if master == settings.flop else master
            distances[master] = min((manhattan(here, point) for point in points.get(key, [])), default=math.inf)
            by_type[master, clock if master == settings.flop else "-"].append(distances[master])
        worst = max(distances.values())
        groups[unit_of(name), clock].append(worst)
        far = [master for master in types if distances[master] > target]
        if far:
            outside += 1
            if changes:
                continue
            report.fail(check, f"{name} ({clock}) is beyond {target:g} um of " + ", ".join(
                f"{master.split('_')[0]}{' on ' + clock if master == settings.flop else ''} "
                f"{distance(distances[master])}" for master in far))

    if changes:
        for master in types:
            clocks = sorted({row.clock for row in spares.values() if row.role == "flop"})
            for clock in (clocks if master == settings.flop else ["-"]):
                if not points.get((master, clock) if master == settings.flop else master):
                    report.fail(check, f"no spare {master}{' on ' + clock if clock != '-' else ''} is left unused")
        report.text(f"Every register (DFF*, SDF*, not a spare) of the DEF against the nearest spare of each type of "
                    f"the mix that {changes.path} leaves unused, a spare flop on the register's own clock (Manhattan, "
                    f"centre to centre). Clocks are traced in {connections.label}. The target of {target:g} um is "
                    f"release {base_release}'s, for the layout the spare stage leaves; here it is shown, not held. "
                    f"A type, or a clock of the spare flops, with no spare left fails.")
    else:
        report.text(f"Every register (DFF*, SDF*, not a spare) of the DEF against the nearest spare of each type of "
                    f"the mix, a spare flop on the register's own clock, within {target:g} um (Manhattan, centre to "
                    f"centre). Clocks are traced in {connections.label}.")
    report.text()
    beyond = f"Beyond {target:g} um" if changes else "Out of reach"
    rows_out = []
    for (unit, clock), values in sorted(groups.items()):
        rows_out.append([unit, clock, len(values), distance(max(values), 1), distance(sum(values) / len(values), 1),
                         sum(1 for value in values if value > target)])
    every = [value for values in groups.values() for value in values]
    if every:
        rows_out.append(["all", "-", len(every), distance(max(every), 1), distance(sum(every) / len(every), 1),
                         outside])
    else:
        report.fail(check, "no register measured")
    report.text("Distance to the farthest type, by unit and clock:")
    report.text()
    report.table(["Unit", "Clock", "Registers", "Worst um", "Mean um", beyond], rows_out)
    report.text("Distance to the nearest spare of each type:")
    report.text()
    type_rows = []
    for (master, clock), values in sorted(by_type.items()):
        key = (master, clock) if master == settings.flop else master
        type_rows.append([master, clock, len(points.get(key, [])), distance(max(values), 1),
                          distance(sum(values) / len(values), 1), sum(1 for value in values if value > target)])
        if changes:
            type_rows[-1].insert(2, sum(1 for name in used if name in spares and spares[name].master == master
                                        and spares[name].clock == clock))
    if changes:
        report.table(["Type", "Clock", "Used", "Spares left", "Worst um", "Mean um", beyond], type_rows)
    else:
        report.table(["Type", "Clock", "Spares", "Worst um", "Mean um", "Out of reach"], type_rows)
    report.flush(check)


# 5. FIGURES
def check_figures(report, rows, layout, masters, arguments, settings, changes=None):
    report.title("Figures")
    check = "figures"
    dbu = layout.dbu

    def area(master):
        return round(master.width * dbu) * round(master.height * dbu) / dbu ** 2

    spare_rows = [row for row in rows if row.role in SPARE_ROLES]
    spares = {row.instance for row in spare_rows}
    types = defaultdict(list)
    for row in spare_rows:
        component = layout.components.get(row.instance)
        if component is None or component.master not in masters:
            continue
        types[component.master, row.clock].append(area(masters[component.master]))
    table = [[master, clock, len(values), f"{values[0]:.4f}", f"{sum(values):.2f}"]
             for (master, clock), values in sorted(types.items())]
    spare_area = sum(sum(values) for values in types.values())
    spare_count = sum(len(values) for values in types.values())
    table.append(["all spares", "-", spare_count, "-", f"{spare_area:.2f}"])
    report.table(["Master", "Clock", "Count", "Cell um2", "Total um2"], table)
    if changes:
        recorded = {row.instance: row for row in spare_rows}
        used = Counter((recorded[name].master, recorded[name].clock) for name in changes.spares if name in recorded)
        report.text(f"Spares used by {changes.path}, {sum(used.values())} in all: " + (", ".join(
            f"{master}{' on ' + clock if clock != '-' else ''} {count}"
            for (master, clock), count in sorted(used.items())) or "none") + ".")
        report.text()

    # Every cluster holds the whole mix, its flops on clk, and its tie cells.
    clusters = defaultdict(Counter)
    for row in spare_rows:
        clusters[row.cluster][row.master, row.clock if row.role == "flop" else "-"] += 1
    wanted = Counter({(master, "clk" if master == settings.flop else "-"): count for master, count in settings.mix})
    wanted[settings.tie, "-"] += 2
    short = 0
    for cluster, held in sorted(clusters.items()):
        lacking = [f"{master} ({clock})" if clock != "-" else master
                   for (master, clock), count in sorted(wanted.items()) if held[master, clock] < count]
        if lacking:
            short += 1
            report.fail(check, f"cluster {cluster} lacks {', '.join(lacking)} of the mix")
    report.text(f"{len(clusters)} clusters, {len(clusters) - short} with the whole mix.")
    report.text()

    missing = Counter()
    cell_area = 0.0
    cells = 0
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            missing[component.master] += 1
        elif master.kind in COUNTED_CLASSES:
            cell_area += area(master)
            cells += 1
    for name, count in sorted(missing.items()):
        report.fail(check, f"master {name} of the DEF is not in the LEF files ({count} cells)")
    share = 100.0 * spare_area / arguments.reference_area
    low, high = arguments.share_range
    without = cell_area - spare_area
    report.text("The cell area counts LEF class CORE, tie cells included, as sign-off's cell_area_um2 does: no "
                "fill, decap, tap or macro. The revision cells are counted as logic, not as spares.")
    report.text()
    report.table(["Figure", "Value", "Bound"], [
        ["spare area, um2", f"{spare_area:.2f}", "-"],
        [f"spare share of {arguments.reference_area:g} um2, %", f"{share:.3f}", f"{low:g} to {high:g}"],
        ["standard cells (CORE)", cells, "-"],
        ["cell area, um2", f"{cell_area:.2f}", "-"],
        ["cell area less the spares, um2", f"{without:.2f}", f"at most {arguments.max_area_without_spares:g}"],
    ])
    if not low <= share <= high:
        report.fail(check, f"spare area {spare_area:.2f} um2 is {share:.3f}% of {arguments.reference_area:g} um2, "
                    f"outside {low:g}% to {high:g}%")
    if without > arguments.max_area_without_spares:
        report.fail(check, f"cell area less the spares {without:.2f} um2 is above "
                    f"{arguments.max_area_without_spares:g} um2")
    report.flush(check)


# MAIN
def main():
    arguments = parse_arguments()
    report = Report()
    report.title("Spare report")
    inputs = [["record", arguments.record], ["layout", arguments.layout],
              ["connections", f"{arguments.layout} (NETS)" if arguments.nets_from_def else arguments.netlist],
              ["synthesized netlist", arguments.synth], ["settings", arguments.settings]]
    if arguments.changes:
        inputs += [["changes", arguments.changes], ["base release", arguments.base_release]]
    if arguments.changes or arguments.revision:
        inputs.append(["revision read", f"{arguments.revision} (bits 11:8 of ID)"])
    report.table(["Input", "File"], inputs)
    if arguments.changes:
        report.text(f"A metal-only ECO on the layout of release {arguments.base_release}: the record and the "
                    f"synthesized netlist are release {arguments.base_release}'s, the layout and its netlist the "
                    "ECO's.")
        report.text()

    # Inputs
    settings = masters = layout = changes = None
    rows = []
    if not 0 <= arguments.revision < 2 ** len(REVISION_BITS):
        report.fail("inputs", f"revision {arguments.revision} does not fit {len(REVISION_BITS)} bits")
    if arguments.changes:
        try:
            changes = read_changes(arguments.changes, report)
        except OSError as error:
            report.fail("inputs", f"changes: {error}")
    try:
        settings = Settings(arguments.settings)
    except (OSError, ValueError, re.error) as error:
        report.fail("inputs", f"settings: {error}")
    try:
        masters = read_lef(arguments.lef)
    except (OSError, ValueError) as error:
        report.fail("inputs", f"LEF: {error}")
    try:
        rows = read_record(arguments.record, report)
    except OSError as error:
        report.fail("inputs", f"record: {error}")
    try:
        layout = read_def(arguments.layout, arguments.nets_from_def)
    except (OSError, ValueError) as error:
        report.fail("inputs", f"DEF: {error}")
        layout = None
    connections = synth = None
    if masters is not None and layout is not None:
        if arguments.nets_from_def:
            connections = def_connections(layout, masters, "the DEF's nets")
        else:
            try:
                connections = verilog_connections(arguments.netlist, masters, "the final netlist")
            except (OSError, SystemExit) as error:
                report.fail("inputs", f"netlist {arguments.netlist}: {error}")
    if masters is not None:
        try:
            synth = verilog_connections(arguments.synth, masters, "the synthesized netlist")
        except (OSError, SystemExit) as error:
            report.fail("inputs", f"synthesized netlist {arguments.synth}: {error}")
    if arguments.nets_from_def:
        report.text("No netlist is read: the connections of the spares, the clocks and the revision cells of the "
                    "layout come from the DEF's NETS section.")
        report.text()
    report.flush("inputs", "record", "changes")

    # Checks
    ready = settings is not None and masters is not None and rows and (changes is not None or not arguments.changes)
    if ready and layout is not None:
        check_survival(report, rows, layout, arguments.layout)
    else:
        report.fail("survival", "not run: an input is missing")
    if ready and connections is not None:
        check_connections(report, rows, connections, masters, settings, changes)
    else:
        report.fail("connections", "not run: an input is missing")
    if changes is not None:
        if ready and connections is not None and layout is not None:
            check_used(report, rows, layout, connections, masters, settings, changes)
        else:
            report.fail("used spares", "not run: an input is missing")
    report.title("Revision field")
    if arguments.changes or arguments.revision:
        report.text(f"The synthesized netlist is release {arguments.base_release}'s, which reads every bit from its "
                    f"tie-low cell; its readers are the pins each bit must reach in the layout. The layout must read "
                    f"{arguments.revision}: a bit that is 1 on its tie-high cell, with its tie-low cell open.")
        report.text()
    expected = None
    for netlist, placed in ((synth, None), (connections, layout)):
        if ready and netlist is not None:
            report_unknown(report, f"revision ({netlist.label})", netlist)
            value = arguments.revision if placed is not None and (arguments.changes or arguments.revision) else None
            readers = check_revision(report, netlist, masters, settings, placed, rows, expected, value,
                                     changes.pins if changes and placed is not None else None)
            if placed is None:
                expected = readers
        else:
            report.fail("revision", "not run on a netlist: an input is missing")
    if ready and connections is not None and layout is not None:
        check_reach(report, rows, layout, connections, masters, settings, changes, arguments.base_release)
    else:
        report.fail("reach", "not run: an input is missing")
    if ready and layout is not None:
        check_figures(report, rows, layout, masters, arguments, settings, changes)
    else:
        report.fail("figures", "not run: an input is missing")

    # Verdict
    report.title("Result")
    report.flush()
    total = sum(report.failures.values())
    if total:
        report.table(["Check", "Failures"], [[check, count] for check, count in sorted(report.failures.items())])
        verdict = f"FAIL spare report: {total} failure(s)"
    else:
        verdict = f"PASS spare report: {len(rows)} recorded cells, every check passed"
        if changes is not None:
            verdict = (f"PASS spare report: {len(rows)} recorded cells, {len(changes.spares)} spares used by "
                       f"{arguments.changes}, every check passed")
    report.text(verdict)
    text = "\n".join(report.lines) + "\n"
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if total else 0


def entry():
    arguments = parse_arguments()
    if arguments.expect_fail:
        return cell_models.expect_failure(main, os.path.abspath(arguments.expect_fail))
    return main()


if __name__ == "__main__":
    sys.exit(entry())
