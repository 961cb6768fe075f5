import contextlib
import functools
import glob
import gzip
import os
import re
import shlex
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY_DIR = os.path.join(PLATFORM, "lib", "NLDM")
ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
MODEL_DIR = os.path.join(ROOT, "tb", "models")


# LIBERTY
LINE = re.compile(r'^[ \t]*(cell|pin|pg_pin|ff|latch|statetable|direction|function|state_function|next_state|'
                  r'clocked_on|enable|data_in|clear|preset|clock_gating_integrated_cell)[ \t]*[(:][ \t]*(.*?)[ \t]*[;{]?[ \t]*$', re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # name -> [direction, function]
        self.sequential = []    # [kind, var1, var2, attributes]
        self.statetable = False
        self.gating = None


def read_liberty(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = None
    pin = None
    group = None
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in LINE.finditer(text):
        key, value = match.groups()
        if key == "cell":
            name = value.rstrip(") ").strip().strip('"')
            cell = Cell(name) if name in wanted else None
            if cell:
                cells[name] = cell
            pin = None
            group = None
            continue
        if cell is None:
            continue
        if key == "pg_pin":
            pin = None
            group = None
        elif key == "pin":
            pin = value.rstrip(") ").strip().strip('"')
            cell.pins.setdefault(pin, [None, None])
            group = None
        elif key in ("ff", "latch"):
            names = [part.strip().strip('"') for part in value.rstrip(") ").split(",")]
            group = [key, names[0], names[1] if len(names) > 1 else None, {}]
            cell.sequential.append(group)
            pin = None
        elif key == "statetable":
            cell.statetable = True
            pin = None
            group = None
        elif key == "clock_gating_integrated_cell":
            cell.gating = value.strip('"')
        elif key == "direction" and pin:
            cell.pins[pin][0] = value
        elif key in ("function", "state_function") and pin:
            cell.pins[pin][1] = value.strip('"')
        elif group is not None and key in ("next_state", "clocked_on", "enable", "data_in", "clear", "preset"):
            group[3][key] = value.strip('"')
    return cells


def read_cells(names):
    """Liberty cells of the kit for the given names.

    The three threshold flavours share their functions, so the RVT files are read once for all
    and only a cell that RVT lacks is sought in its own flavour."""
    pattern = re.compile(r"^(.*_ASAP7_75t_)(L|R|SL)$")
    bases = {}
    for name in names:
        match = pattern.match(name)
        if match:
            bases.setdefault(match.group(1) + "R", []).append(name)
    cells = {}
    pending = set(bases)
    for flavour in ["RVT", "LVT", "SLVT"]:
        suffix = {"RVT": "R", "LVT": "L", "SLVT": "SL"}[flavour]
        wanted = {base[:-1] + suffix: base for base in pending
                  if flavour == "RVT" or any(alias.endswith("_" + suffix) for alias in bases[base])}
        if not wanted:
            continue
        paths = sorted(glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_*_{flavour}_TT_*.lib*")))
        paths = [path for path in paths if "FAKE" not in path]
        if not paths:
            raise SystemExit(f"no Liberty files for {flavour} in {LIBERTY_DIR}")
        for path in paths:
            for name, cell in read_liberty(path, set(wanted)).items():
                base = wanted[name]
                pending.discard(base)
                for alias in bases[base]:
                    copy = Cell(alias)
                    copy.pins, copy.sequential = cell.pins, cell.sequential
                    copy.statetable, copy.gating = cell.statetable, cell.gating
                    cells[alias] = copy
    return cells


# BOOLEAN FUNCTIONS
# Liberty precedence: inversion, then XOR, then AND, then OR.
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def starts_operand(token):
        return token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token))

    def or_expr():
        node = and_expr()
        while peek() in ("+", "|"):
            take()
            node = ("|", node, and_expr())
        return node

    def and_expr():
        node = xor_expr()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("&", node, xor_expr())
        return node

    def xor_expr():
        node = unary()
        while peek() == "^":
            take()
            node = ("^", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("~", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("~", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = or_expr()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"cannot read function '{text}'")
        return ("var", token)

    node = or_expr()
    if peek() is not None:
        raise ValueError(f"trailing text in function '{text}'")
    return node


def to_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "~":
        return f"~{to_verilog(node[1])}"
    return f"({to_verilog(node[1])} {kind} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "~":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"|": left | right, "&": left & right, "^": left ^ right}[kind]


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


# CELL ROLES
def inputs(cell):
    return [pin for pin, (direction, _) in cell.pins.items() if direction == "input"]


def outputs(cell):
    return [pin for pin, (direction, _) in cell.pins.items() if direction == "output"]


@functools.lru_cache(maxsize=None)
def buffer_polarity(cell):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    if cell.sequential or cell.statetable or len(inputs(cell)) != 1 or len(outputs(cell)) != 1:
        return None
    function = cell.pins[outputs(cell)[0]][1]
    if not function:
        return None
    node = parse_function(function)
    source = inputs(cell)[0]
    if variables(node) != {source}:
        return None
    low = evaluate(node, {source: 0})
    high = evaluate(node, {source: 1})
    if low == 0 and high == 1:
        return 0
    if low == 1 and high == 0:
        return 1
    return None


@functools.lru_cache(maxsize=None)
def scan_flop(cell):
    """(clock pin, scan output pin, polarity from SI) of a mux-scan flop, else None."""
    if len(cell.sequential) != 1 or cell.sequential[0][0] != "ff":
        return None
    _, state, complement, attributes = cell.sequential[0]
    if "SI" not in cell.pins or "SE" not in cell.pins or "clear" in attributes or "preset" in attributes:
        return None
    clock = attributes.get("clocked_on", "")
    if not re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", clock):
        return None
    next_state = parse_function(attributes["next_state"])
    names = sorted(variables(next_state))
    # With SE high the next state must follow SI alone.
    polarity = None
    for bits in range(1 << len(names)):
        values = {name: (bits >> position) & 1 for position, name in enumerate(names)}
        if values.get("SE") != 1:
            continue
        flipped = evaluate(next_state, values) ^ values["SI"]
        if polarity is None:
            polarity = flipped
        elif polarity != flipped:
            return None
    for pin in outputs(cell):
        function = cell.pins[pin][1]
        if function and function.strip() == state:
            return clock, pin, polarity
        if function and complement and function.strip() == complement:
            return clock, pin, 1 - polarity
    return None


@functools.lru_cache(maxsize=None)
def clock_gate(cell):
    """(clock pin, gated output pin) of an integrated clock gate, else None."""
    if cell.gating and cell.gating.startswith("latch_posedge") and "CLK" in cell.pins and "GCLK" in cell.pins:
        return "CLK", "GCLK"
    return None


# MODELS
def write_model(cell):
    ports = [pin for pin, (direction, _) in cell.pins.items() if direction in ("input", "output")]
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {cell.pins[pin][0]} {pin};")

    if cell.statetable:
        gate = clock_gate(cell)
        if gate is None or not {"ENA", "SE"} <= set(cell.pins):
            raise SystemExit(f"no model for {cell.name}: state table of an unknown kind")
        # Latch open while the clock is low, as the kit's precontrol gate.
        lines.append("  reg IQ;")
        lines.append("  always @(*) if (!CLK) IQ = ENA | SE;")
    for kind, state, complement, attributes in cell.sequential:
        if "clear" in attributes or "preset" in attributes:
            raise SystemExit(f"no model for {cell.name}: asynchronous clear or preset")
        lines.append(f"  reg {state};")
        if complement:
            lines.append(f"  wire {complement} = ~{state};")
        if kind == "ff":
            clock = parse_function(attributes["clocked_on"])
            edge = f"negedge {clock[1][1]}" if clock[0] == "~" else f"posedge {clock[1]}"
            lines.append(f"  always @({edge}) {state} <= {to_verilog(parse_function(attributes['next_state']))};")
        else:
            enable = to_verilog(parse_function(attributes["enable"]))
            lines.append(f"  always @(*) if ({enable}) {state} = {to_verilog(parse_function(attributes['data_in']))};")
    for pin in ports:
        direction, function = cell.pins[pin]
        if direction == "output":
            if not function:
                raise SystemExit(f"no model for {cell.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {to_verilog(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def project_models():
    """Project models by module name (memories and the clock gate's own model)."""
    found = {}
    for path in sorted(glob.glob(os.path.join(MODEL_DIR, "*.v"))):
        with open(path) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                found[name] = os.path.abspath(path)
    return found


def project_ports():
    """Pin directions of the project's models, by module name."""
    found = {}
    for path in sorted(glob.glob(os.path.join(MODEL_DIR, "*.v"))):
        with open(path) as handle:
            text = handle.read()
        for module, body in re.findall(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
            pins = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b(?:\s+(?:wire|reg))?(?:\s*\[[^]]*\])?\s*"
                                               r"([\w\s,]+?)(?=,\s*(?:input|output|inout)\b|$)", body.strip(), re.S):
                for name in re.findall(r"\w+", names):
                    pins[name] = direction
            found[module] = pins
    return found


def write_models(cell_pins, path):
    """Writes models of the kit's cells used (cell -> pins connected) to path.

    Returns the Liberty cells by name and the project's model files. A cell that Liberty lacks
    and that no instance connects (taps, fill) becomes an empty module."""
    own = project_models()
    files = sorted({own[name] for name in cell_pins if name in own})
    kit = sorted(name for name in cell_pins if name not in own)
    cells = read_cells(list(cell_pins))
    missing = [name for name in kit if name not in cells and cell_pins[name]]
    if missing:
        raise SystemExit(f"no Liberty cell for: {' '.join(missing[:10])}")
    with open(path, "w") as handle:
        handle.write("// Written by scripts/cell_models.py from the kit's Liberty functions.\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in kit:
            if name in cells:
                handle.write(write_model(cells[name]))
            else:
                handle.write(f"module {name} ();\nendmodule\n")
    return cells, files


# NETLIST
NETLIST_TOKEN = re.compile(r"\s*(?://[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|"
                           r"(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},;.:=#]))", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []             # [direction, name, width or None]
        self.instances = []         # [cell, name, {pin: [nets]}]
        self.assigns = []           # [left net, right net]
        self.wires = []             # [name, width or None]


def tokens_of(text):
    position = 0
    length = len(text)
    found = []
    while position < length:
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise SystemExit(f"cannot read netlist near: {text[position:position + 60]!r}")
        position = match.end()
        escaped, name, number, punctuation = match.groups()
        if escaped:
            found.append(("name", escaped))
        elif name:
            found.append(("name", name))
        elif number:
            found.append(("number", number))
        elif punctuation:
            found.append(("punct", punctuation))
    return found


def read_netlist(path):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    netlist = Netlist()
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            raise SystemExit(f"{path}: expected '{value}', found '{tokens[position][1]}'")
        position += 1

    def range_of():
        nonlocal position
        if tokens[position][1] != "[":
            return None
        high = int(tokens[position + 1][1])
        low = int(tokens[position + 3][1])
        position += 5
        return high, low

    def net_expression():
        """List of bit nets, most significant first; constants as '1'b0' style strings."""
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while True:
                bits.extend(net_expression())
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if value == ")":
            return []
        position += 1
        if kind == "number":
            return [value]
        if tokens[position][1] == "[":
            bit = tokens[position + 1][1]
            if tokens[position + 2][1] == ":":
                high, low = int(bit), int(tokens[position + 3][1])
                position += 5
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{value}[{bit}]"]
        width = widths.get(value)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return [value]

    widths = {}
    while position < len(tokens):
        kind, value = tokens[position]
        if value == "module":
            netlist.module = tokens[position + 1][1]
            position += 2
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value in ("input", "output", "inout", "wire"):
            position += 1
            width = range_of()
            while True:
                name = tokens[position][1]
                position += 1
                if width:
                    widths[name] = width
                if value != "wire":
                    netlist.ports.append([value, name, width])
                else:
                    netlist.wires.append([name, width])
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif value == "assign":
            position += 1
            left = net_expression()
            expect("=")
            right = net_expression()
            expect(";")
            if len(left) != len(right):
                raise SystemExit(f"{path}: assign of unequal widths")
            netlist.assigns.extend(zip(left, right))
        elif value == "endmodule":
            position += 1
        elif kind == "name":
            cell = value
            name = tokens[position + 1][1]
            position += 2
            if tokens[position][1] == "#":
                raise SystemExit(f"{path}: parameterised instance {name}")
            expect("(")
            pins = {}
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                pins[pin] = net_expression()
                expect(")")
                if tokens[position][1] == ",":
                    position += 1
            expect(")")
            expect(";")
            netlist.instances.append([cell, name, pins])
        else:
            raise SystemExit(f"{path}: unexpected '{value}'")
    return netlist


def net_text(net):
    return net + " " if net.startswith("\\") else net


def write_netlist(netlist, keep, path, tied_pins=None):
    """Writes the instances with indices in keep; pins in tied_pins[index] are tied low."""
    tied_pins = tied_pins or {}
    lines = [f"module {netlist.module} ({', '.join(name for _, name, _ in netlist.ports)});"]
    for direction, name, width in netlist.ports:
        lines.append(f" {direction} {'[%d:%d] ' % width if width else ''}{name};")
    for name, width in netlist.wires:
        lines.append(f" wire {'[%d:%d] ' % width if width else ''}{net_text(name)};")
    for index in sorted(keep):
        cell, name, pins = netlist.instances[index]
        connections = []
        for pin, nets in pins.items():
            if pin in tied_pins.get(index, ()):
                connections.append(f".{pin}({len(nets)}'b0)")
            elif len(nets) == 1:
                connections.append(f".{pin}({net_text(nets[0])})")
            else:
                connections.append(f".{pin}({{{', '.join(net_text(net) for net in nets)}}})")
        lines.append(f" {cell} {net_text(name)} ({', '.join(connections)});")
    for left, right in netlist.assigns:
        lines.append(f" assign {net_text(left)} = {net_text(right)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# RUNS
def run(command, log, cwd, timeout=3600):
    """Runs command with its output in log; returns its exit status (124 on a time-out)."""
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        if os.path.exists(os.path.join(ROOT, command[0])):
            command = [os.path.join(ROOT, command[0])] + command[1:]
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except OSError as error:
            handle.write(f"{error}\n")
            return 127
        except subprocess.TimeoutExpired:
            handle.write(f"stopped after {timeout} s\n")
            return 124
    return result.returncode


def tail(log, lines=15):
    with open(log) as handle:
        return "".join(handle.readlines()[-lines:])


class Tee:
    def __init__(self, stream):
        self.stream = stream
        self.text = []

    def write(self, text):
        self.text.append(text)
        return self.stream.write(text)

    def flush(self):
        self.stream.flush()


def expect_failure(check, path):
    """Runs check() and passes only if it fails with every line of path in its output."""
    tee = Tee(sys.stdout)
    with contextlib.redirect_stdout(tee):
        status = check()
    output = "".join(tee.text)
    with open(path) as handle:
        wanted = [line.rstrip("\n") for line in handle if line.strip()]
    missing = [line for line in wanted if line not in output]
    if status == 0:
        print(f"FAIL the check passed on a bad input; expected: {wanted[0]}")
        return 1
    if missing:
        print(f"FAIL the check failed without: {missing[0]}")
        return 1
    print(f"PASS the check failed as expected ({os.path.basename(path)})")
    return 0
