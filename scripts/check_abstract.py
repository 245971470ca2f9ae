#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import numpy as np

from check_floorplan import pin_sides, read_settings, sizes_of
from check_report import report, verdict

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MESH_LAYER = "M8"
SUPPLY_LAYER = "M9"
# An opening may reach this far from a pin, about two track pitches of M4 and M5.
PIN_CLEARANCE = 0.1
EDGE_TOLERANCE = 0.001

# Pin count of each port of the design; the edges come from the configuration's outline settings.
PORT_COUNTS = {"adc_data[*]": 96, "clk_adc": 1, "rst_adc_n": 1, "out_valid": 1, "out_data[*]": 64, "out_ready": 1,
               "cfg_valid": 1, "cfg_data[*]": 32, "cfg_ready": 1, "cca_busy[*]": 8, "clk_bb": 1, "rst_bb_n": 1,
               "clk_core": 1, "rst_core_n": 1, "clk_scan": 1, "scan_mode": 1, "scan_en": 1, "scan_in[*]": 16,
               "scan_out[*]": 16}


def planned_sides(settings):
    """Edge and pin count of each port as floorplanned"""
    sides = []
    for side, patterns in pin_sides(settings):
        groups = []
        for port, count in PORT_COUNTS.items():
            if any(fnmatch.fnmatchcase(port.replace("[*]", "[0]"), pattern) for pattern in patterns):
                groups.append((port, count))
        sides.append((side, groups))
    return sides


def read_lef(path):
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    abstract = {"pins": {}, "obstructions": {}, "size": None, "macro": None, "symmetry": []}
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            abstract["macro"] = words[1]
        elif words[0] == "SIZE":
            abstract["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "SYMMETRY" and pin is None:
            abstract["symmetry"] = [word for word in words[1:] if word != ";"]
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "direction": None, "rects": []}
            abstract["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1:
            in_obs = False
            layer = None
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in abstract["pins"]:
            pin = None
            layer = None
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                raise ValueError(f"{path}:{number}: RECT outside a layer")
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                abstract["obstructions"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["rects"].append((layer, rect))
            else:
                raise ValueError(f"{path}:{number}: RECT outside a pin or the obstructions")
    if abstract["size"] is None or not abstract["pins"]:
        raise ValueError(f"{path} has no SIZE or no PIN")
    return abstract


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def uncovered(die, rects, allowed):
    """Area of the die that no rect covers and that lies outside every allowed box, in um2."""
    xs = sorted({die[0], die[2], *(r[0] for r in rects + allowed), *(r[2] for r in rects + allowed)})
    ys = sorted({die[1], die[3], *(r[1] for r in rects + allowed), *(r[3] for r in rects + allowed)})
    xs = np.array([x for x in xs if die[0] <= x <= die[2]])
    ys = np.array([y for y in ys if die[1] <= y <= die[3]])
    covered = np.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for box in rects + allowed:
        x0, x1 = np.searchsorted(xs, max(box[0], die[0])), np.searchsorted(xs, min(box[2], die[2]))
        y0, y1 = np.searchsorted(ys, max(box[1], die[1])), np.searchsorted(ys, min(box[3], die[3]))
        covered[x0:x1, y0:y1] = True
    area = np.outer(np.diff(xs), np.diff(ys))
    return float(area[~covered].sum())


def check(abstract, settings):
    die_size = sizes_of(settings, "die_size")
    width, height = abstract["size"]
    die = (0.0, 0.0, width, height)
    report("size_um", f"{width:.3f} x {height:.3f}",
           abs(width - die_size[0]) < EDGE_TOLERANCE and abs(height - die_size[1]) < EDGE_TOLERANCE,
           f"floorplan {die_size[0]:.3f} x {die_size[1]:.3f}")
    # Only a mirror about the y axis keeps the SRAMs inside in N or FN.
    report("symmetry", " ".join(abstract["symmetry"]) or "none", abstract["symmetry"] == ["Y"])

    # SIGNAL PINS
    pins = abstract["pins"]
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    placed = set()
    for side, groups in planned_sides(settings):
        for pattern, count in groups:
            names = [name for name in signals if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))]
            wrong = []
            for name in names:
                rects = signals[name]["rects"]
                found = {edge_of(rect, die) for layer, rect in rects if layer in SIGNAL_LAYERS}
                if found != {side}:
                    wrong.append(f"{name} ({' '.join(sorted(found)) or 'no shape on M1 to M7'})")
            placed.update(names)
            report(f"pins {pattern}", f"{len(names) - len(wrong)} of {count} on the {side} edge",
                   len(names) == count and not wrong, ", ".join(wrong[:3]))
    others = sorted(set(signals) - placed)
    report("pins_not_in_floorplan", len(others), not others, ", ".join(others[:4]))

    # SUPPLY PINS
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            report(f"supply {name}", "no pin", False)
            continue
        layers = sorted({layer for layer, rect in pin["rects"]})
        report(f"supply {name}", f"{len(pin['rects'])} shapes on {' '.join(layers) or 'no layer'}",
               pin["use"] == use and layers == [SUPPLY_LAYER], f"use {pin['use']}")

    # OBSTRUCTIONS
    obstructions = abstract["obstructions"]
    for layer in SIGNAL_LAYERS:
        rects = obstructions.get(layer, [])
        pin_rects = [rect for pin in signals.values() for pin_layer, rect in pin["rects"] if pin_layer == layer]
        covered_pins = [rect for rect in pin_rects if any(overlaps(rect, obs) for obs in rects)]
        allowed = [grow(rect, PIN_CLEARANCE) for rect in pin_rects]
        open_area = uncovered(die, rects, allowed) if rects else width * height
        report(f"obstruction {layer}", f"{open_area:.3f} um2 open away from pins, {len(covered_pins)} of "
               f"{len(pin_rects)} pins covered", open_area < 1e-6 and not covered_pins)
    mesh = obstructions.get(MESH_LAYER, [])
    share = 100 * (width * height - uncovered(die, mesh, [])) / (width * height) if mesh else 0.0
    report(f"obstruction {MESH_LAYER}", f"{len(mesh)} shapes, {share:.1f}% of the die", 0 < share < 100)
    supply_rects = [rect for name in ("VDD", "VSS") if name in pins
                    for layer, rect in pins[name]["rects"] if layer == SUPPLY_LAYER]
    blocked = sum(1 for rect in supply_rects if any(overlaps(rect, obs) for obs in obstructions.get(SUPPLY_LAYER, [])))
    report(f"obstruction {SUPPLY_LAYER}", f"{len(obstructions.get(SUPPLY_LAYER, []))} shapes, {blocked} of "
           f"{len(supply_rects)} supply pins covered", not obstructions.get(SUPPLY_LAYER))
    above = sorted(set(obstructions) - set(SIGNAL_LAYERS) - {MESH_LAYER, SUPPLY_LAYER})
    print(f"info other layers obstructed: {' '.join(above) or 'none'}")


def edge_of(rect, die):
    if abs(rect[0] - die[0]) < EDGE_TOLERANCE:
        return "west"
    if abs(rect[2] - die[2]) < EDGE_TOLERANCE:
        return "east"
    if abs(rect[1] - die[1]) < EDGE_TOLERANCE:
        return "south"
    if abs(rect[3] - die[3]) < EDGE_TOLERANCE:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="Check the abstract LEF against the floorplan's pins and layers.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()
    try:
        check(read_lef(args.lef), read_settings(args.settings))
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"MISS cannot read: {error}")
        return 2
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
