#!/usr/bin/env python3
import argparse
import re
import sys

KEPT_LINES = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW) ")


def pin_view(lines, source):
    header = []
    pins = []
    in_pins = False
    for line in lines:
        if line.startswith("PINS "):
            in_pins = True
        if in_pins:
            pins.append(line)
            if line.startswith("END PINS"):
                in_pins = False
        elif KEPT_LINES.match(line):
            header.append(line)
    if not pins or not pins[-1].startswith("END PINS"):
        raise ValueError("no complete PINS section")
    declared = int(re.match(r"PINS (\d+) ;", pins[0]).group(1))
    found = sum(1 for line in pins if line.lstrip().startswith("- "))
    if found != declared:
        raise ValueError(f"PINS declares {declared} pins, {found} found")
    if not any(line.startswith("DIEAREA") for line in header):
        raise ValueError("no DIEAREA")
    if not any(line.startswith("ROW") for line in header):
        raise ValueError("no ROW")
    comment = [f"# Pin view of {source}, written by scripts/pin_view.py\n"]
    return comment + header + ["\n"] + pins + ["END DESIGN\n"], declared


def main():
    parser = argparse.ArgumentParser(description="Write the pin view of a layout: header, die, rows and pins of its DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="what the layout is, for the view's first line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        with open(args.def_file) as handle:
            view, count = pin_view(handle.readlines(), args.source)
    except (OSError, ValueError, AttributeError) as error:
        print(f"MISS cannot read {args.def_file}: {error}")
        return 2
    with open(args.output, "w") as handle:
        handle.writelines(view)
    print(f"{count} pins of {args.def_file} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
