import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import cell_models  # noqa: E402


def parse_arguments():
    parser = argparse.ArgumentParser(description="Copy a netlist with one reset connection cut: the gate "
                                     "nearest the D input of the chosen flop loses its pins on the reset port.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", default="rst_n")
    parser.add_argument("--flop", default=r"u_reset_sync\.rst_n_sampled")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    netlist = cell_models.read_netlist(arguments.netlist)
    cell_pins = {}
    for cell_name, _, pins in netlist.instances:
        cell_pins.setdefault(cell_name, set()).update(pins)
    cells = cell_models.read_cells(list(cell_pins))
    driver = {}
    for index, (cell_name, _, pins) in enumerate(netlist.instances):
        cell = cells.get(cell_name)
        for pin, nets in pins.items():
            if cell and cell.pins.get(pin, [None])[0] == "output":
                for net in nets:
                    driver[net] = index

    flops = [index for index, (_, name, _) in enumerate(netlist.instances) if re.search(arguments.flop, name)]
    if len(flops) != 1:
        raise SystemExit(f"{len(flops)} instances match {arguments.flop}")

    # Breadth first back from the flop, so the cut is the reset connection nearest to it.
    frontier = [flops[0]]
    seen = set()
    for _ in range(6):
        following = []
        for index in frontier:
            if index is None or index in seen:
                continue
            seen.add(index)
            cell_name, name, pins = netlist.instances[index]
            cut = [pin for pin, nets in pins.items() if nets == [arguments.port]]
            if cut:
                return write_copy(arguments, name, cut)
            if cells[cell_name].sequential and index != flops[0]:
                continue
            following += [driver.get(nets[0]) for pin, nets in pins.items()
                          if cells[cell_name].pins[pin][0] == "input" and pin != "CLK"]
        frontier = following
    raise SystemExit(f"no connection to {arguments.port} within six gates of {arguments.flop}")


def write_copy(arguments, instance, pins):
    with open(arguments.netlist) as handle:
        text = handle.read()
    start = text.index(f" {instance} ")
    end = text.index(";", start)
    statement = text[start:end]
    cut = f"{arguments.port}_cut"
    changed = statement
    for pin in pins:
        changed = re.sub(rf"\.{pin}\s*\(\s*{re.escape(arguments.port)}\s*\)", f".{pin}({cut})", changed, count=1)
    if changed.count(cut) != len(pins):
        raise SystemExit(f"cannot find the pins {' '.join(pins)} on {arguments.port} in {instance}")
    text = text[:start] + changed + text[end:]
    text = re.sub(r"(\n\s*wire\s)", rf"\n  wire {cut};\1", text, count=1)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.copy)), exist_ok=True)
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    print(f"cut {instance.lstrip(chr(92))} pins {' '.join(pins)} from {arguments.port}")


if __name__ == "__main__":
    main()
