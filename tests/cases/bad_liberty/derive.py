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


# The first timing group of the pin with this type and, if given, this related pin and no sdf_cond.
def timing_span(text, pin, timing_type, case, related=None):
    start, end = pin_span(text, pin, case)
    for match in re.finditer(r"timing\(\)\s*{", text[start:end]):
        group = start + match.start()
        close = group_end(text, group)
        body = text[group:close]
        if not re.search(rf"timing_type : {timing_type};", body):
            continue
        if related is None or (f'related_pin : "{related}";' in body and "sdf_cond" not in body):
            return group, close
    sys.exit(f"{case}: pin {pin} has no {timing_type} group{'' if related is None else ' to ' + related}")


def shifted(text, start, end, table, case):
    found = re.search(rf"{table}\([^)]*\)\s*{{\s*values\((.*?)\);", text[start:end], re.S)
    if not found:
        sys.exit(f"{case}: no {table} table")
    moved = re.sub(r"-?[0-9]+(?:\.[0-9]+)?", lambda number: f"{float(number.group()) + 20:.2f}", found.group(1))
    return text[:start + found.start(1)] + moved + text[start + found.end(1):]


def missing_arc(text):
    start, end = timing_span(text, "det_tvalid", "hold_rising", "missing_arc")
    return text[:start] + text[end:]


def moved_figure(text):
    start, end = timing_span(text, "pk_tready", "setup_rising", "moved_figure")
    return shifted(text, start, end, "rise_constraint", "moved_figure")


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


# SHIFT MODE
def lost_scan_clock(text):
    start, end = timing_span(text, "scan_en", "setup_rising", "lost_scan_clock", related="hclk")
    return text[:start] + text[end:]


def moved_scan_hold(text):
    start, end = timing_span(text, "scan_in[0]", "hold_rising", "moved_scan_hold", related="clk")
    return shifted(text, start, end, "rise_constraint", "moved_scan_hold")


def slow_scan_out(text):
    start, end = timing_span(text, "scan_out[3]", "rising_edge", "slow_scan_out", related="clk")
    return shifted(text, start, end, "cell_rise", "slow_scan_out")


# PORT REPORTS
def cut_report(lines):
    ports = [at for at, line in enumerate(lines) if line.startswith("## port ")]
    if "## end" not in lines or not ports:
        sys.exit("cut_report: the report has no ports or no end mark")
    return lines[:ports[-1]]


# Every path of scan_en to hclk replaced by the timer's answer for a port that reaches no such register.
def lost_scan_path(lines):
    kept = []
    inside = replaced = False
    port = None
    for line in lines:
        if line.startswith("## "):
            words = line.split()
            port = words[2] if words[1] == "port" else port
            inside = port == "scan_en" and words[1] == "check" and words[-1] == "hclk"
            kept.append(line)
            if inside:
                kept.append("No paths found.")
                replaced = True
        elif not inside:
            kept.append(line)
    if not replaced:
        sys.exit("lost_scan_path: the report has no check of scan_en against hclk")
    return kept


CASES = {"func": ([missing_arc, moved_figure, lost_clock, turned_pin, cut_view], cut_report),
         "shift": ([lost_scan_clock, moved_scan_hold, slow_scan_out], lost_scan_path)}


def main():
    parser = argparse.ArgumentParser(description="Write copies of a Liberty view and of its port report, each "
                                     "with one fault.")
    parser.add_argument("--mode", choices=sorted(CASES), default="func", help="mode of the view and report")
    parser.add_argument("liberty")
    parser.add_argument("report")
    parser.add_argument("out")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.liberty) as handle:
        text = handle.read()
    view_cases, report_case = CASES[arguments.mode]
    for case in view_cases:
        with open(os.path.join(arguments.out, f"{case.__name__}.lib"), "w") as handle:
            handle.write(case(text))
    with open(arguments.report) as handle:
        lines = handle.read().split("\n")
    with open(os.path.join(arguments.out, f"{report_case.__name__}.rpt"), "w") as handle:
        handle.write("\n".join(report_case(lines)) + "\n")


if __name__ == "__main__":
    main()
