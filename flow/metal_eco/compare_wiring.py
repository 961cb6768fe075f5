"""Compares a metal-only ECO's DEF with its base, net by net and layer by layer.

Every net outside the change record must keep its base entry byte for byte, and every section
other than NETS must be equal but for the net count. The changed nets' wiring is compared as
shapes on each layer, and a layer given with --frozen must not differ.
"""

import argparse
import re
import sys
from collections import Counter


def read_vias(lef_paths, def_text):
    layers = {}
    for path in lef_paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.M | re.S):
            layers[match.group(1)] = re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M)
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            layers[name.group(1)] = list(found.groups()) if found else sorted(set(re.findall(r"\+ RECT (\S+)", entry)))
    return layers


def split_def(text):
    """Returns the text outside NETS, with the count line masked, and the NETS entries by name."""
    head, _, rest = text.partition("\nNETS ")
    if not rest:
        sys.exit("no NETS section")
    count_line, _, rest = rest.partition("\n")
    body, _, tail = rest.partition("\nEND NETS")
    if not tail:
        sys.exit("NETS section has no end")
    entries = {}
    for entry in re.split(r"\n(?=    - )", "\n" + body):
        entry = entry.strip("\n")
        if not entry:
            continue
        name = entry.split()[1]
        if name in entries:
            sys.exit(f"net {name} appears twice")
        entries[name] = entry
    return head + "\nNETS <count>\n" + tail, entries


def shapes(entry, vias):
    """Counter of (layer, shape) of an entry's wiring; a via counts on each of its layers."""
    found = Counter()
    for line in entry.split("\n"):
        text = line.strip()
        if text.startswith("+ ROUTED "):
            text = text[9:]
        elif text.startswith("NEW "):
            text = text[4:]
        else:
            continue
        text = text.rstrip(" ;")
        tokens = text.replace("(", " ").replace(")", " ").split()
        if tokens[1:2] == ["TAPER"]:
            del tokens[1]
        layer = tokens[0]
        if len(tokens) == 4 and tokens[3] != "RECT":
            if tokens[3] not in vias:
                sys.exit(f"unknown via {tokens[3]}")
            for via_layer in vias[tokens[3]]:
                found[(via_layer, " ".join(tokens[1:]))] += 1
        elif len(tokens) in (5, 8):
            found[(layer, " ".join(tokens[1:]))] += 1
        else:
            sys.exit(f"unread wiring statement: {line.strip()}")
    return found


def shape_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def shape_points(text):
    """End points of a statement's shape, from its text after the layer."""
    tokens = text.split()
    x, y = int(tokens[0]), int(tokens[1])
    found = [(x, y)]
    if len(tokens) == 4 and tokens[2] != "RECT":
        found.append((x if tokens[2] == "*" else int(tokens[2]), y if tokens[3] == "*" else int(tokens[3])))
    elif tokens[2:3] == ["RECT"]:
        found += [(x + int(tokens[3]), y + int(tokens[4])), (x + int(tokens[5]), y + int(tokens[6]))]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("trial")
    parser.add_argument("changes", help="change record: kind and name, tab-separated, with a header")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--frozen", default="", help="comma-separated layers that must not differ")
    parser.add_argument("--boxes", help="file to write the bounding box of every changed shape to, in um")
    args = parser.parse_args()

    with open(args.base) as stream:
        base_text = stream.read()
    with open(args.trial) as stream:
        trial_text = stream.read()
    changed = set()
    with open(args.changes) as stream:
        next(stream, None)
        for line in stream:
            kind, name = line.rstrip("\n").split("\t")
            if kind == "net":
                changed.add(name)
    vias = read_vias(args.lef, base_text)
    base_rest, base_nets = split_def(base_text)
    trial_rest, trial_nets = split_def(trial_text)
    faults = 0

    # HELD NETS AND SECTIONS
    if base_rest != trial_rest:
        print("FAIL sections outside NETS differ")
        faults += 1
    else:
        print("sections outside NETS: identical but for the net count")
    held = [name for name in base_nets if name not in changed]
    differ = [name for name in held if trial_nets.get(name) != base_nets[name]]
    extra = [name for name in trial_nets if name not in base_nets and name not in changed]
    for name in differ[:20]:
        print(f"FAIL held net {name} differs")
    for name in extra[:20]:
        print(f"FAIL net {name} is new but not in the change record")
    faults += len(differ) + len(extra)
    print(f"held nets: {len(held) - len(differ)} of {len(held)} byte-identical")

    # CHANGED NETS BY LAYER
    removed = Counter()
    added = Counter()
    points = []
    boxes = set()
    for name in sorted(changed):
        before = shapes(base_nets.get(name, ""), vias)
        after = shapes(trial_nets.get(name, ""), vias)
        if name not in trial_nets:
            print(f"FAIL changed net {name} is missing from {args.trial}")
            faults += 1
        for key, number in (before - after).items():
            removed[key[0]] += number
            points += shape_points(key[1])
            boxes.add(tuple(shape_box(shape_points(key[1]))))
        for key, number in (after - before).items():
            added[key[0]] += number
            points += shape_points(key[1])
            boxes.add(tuple(shape_box(shape_points(key[1]))))
        print(f"changed net {name}: {sum(before.values())} shape(s) before, {sum(after.values())} after")
    touched = sorted(set(removed) | set(added), key=lambda layer: (len(layer), layer))
    print("layer  removed  added")
    for layer in touched:
        print(f"{layer:<6} {removed[layer]:>7}  {added[layer]:>5}")
    print(f"layers touched: {' '.join(touched) if touched else 'none'}")
    if args.boxes:
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", base_text, re.M).group(1))
        with open(args.boxes, "w") as stream:
            for x0, y0, x1, y1 in sorted(boxes):
                stream.write(f"{x0 / units:.3f} {y0 / units:.3f} {x1 / units:.3f} {y1 / units:.3f}\n")
    if points:
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", base_text, re.M).group(1))
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        print(f"changed area um: {min(xs) / units:.3f} {min(ys) / units:.3f} {max(xs) / units:.3f} {max(ys) / units:.3f}")
    frozen = [layer for layer in args.frozen.split(",") if layer]
    for layer in frozen:
        if layer in touched:
            print(f"FAIL frozen layer {layer} differs")
            faults += 1
    if faults:
        print(f"FAIL {faults} difference(s) outside the change")
        return 1
    print("PASS only the changed nets differ" + (f", and not on {','.join(frozen)}" if frozen else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
