#!/usr/bin/env python3
"""Setup or hold slack by path class, from sign-off's timing table (timing/MODE/CORNER/sta.tsv).

Every setup and output-setup endpoint (with --hold, every hold endpoint) is put in one class by
its start and end point, and the table gives each class's endpoint count and worst slack. With
--against OTHER, a last column gives the same class's worst slack in another run's table. With --period NS, a second column moves
each compute-clock path to that compute period: every check that the compute clock captures, every
output budget in ps on it and every crossing bounded at one compute period loses the difference,
the scan ports, whose budget is 30% of the period, lose 70% of it, and fabric-clock paths keep
their slack. That is an estimate: it keeps every delay of the layout read.

    path_classes.py SIGNOFF_OUT/timing/func/SS/sta.tsv [--period 0.833] [--under NS] [--hold]
                    [--against OTHER/sta.tsv]

It exits 1 when the table has no slack rows or a row it cannot read.
"""
import argparse
import re
import sys

CLASSES = [
    # name, test on (start, end, start clock, end clock, kind); the first that matches wins
    ("crossing (max delay, one compute period)", lambda s, e, sc, ec, k: sc and ec and sc != ec),
    ("det_t* inputs", lambda s, e, sc, ec, k: s.startswith("det_t")),
    ("pk_tready input", lambda s, e, sc, ec, k: s.startswith("pk_tready")),
    ("scan_in* inputs", lambda s, e, sc, ec, k: s.startswith("scan_in")),
    ("rst_n (max delay)", lambda s, e, sc, ec, k: s == "rst_n"),
    ("AHB inputs", lambda s, e, sc, ec, k: re.match(r"h[a-z]", s) is not None and "/" not in s),
    ("pk_tdata/pk_tvalid/pk_tlast outputs", lambda s, e, sc, ec, k: k == "output" and e.startswith("pk_t")),
    ("det_tready output", lambda s, e, sc, ec, k: k == "output" and e.startswith("det_t")),
    ("scan_out* outputs", lambda s, e, sc, ec, k: k == "output" and e.startswith("scan_out")),
    ("AHB outputs", lambda s, e, sc, ec, k: k == "output"),
    ("memory clock gate enables", lambda s, e, sc, ec, k: MEMORY_GATE.match(e) is not None),
    ("spectrum memory write data (butterfly write-back)",
     lambda s, e, sc, ec, k: re.match(r"u_spec[01]\.u_macro/wd_in", e) is not None),
    ("memory inputs (address, data, enables)", lambda s, e, sc, ec, k: "u_macro/" in e),
    ("memory outputs to registers", lambda s, e, sc, ec, k: "u_macro/" in s),
    ("lane multiplier (operands to products)",
     lambda s, e, sc, ec, k: "u_lane." in e and re.search(r"\.product_(sum|carry)_", e) is not None),
    ("lane accumulator (products to 40-bit sum)",
     lambda s, e, sc, ec, k: "u_lane." in e and ".accumulator_" in e),
    ("lane butterfly registers", lambda s, e, sc, ec, k: "u_lane." in e and ".butterfly_" in e),
    ("other lane registers", lambda s, e, sc, ec, k: "u_lane." in e),
    ("fabric clock, inside", lambda s, e, sc, ec, k: sc == "hclk" and ec == "hclk"),
]


MEMORY_GATE = re.compile(r"^u_(chbuf[01]|tapmem[0-3]|spec[01])_gate\.u_icg/ENA$")

# The scan ports' budget is a share of the period, so their paths keep the rest of it.
SCAN_SHARE_KEPT = 0.70


def unit_of(pin):
    """The unit of a register pin: its first one or two levels of hierarchy."""
    parts = pin.split(".")
    if len(parts) > 2 and parts[0] == "u_bf_core":
        return parts[0] + "." + parts[1]
    return parts[0] if len(parts) > 1 else "top"


def read_table(path, check_kind):
    """Slack rows of one kind (max or min) with the clocks of the registers, from one table."""
    clock_period = {}
    register_clock = {}
    slacks = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "clock":
                    clock_period[fields[1]] = float(fields[2])
                elif kind == "sink":
                    register_clock[fields[2].rsplit("/", 1)[0]] = fields[1]
                elif kind == "slack" and fields[1] == check_kind:
                    check = fields[2]
                    slacks.append((check, float(fields[4]), fields[5], fields[6] if len(fields) > 6 else ""))
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: unreadable {kind} row: {line.strip()}")
    if not slacks:
        sys.exit(f"{path}: no {'hold' if check_kind == 'min' else 'setup'} slack rows")
    if "clk" not in clock_period:
        sys.exit(f"{path}: no clk period")
    return clock_period, register_clock, slacks


def classify(clock_period, register_clock, slacks, period, under):
    """Endpoint count, worst slack, worst slack at the moved period and count under a bound, by class."""
    delta = (clock_period["clk"] - period) if period else 0.0
    rows = {}
    for check, slack, end, start in slacks:
        output = check.startswith("output")
        end_inst = end.rsplit("/", 1)[0]
        start_inst = start.rsplit("/", 1)[0]
        end_clock = register_clock.get(end_inst)
        start_clock = register_clock.get(start_inst)
        if "u_macro/" in end:
            end_clock = "clk"
        if "u_macro/" in start:
            start_clock = "clk"
        if output:
            end_clock = "hclk" if end.startswith(("h", "scan_out[7]")) else "clk"
        if end_clock is None and not output:
            end_clock = start_clock     # clock gates: the enable is checked on the clock of its launch
        kind = "output" if output else "setup"
        name = None
        for label, test in CLASSES:
            if test(start, end, start_clock, end_clock, kind):
                name = label
                break
        if name is None:
            name = "compute clock: " + unit_of(end)
        moved = slack - delta if (end_clock == "clk" or name.startswith("crossing")) else slack
        if name.startswith("scan_") and end_clock == "clk":
            moved = slack - SCAN_SHARE_KEPT * delta
        row = rows.setdefault(name, [0, None, None, 0])
        row[0] += 1
        row[1] = slack if row[1] is None else min(row[1], slack)
        row[2] = moved if row[2] is None else min(row[2], moved)
        if under is not None and moved < under:
            row[3] += 1
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--period", type=float, help="compute period (ns) to move the compute paths to")
    parser.add_argument("--under", type=float, default=None,
                        help="also count the endpoints under this slack (ns), at the moved period if given")
    parser.add_argument("--hold", action="store_true", help="hold slack in place of setup")
    parser.add_argument("--against", help="another run's table, whose worst slack by class is shown beside")
    args = parser.parse_args()

    check_kind = "min" if args.hold else "max"
    rows = classify(*read_table(args.table, check_kind), args.period, args.under)
    other = classify(*read_table(args.against, check_kind), None, None) if args.against else {}

    width = max(len(name) for name in rows)
    header = f"{'class':<{width}}  endpoints  worst (ps)"
    if args.period:
        header += f"  at {args.period * 1000:.0f} ps"
    if args.under is not None:
        header += f"  under {args.under * 1000:.0f} ps"
    if args.against:
        header += "  against (ps)"
    print(header)
    for name, (count, worst, moved, under) in sorted(rows.items(), key=lambda item: item[1][2]):
        line = f"{name:<{width}}  {count:9d}  {worst * 1000:10.1f}"
        if args.period:
            line += f"  {moved * 1000:{len(f'at {args.period * 1000:.0f} ps')}.1f}"
        if args.under is not None:
            line += f"  {under:{len(f'under {args.under * 1000:.0f} ps')}d}"
        if args.against:
            line += f"  {other[name][1] * 1000:12.1f}" if name in other else f"  {'none':>12}"
        print(line)
    for name in sorted(set(other) - set(rows)):
        print(f"{name:<{width}}  {'none':>9}  {'':10}  {other[name][1] * 1000:12.1f}" if args.against else "")


if __name__ == "__main__":
    main()
