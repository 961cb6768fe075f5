import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Copy a layout netlist with the D inputs of two registers "
                                     "swapped.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--first", default=r"u_ahb_slave.detections[0]$_SDFFE_PP0P_")
    parser.add_argument("--second", default=r"u_ahb_slave.detections[1]$_SDFFE_PP0P_")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    with open(arguments.netlist) as handle:
        text = handle.read()
    pins = {}
    for name in (arguments.first, arguments.second):
        pattern = re.compile(r"\\" + re.escape(name) + r"\s+\((.*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit("swap_inputs.py: no register %s" % name)
        data = re.search(r"\.D\(([^()]*)\)", match.group(1))
        if not data:
            sys.exit("swap_inputs.py: %s has no D input" % name)
        pins[name] = (match.start(1) + data.start(1), match.start(1) + data.end(1), data.group(1))
    first, second = pins[arguments.first], pins[arguments.second]
    edits = sorted([(first[0], first[1], second[2]), (second[0], second[1], first[2])], reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    with open(arguments.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
