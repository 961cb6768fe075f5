#!/usr/bin/env python3
"""Workload power by class from a sign-off output folder, and the memories' clock-pin power
if each memory is clocked only in cycles with its enable high."""
import argparse
import gzip
import json
import math
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.001
MEMORIES = ["u_chbuf0", "u_chbuf1", "u_tapmem0", "u_tapmem1", "u_tapmem2", "u_tapmem3", "u_spec0", "u_spec1"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

MACRO_INSTANCE = re.compile(r"^(u_\w+)\.u_macro$")
CLOCK_INSTANCE = re.compile(r"^(clkbuf_|memory_clock\d)")
CLOCK_CELL = re.compile(r"^ICG")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
NO_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
PROBE_ROW = re.compile(r"^MEMORY_ACTIVITY (\d+) (\w+) (\d+) (\d+) (\d+)$")
PROBE_HEAD = re.compile(r"^MEMORY_ACTIVITY phases (\d+) overflow (\d)$")
BENCH_HEAD = re.compile(r"^test (\S+), cases (\S+), clk period ([\d.]+) ns")


def fail(message):
    print(f"power_report: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: not a number: {text!r}")


# SIGN-OFF FILES
def read_figures(folder):
    with open(need(os.path.join(folder, "report.json"))) as handle:
        figures = json.load(handle).get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"report.json has no figure {', '.join(missing)}")
    return figures


def read_instances(folder):
    name = need(os.path.join(folder, "power", "instances.tsv"))
    rows = {}
    with open(name) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{name}: columns {header}, expected {COLUMNS}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{name}:{line_number}"
            if len(fields) != len(COLUMNS):
                fail(f"{where}: unparsed line")
            instance, cell = fields[:2]
            if instance in rows:
                fail(f"{where}: instance {instance} listed twice")
            values = [number(field, where) * 1e3 for field in fields[2:]]
            if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-9):
                fail(f"{where}: internal, switching and leakage do not add up to the total")
            rows[instance] = (cell, *values[:3])
    if not rows:
        fail(f"{name}: no instances")
    return rows


# The pins' rates come first, then the loop that applies them.
def read_activity(folder):
    name = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    with open(name) as handle:
        for line_number, line in enumerate(handle, 1):
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{name}:{line_number}: unparsed line")
            where = f"{name}:{line_number}"
            activity[match.group(1).replace("\\", "")] = (number(match.group(2), where), number(match.group(3), where))
    return activity


def workload_run(folder):
    name = need(os.path.join(folder, "activity", "run.log.cmd"))
    arguments = dict(re.findall(r"\+(test|case|period_ns)=(\S+)", open(name).read()))
    if len(arguments) != 3:
        fail(f"{name}: no +test, +case or +period_ns")
    return arguments["test"], arguments["case"], float(arguments["period_ns"])


# LIBERTY
def group_body(text, head, where):
    match = re.search(head + r"\s*\{", text)
    if not match:
        fail(f"{where}: no group {head}")
    depth, start = 1, match.end()
    for position in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position]
    fail(f"{where}: group {head} is not closed")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# The libraries come from sign-off's power script. A path that has moved with the folder is
# looked up by its name in power/.
def clock_energies(folder, cells):
    name = need(os.path.join(folder, "power", "power.tcl"))
    listing = re.search(r"^set ::so::libs \[list (.*)\]$", open(name).read(), re.M)
    if not listing:
        fail(f"{name}: no list of libraries")
    energies = {}
    for path in re.findall(r'"([^"]+)"', listing.group(1)):
        if not os.path.isfile(path):
            path = need(os.path.join(folder, "power", os.path.basename(path)))
        with open_text(path) as handle:
            head = handle.read(4096)
        library = re.search(r"library\s*\(\s*\"?(\w+)", head)
        if not library or library.group(1) not in cells:
            continue
        cell = library.group(1)
        text = open_text(path).read()
        volts = re.search(r'voltage_unit\s*:\s*"1V"', text)
        farads = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text)
        if not volts or not farads:
            fail(f"{path}: no voltage_unit of 1V or capacitive_load_unit of 1 pf or ff")
        scale = 1e-12 if farads.group(1) == "pf" else 1e-15
        pin = group_body(group_body(text, rf"cell\s*\(\s*{cell}\s*\)", path), r"pin\s*\(\s*clk\s*\)", path)
        power = group_body(pin, r"internal_power\s*\(\s*\)", path)
        energy = []
        for edge in ("rise_power", "fall_power"):
            found = re.search(r'values\s*\(\s*"([^"]*)"', group_body(power, edge + r"\s*\(\s*\w*\s*\)", path))
            values = re.findall(r"[-\d.eE+]+", found.group(1)) if found else []
            if len(set(values)) != 1:
                fail(f"{path}: {edge} of clk is not one value ({', '.join(values)})")
            energy.append(float(values[0]) * scale)
        energies[cell] = (energy, path)
    missing = sorted(set(cells) - set(energies))
    if missing:
        fail(f"{name}: no library of {', '.join(missing)}")
    return energies


# PROBE
def read_probe(name, run):
    phases, bench, rows, passed = None, None, {}, False
    with open(need(name)) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            passed |= line == "BENCH PASS"
            if BENCH_HEAD.match(line):
                bench = BENCH_HEAD.match(line).groups()
            if PROBE_HEAD.match(line):
                phases, overflow = map(int, PROBE_HEAD.match(line).groups())
                if overflow:
                    fail(f"{name}: more detections than the probe holds")
            elif line.startswith("MEMORY_ACTIVITY"):
                match = PROBE_ROW.match(line)
                if not match:
                    fail(f"{name}:{line_number}: unparsed line")
                phase, memory, *counts = match.groups()
                rows[(int(phase), memory)] = tuple(map(int, counts))
    if not passed:
        fail(f"{name}: the bench did not pass")
    if bench is None or (bench[0], bench[1], float(bench[2])) != run:
        fail(f"{name}: run {bench}, sign-off's workload is {run}")
    if phases is None or phases < 3:
        fail(f"{name}: no probe counts, or fewer than two detections")
    if set(rows) != {(phase, memory) for phase in range(phases) for memory in MEMORIES}:
        fail(f"{name}: counts missing for some phase or memory")
    return phases, rows


def table(header, lines):
    widths = [max(len(str(row[i])) for row in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in lines:
        text.append("  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                              for i, (cell, width) in enumerate(zip(row, widths))))
    return "\n".join(text + [rule])


def spread(values):
    return f"{min(values)}-{max(values)}" if min(values) != max(values) else str(values[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder")
    parser.add_argument("--probe", required=True, help="log of the workload run with scripts/memory_activity.sv")
    parser.add_argument("--limits", default="signoff/cobija_bf_1200.limits.toml",
                        help="limits with the [power] macro_mw that sign-off added")
    parser.add_argument("--max-cell-leakage", type=float, help="most standard-cell leakage in mW")
    args = parser.parse_args()

    figures = read_figures(args.signoff)
    instances = read_instances(args.signoff)
    activity = read_activity(args.signoff)
    workload_s = figures["workload_ns"] * 1e-9
    with open(need(args.limits), "rb") as handle:
        assumed_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    # MEMORIES
    macros = {}
    for instance, (cell, *_) in instances.items():
        match = MACRO_INSTANCE.match(instance)
        if cell in assumed_mw or match:
            if not match or cell not in assumed_mw:
                fail(f"instance {instance} of {cell} is not a memory with an assumed power")
            macros[match.group(1)] = instance
    if sorted(macros) != sorted(MEMORIES):
        fail(f"memories {sorted(macros)}, expected {MEMORIES}")
    energies = clock_energies(args.signoff, {instances[instance][0] for instance in macros.values()})

    for pin in ["clk"] + [f"{instance}.{name}" for instance in macros.values() for name in ("clk", "ce_in")]:
        if pin not in activity:
            fail(f"activity.tcl has no {pin}")

    clock_pin = {}
    for memory, instance in macros.items():
        pin = f"{instance}.clk"
        (rise, fall), _ = energies[instances[instance][0]]
        clock_pin[memory] = (rise + fall) / 2 * activity[pin][0] * 1e3

    # CLASSES
    names = ["memories' clock pins", "memories' other pins", "assumed memory power", "memory leakage",
             "clock tree", "registers", "combinational logic", "standard-cell leakage, RVT and LVT",
             "standard-cell leakage, SLVT"]
    classes = dict.fromkeys(names, 0.0)
    groups = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0}
    counts = {"instances": 0, "logic": 0, "slvt": 0}
    for instance, (cell, internal, switching, leakage) in instances.items():
        counts["instances"] += 1
        memory = MACRO_INSTANCE.match(instance)
        if memory:
            classes["memories' clock pins"] += clock_pin[memory.group(1)]
            classes["memories' other pins"] += internal + switching - clock_pin[memory.group(1)]
            classes["assumed memory power"] += assumed_mw[cell]
            classes["memory leakage"] += leakage
            continue
        if not STANDARD_CELL.search(cell):
            fail(f"instance {instance} of {cell} is neither a memory nor a standard cell")
        if CLOCK_INSTANCE.match(instance) or CLOCK_CELL.match(cell):
            group, name = "clock", "clock tree"
        elif REGISTER_CELL.match(cell):
            group, name = "sequential", "registers"
        else:
            group, name = "combinational", "combinational logic"
        classes[name] += internal + switching
        groups[group] += internal + switching + leakage
        slvt = bool(SLVT_CELL.search(cell))
        classes["standard-cell leakage, SLVT" if slvt else "standard-cell leakage, RVT and LVT"] += leakage
        if not NO_LOGIC.match(cell):
            counts["logic"] += 1
            counts["slvt"] += slvt

    for memory, power in clock_pin.items():
        if power > sum(instances[macros[memory]][1:3]) + 1e-9:
            fail(f"{memory}: clock-pin power {power:.4f} mW is above the macro's internal and switching power")
    total = sum(classes.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the classes add up to {total:.4f} mW, sign-off's power_mw is {figures['power_mw']:.4f} mW")
    memory_total = sum(classes[name] for name in names[:4])
    for group, value in [("clock", groups["clock"]), ("sequential", groups["sequential"]),
                         ("combinational", groups["combinational"]), ("macro", memory_total)]:
        if abs(value - figures[f"{group}_power_mw"]) > TOLERANCE_MW:
            fail(f"the classes give {value:.4f} mW of {group} power, sign-off's {group}_power_mw is "
                 f"{figures[f'{group}_power_mw']:.4f} mW")

    # ACCESS COUNTS
    run = workload_run(args.signoff)
    phases, rows = read_probe(args.probe, run)
    cycles = [rows[(phase, MEMORIES[0])][0] for phase in range(phases)]
    signoff_cycles = activity["clk"][0] * workload_s / 2
    if abs(sum(cycles) - signoff_cycles) > 1:
        fail(f"the probe counts {sum(cycles)} clk cycles, sign-off's activity gives {signoff_cycles:.1f}")
    complete = range(1, phases - 1)
    window_s = sum(cycles[phase] for phase in complete) * run[2] * 1e-9

    counted, powered = [], []
    gated_total, window_now, window_gated = 0.0, 0.0, 0.0
    for memory in MEMORIES:
        instance = macros[memory]
        (rise, fall), _ = energies[instances[instance][0]]
        enabled = [rows[(phase, memory)][1] for phase in range(phases)]
        edges = [rows[(phase, memory)][2] for phase in range(phases)]
        detection_enabled = [enabled[phase] for phase in complete]
        gated = (rise + fall) * sum(enabled) / workload_s * 1e3
        gated_total += gated
        window_now += (rise + fall) * sum(edges[phase] for phase in complete) / window_s * 1e3
        window_gated += (rise + fall) * sum(detection_enabled) / window_s * 1e3
        counted.append([memory, spread(detection_enabled),
                        f"{sum(detection_enabled) / len(detection_enabled):.1f}",
                        spread([edges[phase] for phase in complete]), enabled[0], edges[0], sum(enabled), sum(edges),
                        f"{100 * sum(enabled) / sum(cycles):.2f}",
                        f"{100 * activity[instance + '.ce_in'][1]:.2f}"])
        powered.append([memory, f"{(rise + fall) * 1e12:.3f}", f"{clock_pin[memory]:.3f}", f"{gated:.3f}",
                        f"{clock_pin[memory] - gated:.3f}"])
    now_total = sum(clock_pin.values())
    powered.append(["total", "", f"{now_total:.3f}", f"{gated_total:.3f}", f"{now_total - gated_total:.3f}"])

    # REPORT
    print(f"Sign-off {os.path.abspath(args.signoff)}: workload {run[0]}, case {run[1]}, clk at {run[2]} ns, "
          f"{figures['workload_ns']:.1f} ns and {sum(cycles)} clk cycles.")
    print()
    print("POWER BY CLASS")
    print()
    print(table(["Class", "mW", "Share"],
                [[name, f"{classes[name]:.3f}", f"{100 * classes[name] / total:.1f}%"] for name in names]
                + [["total", f"{total:.3f}", "100.0%"]]))
    print()
    print(f"The classes add up to sign-off's power_mw of {figures['power_mw']:.3f} mW within {TOLERANCE_MW} mW. "
          "With their leakage, the clock tree, registers and combinational logic equal sign-off's clock, "
          "sequential and combinational figures, and the four memory classes its macro figure.")
    print(f"Each of the {counts['instances']} instances is in one class: the {len(macros)} memories by instance name "
          "(u_*.u_macro), the clock tree by instance name (clkbuf_*, memory_clock*) and cell (ICG*), registers "
          "by cell (DFF*, SDF*, DHL*, DLL*), and the other standard cells as combinational logic. The clock nets' "
          "switching is that of their drivers.")
    print(f"SLVT cells (names ending _ASAP7_75t_SL) are {counts['slvt']} of {counts['logic']} standard cells, "
          f"{100 * counts['slvt'] / counts['logic']:.1f}% by count, with fill, decap and tap cells left out.")
    for cell, ((rise, fall), path) in sorted(energies.items()):
        print(f"The clk pin of {cell} takes {rise * 1e12:.3f} pJ at a rising and {fall * 1e12:.3f} pJ at a "
              f"falling edge ({path}).")
    print(f"The assumed memory power ({args.limits}) is "
          + " and ".join(f"{value} mW for each {cell}" for cell, value in sorted(assumed_mw.items()))
          + ", added to the Liberty view's power.")
    print()
    print("MEMORY ACCESSES")
    print()
    print(f"A detection begins at the clk edge that samples the engine's start (bf_start) high. The load phase is "
          f"the {cycles[0]} cycles before the first start, detections 1 to {phases - 2} take "
          f"{spread([cycles[phase] for phase in complete])} cycles each, and detection {phases - 1} runs "
          f"{cycles[-1]} cycles to the end of the run. Per detection gives the range and mean over detections 1 to "
          f"{phases - 2}, and duty is the share of all cycles with ce high, beside that of sign-off's activity.")
    print()
    print(table(["Memory", "ce per det.", "mean", "edges per det.", "ce in load", "edges in load", "ce total",
                 "edges total", "duty %", "sign-off %"], counted))
    print()
    print("CLOCK-PIN POWER")
    print()
    print("Now is the clk pin's power at sign-off's activity. Gated is the power with an edge only in cycles with "
          "ce high, the energy of a rising and a falling edge times the probe's ce-high cycles over the workload "
          "time.")
    print()
    print(table(["Memory", "pJ per edge pair", "now mW", "gated mW", "saving mW"], powered))
    print()
    print(f"Gating each memory's clock by its enable saves {now_total - gated_total:.3f} mW of the workload's "
          f"{figures['power_mw']:.3f} mW ({100 * (now_total - gated_total) / figures['power_mw']:.1f}%). Over "
          f"detections 1 to {phases - 2} alone, the clock pins take {window_now:.3f} mW with the edges of the "
          f"probed RTL and would take {window_gated:.3f} mW with an edge only in cycles with ce high.")
    cell_leakage = classes["standard-cell leakage, RVT and LVT"] + classes["standard-cell leakage, SLVT"]
    if args.max_cell_leakage is not None:
        print()
        verdict = "within" if cell_leakage <= args.max_cell_leakage else "above"
        print(f"Standard-cell leakage is {cell_leakage:.4f} mW, {verdict} the target of {args.max_cell_leakage:.3f} mW.")
        if cell_leakage > args.max_cell_leakage:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
