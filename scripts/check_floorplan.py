#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

from check_report import report, verdict

# Placed utilization may sit below the 56 % target by the clock tree and repair still to come (about
# 2.5 points of the growth allowance), and above it only by a point before routing space is at risk.
UTILIZATION_WINDOW = (52.0, 57.0)
# Each half within 10 points of the target, about the spread that the macro rows leave the placer.
HALF_WINDOW = (46.0, 66.0)
MIN_CHANNEL = 10.0
EDGE_TOLERANCE = 0.01
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EDGES = ("west", "east", "south", "north")


def tcl_list(text):
    """Words of a Tcl list, with braced words kept whole and their outer braces removed."""
    words = []
    depth = 0
    word = None
    for char in text:
        if char == "{":
            if depth:
                word += char
            else:
                word = ""
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced braces in {text!r}")
            if depth:
                word += char
            else:
                words.append(word)
                word = None
        elif char.isspace() and not depth:
            if word is not None:
                words.append(word)
            word = None
        else:
            word = (word or "") + char
    if depth:
        raise ValueError(f"unbalanced braces in {text!r}")
    if word is not None:
        words.append(word)
    return words


def read_tcl_settings(path, settings):
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    while index < len(lines):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", lines[index])
        index += 1
        if not match:
            continue
        value = match.group(2)
        while value.count("{") > value.count("}") and index < len(lines):
            value += "\n" + lines[index].rstrip("\n")
            index += 1
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value.strip()
    return settings


def read_settings(path):
    """The flow's settings and those of the configuration's outline (FLOW_OUTLINE, wide by default)."""
    settings = read_tcl_settings(path, {})
    outline = os.environ.get("FLOW_OUTLINE") or "wide"
    read_tcl_settings(os.path.join(os.path.dirname(path), f"outline_{outline}.tcl"), settings)
    settings["outline_name"] = outline
    return settings


def sizes_of(settings, name):
    values = [float(word) for word in tcl_list(settings[name])]
    if len(values) != 2:
        raise ValueError(f"{name} is not a width and a height")
    return tuple(values)


def pin_sides(settings):
    words = tcl_list(settings["pin_sides"])
    if len(words) % 2 or any(edge not in EDGES for edge in words[::2]):
        raise ValueError("pin_sides is not a list of edges and patterns")
    return [(edge, tcl_list(patterns)) for edge, patterns in zip(words[::2], words[1::2])]


def macro_sides(settings):
    words = tcl_list(settings["macro_sides"])
    if len(words) % 3 or any(edge not in EDGES for edge in words[2::3]):
        raise ValueError("macro_sides is not a list of masters, patterns and edges")
    return [tuple(words[index:index + 3]) for index in range(0, len(words), 3)]


def half_names(settings):
    return ("south", "north") if settings["utilization_halves"] == "y" else ("west", "east")


def halves(box, core, upright):
    """Area of a box on either side of the core's middle, across the long axis."""
    if upright:
        middle = (core[1] + core[3]) / 2
        across, start, end = box[2] - box[0], box[1], box[3]
    else:
        middle = (core[0] + core[2]) / 2
        across, start, end = box[3] - box[1], box[0], box[2]
    return across * max(0.0, min(end, middle) - start), across * max(0.0, end - max(start, middle))


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        with open(path) as handle:
            master = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    layout = {"components": [], "pins": [], "blockages": []}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = die

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            layout["components"].append((name, master, status, int(x) / units, int(y) / units, orient))
        elif entry.strip():
            layout["components"].append((entry.split()[1], None, "UNPLACED", 0, 0, ""))

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layout["pins"].append({
            "name": name.group(1).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        })

    # M8 straps. Special wires end flush with their end points, so only their width is added across.
    layout["mesh"] = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"(?:ROUTED|NEW)\s+M8\s+(\d+)[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                 r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", section.group(1)):
            width, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(width) / 2
            layout["mesh"].append(tuple(value / units for value in (
                min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if box:
                    layout["blockages"].append(("SOFT" in entry, [int(v) / units for v in box.groups()]))
    return layout


def placed_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def level_rows(rects):
    """Horizontal straps grouped by their lower and upper edge, each row's x spans joined where they touch."""
    rows = {}
    for x0, y0, x1, y1 in rects:
        if x1 - x0 > y1 - y0:
            rows.setdefault((round(y0, 3), round(y1, 3)), []).append((x0, x1))
    joined = {}
    for key, spans in rows.items():
        spans.sort()
        runs = [list(spans[0])]
        for start, end in spans[1:]:
            if start <= runs[-1][1] + 0.001:
                runs[-1][1] = max(runs[-1][1], end)
            else:
                runs.append([start, end])
        joined[key] = runs
    return joined


def check_mesh_ends(rects, die, settings):
    """Where the outline runs the M8 straps to the die, each must reach the west and east edges unbroken."""
    rows = level_rows(rects)
    ends = [run for runs in rows.values() for run in runs]
    if settings.get("mesh_level_ends") != "die":
        if ends:
            print(f"info M8 straps kept inside the die: {len(rows)} straps, x from "
                  f"{min(run[0] for run in ends):.3f} to {max(run[1] for run in ends):.3f}")
        return
    short = []
    for (y0, y1), runs in sorted(rows.items()):
        if len(runs) > 1 or runs[0][0] > die[0] + 0.001 or runs[0][1] < die[2] - 0.001:
            spans = ", ".join(f"{start:.3f} to {end:.3f}" for start, end in runs)
            short.append(f"y {(y0 + y1) / 2:.3f} from {spans}")
    report("m8_straps_to_west_east_edges", f"{len(rows) - len(short)} of {len(rows)} straps from x "
           f"{die[0]:.3f} to {die[2]:.3f}", bool(rows) and not short, "; ".join(short[:4]))


def check_layout(layout, sizes, settings):
    margin = float(settings["core_margin"])
    die = layout["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    half_area = core_area / 2
    die_size = (die[2] - die[0], die[3] - die[1])
    core_size = (core[2] - core[0], core[3] - core[1])
    fixed_die, fixed_core = sizes_of(settings, "die_size"), sizes_of(settings, "core_size")
    report("die_um", f"{die_size[0]:.3f} x {die_size[1]:.3f}",
           all(abs(a - b) <= EDGE_TOLERANCE for a, b in zip(die_size, fixed_die)), f"fixed {fixed_die}")
    report("core_um", f"{core_size[0]:.3f} x {core_size[1]:.3f}",
           all(abs(a - b) <= EDGE_TOLERANCE for a, b in zip(core_size, fixed_core)), f"fixed {fixed_core}")

    # UTILIZATION
    upright = settings["utilization_halves"] == "y"
    low = high = 0.0
    macros = []
    unplaced = 0
    for name, master, status, x, y, orient in layout["components"]:
        if master is None:
            unplaced += 1
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        box = placed_box(x, y, orient, sizes[master])
        below, above = halves(box, core, upright)
        low += below
        high += above
        if master.startswith("fake"):
            macros.append((name.replace("\\", ""), master, orient, box))
    total = low + high
    report("unplaced_instances", unplaced, unplaced == 0)
    utilization = 100 * total / core_area
    report("utilization_pct", f"{utilization:.1f}",
           UTILIZATION_WINDOW[0] <= utilization <= UTILIZATION_WINDOW[1], f"window {UTILIZATION_WINDOW}")
    for label, area in zip(half_names(settings), (low, high)):
        value = 100 * area / half_area
        report(f"utilization_{label}_pct", f"{value:.1f}", HALF_WINDOW[0] <= value <= HALF_WINDOW[1],
               f"window {HALF_WINDOW}")

    # MACROS
    report("macros", len(macros), len(macros) == 8)
    for master, pattern, side in macro_sides(settings):
        for name, macro_master, orient, box in macros:
            if macro_master != master or not fnmatch.fnmatch(name, pattern):
                continue
            report(f"macro_orient {name}", orient, orient in ("N", "FN"))
            inside = box[0] >= core[0] - EDGE_TOLERANCE and box[1] >= core[1] - EDGE_TOLERANCE and \
                box[2] <= core[2] + EDGE_TOLERANCE and box[3] <= core[3] + EDGE_TOLERANCE
            flush = {"west": abs(box[0] - core[0]), "east": abs(box[2] - core[2]),
                     "south": abs(box[1] - core[1]), "north": abs(box[3] - core[3])}[side]
            report(f"macro_flush {name}", f"{side} edge, {flush:.3f} um off",
                   inside and flush <= EDGE_TOLERANCE)

    # CHANNELS
    # A pin side that faces another macro closer than two channel widths needs a soft blockage.
    channels = 0
    for name, master, orient, box in macros:
        pins_east = orient == "FN"
        edge = box[2] if pins_east else box[0]
        room = (core[2] - edge) if pins_east else (edge - core[0])
        for other_name, _, _, other in macros:
            if other_name == name or other[3] <= box[1] or other[1] >= box[3]:
                continue
            gap = (other[0] - edge) if pins_east else (edge - other[2])
            if gap >= -EDGE_TOLERANCE:
                room = min(room, gap)
                if gap < 2 * float(settings["channel_width"]):
                    channels += 1
                    left = edge if pins_east else other[2]
                    centre = (left + gap / 2, (max(box[1], other[1]) + min(box[3], other[3])) / 2)
                    covered = any(soft and b[0] <= centre[0] <= b[2] and b[1] <= centre[1] <= b[3]
                                  for soft, b in layout["blockages"])
                    report(f"channel_blockage {name}", "soft" if covered else "none", covered)
        report(f"pin_channel_um {name}", f"{room:.2f}", room >= MIN_CHANNEL)
    soft = sum(1 for is_soft, _ in layout["blockages"] if is_soft)
    report("soft_blockages", soft, soft >= channels, f"{channels} channels")

    # PINS
    # Every signal pin on its planned edge, an edge planned empty holds none, and the centre pins lie
    # within their span of the edge's middle.
    signal_pins = [pin for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")]
    centre_patterns = tcl_list(settings["centre_pins"])
    centre_span = float(settings["centre_pin_span"])
    for side, patterns in pin_sides(settings):
        misplaced = []
        intruders = []
        count = 0
        for pin in signal_pins:
            planned = any(fnmatch.fnmatch(pin["name"], p) for p in patterns)
            count += planned
            if pin["at"] is None:
                if planned:
                    misplaced.append(pin["name"])
                continue
            x, y = pin["at"]
            found = "west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else \
                "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else "inside"
            if not planned:
                if found == side:
                    intruders.append(pin["name"])
            elif found != side:
                misplaced.append(pin["name"])
            elif any(fnmatch.fnmatch(pin["name"], p) for p in centre_patterns):
                along = x - (die[0] + die[2]) / 2 if side in ("south", "north") else y - (die[1] + die[3]) / 2
                if abs(along) > centre_span / 2 + 1:
                    misplaced.append(pin["name"])
        text = f"{count - len(misplaced)} of {count} planned pins, {len(intruders)} others"
        report(f"pins_{side}", text, not misplaced and not intruders and (count > 0 or not patterns),
               ", ".join((misplaced + intruders)[:4]))

    # PIN TRACKS
    # Pins on the south and north edges lie on the M5 grid and off the tracks of the M5 straps, so that
    # their wires go on into the core on M5 and meet the tracks of an abutted neighbour.
    offset, width, spacing, pitch = (float(word) for word in tcl_list(settings["m5_straps"]))
    off_grid = []
    on_strap = []
    for pin in signal_pins:
        if pin["at"] is None or pin["layers"] != ["M5"]:
            continue
        x = pin["at"][0] - die[0]
        if abs((x - 0.012) / 0.048 - round((x - 0.012) / 0.048)) > 1e-3:
            off_grid.append(pin["name"])
        # In whole nanometres, as the floorplan placed them
        first = round(1000 * (core[0] - die[0] + offset - width / 2))
        position = (round(1000 * x) - first) % round(1000 * pitch)
        if position < round(1000 * (2 * width + spacing)) + 36 or position > round(1000 * pitch) - 36:
            on_strap.append(pin["name"])
    report("pins_off_M5_grid", len(off_grid), not off_grid, ", ".join(off_grid[:4]))
    if "pin_plan" in settings:
        report("pins_on_M5_straps", len(on_strap), not on_strap, ", ".join(on_strap[:4]))
    else:
        # Release 1.1's kept pins have three scan outputs on strap tracks, which route through the margin.
        print(f"info pins on M5 strap tracks, kept from the pin view: {len(on_strap)}")

    # MESH ENDS
    check_mesh_ends(layout["mesh"], die, settings)

    # LAYERS
    low, high = settings["signal_layer_min"], settings["signal_layer_max"]
    report("signal_layers", f"{low} to {high}",
           low in LAYER_ORDER[:7] and high == "M7" and LAYER_ORDER.index(low) <= LAYER_ORDER.index(high))
    high_pins = [p["name"] for p in layout["pins"] if p["use"] not in ("POWER", "GROUND")
                 and any(layer not in LAYER_ORDER[:7] for layer in p["layers"])]
    report("signal_pins_above_M7", len(high_pins), not high_pins)
    supply = [p for p in layout["pins"] if p["use"] in ("POWER", "GROUND")]
    supply_layers = sorted({layer for p in supply for layer in p["layers"]})
    report("supply_pin_layers", " ".join(supply_layers) or "none",
           supply_layers == [settings["supply_pin_layer"]] == ["M9"]
           and {p["use"] for p in supply} == {"POWER", "GROUND"})


def check_chains(path, settings):
    lengths = {}
    last = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, name, cell, domain = line.split()
            if not cell.startswith(settings["lockup_cell"].split("_")[0]):
                lengths[chain] = lengths.get(chain, 0) + 1
                last[chain] = name.replace("\\", "")
    count = len(lengths)
    report("scan_chains", count, count == int(settings["scan_chains"]))
    if lengths:
        spread = max(lengths.values()) - min(lengths.values())
        report("scan_chain_lengths", f"{min(lengths.values())} to {max(lengths.values())}", spread <= 1)
    ends = [name for name in last.values() if fnmatch.fnmatch(name, settings["sync_first_stage"])]
    report("scan_ends_on_first_stage", len(ends), not ends, ", ".join(ends[:2]))


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    return figures


def read_endpoints(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.startswith("  ")}


def check_reports(folder):
    for stage, names in (("scan_stitch", ["constraints_matching_nothing", "macro_faults", "unconnected_supply_pins"]),
                         ("detail_place", ["constraints_matching_nothing", "macro_faults", "unconnected_supply_pins",
                                           "placement_faults"]),
                         ("shift_check", ["shift_constraints_matching_nothing"])):
        figures = read_figures(os.path.join(folder, f"{stage}.figures"))
        for name in names:
            if name not in figures:
                raise ValueError(f"{stage}.figures has no {name}")
            report(f"{stage} {name}", int(figures[name]), figures[name] == 0)
    timing = read_figures(os.path.join(folder, "detail_place.figures"))
    print(f"info setup_wns_ps: {timing.get('setup_wns_ps')}  setup_tns_ps: {timing.get('setup_tns_ps')}")

    # An endpoint that one mode leaves open may be timed in the other, so only those open in both count.
    functional = read_endpoints(os.path.join(folder, "scan_stitch.unconstrained.rpt"))
    shift = read_endpoints(os.path.join(folder, "shift_check.unconstrained.rpt"))
    both = sorted(functional & shift)
    report("unconstrained_endpoints", len(both), not both, ", ".join(both[:4]))


def main():
    parser = argparse.ArgumentParser(description="Check the placed layout against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        sizes = read_sizes(args.lef_dir)
        if not sizes:
            raise ValueError(f"no LEF in {args.lef_dir}")
        check_layout(read_def(args.def_file), sizes, settings)
        check_chains(args.chains, settings)
        check_reports(args.reports)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"MISS cannot read: {error}")
        return 2
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
