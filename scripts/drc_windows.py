#!/usr/bin/env python3
"""Windows drawn by the sign-off command's drc runs under several seeds, and their verdicts.

The sign-off command's drc check cuts the die into a grid of windows of about 10 um and checks a
sample of them, drawn by its seed, each from a clip of the GDS (drc/windowN.gds in the run's folder).
This script places each clip on the grid and tallies, over the runs given, the windows that each run
drew, those it added, the union, and the windows that no run drew. It reads each run's verdict of the
drc check, its figures of judged and stock markers, its failed items and its note of the sample
from report.json, and holds the sample and the die's windows to those of the grid. It builds nothing and
judges no rule: the verdicts are the sign-off command's.

A clip is placed on the grid by the median, in x and in y, of the centres of its via layers'
boxes. A clip keeps whole every shape that crosses its window, so rails, straps and long wires run
on beyond it, but a via is small, and a via layer's shapes lie in the window or within a cell of
it; the median sets aside a layer with only a stray via or two, as beside a macro. The via layers
are read by name from the kit's layer properties. The centre must lie at least MARGIN um inside one
grid cell, or the clip is not placed and the script fails. A run whose folder lacks report.json,
the drc check or its clips, or whose clips do not number the sample, fails too.

The places found are written to windows.txt in each run's folder, so that the clips may be deleted
once read; a later tally reads that file where the clips are gone.
"""
import argparse
import glob
import json
import math
import os
import re
import statistics
import sys

WINDOW_UM = 10.0
MARGIN = 1.0
WINDOWS_FILE = "windows.txt"


def die_box(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    break
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
    raise SystemExit(f"{def_path}: no UNITS and DIEAREA read")


def via_layers(properties):
    """GDS layer numbers of the vias, V0 and up, from the kit's KLayout layer properties."""
    with open(properties) as handle:
        text = handle.read()
    layers = sorted({int(number) for number in re.findall(r"<name>\s*(\d+)\s*/\s*0\s+V\d+ drawing\s*</name>", text)})
    if len(layers) < 5:
        raise SystemExit(f"{properties}: {len(layers)} via layers read")
    return layers


def clip_centre(path, vias):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells")
    top = tops[0]
    xs = []
    ys = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 0 and info.layer in vias:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                centre = region.bbox().to_dtype(layout.dbu).center()
                xs.append(centre.x)
                ys.append(centre.y)
    if len(xs) < 3:
        raise ValueError(f"vias on {len(xs)} layers")
    return statistics.median(xs), statistics.median(ys)


def place(centre, die, columns, rows):
    x0, y0, x1, y1 = die
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows
    cx, cy = centre
    column = math.floor((cx - x0) / width)
    row = math.floor((cy - y0) / height)
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"centre ({cx:.2f}, {cy:.2f}) lies outside the die")
    inside_x = min(cx - x0 - column * width, x0 + (column + 1) * width - cx)
    inside_y = min(cy - y0 - row * height, y0 + (row + 1) * height - cy)
    if min(inside_x, inside_y) < MARGIN:
        raise ValueError(f"centre ({cx:.2f}, {cy:.2f}) lies within {MARGIN} um of a window edge")
    return column, row


def run_windows(folder, die, columns, rows, vias):
    """The windows that one run drew, from its clips or, where they are gone, from windows.txt."""
    clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    saved = os.path.join(folder, WINDOWS_FILE)
    if not clips:
        if not os.path.exists(saved):
            raise SystemExit(f"{folder}: no window clips and no {WINDOWS_FILE}")
        windows = set()
        with open(saved) as handle:
            for line in handle:
                match = re.fullmatch(r"window\d+ (\d+) (\d+)\n?", line)
                if not match:
                    raise SystemExit(f"{saved}: unread line {line!r}")
                windows.add((int(match.group(1)), int(match.group(2))))
        return windows
    windows = set()
    lines = []
    for clip in sorted(clips, key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1))):
        name = os.path.basename(clip)[:-4]
        try:
            column, row = place(clip_centre(clip, vias), die, columns, rows)
        except Exception as error:
            raise SystemExit(f"{clip}: not placed on the grid: {error}")
        if (column, row) in windows:
            raise SystemExit(f"{clip}: window {column} {row} drawn twice in one run")
        windows.add((column, row))
        lines.append(f"{name} {column} {row}")
    with open(saved, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return windows


def run_verdict(folder):
    """The drc check's status, failed items, figures and sample note from the run's report.json."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise SystemExit(f"{folder}: no report.json")
    with open(path) as handle:
        data = json.load(handle)
    drc = data.get("checks", {}).get("drc")
    if not drc:
        raise SystemExit(f"{path}: no drc check")
    status = str(drc.get("status", "")).upper()
    if status not in ("PASS", "FAIL"):
        raise SystemExit(f"{path}: drc status {status!r}")
    failed = sorted(item["name"] for item in drc.get("items", []) if str(item.get("status")).upper() != "PASS")
    figures = drc.get("figures", {})
    try:
        violations = figures["drc_violations"]["value"]
        stock = figures["drc_stock_markers"]["value"]
    except KeyError as missing:
        raise SystemExit(f"{path}: no drc figure {missing}")
    sample = None
    stock_rules = None
    for note in drc.get("notes", []):
        match = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            sample = int(match.group(1)), int(match.group(2))
        match = re.match(r"\d+ markers lie in (\d+) rules that stock blocks break", note)
        if match:
            stock_rules = int(match.group(1))
    if sample is None:
        raise SystemExit(f"{path}: no note of the windows sampled")
    return status, failed, violations, stock, stock_rules, sample


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for its die")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--sample", type=int, required=True, help="windows a run draws")
    parser.add_argument("runs", nargs="+", help="run folders named sN, for seed N")
    args = parser.parse_args()

    die = die_box(args.def_path)
    vias = via_layers(args.layers)
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM - 1e-9)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM - 1e-9)
    total = columns * rows
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um: {columns} x {rows} = {total} windows")
    print(f"{'seed':>5} {'drc':>5} {'drawn':>6} {'new':>4} {'union':>6} {'markers':>8} {'stock':>7} "
          f"{'rules':>5}  failed items")
    union = set()
    faults = 0
    for folder in args.runs:
        match = re.fullmatch(r"s(\d+)", os.path.basename(os.path.normpath(folder)))
        if not match:
            raise SystemExit(f"{folder}: the folder is not named sN")
        windows = run_windows(folder, die, columns, rows, vias)
        if len(windows) != args.sample:
            raise SystemExit(f"{folder}: {len(windows)} windows, not the sample of {args.sample}")
        status, failed, violations, stock, stock_rules, sample = run_verdict(folder)
        if sample != (args.sample, total):
            raise SystemExit(f"{folder}: the run sampled {sample[0]} of {sample[1]} windows, "
                             f"not {args.sample} of {total}")
        if status != "PASS" or violations:
            faults += 1
        new = windows - union
        union |= windows
        print(f"{match.group(1):>5} {status:>5} {len(windows):>6} {len(new):>4} {len(union):>6} {violations:>8} "
              f"{stock:>7} {stock_rules if stock_rules is not None else '-':>5}  {' '.join(failed) or '-'}")
    never = sorted(set((column, row) for column in range(columns) for row in range(rows)) - union)
    print(f"windows drawn by at least one run: {len(union)} of {total}; never drawn: {len(never)}")
    print("map of the die, north up: # drawn, . never drawn")
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (column, row) in union else "." for column in range(columns)))
    if faults:
        print(f"drc failed in {faults} runs")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
