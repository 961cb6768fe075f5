#!/usr/bin/env python3
import argparse
import os
import re
import sys


def replace_once(text, pattern, replacement, case):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{case}: the abstract has no match for {pattern}")
    return changed


def pin_moved(text):
    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        return f"{match.group(1)}{x0 + 0.048:.3f} {y0:.3f} {x1 + 0.048:.3f} {y1:.3f} ;"
    return replace_once(text, r"(  PIN det_tdata\[0\]\n(?:.*\n)*?\s+RECT )(\S+) (\S+) (\S+) (\S+) ;", shift,
                        "pin_moved")


def pin_missing(text):
    return replace_once(text, r"^  PIN scan_out\[3\]\n(?:.*\n)*?  END scan_out\[3\]\n", "", "pin_missing")


def pin_covered(text):
    clock = re.search(r"  PIN clk\n(?:.*\n)*?\s+RECT (.*) ;", text)
    if not clock:
        sys.exit("pin_covered: the abstract has no pin clk")
    return replace_once(text, r"^(    LAYER M5 DESIGNRULEWIDTH .*\n)", rf"\g<1>      RECT {clock.group(1)} ;\n",
                        "pin_covered")


# A square in the north-east corner of the bounding box, which the notch holds.
def notch_obstruction(text):
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit("notch_obstruction: the abstract has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    square = f"{width - 2:.3f} {height - 2:.3f} {width - 1:.3f} {height - 1:.3f}"
    return replace_once(text, r"^(    LAYER M4 DESIGNRULEWIDTH .*\n)", rf"\g<1>      RECT {square} ;\n",
                        "notch_obstruction")


def wrong_size(text):
    return replace_once(text, r"^  SIZE (\S+) BY (\S+) ;",
                        lambda match: f"  SIZE {match.group(1)} BY {float(match.group(2)) + 1:.3f} ;", "wrong_size")


def supply_strap(text):
    return replace_once(text, r"(  PIN VDD\n(?:.*\n)*?      LAYER M7 ;\n)\s+RECT .*\n", r"\g<1>", "supply_strap")


def unparsed(text):
    return replace_once(text, r"(  PIN hsel\n    DIRECTION INPUT ;\n)", r"\g<1>    CAPACITANCE 0.010 ;\n", "unparsed")


CASES = [pin_moved, pin_missing, pin_covered, notch_obstruction, wrong_size, supply_strap, unparsed]


def main():
    parser = argparse.ArgumentParser(description="Writes the bad abstracts, each a copy of the built one with one fault.")
    parser.add_argument("lef", help="built abstract")
    parser.add_argument("out", help="folder for the bad copies")
    arguments = parser.parse_args()
    with open(arguments.lef) as handle:
        text = handle.read()
    os.makedirs(arguments.out, exist_ok=True)
    for case in CASES:
        with open(os.path.join(arguments.out, f"{case.__name__}.lef"), "w") as handle:
            handle.write(case(text))
    print(f"wrote {len(CASES)} bad abstracts into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
