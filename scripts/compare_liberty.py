#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys

import cell_models

TOLERANCE = 5.0                 # ps between the view and the block's own timing
CAPACITANCE_SHARE = 0.10        # of the net's capacitance, plus CAPACITANCE_FLOOR
CAPACITANCE_FLOOR = 0.02        # fF, for inputs that reach no cell
ROUNDING = 0.02                 # ps between a report's slack and its arrival and required times


class CheckError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    words = []
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        words.append(word[1:-1] if word.startswith('"') else word)
    stack = [Group("file", [])]
    at = 0
    while at < len(words):
        word = words[at]
        following = words[at + 1] if at + 1 < len(words) else None
        if word == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: a brace closes a group that was never opened")
            at += 1
        elif following == ":":
            if at + 3 >= len(words) or words[at + 3] != ";":
                raise CheckError(f"{path}: attribute {word} does not end in ';'")
            stack[-1].attributes[word] = words[at + 2]
            at += 4
        elif following == "(" and ")" in words[at + 2:]:
            close = words.index(")", at + 2)
            args = [item for item in words[at + 2:close] if item != ","]
            after = words[close + 1] if close + 1 < len(words) else None
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
            elif after == ";":
                stack[-1].attributes[word] = args
            else:
                raise CheckError(f"{path}: {word}(...) is followed by neither a group nor ';'")
            at = close + 2
        else:
            raise CheckError(f"{path}: statement not understood at '{word}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: file ends inside group {stack[-1].kind}")
    return stack[0]


def numbers(args):
    return [float(value) for item in args for value in item.split(",") if value.strip()]


# Linear between index points and beyond the ends, as the timer does.
def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    return values[at] + (values[at + 1] - values[at]) * (x - index[at]) / (index[at + 1] - index[at])


class Table:
    def __init__(self, group, templates):
        name = group.args[0] if group.args else "scalar"
        self.variables = []
        self.indices = []
        if name != "scalar":
            if name not in templates:
                raise CheckError(f"table template {name} is missing")
            template = templates[name]
            for number in (1, 2, 3):
                variable = template.get(f"variable_{number}")
                if variable is None:
                    break
                self.variables.append(variable)
                self.indices.append(numbers(group.get(f"index_{number}", template.get(f"index_{number}", []))))
        self.values = numbers(group.get("values", []))
        size = 1
        for index in self.indices:
            size *= len(index)
        if not self.values or len(self.values) != size:
            raise CheckError(f"table of {len(self.values)} values for {size} index points")

    def lookup(self, **point):
        if len(self.variables) > 2 or any(variable not in point for variable in self.variables):
            raise CheckError(f"cannot look up a table of {', '.join(self.variables)}")
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, point[self.variables[0]])
        width = len(self.indices[1])
        column = [interpolate(self.indices[1], self.values[row * width:(row + 1) * width], point[self.variables[1]])
                  for row in range(len(self.indices[0]))]
        return interpolate(self.indices[0], column, point[self.variables[0]])


class View:
    def __init__(self, path):
        libraries = read_liberty(path).find("library")
        if len(libraries) != 1:
            raise CheckError(f"{path}: expected one library group")
        library = libraries[0]
        self.name = library.args[0] if library.args else ""
        self.time_unit = library.get("time_unit")
        self.load_unit = library.get("capacitive_load_unit")
        if self.time_unit != "1ps" or self.load_unit != ["1", "fF"]:
            raise CheckError(f"{path}: units {self.time_unit} and {self.load_unit}, expected 1ps and (1,fF)")
        self.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise CheckError(f"{path}: expected one cell, found {len(cells)}")
        self.cell = cells[0].args[0] if cells[0].args else ""
        self.pins = {pin.args[0]: pin for pin in cells[0].find("pin")}
        for bus in cells[0].find("bus"):
            for pin in bus.find("pin"):
                self.pins[pin.args[0]] = pin

    # (timing_type, related_pin, early, group); the group with an sdf_cond holds an output's early times
    def arcs(self, name):
        return [(timing.get("timing_type"), timing.get("related_pin"), "sdf_cond" in timing.attributes, timing)
                for timing in self.pins[name].find("timing")]

    def arc(self, name, direction, side, clock_port):
        if direction == "input":
            wanted = "setup_rising" if side == "max" else "hold_rising"
            return [group for kind, related, _, group in self.arcs(name) if kind == wanted and related == clock_port]
        return [group for kind, related, early, group in self.arcs(name)
                if kind == "rising_edge" and related == clock_port and early == (side == "min")]

    def table(self, timing, kind):
        groups = timing.find(kind)
        if len(groups) != 1:
            raise CheckError(f"timing group with {len(groups)} {kind} tables")
        return Table(groups[0], self.templates)


# PATHS
# Rows of report_checks -format full_clock_expanded with slews; an integer fanout column may lead.
ROW = re.compile(r'^\s*((?:-?[0-9]+(?:\.[0-9]+)?\s+)*)(\S.*?)\s*$')


class Path:
    def __init__(self, lines, origin, scale=1.0):
        self.origin = origin
        self.start = self.group = self.kind = self.arrival = self.required = self.slack = None
        self.edges = []         # (time, on the capture side)
        self.pins = []          # (values, text, on the capture side)
        self.rows = {}
        capture = False
        header = True
        for line in lines:
            if header:
                if line.startswith("Startpoint:"):
                    self.start = line.split(":", 1)[1].split()[0]
                elif line.startswith("Path Group:"):
                    self.group = line.split(":", 1)[1].strip()
                elif line.startswith("Path Type:"):
                    self.kind = line.split(":", 1)[1].strip()
                elif line.startswith("-----"):
                    header = False
                continue
            if not line.strip() or line.startswith("-----"):
                continue
            values, text = ROW.match(line).groups()
            values = [float(value) * scale for value in values.split()]
            if not values:
                self.fail(f"row without a time: {text}")
            if text.startswith("clock ") and text.endswith(" edge)") or text in ("max_delay", "min_delay"):
                self.edges.append((values[-1], capture))
            elif text[:2] in ("^ ", "v ") and text.endswith(")"):
                self.pins.append((values, text, capture))
            elif text == "data arrival time":
                if not capture:
                    self.arrival = values[-1]
                capture = True
            elif text == "data required time":
                self.required = values[-1]
            elif text.startswith("slack ("):
                self.slack = values[-1]
            elif text in ("clock source latency", "clock uncertainty", "clock reconvergence pessimism") \
                    or text.startswith("library ") or text.endswith("external delay"):
                self.rows[text[2:] if text[:2] in ("^ ", "v ") else text] = values
            else:
                self.fail(f"row not understood: {text}")
        if None in (self.group, self.kind, self.arrival, self.required, self.slack):
            self.fail("path without group, type, arrival, required time or slack")
        # A report in ns carries four decimals.
        rounding = max(ROUNDING, 0.15 * scale / 1000.0)
        if abs(self.slack - (self.required - self.arrival) * (1 if self.kind == "max" else -1)) > rounding:
            self.fail("slack does not follow from the arrival and required times")
        self.exception = self.group == "path delay"

    def fail(self, text):
        raise CheckError(f"{self.origin}: {text}")

    def row(self, name, capture=False):
        rows = [(values, text) for values, text, part in self.pins if part == capture and text[2:] == name]
        if len(rows) != 1:
            self.fail(f"{len(rows)} rows of {name} on the {'capture' if capture else 'launch'} side")
        return rows[0]

    def endpoint(self):
        rows = [text[2:].split(" (")[0] for values, text, part in self.pins if not part]
        return rows[-1] if rows else None

    # Setup or hold as the view counts it: from the block's data pin and clock pin, without uncertainty.
    def check_figure(self, port, clock_port):
        values, text = self.row(f"{port} (in)")
        data = self.arrival - values[-1]
        clock_values, _ = self.row(f"{clock_port} (in)", capture=True)
        uncertainty = self.rows.get("clock uncertainty", [0.0, 0.0])[-2]
        clock = self.required - uncertainty - clock_values[-1]
        figure = data - clock if self.kind == "max" else clock - data
        return figure, text[0], values[-3], clock_values[-3]

    def output_figure(self, port, clock_port, arrival):
        self.row(f"{port} (out)")
        clock_values, _ = self.row(f"{clock_port} (in)")
        return arrival - clock_values[-1], clock_values[-3]


# PORT REPORT
class Report:
    def __init__(self, path):
        self.ports = {}
        self.clocks = {}        # clock: port
        self.sinks = []         # (pin, clock, memory, early, late)
        self.corner = self.mode = None
        port = key = None
        block = []
        ended = False
        with open(path) as handle:
            lines = handle.read().split("\n")
        for line in lines + ["## close"]:
            if not line.startswith("## "):
                if ended and line.strip():
                    raise CheckError(f"{path}: text after the end mark")
                (block if key or port is None else self.ports[port]["net"]).append(line)
                continue
            if key:
                self.ports[port]["checks"][key] = self.path(block, f"{path}: {port} {' '.join(key)}")
            key = None
            block = []
            words = line[3:].split()
            if words[0] == "port":
                port = words[1]
                self.ports[port] = {"direction": words[2], "net": [], "memory": [], "checks": {}, "arrival": {}}
            elif words[0] == "check":
                if len(words) != 4:
                    raise CheckError(f"{path}: check mark without side, edge and clock: {line}")
                key = (words[1], words[2], words[3])
            elif words[0] == "arrival":
                sides = (("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall"))
                self.ports[port]["arrival"] = dict(zip(sides, (float(value) for value in words[1:5])))
            elif words[0] == "memory_pin":
                self.ports[port]["memory"].append(words[1])
            elif words[0] == "clock":
                self.clocks[words[1]] = words[2]
            elif words[0] == "sink":
                self.sinks.append((words[1], words[2], words[3] == "1", float(words[4]), float(words[5])))
            elif words[0] == "end":
                ended = True
            elif words[0] == "corner":
                self.corner = words[1]
            elif words[0] == "mode":
                self.mode = words[1]
            elif words[0] not in ("worst", "close"):
                raise CheckError(f"{path}: unknown mark: {line}")
        if not ended:
            raise CheckError(f"{path}: the report stops before its end mark")
        if not self.clocks or not self.sinks or not self.ports:
            raise CheckError(f"{path}: no clocks, clock sinks or ports")
        if self.corner is None or self.mode is None:
            raise CheckError(f"{path}: no corner or mode")
        for name, port in self.ports.items():
            for (_, _, clock) in port["checks"]:
                if clock not in self.clocks:
                    raise CheckError(f"{path}: {name} is checked against {clock}, which is no clock of the report")
        for name, port in self.ports.items():
            port["load"] = port["capacitance"] = None
            for line in port["net"]:
                match = re.match(r'\s*(Pin|Total) capacitance:\s*([0-9.]+)(?:-([0-9.]+))?\s*$', line)
                if match:
                    port["load" if match.group(1) == "Pin" else "capacitance"] = float(match.group(3) or match.group(2))
            if name not in self.clock_ports() and port["capacitance"] is None:
                raise CheckError(f"{path}: no net report for {name}")

    @staticmethod
    def path(block, origin):
        text = [line for line in block if line.strip()]
        if text == ["No paths found."]:
            return None
        if not text:
            raise CheckError(f"{origin}: empty report")
        return Path(block, origin)

    def clock_ports(self):
        return set(self.clocks.values())

    # Early and late arrival at a clock pin, the same in every path.
    def pin_arrival(self, clock_port):
        early, late = set(), set()
        for port in self.ports.values():
            for path in port["checks"].values():
                if path is None or len(path.edges) != 2:
                    continue
                for values, text, capture in path.pins:
                    if text[2:] == f"{clock_port} (in)":
                        time = round(values[-1] - path.edges[1 if capture else 0][0], 4)
                        (early if capture == (path.kind == "max") else late).add(time)
        if not early or not late or max(early) - min(early) > 0.01 or max(late) - min(late) > 0.01:
            raise CheckError(f"no single early and late arrival at {clock_port}")
        return min(early), max(late)

    def pin_slew(self, clock_port, capture):
        slews = [values[-3] for port in self.ports.values() for path in port["checks"].values()
                 if path is not None and path.kind == "max"
                 for values, text, part in path.pins if text[2:] == f"{clock_port} (in)" and part == capture]
        return max(slews) if slews else 0.0


# CHECKS
def arc_name(direction, side):
    return ("setup" if side == "max" else "hold") if direction == "input" else f"clock-to-output {side}"


def structure(view, report):
    problems = []
    clock_ports = report.clock_ports()
    signal = {name for name, port in report.ports.items() if port["direction"] in ("input", "output")}
    for name in sorted(set(view.pins) - signal):
        problems.append(f"{name}: pin of the view that the design does not have")
    for name in sorted(signal - set(view.pins)):
        problems.append(f"{name}: port missing from the view")
    for name in sorted(signal & set(view.pins)):
        port = report.ports[name]
        pin = view.pins[name]
        if pin.get("direction") != port["direction"]:
            problems.append(f"{name}: direction {pin.get('direction')} in the view, {port['direction']} in the design")
        if (pin.get("clock") == "true") != (name in clock_ports):
            problems.append(f"{name}: 'clock : true' is {'missing' if name in clock_ports else 'set on a data port'}")
        if name in clock_ports:
            kinds = {kind for kind, _, _, _ in view.arcs(name)}
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in kinds:
                    problems.append(f"{name}: clock port without {kind}")
            continue
        if port["direction"] == "input":
            capacitance = float(pin.get("capacitance", "nan"))
            if not abs(capacitance - port["capacitance"]) <= CAPACITANCE_SHARE * port["capacitance"] + CAPACITANCE_FLOOR:
                problems.append(f"{name}: capacitance {capacitance:.4f} fF in the view, "
                                f"{port['capacitance']:.4f} fF on the net")
            if "max_transition" not in pin.attributes:
                problems.append(f"{name}: input without max_transition")
        elif "max_capacitance" not in pin.attributes:
            problems.append(f"{name}: output without max_capacitance")
        for side in ("max", "min"):
            for clock, clock_port in sorted(report.clocks.items()):
                paths = [path for (other, _, target), path in port["checks"].items()
                         if other == side and target == clock and path is not None]
                arcs = view.arc(name, port["direction"], side, clock_port)
                timed = [path for path in paths if not path.exception]
                for path in timed:
                    if port["direction"] == "input" and path.group != clock:
                        problems.append(f"{name}: {side} path to {clock} reported in group {path.group}")
                if timed and len(arcs) != 1:
                    problems.append(f"{name}: no single {arc_name(port['direction'], side)} arc to {clock_port}")
                if paths:
                    continue
                for _ in arcs:
                    problems.append(f"{name}: {arc_name(port['direction'], side)} arc to {clock_port} where the "
                                    f"block has no {side} path")
    return problems


def figures(view, report, arc_derate):
    rows = []
    for name in sorted(report.ports):
        port = report.ports[name]
        if name in report.clock_ports():
            continue
        for (side, edge, clock), path in sorted(port["checks"].items()):
            if path is None or path.exception or path.group not in report.clocks:
                continue
            clock_port = report.clocks[clock]
            arcs = view.arc(name, port["direction"], side, clock_port)
            if len(arcs) != 1:
                continue
            if port["direction"] == "input":
                figure, mark, data_slew, clock_slew = path.check_figure(name, clock_port)
                edge = "rise" if mark == "^" else "fall"
                table = view.table(arcs[0], f"{edge}_constraint")
                liberty = table.lookup(related_pin_transition=clock_slew, constrained_pin_transition=data_slew)
            else:
                # The extreme arrival, as the path of least slack may take another reconvergence credit.
                if (side, edge) not in port["arrival"]:
                    path.fail("no arrival of the port in the report")
                figure, clock_slew = path.output_figure(name, clock_port, port["arrival"][(side, edge)])
                table = view.table(arcs[0], f"cell_{edge}")
                liberty = table.lookup(input_net_transition=clock_slew, total_output_net_capacitance=port["load"])
                liberty *= arc_derate[0 if side == "max" else 1]
            rows.append({"port": name, "arc": arc_name(port["direction"], side), "edge": edge, "clock": clock,
                         "liberty": liberty, "timing": figure, "difference": liberty - figure, "slack": path.slack,
                         "endpoint": path.endpoint() if port["direction"] == "input" else name})
    return rows


def latencies(view, report, arc_derate):
    lines = []
    for clock, port in sorted(report.clocks.items()):
        registers = [sink for sink in report.sinks if sink[1] == clock and not sink[2]]
        memories = [sink for sink in report.sinks if sink[1] == clock and sink[2]]
        if not registers:
            raise CheckError(f"clock {clock} reaches no register")
        early_pin, late_pin = report.pin_arrival(port)
        early_slew, late_slew = report.pin_slew(port, True), report.pin_slew(port, False)
        arcs = {kind: group for kind, _, _, group in view.arcs(port)}
        lines.append({
            "clock": clock, "registers": len(registers), "memories": len(memories),
            "early": min(sink[3] for sink in registers) - early_pin,
            "late": max(sink[4] for sink in registers) - late_pin,
            "mean": sum((sink[3] - early_pin + sink[4] - late_pin) / 2 for sink in registers) / len(registers),
            "memory_late": max((sink[4] - late_pin for sink in memories), default=None),
            "view_early": view.table(arcs["min_clock_tree_path"], "cell_rise").lookup(
                input_net_transition=early_slew) * arc_derate[1],
            "view_late": view.table(arcs["max_clock_tree_path"], "cell_rise").lookup(
                input_net_transition=late_slew) * arc_derate[0],
            "slews": (early_slew, late_slew)})
    return lines


# Input paths that sign-off printed (in ns), each beside the report's figure for its port.
def signoff_paths(paths, rows, report):
    found = []
    for path in paths:
        with open(path) as handle:
            blocks = re.split(r"\n(?=Startpoint:)", handle.read())
        for number, block in enumerate(blocks):
            if "(input port" not in block.split("\n", 1)[0]:
                continue
            printed = Path(block.split("\n"), f"{path}: path {number + 1}", scale=1000.0)
            if printed.group not in report.clocks:
                continue
            figure, mark, _, _ = printed.check_figure(printed.start, report.clocks[printed.group])
            arc = "setup" if printed.kind == "max" else "hold"
            edge = "rise" if mark == "^" else "fall"
            own = [row for row in rows
                   if (row["port"], row["arc"], row["edge"], row["clock"]) == (printed.start, arc, edge, printed.group)]
            if len(own) != 1:
                raise CheckError(f"{path}: {printed.start} {arc} {edge} to {printed.group} is not in the report")
            found.append((printed.start, arc, edge, printed.endpoint(), figure, printed.slack, own[0]))
    return found


def check(liberty, report_path, arc_derate, signoff, out):
    try:
        view = View(liberty)
        report = Report(report_path)
        problems = structure(view, report)
        # cobija_bf_slow for the functional mode, cobija_bf_shift_slow for shift
        library = "_".join([view.cell] + ([] if report.mode == "func" else [report.mode]) + [report.corner])
        if view.name != library:
            problems.append(f"the view is library {view.name}, the report of the {report.mode} mode at the "
                            f"{report.corner} corner wants {library}")
        rows = figures(view, report, arc_derate)
        clocks = latencies(view, report, arc_derate)
        printed = signoff_paths(signoff, rows, report)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot check: {error}")
        return 1

    print(f"{liberty}: time unit {view.time_unit}, capacitance unit {' '.join(view.load_unit)}")
    quiet = [name for name in sorted(report.ports) if name in view.pins and not view.arcs(name)]
    print(f"ports without arcs ({len(quiet)}): {' '.join(quiet) or 'none'}")
    exceptions = sorted({name for name, port in report.ports.items()
                         for path in port["checks"].values() if path is not None and path.exception})
    print(f"ports timed by a path exception, not compared: {' '.join(exceptions) or 'none'}")
    memory = sorted({pin for port in report.ports.values() for pin in port["memory"]})
    print(f"memory pins in the ports' cones: {' '.join(memory) or 'none'}")
    for row in rows:
        if abs(row["difference"]) > TOLERANCE:
            problems.append(f"{row['port']}: {row['arc']} {row['edge']} to {row['clock']} {row['liberty']:.1f} ps in "
                            f"the view, {row['timing']:.1f} ps in the timing")
    if signoff and not printed:
        problems.append("sign-off's reports print no path from an input port")
    for port, arc, edge, endpoint, figure, slack, own in printed:
        same = endpoint == own["endpoint"]
        print(f"sign-off {port} {arc} {edge} to {endpoint}: {figure:.1f} ps, slack {slack:.1f} ps; report "
              f"{own['timing']:.1f} ps, slack {own['slack']:.1f} ps{'' if same else ' to ' + own['endpoint']}; "
              f"view {own['liberty']:.1f} ps")
        if same and abs(figure - own["timing"]) > TOLERANCE:
            problems.append(f"{port}: {arc} {edge} {figure:.1f} ps at sign-off, {own['timing']:.1f} ps in the report")

    if out:
        with open(out, "w") as handle:
            handle.write("port\tarc\tedge\tclock\tliberty_ps\ttiming_ps\tdifference_ps\tslack_ps\tendpoint\n")
            for row in rows:
                handle.write(f"{row['port']}\t{row['arc']}\t{row['edge']}\t{row['clock']}\t{row['liberty']:.2f}\t"
                             f"{row['timing']:.2f}\t{row['difference']:.2f}\t{row['slack']:.2f}\t{row['endpoint']}\n")
    groups = {}
    for row in rows:
        key = (re.sub(r"\[[0-9]+\]$", "", row["port"]), row["arc"], row["clock"])
        groups.setdefault(key, []).append(row["difference"])
    print(f"{'ports':<12} {'arc':<20} {'clock':<6} {'arcs':>5} {'least':>8} {'most':>8}   view less timing, ps")
    for (name, arc, clock), values in sorted(groups.items()):
        print(f"{name:<12} {arc:<20} {clock:<6} {len(values):>5} {min(values):>8.1f} {max(values):>8.1f}")
    for clock in clocks:
        memories = "" if clock["memory_late"] is None else f", memories to {clock['memory_late']:.1f}"
        print(f"clock {clock['clock']}: {clock['registers']} registers {clock['early']:.1f} to {clock['late']:.1f} ps "
              f"from the pin (mean {clock['mean']:.1f}){memories}; view {clock['view_early']:.1f} to "
              f"{clock['view_late']:.1f} ps at {clock['slews'][0]:.1f} and {clock['slews'][1]:.1f} ps slew")
    for problem in problems:
        print(f"FAIL {problem}")
    print("PASS" if not problems else f"{len(problems)} problems")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Holds the block's Liberty view to its own timing at the ports.")
    parser.add_argument("liberty")
    parser.add_argument("report", help="port report of flow/port_timing.tcl")
    parser.add_argument("--arc-derate", default="1,1", metavar="LATE,EARLY",
                        help="factors that the chip puts on the view's delay arcs")
    parser.add_argument("--signoff", nargs="*", default=[], metavar="RPT",
                        help="sign-off's setup and hold reports of the corner, whose port paths are compared too")
    parser.add_argument("--out", help="table of every arc compared")
    parser.add_argument("--expect-fail", metavar="FILE",
                        help="pass only if the check fails with every line of FILE in its output")
    arguments = parser.parse_args()
    try:
        arc_derate = [float(value) for value in arguments.arc_derate.split(",")]
    except ValueError:
        arc_derate = []
    if len(arc_derate) != 2:
        parser.error("--arc-derate takes two numbers, late and early")
    run = lambda: check(arguments.liberty, arguments.report, arc_derate, arguments.signoff, arguments.out)
    if arguments.expect_fail:
        return cell_models.expect_failure(run, os.path.abspath(arguments.expect_fail))
    return run()


if __name__ == "__main__":
    sys.exit(main())
