#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# Taken in order: the first rule that matches a cell gives its kind.
KINDS = [
    ("macro", lambda name, master: master.startswith("fake")),
    ("fill", lambda name, master: master.startswith("FILLER")),
    ("decap", lambda name, master: master.startswith("DECAP")),
    ("tap", lambda name, master: master.startswith("TAPCELL")),
    ("spare", lambda name, master: name.startswith("spare_")),
    ("hold buffer", lambda name, master: name.startswith("hold")),
    ("clock", lambda name, master: re.match(r"(clkbuf|clk_|sram_clock)", name) is not None),
    ("logic", lambda name, master: True),
]
NOT_IN_UTILIZATION = ("fill", "decap")


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = float(words[1]) * float(words[3])
    return sizes


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not rows or not section:
        raise ValueError("no ROW or COMPONENTS")
    cells = re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M)
    return units, rows, cells


def main():
    parser = argparse.ArgumentParser(description="Count a layout's cells and area by kind.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--core-area", type=float, required=True, help="um2")
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lef_dir)
        units, rows, cells = read_layout(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"MISS cannot read: {error}")
        return 2
    counts = {kind: 0 for kind, _ in KINDS}
    areas = {kind: 0.0 for kind, _ in KINDS}
    for name, master in cells:
        if master not in sizes:
            print(f"MISS cannot read: no LEF size for {master}")
            return 2
        kind = next(kind for kind, rule in KINDS if rule(name, master))
        counts[kind] += 1
        areas[kind] += sizes[master]
    used = sum(area for kind, area in areas.items() if kind not in NOT_IN_UTILIZATION)
    placed = sum(count for kind, count in counts.items() if kind not in ("fill", "decap", "tap", "macro"))
    print(f"{'kind':12} {'cells':>8} {'area_um2':>10}")
    for kind, _ in KINDS:
        print(f"{kind:12} {counts[kind]:8d} {areas[kind]:10.1f}")
    print(f"placed cells without taps, fill and decap: {placed}")
    print(f"utilization without fill and decap: {100 * used / args.core_area:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
