import argparse
import os
import random
import shlex
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402



def parse_arguments():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist and shift a pattern "
                                     "through each of them in simulation.")
    parser.add_argument("netlist", nargs="?", default="build/flow/final.v")
    parser.add_argument("--out", help="work folder (default build/scan_shift/NETLIST)")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clocks", default="clk,clk,clk,clk,clk,clk,clk,hclk",
                        help="clock port of each chain, in chain order")
    parser.add_argument("--hold", default="scan_en=1,rst_n=1,hresetn=1",
                        help="inputs held during the shift; all other data inputs are 0")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--seeds", default="1,2", help="random start states of the two-state runs")
    parser.add_argument("--four-state", metavar="COMMAND",
                        help="also run the whole netlist from X with COMMAND FILES.f TOP")
    parser.add_argument("--verilator", default="verilator", help="Verilator command, or 'none'")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--whole", action="store_true",
                        help="Verilator simulates every cell, not only the cones of the scan and clock pins")
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--expect-fail", metavar="FILE",
                        help="pass only if the check fails with every line of FILE in its output")
    return parser.parse_args()


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        for direction, name, width in netlist.ports:
            for bit in bits_of(name, width):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
        own = cell_models.project_ports()
        for index, (cell_name, _, pins) in enumerate(netlist.instances):
            cell = cells.get(cell_name)
            for pin, nets in pins.items():
                direction = cell.pins.get(pin, [None])[0] if cell else own.get(cell_name, {}).get(pin)
                for net in nets:
                    if direction == "output":
                        if net in self.driver:
                            raise SystemExit(f"FAIL scan shift: net {net} has two drivers")
                        self.driver[net] = ("cell", index, pin)

    def instance(self, index):
        return self.netlist.instances[index]

    def through_buffers(self, net):
        """Follows net back through buffers and inverters; returns (net, polarity, driver)."""
        polarity = 0
        seen = set()
        while True:
            if net in seen:
                return net, polarity, ("loop",)
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return net, polarity, ("none",)
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                return net, polarity, driver
            cell_name, _, pins = self.instance(driver[1])
            cell = self.cells.get(cell_name)
            buffer = cell_models.buffer_polarity(cell) if cell else None
            if buffer is None:
                return net, polarity, driver
            polarity ^= buffer
            net = pins[cell_models.inputs(cell)[0]][0]


def bits_of(name, width):
    if not width:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def describe(design, driver, net=""):
    if driver[0] == "none":
        return "a constant value" if "'" in net else "no driver"
    if driver[0] == "loop":
        return "a loop of buffers"
    if driver[0] == "port":
        return f"input port {driver[1]}"
    cell_name, name, _ = design.instance(driver[1])
    return f"{cell_name} {name.lstrip(chr(92))} pin {driver[2]}"


def clock_root(design, index, pin):
    """Port that clocks pin of an instance, through buffers, inverters and clock gates."""
    net = design.instance(index)[2][pin][0]
    for _ in range(64):
        net, _, driver = design.through_buffers(net)
        if driver[0] == "port":
            return driver[1]
        if driver[0] != "cell":
            return None
        cell_name, _, pins = design.instance(driver[1])
        cell = design.cells.get(cell_name)
        gate = cell_models.clock_gate(cell) if cell else None
        if gate is None or driver[2] != gate[1]:
            return None
        net = pins[gate[0]][0]
    return None


# TRACE
def trace_chain(design, chain, scan_flops):
    """Flops of a chain from scan_in to scan_out, its net inversion, or an error message."""
    target = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inversion = 0
    seen = set()
    while True:
        net, polarity, driver = design.through_buffers(net)
        inversion ^= polarity
        if net in seen:
            return flops[::-1], inversion, f"loops back to net {net}"
        seen.add(net)
        if driver[0] == "port":
            if net == target:
                return flops[::-1], inversion, None
            return flops[::-1], inversion, f"reaches {net} instead of {target}"
        if driver[0] != "cell":
            return flops[::-1], inversion, f"net {net} has {describe(design, driver, net)}"
        index = driver[1]
        cell_name, _, pins = design.instance(index)
        role = scan_flops.get(cell_name)
        if role is None or driver[2] != role[1]:
            constant = " (a constant)" if cell_name.startswith("TIE") else ""
            return flops[::-1], inversion, f"net {net} is driven by {describe(design, driver)}{constant}"
        inversion ^= role[2]
        flops.append(index)
        if "SI" not in pins or not pins["SI"]:
            return flops[::-1], inversion, f"scan input of {design.instance(index)[1]} is open"
        net = pins["SI"][0]


# CONES
def shift_cones(design, flops, scan_flops):
    """Instances that the shift can depend on, and the pins tied low in the copy.

    The cone of every scan flop starts at its clock, scan enable and scan input, and that of a
    clock gate at its clock and test enable. Functional data and gate enables are tied low, so
    the shift must work with every gate's own enable off."""
    keep = set()
    tied_pins = {}
    nets = [bit for direction, name, width in design.netlist.ports if direction == "output"
            for bit in bits_of(name, width) if bit.startswith("scan_out")]
    for index in flops:
        keep.add(index)
        role = scan_flops[design.instance(index)[0]]
        pins = design.instance(index)[2]
        tied_pins[index] = {pin for pin in pins if pin not in (role[0], "SE", "SI")
                            and driver_pin(design, index, pin) != "output"}
        nets += [pins[pin][0] for pin in (role[0], "SE", "SI")]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        if driver[0] == "assign":
            nets.append(driver[1])
            continue
        index = driver[1]
        if index in keep:
            continue
        keep.add(index)
        cell_name, _, pins = design.instance(index)
        cell = design.cells.get(cell_name)
        gate = cell_models.clock_gate(cell) if cell else None
        if gate:
            tied_pins[index] = {pin for pin in pins if pin not in (gate[0], "SE")
                                and driver_pin(design, index, pin) != "output"}
        for pin, pin_nets in pins.items():
            if pin not in tied_pins.get(index, ()) and driver_pin(design, index, pin) != "output":
                nets.extend(pin_nets)
    return keep, tied_pins


def driver_pin(design, index, pin):
    cell_name = design.instance(index)[0]
    cell = design.cells.get(cell_name)
    if cell:
        return cell.pins.get(pin, [None])[0]
    return cell_models.project_ports().get(cell_name, {}).get(pin)


# TESTBENCH
def write_testbench(path, design, chains, clocks, holds, cycles, stimulus, captured):
    netlist = design.netlist
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    connections = []
    for direction, name, width in netlist.ports:
        declaration = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            value = holds.get(name, "0")
            lines.append(f"  reg {declaration}{name} = {value};")
        else:
            lines.append(f"  wire {declaration}{name};")
        connections.append(f".{name}({name})")
    lines += [
        "",
        f"  {netlist.module} dut ({', '.join(connections)});",
        "",
        f"  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];",
        f"  reg [{chains - 1}:0] sampled [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer file;",
        "",
        "  // Scan inputs change 2 ns after the falling edges and outputs are sampled 1 ns before the",
        "  // rising ones, so that no edge meets a change, even at a flop on the falling edge.",
        "  initial begin",
        f'    $readmemb("{stimulus}", stimulus);',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #2;",
        "      scan_in = stimulus[cycle];",
        "      #2;",
        "      sampled[cycle] = scan_out;",
        "      #1;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "    end",
        f'    file = $fopen("{captured}", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1)",
        '      $fwrite(file, "%b\\n", sampled[cycle]);',
        "    $fclose(file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CHECK
def check_chain(chain, length, inversion, patterns, outputs, cycles):
    """Error message for a chain whose output is not its input delayed by length cycles."""
    pattern = patterns[chain]
    out = [row[chain] for row in outputs]
    window = out[length:cycles]
    unknown = [cycle for cycle in range(length, cycles) if out[cycle] not in "01"]
    if unknown:
        return f"output is {out[unknown[0]]} in {len(unknown)} cycles from cycle {unknown[0]}"
    expected = [str(int(pattern[cycle - length]) ^ inversion) for cycle in range(length, cycles)]
    wrong = sum(1 for have, want in zip(window, expected) if have != want)
    if wrong == 0:
        return None

    # Measure the delay the output does show, for the message.
    measured = []
    for delay in range(0, cycles - 32):
        for flip in (0, 1):
            if all(out[cycle] == str(int(pattern[cycle - delay]) ^ flip) for cycle in range(delay, cycles)):
                measured.append((delay, flip))
    if len(set("".join(window))) == 1:
        shown = f"stuck at {window[0]}"
    elif measured:
        shown = "shows " + ", ".join(f"{delay} flops{' inverted' if flip else ''}" for delay, flip in measured)
    else:
        shown = "matches the input at no delay"
    return f"{wrong} of {len(window)} bits wrong; output {shown}"


def main():
    arguments = parse_arguments()
    os.chdir(cell_models.ROOT)
    netlist_path = os.path.abspath(arguments.netlist)
    if not os.path.isfile(netlist_path):
        print(f"FAIL scan shift: no netlist {arguments.netlist}")
        return 1
    stem = os.path.splitext(os.path.basename(netlist_path))[0]
    out = os.path.abspath(arguments.out or os.path.join("build", "scan_shift", stem))
    os.makedirs(out, exist_ok=True)
    clocks_of_chains = arguments.clocks.split(",")
    if len(clocks_of_chains) != arguments.chains:
        print("FAIL scan shift: --clocks must name one clock per chain")
        return 1
    holds = dict(item.split("=") for item in arguments.hold.split(",") if item)
    start = time.time()

    # NETLIST AND MODELS
    netlist = cell_models.read_netlist(netlist_path)
    cell_pins = defaultdict(set)
    for cell_name, _, pins in netlist.instances:
        cell_pins[cell_name].update(pins)
    models = os.path.join(out, "cells.v")
    cells, model_files = cell_models.write_models(cell_pins, models)
    design = Design(netlist, cells)
    scan_flops = {}
    for name, cell in cells.items():
        role = cell_models.scan_flop(cell) if cell else None
        if role:
            scan_flops[name] = role

    # TRACE
    failures = []
    chains = {}
    on_chain = {}
    for chain in range(arguments.chains):
        flops, inversion, error = trace_chain(design, chain, scan_flops)
        if error:
            failures.append(f"chain {chain}: broken {len(flops)} flop(s) back from scan_out[{chain}], where {error}")
            continue
        if not flops:
            failures.append(f"chain {chain}: no scan flop between scan_in[{chain}] and scan_out[{chain}]")
            continue
        domains = defaultdict(int)
        for index in flops:
            if index in on_chain:
                failures.append(f"chain {chain}: {netlist.instances[index][1]} is also on chain {on_chain[index]}")
            on_chain[index] = chain
            role = scan_flops[netlist.instances[index][0]]
            domains[clock_root(design, index, role[0])] += 1
            enable, polarity, driver = design.through_buffers(netlist.instances[index][2]["SE"][0])
            if driver != ("port", "scan_en") or polarity:
                failures.append(f"chain {chain}: scan enable of {netlist.instances[index][1]} comes from "
                                f"{describe(design, driver)}{' inverted' if polarity else ''}, not scan_en")
        wanted = clocks_of_chains[chain]
        for domain, count in domains.items():
            if domain != wanted:
                failures.append(f"chain {chain}: {count} flops clocked from {domain or 'no port'}, not {wanted}")
        chains[chain] = (flops, inversion)

    total = sum(1 for cell_name, _, _ in netlist.instances if cell_name in scan_flops)
    off = total - len(on_chain)
    if off and len(chains) == arguments.chains:
        failures.append(f"{off} of {total} scan flops are on no chain")

    with open(os.path.join(out, "chains.txt"), "w") as handle:
        for chain, (flops, inversion) in sorted(chains.items()):
            handle.write(f"# chain {chain}: {len(flops)} flops, {'inverting' if inversion else 'not inverting'}\n")
            for index in flops:
                handle.write(netlist.instances[index][1].lstrip("\\") + "\n")

    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, {total} scan flops")
    for chain, (flops, inversion) in sorted(chains.items()):
        print(f"chain {chain}: {len(flops):5d} flops on {clocks_of_chains[chain]:4s} "
              f"{'inverting' if inversion else 'not inverting'}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"FAIL scan shift: {len(failures)} fault(s) in the traced chains")
        return 1
    if arguments.trace_only:
        print("PASS scan trace")
        return 0

    # STIMULUS
    longest = max(len(flops) for flops, _ in chains.values())
    cycles = longest + arguments.margin
    patterns = []
    for chain in range(arguments.chains):
        generator = random.Random(0x5CA0 + chain)
        patterns.append("".join(str(generator.getrandbits(1)) for _ in range(cycles)))
    stimulus = os.path.join(out, "stimulus.mem")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(patterns[chain][cycle] for chain in reversed(range(arguments.chains))) + "\n")
    captured = os.path.join(out, "captured.mem")
    testbench = os.path.join(out, "scan_shift_tb.sv")
    clock_ports = sorted(set(clocks_of_chains))
    write_testbench(testbench, design, arguments.chains, clock_ports, holds, cycles, stimulus, captured)

    # SIMULATION
    # The four-state run takes the whole netlist from X. Verilator, two-state, takes the cones of
    # the scan and clock pins only, which it builds in a fraction of the time, from two random
    # start states.
    runs = []
    if arguments.four_state:
        files = os.path.join(out, "files_four_state.f")
        with open(files, "w") as handle:
            handle.write("\n".join([models] + model_files + [netlist_path, testbench]) + "\n")
        if os.path.exists(captured):
            os.remove(captured)
        log = os.path.join(out, "four_state.log")
        status = cell_models.run(shlex.split(arguments.four_state) + [files, "scan_shift_tb"], log, out)
        if status != 0 or not os.path.exists(captured):
            print(cell_models.tail(log))
            print(f"FAIL scan shift: the four-state run failed (exit {status}), see {log}")
            return 1
        kept = os.path.join(out, "captured_four_state.mem")
        os.replace(captured, kept)
        runs.append(("four-state, whole netlist", kept))

    if arguments.verilator != "none":
        simulated = netlist_path
        label = "whole netlist"
        if not arguments.whole:
            flops = [index for chain_flops, _ in chains.values() for index in chain_flops]
            keep, tied_pins = shift_cones(design, flops, scan_flops)
            simulated = os.path.join(out, "shift_cones.v")
            cell_models.write_netlist(netlist, keep, simulated, tied_pins)
            label = f"cones, {len(keep)} instances"
        files = os.path.join(out, "files_verilator.f")
        with open(files, "w") as handle:
            handle.write("\n".join([models] + model_files + [simulated, testbench]) + "\n")
        build_log = os.path.join(out, "verilator.log")
        command = [arguments.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", "scan_shift_tb", "--Mdir", os.path.join(out, "obj"),
                   "-j", str(arguments.threads), "-CFLAGS", "-O0", "-f", files]
        status = cell_models.run(command, build_log, out)
        binary = os.path.join(out, "obj", "Vscan_shift_tb")
        if status != 0 or not os.path.exists(binary):
            print(cell_models.tail(build_log))
            print(f"FAIL scan shift: the simulation did not build (exit {status}), see {build_log}")
            return 1
        for seed in arguments.seeds.split(","):
            if os.path.exists(captured):
                os.remove(captured)
            log = os.path.join(out, f"verilator_seed{seed}.log")
            status = cell_models.run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log, out)
            if status != 0 or not os.path.exists(captured):
                print(cell_models.tail(log))
                print(f"FAIL scan shift: the Verilator run with start seed {seed} failed (exit {status}), see {log}")
                return 1
            kept = os.path.join(out, f"captured_verilator_seed{seed}.mem")
            os.replace(captured, kept)
            runs.append((f"Verilator, {label}, start seed {seed}", kept))
    if not runs:
        print("FAIL scan shift: no simulation was run")
        return 1

    # CHECK
    for label, _ in runs:
        print(f"simulated: {label}")
    for label, path in runs:
        with open(path) as handle:
            rows = [line.strip()[::-1].lower() for line in handle if line.strip()]
        if len(rows) != cycles:
            failures.append(f"{label}: {len(rows)} samples instead of {cycles}")
            continue
        for chain, (flops, inversion) in sorted(chains.items()):
            error = check_chain(chain, len(flops), inversion, patterns, rows, cycles)
            if error:
                failures.append(f"chain {chain} ({label}, {len(flops)} flops traced): {error}")
    for failure in failures:
        print(f"FAIL {failure}")
    seconds = time.time() - start
    if failures:
        print(f"FAIL scan shift: {len(failures)} fault(s), {cycles} cycles, {seconds:.0f} s")
        return 1
    print(f"PASS scan shift: {len(chains)} chains, {cycles} cycles, {len(runs)} run(s), {seconds:.0f} s")
    return 0


def entry():
    arguments = parse_arguments()
    if arguments.expect_fail:
        return cell_models.expect_failure(main, os.path.abspath(arguments.expect_fail))
    return main()


if __name__ == "__main__":
    sys.exit(entry())
