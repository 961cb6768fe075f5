"""Copies a gate netlist for equivalence: the scan outputs become inner wires, fill and tap cells go."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header = re.search(r"module\s+cobija_bf\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{source}: no module cobija_bf")
ports = [name.strip() for name in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

text, count = re.subn(r"\boutput(\s+\[\s*7\s*:\s*0\s*\]\s+scan_out\s*;)", r"wire\1", text)
if count != 1:
    sys.exit(f"{source}: scan_out is not declared as an 8-bit output")

# Cells without logic pins
text = re.sub(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\s*\n", "", text, flags=re.M)

open(target, "w").write(text)
