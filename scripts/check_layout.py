#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import half_names, halves, placed_box, read_def, read_settings, read_sizes

from check_report import report, verdict

# The outline is sized for 56 % with 1,100 um2 (about 5 points) of growth for scan, taps, clock tree and
# repair. Two points either side is 40 % of that allowance: below, the outline is larger than the content
# needs, and above, the growth has overrun its allowance and takes routing room.
UTILIZATION_TARGET = 56.0
UTILIZATION_WINDOW = (54.0, 58.0)
# Each half along the long axis may stray 8 points from the target. Beyond that the half that holds HB1
# and HB2 keeps too few free rows for its clock subtrees and repair buffers, or logic has been pushed out
# of its region.
HALF_WINDOW = (48.0, 64.0)
SLVT_SHARE_LIMIT_PCT = 35.0
# Physical cells fill the rows after placement and count neither as content nor as logic.
FILLING = re.compile(r"^(FILLER|DECAP)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser(description="Check utilization and threshold mix of the final layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        sizes = read_sizes(args.lef_dir)
        if not sizes:
            raise ValueError(f"no LEF in {args.lef_dir}")
        layout = read_def(args.def_file)
        margin = float(settings["core_margin"])
        upright = settings["utilization_halves"] == "y"
        labels = half_names(settings)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"MISS cannot read: {error}")
        return 2

    die = layout["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    half_area = (core[2] - core[0]) * (core[3] - core[1]) / 2
    if half_area <= 0:
        print(f"MISS cannot read: core {core} is empty")
        return 2

    # UTILIZATION
    low = high = 0.0
    flavours = {}
    flavour_area = {}
    unplaced = []
    unknown = []
    for name, master, status, x, y, orient in layout["components"]:
        if master is None or status == "UNPLACED":
            unplaced.append(name)
            continue
        if master not in sizes:
            unknown.append(master)
            continue
        if FILLING.match(master):
            continue
        box = placed_box(x, y, orient, sizes[master])
        below, above = halves(box, core, upright)
        low += below
        high += above
        if PHYSICAL.match(master) or master.startswith("fake"):
            continue
        match = FLAVOUR.search(master)
        flavour = match.group(1) if match else "other"
        flavours[flavour] = flavours.get(flavour, 0) + 1
        flavour_area[flavour] = flavour_area.get(flavour, 0.0) + sizes[master][0] * sizes[master][1]

    print(f"info layout: {args.def_file}, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    report("unplaced_instances", len(unplaced), not unplaced, ", ".join(unplaced[:3]))
    report("masters_without_lef", len(set(unknown)), not unknown, ", ".join(sorted(set(unknown))[:3]))
    utilization = 100 * (low + high) / (2 * half_area)
    report("utilization_pct", f"{utilization:.1f}", UTILIZATION_WINDOW[0] <= utilization <= UTILIZATION_WINDOW[1],
           f"target {UTILIZATION_TARGET:.0f}, window {UTILIZATION_WINDOW[0]:.0f} to {UTILIZATION_WINDOW[1]:.0f}")
    for label, area in zip(labels, (low, high)):
        value = 100 * area / half_area
        report(f"utilization_{label}_pct", f"{value:.1f}", HALF_WINDOW[0] <= value <= HALF_WINDOW[1],
               f"window {HALF_WINDOW[0]:.0f} to {HALF_WINDOW[1]:.0f}")

    # THRESHOLD MIX
    cells = sum(flavours.values())
    if cells == 0:
        report("logic_cells", 0, False)
    else:
        mix = ", ".join(f"{flavour} {count} ({100 * count / cells:.1f} %)" for flavour, count in sorted(flavours.items()))
        print(f"info cells by threshold: {mix}")
        area = sum(flavour_area.values())
        print(f"info SLVT share of cell area: {100 * flavour_area.get('SL', 0.0) / area:.1f} %")
        share = 100 * flavours.get("SL", 0) / cells
        report("slvt_share_pct", f"{share:.1f}", share <= SLVT_SHARE_LIMIT_PCT,
               f"limit {SLVT_SHARE_LIMIT_PCT:.0f}, {flavours.get('SL', 0)} of {cells} cells")
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
