#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb

import cell_models

OBSTRUCTED = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYER = "M7"
OPENING_REACH = 1.0             # um that a pin opening may extend beyond its pin
SUPPLY_USES = ("POWER", "GROUND")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


def box_text(box, dbu):
    return f"({box.left / dbu:.3f} {box.bottom / dbu:.3f} {box.right / dbu:.3f} {box.top / dbu:.3f})"


def to_dbu(word, dbu, where):
    try:
        value = float(word) * dbu
    except ValueError:
        raise ParseError(f"{where}: '{word}' is not a number")
    if abs(value - round(value)) > 1e-6:
        raise ParseError(f"{where}: {word} is off the {1 / dbu} um grid")
    return int(round(value))


# LEF
class Words:
    def __init__(self, path):
        self.words = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for word in re.findall(r'"[^"]*"|[^\s"]+', line.split("#", 1)[0]):
                    self.words.append((word, number))
        self.index = 0
        self.path = path

    def done(self):
        return self.index >= len(self.words)

    def where(self):
        number = self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0
        return f"{os.path.basename(self.path)} line {number}"

    def next(self):
        if self.done():
            raise ParseError(f"{self.where()}: file ends early")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def expect(self, wanted):
        word = self.next()
        if word != wanted:
            raise ParseError(f"{self.where()}: '{word}' where '{wanted}' belongs")

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)


def read_geometry(words, dbu, shapes):
    layer = None
    while True:
        word = words.next()
        if word == "END":
            return
        where = words.where()
        if word == "LAYER":
            statement = words.statement()
            layer = statement[0]
            options = statement[1:]
            if options not in ([], ["EXCEPTPGNET"]) and not (len(options) == 2 and
                                                            options[0] in ("SPACING", "DESIGNRULEWIDTH")):
                raise ParseError(f"{where}: layer options {' '.join(options)}")
            continue
        if layer is None:
            raise ParseError(f"{where}: {word} before any LAYER")
        if word == "RECT":
            statement = words.statement()
            if statement[:1] == ["MASK"]:
                statement = statement[2:]
            if len(statement) != 4:
                raise ParseError(f"{where}: RECT with {len(statement)} numbers")
            x0, y0, x1, y1 = [to_dbu(value, dbu, where) for value in statement]
            shapes.append((layer, kdb.Polygon(kdb.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))))
        elif word == "POLYGON":
            statement = words.statement()
            if statement[:1] == ["MASK"]:
                statement = statement[2:]
            if len(statement) < 6 or len(statement) % 2:
                raise ParseError(f"{where}: POLYGON with {len(statement)} numbers")
            values = [to_dbu(value, dbu, where) for value in statement]
            shapes.append((layer, kdb.Polygon([kdb.Point(x, y) for x, y in zip(values[0::2], values[1::2])])))
        else:
            raise ParseError(f"{where}: {word} in a port or obstruction")


def read_lef(path, dbu):
    words = Words(path)
    macros = {}
    while not words.done():
        word = words.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            words.statement()
        elif word == "UNITS":
            while (word := words.next()) != "END":
                units = words.statement()
                if word != "DATABASE" or units != ["MICRONS", str(dbu)]:
                    raise ParseError(f"{words.where()}: {word} {' '.join(units)} in UNITS, the DEF has {dbu} per um")
            words.expect("UNITS")
        elif word == "MACRO":
            name = words.next()
            macros[name] = read_macro(words, name, dbu)
        elif word == "END":
            words.expect("LIBRARY")
            if not words.done():
                raise ParseError(f"{words.where()}: text after END LIBRARY")
            return macros
        else:
            raise ParseError(f"{words.where()}: unexpected {word}")
    raise ParseError(f"{words.where()}: no END LIBRARY")


def read_macro(words, name, dbu):
    macro = {"class": None, "origin": None, "foreign": None, "size": None, "pins": {}, "obstructions": []}
    while True:
        word = words.next()
        where = words.where()
        if word == "CLASS":
            macro["class"] = " ".join(words.statement())
        elif word == "ORIGIN":
            macro["origin"] = tuple(to_dbu(value, dbu, where) for value in words.statement())
        elif word == "FOREIGN":
            macro["foreign"] = words.statement()
        elif word == "SIZE":
            statement = words.statement()
            if len(statement) != 3 or statement[1] != "BY":
                raise ParseError(f"{where}: SIZE {' '.join(statement)}")
            macro["size"] = (to_dbu(statement[0], dbu, where), to_dbu(statement[2], dbu, where))
        elif word == "SYMMETRY":
            words.statement()
        elif word == "PIN":
            pin_name = words.next()
            if pin_name in macro["pins"]:
                raise ParseError(f"{where}: pin {pin_name} twice")
            macro["pins"][pin_name] = read_pin(words, pin_name, dbu)
        elif word == "OBS":
            read_geometry(words, dbu, macro["obstructions"])
        elif word == "END":
            words.expect(name)
            return macro
        else:
            raise ParseError(f"{where}: {word} in MACRO {name}")


def read_pin(words, name, dbu):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = words.next()
        where = words.where()
        if word == "DIRECTION":
            pin["direction"] = words.statement()[0]
        elif word == "USE":
            pin["use"] = words.statement()[0]
        elif word == "SHAPE" or word.startswith("ANTENNA"):
            words.statement()
        elif word == "PORT":
            read_geometry(words, dbu, pin["shapes"])
        elif word == "END":
            words.expect(name)
            return pin
        else:
            raise ParseError(f"{where}: {word} in PIN {name}")


# DEF
def def_statements(path, sections):
    """Yields (section, statement words) for the statements of the named sections."""
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words and words[0] in sections:
                    section = words[0]
                elif words[:1] in (["DIEAREA"], ["UNITS"], ["DESIGN"]):
                    yield words[0], words
                continue
            if line.startswith("END ") and line.split()[1] == section:
                section = None
                continue
            text.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(text).split()
                text = []
    if section is not None:
        raise ParseError(f"{os.path.basename(path)}: section {section} has no end")


def point_at(words, index, previous=None):
    """Reads ( x y [ext] ) at words[index]; returns the point, its extension and the next index."""
    if words[index] != "(":
        raise ParseError(f"'{words[index]}' where a point belongs")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise ParseError(f"point ( {' '.join(values)} )")
    if previous is None and "*" in values:
        raise ParseError("a first point with *")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), int(values[2]) if len(values) == 3 else 0, end + 1


def read_def_pin(words):
    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "special": False, "shapes": []}
    ports = []
    port = None
    index = 2
    while words[index] != ";":
        if words[index] != "+":
            raise ParseError(f"pin {pin['name']}: '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = words[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "at": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "at": None}
                ports.append(port)
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first, _, index = point_at(words, index)
            second, _, index = point_at(words, index)
            port["shapes"].append((layer, first, second))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "at": None}
                ports.append(port)
            at, _, index = point_at(words, index)
            if words[index] not in ORIENTATIONS:
                raise ParseError(f"pin {pin['name']}: orientation {words[index]}")
            port["at"] = (at, words[index])
            index += 1
        else:
            raise ParseError(f"pin {pin['name']}: + {keyword}")

    for port in ports:
        if port["at"] is None:
            raise ParseError(f"pin {pin['name']}: a port without a placement")
        (x, y), orientation = port["at"]
        turn = ORIENTATIONS[orientation]
        for layer, first, second in port["shapes"]:
            (ax, ay), (bx, by) = turn(*first), turn(*second)
            pin["shapes"].append((layer, kdb.Box(min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)))
    return pin


def read_special_net(words):
    """Returns the net's name, use and its shapes on the supply layer."""
    name = words[1]
    index = words.index("+") if "+" in words else words.index(";")
    use = None
    shapes = []
    while words[index] != ";":
        if words[index] != "+":
            raise ParseError(f"special net {name}: '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "USE":
            use = words[index]
            index += 1
        elif keyword in ("SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN"):
            index += 1
        elif keyword == "RECT":
            layer = words[index]
            first, _, index = point_at(words, index + 1)
            second, _, index = point_at(words, index)
            if layer == SUPPLY_LAYER:
                shapes.append(kdb.Box(*first, *second))
        elif keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            index = read_wiring(words, index, name, shapes)
        else:
            raise ParseError(f"special net {name}: + {keyword}")
    return name, use, shapes


def read_wiring(words, index, name, shapes):
    while True:
        layer, width = words[index], int(words[index + 1])
        index += 2
        while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        previous = None
        while True:
            word = words[index]
            if word == "(":
                point, extension, index = point_at(words, index, previous)
                if previous is not None:
                    add_segment(layer, width, previous, point, extension, name, shapes)
                previous = point
            elif word in ("NEW", "+", ";"):
                break
            elif word == "MASK":
                index += 2
            elif word == "DO":
                index += 7
            elif previous is not None and (words[index - 1] == ")" or words[index - 2] == "MASK"):
                index += 1              # a via at the last point
            else:
                raise ParseError(f"special net {name}: '{word}' in the wiring on {layer}")
        if words[index] != "NEW":
            return index
        index += 1


def add_segment(layer, width, start, end, extension, name, shapes):
    (x0, y0), (x1, y1) = start, end
    if x0 != x1 and y0 != y1:
        raise ParseError(f"special net {name}: diagonal segment on {layer}")
    if layer != SUPPLY_LAYER:
        return
    half = width // 2
    if x0 == x1:
        shapes.append(kdb.Box(x0 - half, min(y0, y1) - extension, x0 + half, max(y0, y1) + extension))
    else:
        shapes.append(kdb.Box(min(x0, x1) - extension, y0 - half, max(x0, x1) + extension, y0 + half))


def read_def(path):
    layout = {"design": None, "dbu": None, "die": None, "pins": {}, "supplies": {}}
    for section, words in def_statements(path, ("PINS", "SPECIALNETS")):
        if section == "DESIGN":
            layout["design"] = words[1]
        elif section == "UNITS":
            layout["dbu"] = int(words[3])
        elif section == "DIEAREA":
            values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            corners = [kdb.Point(x, y) for x, y in zip(values[0::2], values[1::2])]
            if len(corners) == 2:
                layout["die"] = kdb.Polygon(kdb.Box(corners[0], corners[1]))
            else:
                layout["die"] = kdb.Polygon(corners)
        elif section == "PINS" and words[0] == "-":
            pin = read_def_pin(words)
            layout["pins"][pin["name"]] = pin
        elif section == "SPECIALNETS" and words[0] == "-":
            name, use, shapes = read_special_net(words)
            if use in SUPPLY_USES:
                layout["supplies"][name] = {"use": use, "shapes": shapes}
        elif words[0] != "-":
            raise ParseError(f"{os.path.basename(path)}: {section} statement {' '.join(words[:4])}")
    for key in ("design", "dbu", "die"):
        if layout[key] is None:
            raise ParseError(f"{os.path.basename(path)}: no {key.upper()}")
    return layout


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {faults[0]}")
            for fault in faults[1:20]:
                print(f"       {fault}")
            if len(faults) > 20:
                print(f"       and {len(faults) - 20} more")
        else:
            print(f"PASS {name}: {summary}")


def region_of(shapes):
    region = kdb.Region()
    for shape in shapes:
        region.insert(shape)
    return region.merged()


def area_text(region, dbu):
    return f"{region.area() / dbu / dbu:.3f} um2 at {box_text(region.bbox(), dbu)}"


def check(lef_path, def_path):
    try:
        layout = read_def(def_path)
        dbu = layout["dbu"]
        macros = read_lef(lef_path, dbu)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL cannot parse: {error}")
        print(f"check_abstract: FAIL (cannot parse) on {lef_path}")
        return 1
    report = Report()
    design = layout["design"]
    die = kdb.Region(layout["die"])
    bound = die.bbox()
    notch = kdb.Region(bound) - die
    outside = kdb.Region(bound.enlarged(dbu, dbu)) - die
    um = lambda value: f"{value / dbu:.3f}"

    # MACRO
    faults = []
    if design not in macros or len(macros) != 1:
        print(f"FAIL macro: the LEF holds {', '.join(macros) or 'no macro'}, the DEF's design is {design}")
        print(f"check_abstract: FAIL (no macro {design}) on {lef_path}")
        return 1
    macro = macros[design]
    if macro["class"] != "BLOCK":
        faults.append(f"CLASS {macro['class']}, not BLOCK")
    if macro["origin"] not in (None, (0, 0)):
        faults.append(f"ORIGIN {' '.join(um(value) for value in macro['origin'])}, not 0 0")
    if not macro["foreign"] or macro["foreign"][0] != design:
        faults.append(f"FOREIGN {' '.join(macro['foreign'] or ['missing'])}")
    report.result("macro", faults, f"{design}, CLASS BLOCK")

    # SIZE
    faults = []
    size = (bound.width(), bound.height())
    if bound.left != 0 or bound.bottom != 0:
        faults.append(f"the DEF die starts at ({um(bound.left)} {um(bound.bottom)}), not at the origin")
    if macro["size"] != size:
        shown = " BY ".join(um(value) for value in macro["size"]) if macro["size"] else "missing"
        faults.append(f"SIZE {shown}, the DEF die's bounding box is {um(size[0])} BY {um(size[1])}")
    report.result("SIZE", faults, f"{um(size[0])} BY {um(size[1])}, the bounding box of the DEF die")

    # LAYERS
    obstructions = {}
    for layer, shape in macro["obstructions"]:
        obstructions.setdefault(layer, []).append(shape)
    obstructions = {layer: region_of(shapes) for layer, shapes in obstructions.items()}
    faults = []
    for layer in sorted(set(obstructions) - set(OBSTRUCTED)):
        faults.append(f"obstruction on {layer}, which must stay free")
    for layer in OBSTRUCTED:
        if layer not in obstructions:
            faults.append(f"no obstruction on {layer}")
    report.result("layers", faults, f"obstructions on {OBSTRUCTED[0]} to {OBSTRUCTED[-1]} alone")

    # OUTLINE
    # The technology has no OVERLAP layer, so the L is read from the obstructions of the layers
    # that hold no pins.
    pin_layers = {layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]}
    faults = []
    plain = [layer for layer in OBSTRUCTED if layer in obstructions and layer not in pin_layers]
    for layer in plain:
        difference = obstructions[layer] ^ die
        if not difference.is_empty():
            faults.append(f"obstruction on {layer} differs from the DEF die polygon by {area_text(difference, dbu)}")
    if not plain:
        faults.append("no layer without pins shows the die polygon")
    report.result("outline", faults, f"obstructions on {', '.join(plain)} are the DEF die polygon "
                  f"({layout['die'].num_points()} corners); {', '.join(sorted(set(OBSTRUCTED) & pin_layers))} "
                  f"hold pin openings")

    # NOTCH
    faults = []
    for layer in sorted(obstructions):
        inside = obstructions[layer] & notch
        if not inside.is_empty():
            faults.append(f"obstruction on {layer} in the notch, {area_text(inside, dbu)}")
        beyond = obstructions[layer] - kdb.Region(bound)
        if not beyond.is_empty():
            faults.append(f"obstruction on {layer} outside the die, {area_text(beyond, dbu)}")
    for name, pin in sorted(macro["pins"].items()):
        for layer, shape in pin["shapes"]:
            if not (kdb.Region(shape) & notch).is_empty() or not (kdb.Region(shape) - kdb.Region(bound)).is_empty():
                faults.append(f"pin {name} on {layer} lies outside the L {box_text(shape.bbox(), dbu)}")
    notch_box = notch.bbox()
    report.result("notch", faults, f"no pin and no obstruction in the {um(notch_box.width())} x "
                  f"{um(notch_box.height())} um notch")

    # OPENINGS AND PIN ACCESS
    # Every part of the L left open on a layer must belong to a pin of that layer, and every
    # pin must be clear of the obstruction on its layer. A signal pin's opening must reach the
    # die edge.
    faults = []
    reach = round(OPENING_REACH * dbu)
    open_areas = {layer: die - obstructions[layer] for layer in set(obstructions) & set(OBSTRUCTED)}
    for layer, open_area in sorted(open_areas.items()):
        pins = region_of(shape for pin in macro["pins"].values() for shape_layer, shape in pin["shapes"]
                         if shape_layer == layer)
        stray = open_area - pins.sized(reach)
        if not stray.is_empty():
            faults.append(f"{layer} is open away from its pins, {area_text(stray, dbu)}")
    for name, pin in sorted(macro["pins"].items()):
        for layer, shape in pin["shapes"]:
            if layer not in obstructions:
                continue
            covered = kdb.Region(shape) & obstructions[layer]
            if not covered.is_empty():
                faults.append(f"pin {name} is under the {layer} obstruction, {area_text(covered, dbu)}")
            elif pin["use"] not in SUPPLY_USES:
                opening = open_areas[layer].interacting(kdb.Region(shape))
                if opening.sized(1).interacting(outside).is_empty():
                    faults.append(f"pin {name} on {layer} is enclosed, its opening does not reach the die edge")
    openings = sum(open_area.count() for open_area in open_areas.values())
    report.result("pin access", faults, f"{openings} openings, none beyond {OPENING_REACH} um of a pin; every pin "
                  f"clear on its layer and every signal pin open to the die edge")

    # SIGNAL PINS
    faults = []
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
    def_signals = {name: pin for name, pin in layout["pins"].items()
                   if not pin["special"] and pin["use"] not in SUPPLY_USES}
    for name in sorted(set(def_signals) - set(lef_signals)):
        faults.append(f"pin {name} is in the DEF, not in the LEF")
    for name in sorted(set(lef_signals) - set(def_signals)):
        faults.append(f"pin {name} is in the LEF, not in the DEF")
    for name in sorted(set(def_signals) & set(lef_signals)):
        lef_pin, def_pin = lef_signals[name], def_signals[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"pin {name}: direction {lef_pin['direction']}, the DEF's is {def_pin['direction']}")
        if lef_pin["use"] != def_pin["use"]:
            faults.append(f"pin {name}: USE {lef_pin['use']}, the DEF's is {def_pin['use']}")
        have = sorted((layer, box_text(shape.bbox(), dbu)) for layer, shape in lef_pin["shapes"])
        want = sorted((layer, box_text(box, dbu)) for layer, box in def_pin["shapes"])
        if have != want or any(not shape.is_box() for _, shape in lef_pin["shapes"]):
            shown = lambda shapes: "; ".join(f"{layer} {box}" for layer, box in shapes) or "none"
            faults.append(f"pin {name}: rectangle {shown(have)}, the DEF's is {shown(want)}")
    report.result("signal pins", faults, f"{len(def_signals)} match the DEF in name, direction, layer and rectangle")

    # SUPPLY PINS
    faults = []
    lef_supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES}
    for name in sorted(set(layout["supplies"]) - set(lef_supplies)):
        faults.append(f"supply pin {name} is missing, the DEF has its {len(layout['supplies'][name]['shapes'])} "
                      f"{SUPPLY_LAYER} straps")
    for name in sorted(set(lef_supplies) - set(layout["supplies"])):
        faults.append(f"supply pin {name} is no supply net of the DEF")
    counts = []
    for name in sorted(set(layout["supplies"]) & set(lef_supplies)):
        lef_pin, supply = lef_supplies[name], layout["supplies"][name]
        if lef_pin["use"] != supply["use"]:
            faults.append(f"supply pin {name}: USE {lef_pin['use']}, the DEF's is {supply['use']}")
        if lef_pin["direction"] != "INOUT":
            faults.append(f"supply pin {name}: direction {lef_pin['direction']}, not INOUT")
        for layer in sorted({layer for layer, _ in lef_pin["shapes"]} - {SUPPLY_LAYER}):
            faults.append(f"supply pin {name}: shape on {layer}, the pins are the {SUPPLY_LAYER} straps")
        have = {box_text(shape.bbox(), dbu) for layer, shape in lef_pin["shapes"] if layer == SUPPLY_LAYER}
        want = {box_text(box, dbu) for box in supply["shapes"]}
        if not want:
            faults.append(f"supply net {name} has no {SUPPLY_LAYER} strap in the DEF")
        for box in sorted(want - have):
            faults.append(f"supply pin {name}: {SUPPLY_LAYER} strap {box} of the DEF is missing")
        for box in sorted(have - want):
            faults.append(f"supply pin {name}: {SUPPLY_LAYER} shape {box} is no strap of the DEF")
        counts.append(f"{name} ({supply['use']}) {len(want)}")
    report.result("supply pins", faults, f"{SUPPLY_LAYER} straps of {', '.join(counts)} match the DEF's special nets")

    verdict = "FAIL" if report.failed else "PASS"
    print(f"check_abstract: {verdict} ({report.failed} failed) on {lef_path}, {os.path.getsize(lef_path)} bytes")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(description="Holds the abstract LEF of the block to its final DEF.")
    parser.add_argument("lef", help="abstract LEF")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--expect-fail", metavar="FILE",
                        help="pass only if the check fails with every line of FILE in its output")
    arguments = parser.parse_args()
    if arguments.expect_fail:
        return cell_models.expect_failure(lambda: check(arguments.lef, arguments.layout),
                                          os.path.abspath(arguments.expect_fail))
    return check(arguments.lef, arguments.layout)


if __name__ == "__main__":
    sys.exit(main())
