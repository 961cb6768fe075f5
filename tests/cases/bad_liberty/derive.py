#!/usr/bin/env python3
import argparse
import os
import re
import sys


def group_end(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    sys.exit("the view ends inside a group")


def pin_span(text, name, case):
    match = re.search(rf'^\s*pin\("{re.escape(name)}"\)\s*{{', text, re.M)
    if not match:
        sys.exit(f"{case}: the view has no pin {name}")
    return match.start(), group_end(text, match.start())


def timing_span(text, pin, timing_type, case):
    start, end = pin_span(text, pin, case)
    for match in re.finditer(r"timing\(\)\s*{", text[start:end]):
        group = start + match.start()
        close = group_end(text, group)
        if re.search(rf"timing_type : {timing_type};", text[group:close]):
            return group, close
    sys.exit(f"{case}: pin {pin} has no {timing_type} group")


def missing_arc(text):
    start, end = timing_span(text, "det_tvalid", "hold_rising", "missing_arc")
    return text[:start] + text[end:]


def moved_figure(text):
    start, end = timing_span(text, "pk_tready", "setup_rising", "moved_figure")
    table = re.search(r"rise_constraint\([^)]*\)\s*{\s*values\((.*?)\);", text[start:end], re.S)
    if not table:
        sys.exit("moved_figure: no rise_constraint table")
    moved = re.sub(r"-?[0-9]+(?:\.[0-9]+)?", lambda number: f"{float(number.group()) + 20:.2f}", table.group(1))
    return text[:start + table.start(1)] + moved + text[start + table.end(1):]


def lost_clock(text):
    start, end = pin_span(text, "hclk", "lost_clock")
    changed, count = re.subn(r"\n\s*clock : true;", "", text[start:end], count=1)
    if count != 1:
        sys.exit("lost_clock: hclk is no clock pin")
    return text[:start] + changed + text[end:]


def turned_pin(text):
    start, end = pin_span(text, "hresp", "turned_pin")
    changed, count = re.subn(r"direction : output;", "direction : input;", text[start:end], count=1)
    if count != 1:
        sys.exit("turned_pin: hresp is no output")
    return text[:start] + changed + text[end:]


def cut_view(text):
    return "\n".join(text.split("\n")[:1000]) + "\n"


CASES = [missing_arc, moved_figure, lost_clock, turned_pin, cut_view]


def main():
    parser = argparse.ArgumentParser(description="Write copies of a Liberty view and of its port report, each "
                                     "with one fault.")
    parser.add_argument("liberty")
    parser.add_argument("report")
    parser.add_argument("out")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.liberty) as handle:
        text = handle.read()
    for case in CASES:
        with open(os.path.join(arguments.out, f"{case.__name__}.lib"), "w") as handle:
            handle.write(case(text))
    with open(arguments.report) as handle:
        lines = handle.read().split("\n")
    ports = [at for at, line in enumerate(lines) if line.startswith("## port ")]
    if "## end" not in lines or not ports:
        sys.exit("cut_report: the report has no ports or no end mark")
    with open(os.path.join(arguments.out, "cut_report.rpt"), "w") as handle:
        handle.write("\n".join(lines[:ports[-1]]) + "\n")


if __name__ == "__main__":
    main()
