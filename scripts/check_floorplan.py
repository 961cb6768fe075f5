#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan of the plan."""
import argparse
import os
import re
import sys
from collections import defaultdict

PIN_REACH = 1.0                 # um from its die edge that a pin may lie
PIN_CLEARANCE = 5.0             # um of free core in front of a memory's pins
TOP_LAYER = 7                   # M7
CHAINS = {index: "clk" for index in range(7)}
CHAINS[7] = "hclk"
OFF_CHAINS = re.compile(r"(^|\.)(u_reset_sync\.|stage1(\$|$))")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
NO_LOGIC = re.compile(r"^(FILLER|DECAP)")
MEMORY = re.compile(r"^u_(tapmem[0-3]|spec[01]|chbuf[01])\.u_macro$")


# LEF

def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and name is None and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1].rstrip(";")
            elif pin and words[0] == "RECT":
                masters[name]["pins"][pin]["rects"].append([float(word) for word in words[1:5]])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    masters["_sites"] = sites
    return masters


# DEF

def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def items(body):
    return [item.strip() for item in re.split(r";\s*(?=-|\Z)", body) if item.strip().startswith("-")]


def points(text):
    return [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", text)]


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [(x / dbu, y / dbu) for x, y in points(re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = {}
    for item in items(section(text, "COMPONENTS")):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        components[words[1]] = {
            "master": words[2],
            "at": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / dbu for value in halo.groups()] if halo else None,
        }

    pins = {}
    for item in items(section(text, "PINS")):
        name = item.split()[1]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
        pins[name] = {
            "at": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "layers": re.findall(r"\+\s*LAYER\s+(\S+)", item),
            "special": "USE POWER" in item or "USE GROUND" in item,
            "direction": direction.group(1) if direction else "INPUT",
        }

    blockages = []
    for item in items(section(text, "BLOCKAGES")):
        if item.split()[1] == "PLACEMENT" and "SOFT" not in item and "PARTIAL" not in item:
            for (x0, y0), (x1, y1) in zip(*[iter(points(item))] * 2):
                blockages.append((min(x0, x1) / dbu, min(y0, y1) / dbu, max(x0, x1) / dbu, max(y0, y1) / dbu))

    rows = []
    for row in re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                          text, re.M):
        site, x, y, across, up, step_x, step_y = row
        rows.append((site, int(x) / dbu, int(y) / dbu, int(across) * int(step_x) / dbu))

    nets = {}
    routed_layers = set()
    for name in ("NETS", "SPECIALNETS"):
        for item in items(section(text, name)):
            net = item.split()[1]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
            nets[net] = [(inst, pin) for inst, pin in connections if not re.match(r"-?[\d*]", inst)]
            routed_layers.update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW|NOSHIELD)\s+(\w+)", item))

    via_layers = {}
    for item in items(section(text, "VIAS")):
        layers = set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\w+)", item))
        for group in re.findall(r"\+\s*LAYERS\s+(\w+)\s+(\w+)\s+(\w+)", item):
            layers.update(group)
        via_layers[item.split()[1]] = layers
    return {"dbu": dbu, "die": die, "components": components, "pins": pins, "blockages": blockages, "rows": rows,
            "nets": nets, "routed_layers": routed_layers, "via_layers": via_layers, "text": text}


# GEOMETRY

def inside(point, polygon):
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def eroded(polygon, margin):
    """The rectilinear polygon shrunk by margin, as boxes."""
    xs = sorted({x + d for x, _ in polygon for d in (-margin, margin)})
    ys = sorted({y + d for _, y in polygon for d in (-margin, margin)})
    boxes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            corners = [(cx + dx * margin * 0.999, cy + dy * margin * 0.999) for dx in (-1, 1) for dy in (-1, 1)]
            if inside((cx, cy), polygon) and all(inside(corner, polygon) for corner in corners):
                boxes.append((x0, y0, x1, y1))
    return boxes


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def die_edges(die):
    """Edges of the L die named by side, the notch's two edges as notch_west and notch_south."""
    x0 = min(x for x, _ in die)
    y0 = min(y for _, y in die)
    x1 = max(x for x, _ in die)
    y1 = max(y for _, y in die)
    notch = [(x, y) for x, y in die if x0 < x < x1 and y0 < y < y1]
    edges = []
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        if ax == bx:
            name = "west" if ax == x0 else "east" if ax == x1 else "notch_west"
        else:
            name = "south" if ay == y0 else "north" if ay == y1 else "notch_south"
        edges.append((name, (ax, ay), (bx, by)))
    return edges, (x0, y0, x1, y1), notch[0] if notch else None


def nearest_edge(point, edges):
    best = None
    for name, (ax, ay), (bx, by) in edges:
        x = min(max(point[0], min(ax, bx)), max(ax, bx))
        y = min(max(point[1], min(ay, by)), max(ay, by))
        distance = ((point[0] - x) ** 2 + (point[1] - y) ** 2) ** 0.5
        if best is None or distance < best[1]:
            best = (name, distance)
    return best


def pin_side(component, masters):
    """Die side on which a memory's signal pins lie, from its LEF pins and orientation."""
    master = masters[component["master"]]
    centres = [(rect[0] + rect[2]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL"
               for rect in pin["rects"]]
    west = sum(centres) / len(centres) < master["size"][0] / 2
    orient = component["orient"]
    if orient in ("N", "FS"):
        return "west" if west else "east"
    if orient in ("S", "FN"):
        return "east" if west else "west"
    return "rotated"


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
            for fault in faults[:20]:
                print(f"       {fault}")
            if len(faults) > 20:
                print(f"       and {len(faults) - 20} more")
        else:
            print(f"PASS {name}: {summary}")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for key in ("die_width", "die_height", "notch_width", "notch_height", "core_margin", "macro_halo",
                "utilization", "utilization_tolerance", "routing_layers"):
        if key not in settings:
            raise ValueError(f"{path} sets no {key}")
    return settings


def check_utilization(layout, masters, settings, report):
    core = eroded(layout["die"], float(settings["core_margin"]))
    core_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in core)
    area = 0.0
    for component in layout["components"].values():
        if not NO_LOGIC.match(component["master"]):
            width, height = masters[component["master"]]["size"]
            area += width * height
    share = area / core_area if core_area else 0.0
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    faults = []
    if abs(share - target) > tolerance:
        faults.append(f"{share:.1%} is not within {tolerance:.0%} of {target:.0%}")
    report.check("utilization", faults, f"{area:.0f} um2 of cells, taps and macros in an L core of "
                 f"{core_area:.0f} um2: {share:.1%}")
    return core


def check_outline(layout, settings, report):
    _, (x0, y0, x1, y1), notch = die_edges(layout["die"])
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    cut = (float(settings["notch_width"]), float(settings["notch_height"]))
    faults = []
    if len(layout["die"]) != 6 or notch is None:
        faults.append(f"the die has {len(layout['die'])} corners, not the L's six")
    if (x0, y0) != (0.0, 0.0) or abs(x1 - width) > 1e-3 or abs(y1 - height) > 1e-3:
        faults.append(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, not {width:.3f} x {height:.3f}")
    if notch is not None and (abs(x1 - notch[0] - cut[0]) > 1e-3 or abs(y1 - notch[1] - cut[1]) > 1e-3):
        faults.append(f"notch {x1 - notch[0]:.3f} x {y1 - notch[1]:.3f} um, not {cut[0]:.3f} x {cut[1]:.3f}")
    report.check("outline", faults, f"die {x1 - x0:.3f} x {y1 - y0:.3f} um with the north-east notch, "
                 f"bounding box {(x1 - x0) * (y1 - y0):.0f} um2")


def check_keepouts(layout, masters, settings, core, report):
    halo = float(settings["macro_halo"])
    macros = {name: component for name, component in layout["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    rows = [(x, y, x + length, y + masters["_sites"].get(site, (0, 0.27))[1]) for site, x, y, length in layout["rows"]]
    faults = []
    for name, component in sorted(macros.items()):
        x0, y0, x1, y1 = box_of(component, masters)
        strips = {"west": (x0 - halo, y0, x0, y1), "east": (x1, y0, x1 + halo, y1),
                  "south": (x0, y0 - halo, x1, y0), "north": (x0, y1, x1, y1 + halo)}
        declared = component["halo"] is not None and min(component["halo"]) >= halo - 1e-3
        if not declared:
            for side, strip in strips.items():
                needed = sum(overlap(strip, box) for box in core)
                covered = sum(overlap(strip, box) for box in layout["blockages"])
                open_rows = sum(overlap(strip, box) for box in rows)
                if needed > 1e-3 and covered < 0.9 * needed and open_rows > 1e-3:
                    faults.append(f"{name}: its {side} side has no halo, placement blockage or cut rows")
        ring = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        for other, cell in layout["components"].items():
            if other in macros or cell["at"] is None:
                continue
            if overlap(box_of(cell, masters), ring) > 1e-6:
                faults.append(f"{other} ({cell['master']}) stands within {halo} um of {name}")
    report.check("keepouts", faults, f"{len(macros)} memories with a keep-out of {halo} um (halo, blockage or cut rows)")
    return macros


def check_pins(layout, report):
    edges, (x0, y0, x1, y1), notch = die_edges(layout["die"])
    rules = [
        (re.compile(r"^det_"), ("notch_west", "notch_south"), "the notch's two edges"),
        (re.compile(r"^pk_"), ("south",), "the south edge"),
        (re.compile(r"^(h|scan_)"), ("west",), "the west edge"),
        (re.compile(r"^clk$"), ("south",), "the south edge"),
    ]
    faults = []
    judged = 0
    if notch is None:
        faults.append("the die has no notch")
    for name, pin in sorted(layout["pins"].items()):
        if pin["special"]:
            continue
        if pin["at"] is None:
            faults.append(f"{name} is not placed")
            continue
        side, distance = nearest_edge(pin["at"], edges)
        for pattern, sides, words in rules:
            if pattern.match(name.split("[")[0]):
                judged += 1
                if side not in sides or distance > PIN_REACH:
                    faults.append(f"{name} lies on the {side} edge ({distance:.2f} um off it), not on {words}")
                elif name == "clk" and pin["at"][0] >= (x0 + x1) / 2:
                    faults.append(f"clk lies at x = {pin['at'][0]:.2f} um, right of the centre {(x0 + x1) / 2:.2f}")
                break
    report.check("pins", faults, f"{judged} signal pins on their sides")


def check_memories(layout, masters, macros, core, report):
    faults = []
    found = {MEMORY.match(name).group(1): name for name in macros if MEMORY.match(name)}
    for role in ["tapmem0", "tapmem1", "tapmem2", "tapmem3", "spec0", "spec1", "chbuf0", "chbuf1"]:
        if role not in found:
            faults.append(f"no memory u_{role}.u_macro")
    sides = {name: pin_side(component, masters) for name, component in macros.items()}
    boxes = {name: box_of(component, masters) for name, component in macros.items()}
    for name, side in sorted(sides.items()):
        if side == "rotated":
            faults.append(f"{name} is rotated ({macros[name]['orient']}), so its pins leave the rows' direction")
            continue
        x0, y0, x1, y1 = boxes[name]
        front = (x1, y0, x1 + PIN_CLEARANCE, y1) if side == "east" else (x0 - PIN_CLEARANCE, y0, x0, y1)
        if sum(overlap(front, box) for box in core) < 0.99 * (PIN_CLEARANCE * (y1 - y0)):
            faults.append(f"{name} has its pins {side}, against the core edge")
        for other, box in boxes.items():
            if other != name and overlap(front, box) > 1e-6:
                faults.append(f"{name} has its pins {side}, against {other}")
    if "spec0" in found and "spec1" in found:
        s0, s1 = found["spec0"], found["spec1"]
        if boxes[s0][2] > boxes[s1][0]:
            faults.append("S0 does not stand west of S1")
        lanes = (boxes[s0][2] + boxes[s1][0]) / 2
        for role in ("spec0", "spec1", "chbuf0", "chbuf1"):
            name = found.get(role)
            if name and sides[name] != "rotated":
                centre = (boxes[name][0] + boxes[name][2]) / 2
                toward = "east" if centre < lanes else "west"
                if sides[name] != toward:
                    faults.append(f"{name} has its pins {sides[name]}, away from the lane array")
    report.check("memories", faults, f"{len(macros)} memories with their pins toward open core"
                 f" ({', '.join(f'{n.split(chr(46))[0]} {s}' for n, s in sorted(sides.items()))})")


def check_layers(layout, settings, report):
    faults = []
    top = re.findall(r"M(\d+)", settings["routing_layers"])
    if not top or int(top[-1]) > TOP_LAYER:
        faults.append(f"settings route on {settings['routing_layers']}")
    used = set(layout["routed_layers"])
    for item in layout["pins"].values():
        used.update(item["layers"])
    for via, layers in layout["via_layers"].items():
        if re.search(r"\b%s\b" % re.escape(via), section(layout["text"], "NETS") + section(layout["text"], "SPECIALNETS")):
            used.update(layers)
    for layer in sorted(used):
        match = re.match(r"^M(\d+)$", layer)
        if match and int(match.group(1)) > TOP_LAYER:
            faults.append(f"{layer} carries wires or pins")
    report.check("layers", faults, f"routing on {settings['routing_layers']}, layers in use "
                 f"{', '.join(sorted(l for l in used if re.match(r'^M[0-9]+$', l))) or 'none'}")


def check_chains(layout, masters, report, require):
    loads = defaultdict(list)
    driver = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append(("PIN", pin))
                else:
                    driver[net] = ("PIN", pin)
                continue
            component = layout["components"].get(inst)
            if component is None:
                continue
            direction = masters[component["master"]]["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def master(inst):
        return layout["components"][inst]["master"]

    def successors(net):
        found = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif PASS_THROUGH.match(master(inst)) and pin == "A" and (inst, "Y") in net_of:
                    queue.append(net_of[(inst, "Y")])
        return found

    def domain(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(200):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            if pin == "GCLK":
                net = net_of.get((source, "CLK"))
            elif PASS_THROUGH.match(master(source)):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    scan_flops = {name for name, component in layout["components"].items() if component["master"].startswith("SDFH")}
    stitched = any(successors(net_of[("PIN", f"scan_in[{index}]")]) for index in CHAINS
                   if ("PIN", f"scan_in[{index}]") in net_of)
    if not stitched and not require:
        print(f"NOTE chains: not stitched yet ({len(scan_flops)} scan flops), so not judged")
        return
    faults = []
    on_chains = set()
    lengths = []
    for index, clock in CHAINS.items():
        start = ("PIN", f"scan_in[{index}]")
        if start not in net_of:
            faults.append(f"scan_in[{index}] has no net")
            lengths.append(0)
            continue
        net = net_of[start]
        length = 0
        while True:
            following = successors(net)
            if len(following) != 1:
                faults.append(f"chain {index} forks or breaks after {length} flops: "
                              f"{', '.join(inst if inst != 'PIN' else pin for inst, pin in following) or 'nothing'}")
                break
            inst, pin = following[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {pin}")
                break
            if inst in on_chains:
                faults.append(f"chain {index} meets {inst} a second time")
                break
            on_chains.add(inst)
            length += 1
            flop_clock = domain(inst)
            if flop_clock != clock:
                faults.append(f"chain {index} ({clock}) holds {inst} on {flop_clock}")
            if OFF_CHAINS.search(inst):
                faults.append(f"chain {index} holds {inst}, which stays off the chains")
            if (inst, "QN") not in net_of:
                faults.append(f"{inst} has no QN net")
                break
            net = net_of[(inst, "QN")]
        lengths.append(length)
    for inst in sorted(scan_flops - on_chains):
        faults.append(f"scan flop {inst} is on no chain")
    report.check("chains", faults, f"{len(CHAINS)} chains of {', '.join(map(str, lengths))} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", default="build/flow/6_scan_stitch.def", help="placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (default: the kit's)")
    parser.add_argument("--require-chains", action="store_true", help="fail if the chains are not stitched")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")]
    try:
        masters = read_lef(lefs)
        settings = read_settings(args.settings)
        layout = read_def(args.layout)
        missing = sorted({c["master"] for c in layout["components"].values()} - set(masters))
        if missing:
            raise ValueError(f"no LEF for {', '.join(missing)}")
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_floorplan: {error}")
        return 2

    report = Report()
    check_outline(layout, settings, report)
    core = check_utilization(layout, masters, settings, report)
    macros = check_keepouts(layout, masters, settings, core, report)
    check_pins(layout, report)
    check_memories(layout, masters, macros, core, report)
    check_layers(layout, settings, report)
    check_chains(layout, masters, report, args.require_chains)
    print(f"check_floorplan: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed) on {args.layout}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
