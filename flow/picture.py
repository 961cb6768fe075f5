#!/usr/bin/env python3
import argparse
import math
import re
import sys
import textwrap
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# UNITS
# Key, legend text and colour, in the order of the legend.
UNITS = [
    ("u_det_in", "u_det_in  detection input", 0x1f77b4),
    ("u_det_ctrl", "u_det_ctrl  detection control", 0x17becf),
    ("u_bf_core", "u_bf_core  gather, interpolator, FFT control", 0xff7f0e),
    ("lane0", "u_bf_core lanes 0 to 4", 0x1a6e1a),
    ("lane1", "", 0xa6d854),
    ("lane2", "", 0x1b9e8a),
    ("lane3", "", 0xb5e3ad),
    ("lane4", "", 0x4daf4a),
    ("u_peak_search", "u_peak_search", 0xd62728),
    ("u_peak_refine", "u_peak_refine  divider", 0xe377c2),
    ("u_pk_out", "u_pk_out  peak output", 0x8c564b),
    ("u_ahb_slave", "u_ahb_slave", 0x9467bd),
    ("u_tap_access", "u_tap_access", 0xbcbd22),
    ("u_reset_sync", "u_reset_sync", 0x393b79),
    ("scan", "scan enable buffers", 0x5a5a5a),
    ("clock", "clock tree buffers", 0x9a9a9a),
    ("rest", "other cells", 0xd0d0d0),
]
UNIT_KEYS = [key for key, _, _ in UNITS]
SLICE_COLOUR = 0x111111

MACROS = {
    "u_chbuf0": ["channel", "buffer"],
    "u_chbuf1": ["channel", "buffer"],
    "u_tapmem0": ["taps, map", "lane 0"],
    "u_tapmem1": ["taps, map", "lane 1"],
    "u_tapmem2": ["taps, map", "lane 2"],
    "u_tapmem3": ["taps, map", "lane 3"],
    "u_spec0": ["spectrum", "S0"],
    "u_spec1": ["spectrum", "S1"],
}
MACRO_SHORT = {"u_chbuf": "C", "u_tapmem": "T", "u_spec": "S"}
UNIT_SHORT = {"rest": "other", "u_det_in": "det_in", "u_det_ctrl": "det_ctrl", "u_bf_core": "bf_core",
              "lane0": "lanes 0 to 4", "u_peak_search": "peak_search", "u_peak_refine": "peak_refine",
              "u_pk_out": "pk_out", "u_ahb_slave": "ahb_slave", "u_tap_access": "tap_access",
              "u_reset_sync": "reset_sync", "scan": "scan_en buffers", "clock": "clock tree"}

# Port groups by name, where the first match counts. A group takes the colour of the unit behind
# its pins.
PORT_GROUPS = [
    ("det", re.compile(r"^det_"), "det_*", 0x1f77b4),
    ("pk", re.compile(r"^pk_"), "pk_*", 0x8c564b),
    ("scan", re.compile(r"^scan_"), "scan_*", 0x2f7f6f),
    ("clock", re.compile(r"^(clk|rst_n)$"), "clk, rst_n", 0x000000),
    ("ahb", re.compile(r"^h"), "h* AHB", 0x9467bd),
]
PORT_TEXT = {"det": "det_*", "pk": "pk_*", "scan": "scan", "clock": "clk", "ahb": "AHB"}

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_CELL = re.compile(r"^(clkbuf|clkinv|memory_clock)")
LANE = re.compile(r"^u_bf_core\.lanes\[(\d+)\]\.")
SLICE_GROUP = re.compile(r"\.(operand|product|accumulator|butterfly)_")
SLICE_GROUP_TEXT = {"operand": "operands", "product": "products", "accumulator": "accumulators",
                    "butterfly": "butterflies"}
# Scan, clock and enable pins tie cells of different units together, so they carry no unit.
UNTRACED_PINS = {"SI", "SE", "CLK", "GCLK", "ENA"}
FANOUT_LIMIT = 200
NEIGHBOUR_RADIUS = 5.0

# The view's bitmap font at size 0, in pixels.
CHAR_WIDTH = 8
LINE_HEIGHT = 15

ORIENT = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
          "FS": db.Trans.M0, "FW": db.Trans.M45, "FN": db.Trans.M90, "FE": db.Trans.M135}


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    sizes = {}
    outputs = defaultdict(set)
    blocks = set()
    signal_pins = defaultdict(list)     # block: pin centres in its own frame
    for path in paths:
        macro = pin = None
        signal = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro, pin = words[1], None
                elif macro is None:
                    continue
                elif key == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif key == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif key == "PIN":
                    pin, signal = words[1], True
                elif pin and key == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif pin and key == "USE":
                    signal = words[1] == "SIGNAL"
                elif pin and key == "RECT" and signal and macro in blocks:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    signal_pins[macro].append(((x0 + x1) / 2, (y0 + y1) / 2))
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, outputs, blocks, signal_pins


# DEF
class Design:
    def __init__(self):
        self.die = []
        self.cells = {}                 # name: (master, x, y, orient)
        self.ports = {}                 # name: (x, y, half width, half height)
        self.nets = []                  # pin lists [(instance, pin)]
        self.unplaced = 0


def statements(stream, first):
    text = first
    while not text.rstrip().endswith(";"):
        text += next(stream)
    return text


def read_def(path, nets=True):
    design = Design()
    scale = 1000.0
    section = None
    placement = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statements(stream, line))
                    design.die = [(int(x) / scale, int(y) / scale) for x, y in points]
                elif words[0] == "NETS" and not nets:
                    break
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                text = statements(stream, line)
                match = placement.search(text)
                if match:
                    design.cells[plain(words[1])] = (words[2], int(match.group(1)) / scale,
                                                     int(match.group(2)) / scale, match.group(3))
                else:
                    design.unplaced += 1
            elif section == "PINS":
                text = statements(stream, line)
                if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                    continue
                shape = re.search(r"\+\s+LAYER\s+\S+" + r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)" * 2, text)
                match = placement.search(text)
                if not (shape and match):
                    raise ValueError(f"{path}: port {words[1]} has no placed shape")
                x0, y0, x1, y1 = (int(value) / scale for value in shape.groups())
                design.ports[words[1]] = (int(match.group(1)) / scale + (x0 + x1) / 2,
                                          int(match.group(2)) / scale + (y0 + y1) / 2,
                                          (x1 - x0) / 2, (y1 - y0) / 2)
            elif section == "NETS":
                # Only the connections are read, and the routing after them is skipped.
                text = line
                while "+" not in text and not text.rstrip().endswith(";"):
                    text += next(stream)
                connections = text.split("+", 1)[0].split(";", 1)[0]
                if not text.rstrip().endswith(";"):
                    for rest in stream:
                        if rest.rstrip().endswith(";"):
                            break
                design.nets.append([(plain(instance), pin) for instance, pin in
                                    re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)])
    if len(design.die) == 2:
        (x0, y0), (x1, y1) = design.die
        design.die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if not design.die or not design.cells:
        raise ValueError(f"{path}: no DIEAREA or no placed COMPONENTS")
    return design


def read_sites(path):
    names = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = re.match(r"^\s*(?:\{([^}]*)\}|(\S+))\s+(-?\d+)\s+(-?\d+)\s*$", line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
            names.append(plain(match.group(1) or match.group(2)))
    return names


# UNIT ASSIGNMENT
def named_unit(name):
    lane = LANE.match(name)
    if lane:
        return "lane" + lane.group(1)
    head = name.split(".", 1)[0]
    if "." in name and head in UNIT_KEYS:
        return head
    if CLOCK_CELL.match(name):
        return "clock"
    return None


def assign_units(design, outputs, blocks):
    unit = {}
    how = {}
    logic = [name for name, (master, *_) in design.cells.items()
             if master not in blocks and not PHYSICAL.match(master)]
    for name in logic:
        key = named_unit(name)
        if key:
            unit[name] = key
            how[name] = "named"

    # Waves outward from the named cells. A cell takes the unit with the most votes among its
    # neighbours of the wave before. A cell that it drives votes 1 and its driver 2/3, each divided
    # by 1 + log2 of the net's fanout, so that broadcast nets count for little.
    index = {name: number for number, name in enumerate(logic)}
    neighbours = defaultdict(list)
    for pins in design.nets:
        cells = [(instance, pin) for instance, pin in pins
                 if instance in index and pin not in UNTRACED_PINS and unit.get(instance) != "clock"]
        drivers = [instance for instance, pin in cells if pin in outputs[design.cells[instance][0]]]
        sinks = [instance for instance, pin in cells if pin not in outputs[design.cells[instance][0]]]
        if len(drivers) != 1 or not sinks or len(sinks) > FANOUT_LIMIT:
            continue
        driver = index[drivers[0]]
        share = 1.0 / (1.0 + math.log2(len(sinks)))
        for sink in sinks:
            neighbours[index[sink]].append((driver, share))
            neighbours[driver].append((index[sink], share * 2 / 3))
    found = {}
    wave = []
    for name, key in unit.items():
        if key != "clock":
            found[index[name]] = UNIT_KEYS.index(key)
            wave.append(index[name])
    while wave:
        votes = defaultdict(Counter)
        for cell in wave:
            for other, vote in neighbours[cell]:
                if other not in found:
                    votes[other][found[cell]] += vote
        wave = sorted(votes)
        for cell in wave:
            tally = votes[cell]
            found[cell] = max(tally, key=lambda rank: (tally[rank], -rank))
    for cell, rank in found.items():
        name = logic[cell]
        if name not in unit:
            unit[name] = UNIT_KEYS[rank]
            how[name] = "connectivity"

    # Buffers of the scan enable tree reach no unit, since scan pins are left out above.
    loads = defaultdict(list)
    for pins in design.nets:
        drivers = [instance for instance, pin in pins
                   if instance in index and pin in outputs[design.cells[instance][0]]]
        for driver in drivers:
            loads[driver].extend((instance, pin) for instance, pin in pins if instance != driver)
    changed = True
    while changed:
        changed = False
        for name in logic:
            if name in unit or not loads[name]:
                continue
            if all(pin in ("SE", "SI") or unit.get(instance) == "scan" for instance, pin in loads[name]):
                unit[name] = "scan"
                how[name] = "scan"
                changed = True

    # Neighbours by place, for cells that no named cell reaches.
    bins = defaultdict(list)
    for name, key in unit.items():
        if key not in ("clock", "scan"):
            _, x, y, _ = design.cells[name]
            bins[(int(x // NEIGHBOUR_RADIUS), int(y // NEIGHBOUR_RADIUS))].append((x, y, key))
    for name in logic:
        if name in unit:
            continue
        _, x, y, _ = design.cells[name]
        column, row = int(x // NEIGHBOUR_RADIUS), int(y // NEIGHBOUR_RADIUS)
        around = Counter(key for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                         for other_x, other_y, key in bins.get((column + dx, row + dy), [])
                         if math.hypot(other_x - x, other_y - y) <= NEIGHBOUR_RADIUS)
        if around:
            unit[name] = max(around, key=lambda key: (around[key], -UNIT_KEYS.index(key)))
            how[name] = "neighbours"
        else:
            unit[name] = "rest"
            how[name] = "rest"
    return unit, how


# DRAWING
class Drawing:
    """Shapes on one layer per style, drawn in the order the styles were made."""

    def __init__(self, bounds, width, margins, layout=None):
        if layout is None:
            layout = db.Layout()
            layout.dbu = 0.001
            layout.create_cell("picture")
        self.layout = layout
        self.top = layout.top_cell()
        self.styles = []
        self.bounds = bounds
        self.width = width
        self.left, self.right, self.above = margins
        self.pixel = bounds.width() / (width - self.left - self.right)     # um per pixel
        self.bottom = bounds.bottom

    def style(self, index, fill, frame=None, width=1, hollow=False):
        self.styles.append((index, fill, fill if frame is None else frame, width, hollow))
        return self.top.shapes(index)

    def layer(self, fill, frame=None, width=1, hollow=False):
        return self.style(self.layout.layer(1000 + len(self.styles), 0), fill, frame, width, hollow)

    def text(self, shapes, string, x, y, halign="left", valign="bottom"):
        text = db.DText(string, db.DTrans(x, y))
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[halign]
        text.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                       "top": db.VAlign.VAlignTop}[valign]
        shapes.insert(text)

    def render(self, path):
        pixel = self.pixel
        box = db.DBox(self.bounds.left - self.left * pixel, self.bottom - 6 * pixel,
                      self.bounds.right + self.right * pixel, self.bounds.top + self.above * pixel)
        height = round(self.width * box.height() / box.width())
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("default-font-size", "0")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("drawing-workers", "4")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, line, hollow in self.styles:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.fill_color = fill
            node.frame_color = frame
            node.width = line
            node.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), node)
        view.zoom_box(box)
        view.save_image(path, self.width, height)
        return height

    def legend(self, entries):
        """Swatches in two columns under the die. An entry is a painter, which fills a box, and a text."""
        pixel = self.pixel
        rows = -(-len(entries) // 2)
        column_width = (self.width - self.left - self.right) / 2 * pixel
        top = self.bottom - (LINE_HEIGHT + 10) * pixel
        text_layer = self.layer(0x000000, width=0)
        for number, (paint, label) in enumerate(entries):
            column, row = divmod(number, rows)
            x = self.bounds.left + column * column_width
            y = top - row * (LINE_HEIGHT + 1) * pixel
            paint(db.DBox(x, y - 9 * pixel, x + 15 * pixel, y))
            self.text(text_layer, label, x + 21 * pixel, y - 4.5 * pixel, "left", "center")
        self.bottom = top - rows * (LINE_HEIGHT + 1) * pixel

    def caption(self, text):
        pixel = self.pixel
        text_layer = self.layer(0x000000, width=0)
        lines = textwrap.wrap(text, int((self.width - self.left - self.right) / CHAR_WIDTH) - 1)
        for number, line in enumerate(lines):
            self.text(text_layer, line, self.bounds.left, self.bottom - (8 + number * LINE_HEIGHT) * pixel,
                      "left", "top")
        self.bottom -= (8 + len(lines) * LINE_HEIGHT) * pixel


def footprint(master, x, y, orient, sizes):
    width, height = sizes[master]
    box = db.DBox(0, 0, width, height).transformed(db.DTrans(ORIENT[orient], 0, 0))
    return box.moved(x - box.left, y - box.bottom)


def macro_pin_side(master, x, y, orient, sizes, pin_centres):
    """Strip along the placed macro's edge that holds its signal pins."""
    width, height = sizes[master]
    trans = db.DTrans(ORIENT[orient], 0, 0)
    outline = db.DBox(0, 0, width, height).transformed(trans)
    shift = db.DVector(x - outline.left, y - outline.bottom)
    placed = [trans * db.DPoint(px, py) + shift for px, py in pin_centres[master]]
    box = outline.moved(shift)
    mean_x = sum(point.x for point in placed) / len(placed)
    mean_y = sum(point.y for point in placed) / len(placed)
    depth = 1.0
    edges = {
        "west": (mean_x - box.left, db.DBox(box.left, box.bottom, box.left + depth, box.top)),
        "east": (box.right - mean_x, db.DBox(box.right - depth, box.bottom, box.right, box.top)),
        "south": (mean_y - box.bottom, db.DBox(box.left, box.bottom, box.right, box.bottom + depth)),
        "north": (box.top - mean_y, db.DBox(box.left, box.top - depth, box.right, box.top)),
    }
    return min(edges.values(), key=lambda edge: edge[0])[1]


def die_edges(points):
    """Edges of the die with the outward normal of each."""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        dx, dy = x1 - x0, y1 - y0
        length = math.hypot(dx, dy)
        normal = (dy / length, -dx / length) if area > 0 else (-dy / length, dx / length)
        edges.append(((x0, y0), (x1, y1), normal))
    return edges


def nearest_edge(edges, x, y):
    def distance(edge):
        (x0, y0), (x1, y1), _ = edge
        dx, dy = x1 - x0, y1 - y0
        t = max(0.0, min(1.0, ((x - x0) * dx + (y - y0) * dy) / (dx * dx + dy * dy)))
        return math.hypot(x - x0 - t * dx, y - y0 - t * dy)
    return min(range(len(edges)), key=lambda number: distance(edges[number]))


def draw_macros(drawing, design, sizes, pin_centres, blocks, short):
    """Draws the SRAM outlines, pin edges and names, and returns a painter for the legend swatch."""
    pixel = drawing.pixel
    fill = drawing.layer(0xf2f2f2, 0x000000, width=2)
    pin_edges = drawing.layer(0x000000)
    names = drawing.layer(0x000000, width=0)
    for name, (master, x, y, orient) in sorted(design.cells.items()):
        if master not in blocks:
            continue
        box = footprint(master, x, y, orient, sizes)
        fill.insert(box)
        if pin_centres[master]:
            pin_edges.insert(macro_pin_side(master, x, y, orient, sizes, pin_centres))
        instance = name.split(".")[0]
        numbered = re.match(r"^(u_[a-z]+?)(\d+)$", instance)
        if short and numbered and numbered.group(1) in MACRO_SHORT:
            lines = [MACRO_SHORT[numbered.group(1)] + numbered.group(2)]
        else:
            lines = [instance] + MACROS.get(instance, [])
        first = box.center().y + (len(lines) - 1) * LINE_HEIGHT * pixel / 2
        for number, line in enumerate(lines):
            drawing.text(names, line, box.center().x, first - number * LINE_HEIGHT * pixel,
                         "center", "center")

    def paint(box):
        fill.insert(box)
        pin_edges.insert(db.DBox(box.left, box.bottom, box.left + 3 * pixel, box.top))
    return paint


def draw_outline(drawing, design):
    drawing.layer(0xffffff, 0x000000, width=2, hollow=True).insert(
        db.DPolygon([db.DPoint(x, y) for x, y in design.die]))


# PLACEMENT PICTURE
def placement_picture(path, width, small, design, sizes, pin_centres, blocks, unit, how, slices, source):
    die = db.DPolygon([db.DPoint(x, y) for x, y in design.die])
    drawing = Drawing(die.bbox(), width, (6, 6, 6) if small else (56, 12, 12))
    pixel = drawing.pixel

    # CELLS BY UNIT
    layers = {key: drawing.layer(colour) for key, _, colour in UNITS}
    slice_layer = drawing.layer(SLICE_COLOUR)
    slice_set = set(slices)
    counts = Counter()
    for name, key in unit.items():
        master, x, y, orient = design.cells[name]
        box = footprint(master, x, y, orient, sizes)
        if name in slice_set:
            slice_layer.insert(box)
        else:
            layers[key].insert(box)
            counts[key] += 1

    paint_macro = draw_macros(drawing, design, sizes, pin_centres, blocks, small)
    draw_outline(drawing, design)

    # PORT PINS
    # A mark outside the die edge for each pin, coloured by interface, and a name beside each
    # group, or beside each pin of a group of three or fewer.
    edges = die_edges(design.die)
    depth = 4 * pixel
    along = max(0.4, 2 * pixel)
    groups = defaultdict(list)
    for name, (x, y, _, _) in sorted(design.ports.items()):
        group = next((key for key, pattern, _, _ in PORT_GROUPS if pattern.match(name)), None)
        if group is None:
            raise ValueError(f"port {name} is in no interface group")
        groups[(group, nearest_edge(edges, x, y))].append((name, x, y))
    marks = {key: drawing.layer(colour) for key, _, _, colour in PORT_GROUPS}
    names = {key: drawing.layer(colour, width=0) for key, _, _, colour in PORT_GROUPS}
    port_counts = Counter()
    for (group, edge), pins in sorted(groups.items()):
        (x0, y0), _, (nx, ny) = edges[edge]
        for _, x, y in pins:
            if nx:
                marks[group].insert(db.DBox(x0, y - along / 2, x0 + nx * depth, y + along / 2))
            else:
                marks[group].insert(db.DBox(x - along / 2, y0, x + along / 2, y0 + ny * depth))
        port_counts[group] += len(pins)
        if small and nx < 0:
            continue
        if len(pins) > 3:
            middle = len(pins) // 2
            pins = [(PORT_TEXT[group], sorted(x for _, x, _ in pins)[middle],
                     sorted(y for _, _, y in pins)[middle])]
        gap = depth + 3 * pixel
        for name, x, y in pins:
            if nx < 0:
                drawing.text(names[group], name, x0 - gap, y, "right", "center")
            elif nx > 0:
                drawing.text(names[group], name, x0 + gap, y, "left", "center")
            elif ny < 0:
                drawing.text(names[group], name, x, y0 - gap, "center", "top")
            else:
                drawing.text(names[group], name, x, y0 + gap, "center", "bottom")

    # LANE AND SLICE LABELS
    # Each lane is named where it is densest, and each column group of slices below its
    # registers, or above them where another group lies below.
    plates = drawing.layer(0xffffff, 0x808080)
    plate_text = drawing.layer(0x000000, width=0)

    def plate(string, x, y):
        half_width = (len(string) * CHAR_WIDTH + 6) * pixel / 2
        half_height = LINE_HEIGHT * pixel / 2
        plates.insert(db.DBox(x - half_width, y - half_height, x + half_width, y + half_height))
        drawing.text(plate_text, string, x, y, "center", "center")

    bin_size = 4.0
    for key in UNIT_KEYS:
        if not key.startswith("lane") or not counts[key]:
            continue
        density = Counter()
        for name, value in unit.items():
            if value == key:
                _, x, y, _ = design.cells[name]
                density[(int(x // bin_size), int(y // bin_size))] += 1
        best = max(density, key=lambda spot: (sum(density.get((spot[0] + dx, spot[1] + dy), 0)
                                                  for dx in (-1, 0, 1) for dy in (-1, 0, 1)), spot))
        plate(key[4:] if small else f"lane {key[4:]}",
              (best[0] + 0.5) * bin_size, (best[1] + 0.5) * bin_size)
    if not small:
        columns = defaultdict(db.DBox)
        for name in slices:
            field = SLICE_GROUP.search(name)
            if field:
                master, x, y, orient = design.cells[name]
                columns[SLICE_GROUP_TEXT[field.group(1)]] += footprint(master, x, y, orient, sizes)
        gap = (LINE_HEIGHT / 2 + 3) * pixel
        for group, box in sorted(columns.items()):
            below = db.DBox(box.left, box.bottom - 2 * gap, box.right, box.bottom)
            clear = all(not other.overlaps(below) for name, other in columns.items() if name != group)
            plate(group, box.center().x, box.bottom - gap if clear else box.top + gap)

    # LEGEND
    def painter(colour):
        return lambda box: drawing.layer(colour).insert(box)

    def lane_painter(box):
        lane_colours = [colour for key, _, colour in UNITS if key.startswith("lane")]
        step = box.width() / len(lane_colours)
        for number, colour in enumerate(lane_colours):
            drawing.layer(colour).insert(db.DBox(box.left + number * step, box.bottom,
                                                 box.left + (number + 1) * step, box.top))

    entries = []
    lane_total = sum(counts[key] for key in UNIT_KEYS if key.startswith("lane"))
    for key, text, colour in UNITS:
        if key == "lane0":
            label = UNIT_SHORT[key] if small else f"{text}, as labelled ({lane_total:,})"
            entries.append((lane_painter, label))
        elif counts[key] and not key.startswith("lane"):
            entries.append((painter(colour), UNIT_SHORT[key] if small else f"{text} ({counts[key]:,})"))
    label = "slice registers" if small else f"slice registers ({len(slices):,})"
    entries.append((painter(SLICE_COLOUR), label))
    entries.append((paint_macro, "SRAM" if small else "SRAM macro, signal pins on the thick edge"))
    for key, _, text, _ in PORT_GROUPS:
        if port_counts[key]:
            entries.append((lambda box, key=key: marks[key].insert(
                db.DBox(box.left, box.bottom + 3 * pixel, box.right, box.top - 3 * pixel)),
                f"{text} pins" if small else f"{text} pins ({port_counts[key]})"))
    drawing.legend(entries)

    # CAPTION
    if small:
        drawing.caption(f"Placement from {source}.")
    else:
        methods = Counter(how.values())
        macros = sum(1 for master, *_ in design.cells.values() if master in blocks)
        drawing.caption(
            f"Placement from {source}, with {sum(counts.values()) + len(slices):,} logic cells and {macros} "
            "SRAMs and without fillers, decaps and taps. Detections enter at the det_* pins in the notch and pass "
            "through u_det_in into the channel buffers. The lanes between S0 and S1 calibrate and transform "
            "them, and peak search, the divider and u_pk_out return the peaks at the pk_* pins on the south "
            "edge. "
            f"Registers ({methods['named']:,}) take the unit of their instance name. The "
            f"{methods['connectivity']:,} cells with generated names are assigned in waves outward from "
            "the registers along the nets. Each takes the unit with most votes among its neighbours of the "
            "wave before, where a cell that it drives votes 1 and its driver 2/3, each divided by "
            f"1 + log2(fanout). Scan, clock and enable pins and nets of over {FANOUT_LIMIT} loads are not "
            f"followed. The {methods['scan']:,} buffers that feed only scan enable pins form their own "
            f"group, and the {methods['neighbours'] + methods['rest']:,} cells that no register reaches "
            f"take the unit most common within {NEIGHBOUR_RADIUS:g} um.")
    return drawing.render(path)


# PATCH PICTURE
# The cells of an ECO in red over the cells of the start layout in grey. Each new cell is drawn at
# least a few pixels wide, so that a lone gate stays visible.
def patch_picture(path, width, design, sizes, pin_centres, blocks, added, registers, source):
    die = db.DPolygon([db.DPoint(x, y) for x, y in design.die])
    drawing = Drawing(die.bbox(), width, (56, 12, 12))
    pixel = drawing.pixel
    start_layer = drawing.layer(0xd0d0d0)
    added_layer = drawing.layer(0xd62728)
    register_layer = drawing.layer(0x000000)
    starts = 0
    for name, (master, x, y, orient) in design.cells.items():
        if master in blocks or name in added or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        start_layer.insert(footprint(master, x, y, orient, sizes))
        starts += 1
    paint_macro = draw_macros(drawing, design, sizes, pin_centres, blocks, False)
    grow = 1.5 * pixel
    for name in sorted(added):
        master, x, y, orient = design.cells[name]
        box = footprint(master, x, y, orient, sizes).enlarged(grow, grow)
        (register_layer if name in registers else added_layer).insert(box)
    plates = drawing.layer(0xffffff, 0x808080)
    labels = drawing.layer(0x000000, width=0)
    for name in sorted(registers):
        master, x, y, orient = design.cells[name]
        box = footprint(master, x, y, orient, sizes)
        label = name.split("$")[0]
        right = box.left - 12 * pixel
        plates.insert(db.DBox(right - (len(label) * CHAR_WIDTH + 4) * pixel, box.center().y - 8 * pixel,
                              right + 2 * pixel, box.center().y + 8 * pixel))
        drawing.text(labels, label, right, box.center().y, "right", "center")
    draw_outline(drawing, design)
    drawing.legend([
        (lambda box: start_layer.insert(box), f"cells of the start layout ({starts:,})"),
        (lambda box: added_layer.insert(box), f"cells added by the patch ({len(added) - len(registers):,})"),
        (lambda box: register_layer.insert(box), f"registers added by the patch ({len(registers)})"),
        (paint_macro, "SRAM macro, signal pins on the thick edge"),
    ])
    drawing.caption(
        f"Cells of the ECO in {source}, without fillers, decaps and taps. The new cells are drawn "
        f"{grow:.1f} um larger on every side than they are.")
    return drawing.render(path)


# SPARE PICTURE
# Spare clusters over the cells of the layout in grey: each cluster's box framed, its cells in
# colour by clock, and the revision cells marked. Small cells are drawn a few pixels larger.
SPARE_NAME = re.compile(r"^spare_(\d+)_")
REVISION_NAME = re.compile(r"^u_ahb_slave\.u_revision\.u_bit(\d+)_(low|high)$")


def spare_picture(path, width, design, sizes, pin_centres, blocks, source):
    die = db.DPolygon([db.DPoint(x, y) for x, y in design.die])
    drawing = Drawing(die.bbox(), width, (56, 12, 12))
    pixel = drawing.pixel
    cell_layer = drawing.layer(0xd0d0d0)
    frame_layer = drawing.layer(0xd62728, 0xd62728, width=2, hollow=True)
    gate_layer = drawing.layer(0xd62728)
    flop_layer = drawing.layer(0x1f77b4)
    hclk_layer = drawing.layer(0x2ca02c)
    revision_layer = drawing.layer(0x000000)
    clusters = defaultdict(db.DBox)
    revision = []
    cells = 0
    grow = 0.6 * pixel
    for name, (master, x, y, orient) in design.cells.items():
        if master in blocks or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        box = footprint(master, x, y, orient, sizes)
        spare = SPARE_NAME.match(name)
        if spare:
            clusters[spare.group(1)] += box
            if "_hclk_" in name:
                hclk_layer.insert(box.enlarged(grow, grow))
            elif master.startswith("DFF"):
                flop_layer.insert(box.enlarged(grow, grow))
            else:
                gate_layer.insert(box.enlarged(grow, grow))
        elif REVISION_NAME.match(name):
            revision.append(box)
        else:
            cell_layer.insert(box)
            cells += 1
    if not clusters:
        raise ValueError("no spare cells in the layout")
    if len(revision) != 8:
        raise ValueError(f"{len(revision)} revision cells in the layout, not 8")
    for box in clusters.values():
        frame_layer.insert(box.enlarged(3 * pixel, 3 * pixel))
    paint_macro = draw_macros(drawing, design, sizes, pin_centres, blocks, False)
    marked = db.DBox()
    for box in revision:
        marked += box
    revision_layer.insert(marked.enlarged(4 * pixel, 4 * pixel))
    plates = drawing.layer(0xffffff, 0x808080)
    labels = drawing.layer(0x000000, width=0)
    label = "revision ties"
    left = marked.right + 8 * pixel
    plates.insert(db.DBox(left - 2 * pixel, marked.center().y - 8 * pixel,
                          left + (len(label) * CHAR_WIDTH + 4) * pixel, marked.center().y + 8 * pixel))
    drawing.text(labels, label, left, marked.center().y, "left", "center")
    draw_outline(drawing, design)
    spares = sum(1 for name in design.cells if SPARE_NAME.match(name))
    drawing.legend([
        (lambda box: cell_layer.insert(box), f"cells of the layout ({cells:,})"),
        (lambda box: frame_layer.insert(box), f"spare clusters ({len(clusters)}), {spares:,} cells"),
        (lambda box: gate_layer.insert(box), "spare gates and ties"),
        (lambda box: flop_layer.insert(box), "spare flops on clk"),
        (lambda box: hclk_layer.insert(box), "spare flops on hclk"),
        (lambda box: revision_layer.insert(box), "revision tie cells, by the ID read mux"),
        (paint_macro, "SRAM macro, signal pins on the thick edge"),
    ])
    drawing.caption(
        f"Spare clusters and revision cells in {source}, without fillers, decaps and taps. Spare cells "
        f"are drawn {grow:.1f} um larger on every side than they are.")
    return drawing.render(path), len(clusters), spares


# METAL ECO PICTURE
# A metal-only change over its base layout: cells in grey, spare clusters framed, the spares that the
# change uses in black, and the wiring of its changed nets that the base lacks, by metal, with the
# wiring that it takes away in grey. Wires and small cells are drawn a few pixels wider.
ECO_METALS = (("M1", 0xff7f0e), ("M2", 0x1f77b4), ("M3", 0x2ca02c))


def net_wiring(path, names):
    """Wiring statements of the named nets, as (layer, x0, y0, x1, y1) in um for wires."""
    wiring = {name: set() for name in names}
    current = None
    scale = 1000.0
    in_nets = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not in_nets:
                if words[:1] == ["UNITS"]:
                    scale = float(words[3])
                in_nets = words[:1] == ["NETS"]
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[:1] == ["-"]:
                current = plain(words[1]) if plain(words[1]) in wiring else None
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
            if match:
                layer, x, y, x2, y2 = match.groups()
                x2 = x if x2 == "*" else x2
                y2 = y if y2 == "*" else y2
                x, y, x2, y2 = (int(value) / scale for value in (x, y, x2, y2))
                wiring[current].add((layer, min(x, x2), min(y, y2), max(x, x2), max(y, y2)))
            if line.rstrip().endswith(";"):
                current = None
    return wiring


def metal_eco_picture(path, width, design, sizes, pin_centres, blocks, base_path, final_path, changes, source):
    nets = [name for kind, name in changes if kind == "net"]
    used = {name for kind, name in changes if kind == "spare"}
    absent = sorted(name for name in used if name not in design.cells)
    if not nets or not used or absent:
        raise ValueError(f"the change names {len(nets)} nets and {len(used)} spares, {len(absent)} of them absent")
    base = net_wiring(base_path, nets)
    final = net_wiring(final_path, nets)
    die = db.DPolygon([db.DPoint(x, y) for x, y in design.die])
    drawing = Drawing(die.bbox(), width, (56, 12, 12))
    pixel = drawing.pixel
    cell_layer = drawing.layer(0xe0e0e0)
    frame_layer = drawing.layer(0xd62728, 0xd62728, width=1, hollow=True)
    spare_layer = drawing.layer(0xf4a6a6)
    used_layer = drawing.layer(0x000000)
    removed_layer = drawing.layer(0x7f7f7f)
    clusters = defaultdict(db.DBox)
    for name, (master, x, y, orient) in design.cells.items():
        if master in blocks or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        box = footprint(master, x, y, orient, sizes)
        spare = SPARE_NAME.match(name)
        if spare:
            clusters[spare.group(1)] += box
            if name not in used:
                spare_layer.insert(box.enlarged(0.5 * pixel, 0.5 * pixel))
        else:
            cell_layer.insert(box)
    for box in clusters.values():
        frame_layer.insert(box.enlarged(3 * pixel, 3 * pixel))
    paint_macro = draw_macros(drawing, design, sizes, pin_centres, blocks, False)

    # WIRING
    grow = 1.0 * pixel
    added = Counter()
    removed = 0
    for name in nets:
        for layer, x0, y0, x1, y1 in sorted(base[name] - final[name]):
            removed_layer.insert(db.DBox(x0, y0, x1, y1).enlarged(grow, grow))
            removed += 1
    metal_layers = {metal: drawing.layer(colour) for metal, colour in ECO_METALS}
    for metal, _ in ECO_METALS:
        for name in nets:
            for layer, x0, y0, x1, y1 in sorted(final[name] - base[name]):
                if layer == metal:
                    metal_layers[metal].insert(db.DBox(x0, y0, x1, y1).enlarged(grow, grow))
                    added[metal] += 1
    unknown = sum(1 for name in nets for entry in final[name] - base[name] if entry[0] not in metal_layers)
    if unknown:
        raise ValueError(f"{unknown} new wires above M3")
    for name in sorted(used):
        master, x, y, orient = design.cells[name]
        used_layer.insert(footprint(master, x, y, orient, sizes).enlarged(2 * pixel, 2 * pixel))

    # CLUSTER LABELS
    plates = drawing.layer(0xffffff, 0x808080)
    labels = drawing.layer(0x000000, width=0)
    for cluster in sorted({SPARE_NAME.match(name).group(1) for name in used}):
        box = clusters[cluster]
        label = f"spare_{cluster}"
        left = box.right + 6 * pixel
        plates.insert(db.DBox(left - 2 * pixel, box.center().y - 8 * pixel,
                              left + (len(label) * CHAR_WIDTH + 4) * pixel, box.center().y + 8 * pixel))
        drawing.text(labels, label, left, box.center().y, "left", "center")
    draw_outline(drawing, design)
    entries = [(lambda box: cell_layer.insert(box), "cells of the base layout"),
               (lambda box: frame_layer.insert(box), f"spare clusters ({len(clusters)})"),
               (lambda box: spare_layer.insert(box), "spares left"),
               (lambda box: used_layer.insert(box), f"spares used ({len(used)})")]
    entries += [(lambda box, metal=metal: metal_layers[metal].insert(box), f"new {metal} wires ({added[metal]})")
                for metal, _ in ECO_METALS]
    entries.append((lambda box: removed_layer.insert(box), f"wires taken away ({removed})"))
    entries.append((paint_macro, "SRAM macro, signal pins on the thick edge"))
    drawing.legend(entries)
    drawing.caption(
        f"Metal-only change of {source} over its base layout, without fillers, decaps and taps. New wires of "
        f"the {len(nets)} changed nets are those that the base layout's entry of the net lacks, drawn "
        f"{grow:.1f} um wider on every side; vias are not drawn.")
    return drawing.render(path), len(used), sum(added.values()), removed


# ROUTED PICTURE
METALS = [("M2", 0x4e79a7), ("M3", 0xe15759), ("M4", 0x59a14f), ("M5", 0xf28e2b), ("M6", 0xb07aa1),
          ("M7", 0x17becf)]
ROUTING_DATATYPE = 0
SUPPLY_DATATYPE = 5
VIA_DATATYPE = 10


def routed_picture(path, width, def_path, lefs, design, sizes, pin_centres, blocks, source):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.routing_datatype = ROUTING_DATATYPE
    config.special_routing_datatype = SUPPLY_DATATYPE
    config.via_geometry_datatype = VIA_DATATYPE
    for switch in ("produce_pins", "produce_obstructions", "produce_blockages", "produce_labels",
                   "produce_lef_pins", "produce_cell_outlines", "produce_fills", "produce_regions",
                   "produce_placement_blockages"):
        setattr(config, switch, False)
    options.lefdef_config = config
    routed = db.Layout()
    routed.read(def_path, options)
    # Vias and cells are instances; only the wires, which are shapes of the top cell, are drawn.
    routed.top_cell().prune_subcells()

    die = db.DPolygon([db.DPoint(x, y) for x, y in design.die])
    drawing = Drawing(die.bbox(), width, (12, 12, 12), routed)
    found = {}
    for index in routed.layer_indexes():
        info = routed.get_info(index)
        if info.datatype == ROUTING_DATATYPE:
            found[info.name] = index
    shapes = 0
    for metal, colour in METALS:
        if metal not in found:
            raise ValueError(f"{def_path}: no {metal} wires")
        drawing.style(found[metal], colour)
        shapes += routed.top_cell().shapes(found[metal]).size()
    paint_macro = draw_macros(drawing, design, sizes, pin_centres, blocks, False)
    draw_outline(drawing, design)

    entries = [(lambda box, colour=colour: drawing.layer(colour).insert(box), f"{metal} wires")
               for metal, colour in METALS]
    entries.append((paint_macro, "SRAM macro, signal pins on the thick edge"))
    drawing.legend(entries)
    drawing.caption(
        f"Routed layout from {source}, with {shapes:,} wire shapes of the signal nets. M7 is drawn on top "
        "and M2 at the bottom, and the supply nets, vias and cells are not drawn.")
    return drawing.render(path), shapes


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Placement and routed pictures of the block from its DEF.")
    parser.add_argument("view", choices=("placement", "routed", "patch", "spares", "metal_eco"))
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--sites", help="slice sites of the placement stage (placement view)")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="width in pixels")
    parser.add_argument("--small", help="also a small version of the placement picture")
    parser.add_argument("--small-width", type=int, default=400)
    parser.add_argument("--source", help="run or file named in the caption, by default the DEF")
    parser.add_argument("--edits", help="edit list of an ECO, whose cells the patch view marks (patch view)")
    parser.add_argument("--base", help="DEF of the base layout (metal_eco view)")
    parser.add_argument("--changes", help="record of a metal-only change, kind and name a row (metal_eco view)")
    args = parser.parse_args()
    source = args.source or args.def_file

    try:
        sizes, outputs, blocks, pin_centres = read_lefs(args.lef)
        design = read_def(args.def_file, nets=args.view == "placement")
        missing = sorted({master for master, *_ in design.cells.values() if master not in sizes})
        if missing:
            raise ValueError(f"no LEF macro for {', '.join(missing[:5])}")
        if design.unplaced:
            raise ValueError(f"{args.def_file}: {design.unplaced} components are not placed")
        pictures = []
        if args.view == "placement":
            if not args.sites:
                raise ValueError("the placement view needs --sites")
            slices = read_sites(args.sites)
            absent = [name for name in slices if name not in design.cells]
            if absent:
                raise ValueError(f"{len(absent)} slice registers are not in {args.def_file}, "
                                 f"the first {absent[0]}")
            unit, how = assign_units(design, outputs, blocks)
            for method, count in sorted(Counter(how.values()).items()):
                print(f"cells by {method}: {count}")
            tally = Counter(unit.values())
            for key in UNIT_KEYS:
                if tally[key]:
                    print(f"unit {key}: {tally[key]}")
            for picture, width, small in ((args.out, args.width, False), (args.small, args.small_width, True)):
                if picture:
                    height = placement_picture(picture, width, small, design, sizes, pin_centres, blocks,
                                               unit, how, slices, source)
                    pictures.append((picture, width, height))
        elif args.view == "patch":
            if not args.edits:
                raise ValueError("the patch view needs --edits")
            added = set()
            registers = set()
            with open(args.edits) as stream:
                for line in stream:
                    words = line.split()
                    if words and words[0] == "cell":
                        name = words[1].strip("{}")
                        added.add(name)
                        if words[2].startswith(("DFF", "SDF")):
                            registers.add(name)
            absent = sorted(name for name in added if name not in design.cells)
            if not added or absent:
                raise ValueError(f"{len(absent)} of {len(added)} patch cells are not in {args.def_file}")
            print(f"patch cells: {len(added)}, registers {len(registers)}")
            height = patch_picture(args.out, args.width, design, sizes, pin_centres, blocks, added, registers,
                                   source)
            pictures.append((args.out, args.width, height))
        elif args.view == "metal_eco":
            if not (args.base and args.changes):
                raise ValueError("the metal_eco view needs --base and --changes")
            with open(args.changes) as stream:
                changes = [line.rstrip("\n").split("\t") for line in stream][1:]
            height, used, added, removed = metal_eco_picture(args.out, args.width, design, sizes, pin_centres, blocks,
                                                             args.base, args.def_file, changes, source)
            print(f"spares used: {used}, new wires: {added}, wires taken away: {removed}")
            pictures.append((args.out, args.width, height))
        elif args.view == "spares":
            height, clusters, spares = spare_picture(args.out, args.width, design, sizes, pin_centres, blocks,
                                                     source)
            print(f"spare clusters: {clusters}, spare cells: {spares}")
            pictures.append((args.out, args.width, height))
        else:
            height, shapes = routed_picture(args.out, args.width, args.def_file, args.lef, design, sizes,
                                            pin_centres, blocks, source)
            print(f"wire shapes: {shapes}")
            pictures.append((args.out, args.width, height))
        for picture, width, height in pictures:
            check = lay.PixelBuffer.read_png(picture)
            if (check.width(), check.height()) != (width, height):
                raise ValueError(f"{picture} is {check.width()} x {check.height()}, not {width} x {height}")
            print(f"wrote {picture} ({width} x {height})")
    except (OSError, ValueError, RuntimeError) as error:
        print(f"picture: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
