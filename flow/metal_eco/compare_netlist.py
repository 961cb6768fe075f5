"""Lists the pin connections that differ between a base netlist and a metal-only ECO's.

A cell added, removed or given another master fails. The connections that moved are printed
one a line (instance, pin, base net, trial net), and --expect gives how many there must be.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(");") + 2:] if ");" in text else text
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = (master, {pin: net for pin, net in PIN.findall(pins)})
    if not cells:
        sys.exit(f"no cells read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("trial")
    parser.add_argument("--expect", type=int, help="number of moved connections")
    args = parser.parse_args()
    base = read_netlist(args.base)
    trial = read_netlist(args.trial)
    faults = 0
    for name in sorted(set(base) - set(trial)):
        print(f"FAIL cell {name} removed")
        faults += 1
    for name in sorted(set(trial) - set(base)):
        print(f"FAIL cell {name} added")
        faults += 1
    moved = []
    for name in sorted(set(base) & set(trial)):
        if base[name][0] != trial[name][0]:
            print(f"FAIL cell {name} is {trial[name][0]}, was {base[name][0]}")
            faults += 1
            continue
        before, after = base[name][1], trial[name][1]
        for pin in sorted(set(before) | set(after)):
            if before.get(pin) != after.get(pin):
                moved.append((name, pin, before.get(pin, "open"), after.get(pin, "open")))
    print(f"cells: {len(base)} in the base, {len(trial)} in the trial")
    for name, pin, old, new in moved:
        print(f"moved {name}/{pin}: {old} -> {new}")
    print(f"moved connections: {len(moved)}")
    if args.expect is not None and len(moved) != args.expect:
        print(f"FAIL expected {args.expect} moved connection(s)")
        faults += 1
    if faults:
        return 1
    print("PASS same cells and masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
