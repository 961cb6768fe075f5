#!/usr/bin/env python3
"""Copy of a routed DEF in which the first changed net of a change record with a horizontal M2 wire
gets one more M2 wire, 1 um on from that wire's end, that leads nowhere."""
import csv
import re
import sys


def main():
    source, changes, target = sys.argv[1:4]
    with open(changes) as stream:
        names = [row[1] for row in csv.reader(stream, delimiter="\t") if row and row[0] == "net"]
    with open(source) as stream:
        lines = stream.readlines()
    for net in names:
        in_net = False
        for index, line in enumerate(lines):
            if line.startswith(f"    - {net} "):
                in_net = True
            if not in_net:
                continue
            match = re.search(r"(\+ ROUTED|NEW) M2 \( (\d+) (\d+) \) \( (\d+) \* \)", line)
            if match:
                x, y = int(match.group(4)), int(match.group(3))
                lines.insert(index + 1, f"      NEW M2 ( {x} {y} ) ( {x + 1000} * )\n")
                with open(target, "w") as stream:
                    stream.writelines(lines)
                print(f"{net}: M2 wire added from {x / 1000:.3f} {y / 1000:.3f}")
                return 0
            if line.rstrip().endswith(";"):
                break
    sys.exit("no changed net with a horizontal M2 wire")


if __name__ == "__main__":
    sys.exit(main())
