import argparse
import os
import re
import sys

SITE = 54                       # DEF units, one site of the kit


def parse_arguments():
    parser = argparse.ArgumentParser(description="Copy the final views with one spare fault each, "
                                     "one folder a case, for the spare report's bad cases.")
    parser.add_argument("--record", default="build/flow/spares.tsv")
    parser.add_argument("--def", dest="layout", default="build/flow/final.def")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--out", required=True)
    parser.add_argument("--moved", default="spare_10_nand2x1_1")
    parser.add_argument("--resized", default="spare_10_invx2_1")
    parser.add_argument("--resize-to", default="INVx3_ASAP7_75t_L")
    parser.add_argument("--revision", default=r"\u_ahb_slave.u_revision.u_bit2_high ")
    parser.add_argument("--register", default="u_peak_search.deferred_above[10]$_DFFE_PP_")
    parser.add_argument("--radius", type=float, default=40.0, help="um from the register to a cluster's nearest cell")
    parser.add_argument("--changes", help="change record of a metal-only ECO: make the ECO's cases instead, from its "
                        "final netlist (--netlist) and this record")
    parser.add_argument("--unlisted", default="spare_29_bufx4_1", help="used spare whose spare row the ECO case drops")
    parser.add_argument("--idle", default="spare_20_nor2x1_1", help="free spare that the ECO case lists as used")
    return parser.parse_args()


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def component(text, name):
    match = re.search(rf"^(\s*-\s+{re.escape(def_name(name))}\s+(\S+)\s+\+\s*(?:SOURCE\s+\w+\s+\+\s*)?\w+\s*"
                      rf"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\w+[^;]*;)", text, re.M)
    if not match:
        raise SystemExit(f"no component {name} in the DEF")
    return match


def write(folder, name, text):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


def eco_cases(arguments):
    with open(arguments.changes) as handle:
        changes = handle.read().splitlines()
    spares = [line.split("\t")[1] for line in changes[1:] if line.startswith("spare\t")]

    # (a) one used spare left out of the spare rows, its pin rows kept
    if arguments.unlisted not in spares:
        raise SystemExit(f"{arguments.unlisted} is not a spare row of {arguments.changes}")
    kept = [line for line in changes if line != f"spare\t{arguments.unlisted}"]
    write(os.path.join(arguments.out, "eco_unlisted"), "changes.tsv", "\n".join(kept) + "\n")
    print(f"eco_unlisted: spare row {arguments.unlisted} removed")

    # (b) one free spare listed as used
    if arguments.idle in spares:
        raise SystemExit(f"{arguments.idle} is already a spare row of {arguments.changes}")
    last = max(index for index, line in enumerate(changes) if line.startswith("spare\t"))
    listed = changes[:last + 1] + [f"spare\t{arguments.idle}"] + changes[last + 1:]
    write(os.path.join(arguments.out, "eco_idle"), "changes.tsv", "\n".join(listed) + "\n")
    print(f"eco_idle: spare row {arguments.idle} added")

    # (c) the reader pins of revision bit 0 back on its tie-low cell
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    cells = {}
    for kind, pin in (("low", "L"), ("high", "H")):
        name = arguments.revision.replace("bit2_high", f"bit0_{kind}")
        match = re.search(rf"^\s*\w+\s+{re.escape(name)}\s*\(\s*\.{pin}\(([^)]+)\)\s*\);", netlist, re.M)
        if not match:
            raise SystemExit(f"no instance {name.strip()} with its {pin} pin in {arguments.netlist}")
        cells[kind] = (match, match.group(1).strip())
    high, high_net = cells["high"]
    low_net = cells["low"][1]
    pin = re.compile(rf"(\.\w+\(\s*){re.escape(high_net)}(\s*\))")
    readers = [found for found in pin.finditer(netlist) if found.start() > high.end() or found.end() < high.start()]
    if not readers:
        raise SystemExit(f"net {high_net} of bit 0's tie-high cell has no reader in {arguments.netlist}")
    for found in reversed(readers):
        netlist = netlist[:found.start()] + found.group(1) + low_net + found.group(2) + netlist[found.end():]
    write(os.path.join(arguments.out, "eco_revision"), "final.v", netlist)
    print(f"eco_revision: {len(readers)} reader pins of revision bit 0 moved from {high_net} back to {low_net}")
    return 0


def main():
    arguments = parse_arguments()
    if arguments.changes:
        return eco_cases(arguments)
    with open(arguments.layout) as handle:
        layout = handle.read()
    with open(arguments.record) as handle:
        record = handle.read().splitlines()

    # (a) one spare a site to the east
    match = component(layout, arguments.moved)
    x, y = int(match.group(3)), int(match.group(4))
    line = match.group(1).replace(f"( {x} {y} )", f"( {x + SITE} {y} )", 1)
    if line == match.group(1):
        raise SystemExit(f"cannot move {arguments.moved}")
    write(os.path.join(arguments.out, "moved"), "final.def", layout[:match.start(1)] + line + layout[match.end(1):])
    print(f"moved: {arguments.moved} from {x} {y} to {x + SITE} {y}")

    # (b) one spare resized
    match = component(layout, arguments.resized)
    line = match.group(1).replace(f" {match.group(2)} ", f" {arguments.resize_to} ", 1)
    write(os.path.join(arguments.out, "resized"), "final.def", layout[:match.start(1)] + line + layout[match.end(1):])
    print(f"resized: {arguments.resized} from {match.group(2)} to {arguments.resize_to}")

    # (c) one revision cell gone from the netlist
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    match = re.search(rf"^\s*\w+\s+{re.escape(arguments.revision)}\s*\([^;]*;\n", netlist, re.M)
    if not match:
        raise SystemExit(f"no instance {arguments.revision.strip()} in {arguments.netlist}")
    write(os.path.join(arguments.out, "revision"), "final.v", netlist[:match.start()] + netlist[match.end():])
    print(f"revision: removed {arguments.revision.strip()}")

    # (e) one reader pin of revision bit 0 moved to a tie-low cell of its own, as a repair splits a tie net
    low = arguments.revision.replace("bit2_high", "bit0_low")
    match = re.search(rf"^\s*\w+\s+{re.escape(low)}\s*\(\s*\.L\(([^)]+)\)", netlist, re.M)
    if not match:
        raise SystemExit(f"no instance {low.strip()} with its L pin in {arguments.netlist}")
    net = match.group(1).strip()
    pin = re.compile(rf"(\.\w+\(){re.escape(net)}(\))")
    reader = [found for found in pin.finditer(netlist) if found.start() > match.end() or found.end() < match.start()]
    if not reader:
        raise SystemExit(f"net {net} of {low.strip()} has no reader in {arguments.netlist}")
    first = reader[0]
    split = netlist[:first.start()] + first.group(1) + "split_tie_net" + first.group(2) + netlist[first.end():]
    end = split.rindex("endmodule")
    split = (split[:end] + "  wire split_tie_net;\n  TIELOx1_ASAP7_75t_L split_tie (\n    .L(split_tie_net)\n  );\n"
             + split[end:])
    write(os.path.join(arguments.out, "split"), "final.v", split)
    print(f"split: one reader pin of {net} moved to split_tie")

    # (d) every cluster near one register gone from the record and the DEF
    match = component(layout, arguments.register)
    here = (int(match.group(3)), int(match.group(4)))
    radius = round(arguments.radius * 1000)
    header, rows = record[0], [line.split("\t") for line in record[1:]]
    clusters = set()
    for fields in rows:
        if fields[7] in ("gate", "flop", "tie"):
            x, y = round(float(fields[2]) * 1000), round(float(fields[3]) * 1000)
            if abs(x - here[0]) + abs(y - here[1]) <= radius:
                clusters.add(fields[5])
    if not clusters:
        raise SystemExit(f"no cluster within {arguments.radius:g} um of {arguments.register}")
    removed = {fields[0] for fields in rows if fields[5] in clusters}
    kept = [header] + ["\t".join(fields) for fields in rows if fields[0] not in removed]
    pattern = re.compile(r"^\s*-\s+(\S+)\s+[^;]*;\n", re.M)
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;\n", layout, re.M)
    end = layout.index("END COMPONENTS", start.end())
    body = pattern.sub(lambda match: "" if match.group(1) in removed else match.group(0), layout[start.end():end])
    count = int(start.group(1)) - len(removed)
    copy = layout[:start.start()] + f"COMPONENTS {count} ;\n" + body + layout[end:]
    nets = re.search(r"^NETS\s+\d+\s*;", copy, re.M)
    pins = re.compile(r"\s*\(\s*(spare_\d+_\S+)\s+\S+\s*\)")
    copy = copy[:nets.end()] + pins.sub(lambda match: "" if match.group(1) in removed else match.group(0),
                                        copy[nets.end():])
    folder = os.path.join(arguments.out, "reach")
    write(folder, "spares.tsv", "\n".join(kept) + "\n")
    # The copy keeps the record's time, since the report fails on a view older than the record.
    times = os.stat(arguments.record)
    os.utime(os.path.join(folder, "spares.tsv"), ns=(times.st_atime_ns, times.st_mtime_ns))
    write(folder, "final.def", copy)
    print(f"reach: removed {len(clusters)} clusters ({len(removed)} cells) within {arguments.radius:g} um of "
          f"{arguments.register}: {' '.join(sorted(clusters))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
