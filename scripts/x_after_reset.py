import argparse
import os
import shlex
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

TESTBENCH = "tb/x_after_reset_tb.sv"
TOP = "x_after_reset_tb"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run a gate netlist from X through both resets and check "
                                     "that no control output stays unknown.")
    parser.add_argument("netlist", nargs="?", default="build/synth/cobija_bf.v")
    parser.add_argument("--out", help="work folder (default build/x_after_reset/NETLIST)")
    parser.add_argument("--simulator", default="tools/gate_sim.sh",
                        help="four-state command, run as COMMAND FILES.f TOP")
    parser.add_argument("--expect-fail", metavar="FILE",
                        help="pass only if the check fails with every line of FILE in its output")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    os.chdir(cell_models.ROOT)
    netlist_path = os.path.abspath(arguments.netlist)
    if not os.path.isfile(netlist_path):
        print(f"FAIL x after reset: no netlist {arguments.netlist}")
        return 1
    stem = os.path.splitext(os.path.basename(netlist_path))[0]
    out = os.path.abspath(arguments.out or os.path.join("build", "x_after_reset", stem))
    os.makedirs(out, exist_ok=True)

    netlist = cell_models.read_netlist(netlist_path)
    cell_pins = defaultdict(set)
    for cell_name, _, pins in netlist.instances:
        cell_pins[cell_name].update(pins)
    models = os.path.join(out, "cells.v")
    _, model_files = cell_models.write_models(cell_pins, models)
    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([models] + model_files + [netlist_path, os.path.abspath(TESTBENCH)]) + "\n")

    log = os.path.join(out, "simulation.log")
    status = cell_models.run(shlex.split(arguments.simulator) + [files, TOP], log, out)
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith(("FAIL", "read ", "checked ")):
            print(line)
    passed = "X-AFTER-RESET PASS" in text
    if status != 0 or not passed:
        if "X-AFTER-RESET" not in text:
            print(cell_models.tail(log))
        print(f"FAIL x after reset: {arguments.netlist} (exit {status}), see {log}")
        return 1
    print(f"PASS x after reset: {arguments.netlist}")
    return 0


def entry():
    arguments = parse_arguments()
    if arguments.expect_fail:
        return cell_models.expect_failure(main, os.path.abspath(arguments.expect_fail))
    return main()


if __name__ == "__main__":
    sys.exit(entry())
