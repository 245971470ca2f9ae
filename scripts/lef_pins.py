#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, flags=re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macro.group(2), flags=re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    if not pins:
        raise ValueError(f"no PIN in {path}")
    size = re.search(r"^\s*SIZE (.*?) ;", macro.group(2), flags=re.M)
    return macro.group(1), size.group(1) if size else None, pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and size of two LEF abstracts of one block.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()
    try:
        old_name, old_size, old_pins = read_pins(args.old)
        new_name, new_size, new_pins = read_pins(args.new)
    except (OSError, ValueError) as error:
        print(f"MISS cannot read: {error}")
        return 2

    misses = []
    if old_name != new_name:
        misses.append(f"macro {old_name} became {new_name}")
    if old_size != new_size:
        misses.append(f"size {old_size} became {new_size}")
    for name in sorted(old_pins.keys() | new_pins.keys()):
        if name not in new_pins:
            misses.append(f"pin {name} is gone")
        elif name not in old_pins:
            misses.append(f"pin {name} is new")
        elif old_pins[name] != new_pins[name]:
            misses.append(f"pin {name} changed its direction, use or shapes")
    print(f"info old: {args.old}, {len(old_pins)} pins")
    print(f"info new: {args.new}, {len(new_pins)} pins")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
