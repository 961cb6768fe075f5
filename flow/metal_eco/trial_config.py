"""Writes a trial's sign-off configuration: the release's, with [files] on the trial's layout and a
[frozen] table against the base layout."""

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the release configuration")
    parser.add_argument("output")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--start", required=True, help="the base layout's DEF")
    parser.add_argument("--frozen", required=True, help="comma-separated layers the ECO must not change")
    args = parser.parse_args()

    with open(args.config) as stream:
        text = stream.read()
    release = tomllib.loads(text)
    if "frozen" in release:
        sys.exit(f"{args.config} has a [frozen] table already")
    if "files" not in release:
        sys.exit(f"{args.config} has no [files] table")

    # FILES
    section = re.search(r"^\[files\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    body = re.sub(r"^\s*odb\s*=.*\n", "", section.group(1), flags=re.M)
    for key, value in (("def", args.def_file), ("gds", args.gds)):
        line = f'{key} = "{value}"'
        body, count = re.subn(rf"^\s*{key}\s*=.*$", line, body, flags=re.M)
        if count == 0:
            body = line + "\n" + body
    text = text[: section.start(1)] + body + text[section.end(1):]

    # FROZEN
    layers = [layer for layer in args.frozen.split(",") if layer]
    if not layers:
        sys.exit("no frozen layers given")
    text = text.rstrip("\n") + "\n\n# METAL-ONLY ECO\n[frozen]\n"
    text += f'start = "{args.start}"\n'
    text += 'keep = ["base_layers", "pins", "outline", "clock_tree"]\n'
    text += "layers = [" + ", ".join(f'"{layer}"' for layer in layers) + "]\n"

    tomllib.loads(text)
    with open(args.output, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
