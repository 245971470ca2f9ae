#!/usr/bin/env python3
"""Failing setup endpoints of a layout stage, by class and by unit.

Reads the endpoint and enable reports that the tree stage writes (STAGE.endpoints.tsv and
STAGE.enables.tsv in a build's reports folder) and prints reStructuredText tables: the count, worst
and total slack of the failing endpoints in each class and in each unit, and the slack into each
regional gate's enable pin and its enable register. A line that does not parse stops the script.
"""

import argparse
import csv
import re
import sys

# Classes in the order in which an endpoint is given one. The first four follow the start or end
# point's kind, the rest the unit of the endpoint. Paths between regions are counted within each class.
CLASSES = [
    ("regional gate enables", "the enable register of a regional gate or the gate's enable pin"),
    ("SRAM read paths", "starts at a macro's output"),
    ("SRAM write paths", "ends at a macro's input"),
    ("configuration fanout", "starts at a register of cfg_regs (bandwidth, mode, frequency)"),
    ("mixer multipliers", "ends in the mixer or the NCO"),
    ("halfband adder trees", "ends in HB1 to HB5"),
    ("channel-filter products and adder trees", "ends in chsel"),
    ("energy detection", "ends in energy_detect"),
    ("other", "the rest"),
]

ENABLE_END = re.compile(r"(^|\.)(g_[a-z0-9]+\.u_cell/ENA|[a-z0-9_]*_enable\$[^/]*/D|clock_on\$[^/]*/D)$")
MACRO = re.compile(r"(^|\.)u_macro/")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def unit(pin):
    name = instance(pin)
    if not name:
        return "port"
    match = re.match(r"u_hb_cascade\.(u_hb1|u_hb2|primary_stage\[\d\]|u_mixer|u_nco)", name)
    if match:
        return "hb_cascade." + re.sub(r"\[\d\]", "", match.group(1))
    match = re.match(r"(u_[a-z0-9_]+)", name)
    return match.group(1)[2:] if match else "top"


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    end_unit = unit(end)
    if ENABLE_END.search(end):
        return "regional gate enables"
    if MACRO.search(start):
        return "SRAM read paths"
    if MACRO.search(end):
        return "SRAM write paths"
    if unit(start) == "cfg_regs":
        return "configuration fanout"
    if end_unit in ("hb_cascade.u_mixer", "hb_cascade.u_nco"):
        return "mixer multipliers"
    if end_unit in ("hb_cascade.u_hb1", "hb_cascade.u_hb2", "hb_cascade.primary_stage"):
        return "halfband adder trees"
    if end_unit == "chsel":
        return "channel-filter products and adder trees"
    if end_unit == "energy_detect":
        return "energy detection"
    return "other"


def read_tsv(path, columns):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != columns:
            sys.exit(f"{path}: columns {reader.fieldnames}, expected {columns}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if None in row or any(value is None or value == "" for value in row.values()):
                sys.exit(f"{path}:{number}: line does not parse")
            rows.append(row)
    return rows


def slack(value, path):
    try:
        return float(value)
    except ValueError:
        sys.exit(f"{path}: slack {value!r} is not a number")


def table(title, header, rows):
    lines = [title, "", ".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append("   * - " + cells[0])
        lines.extend("     - " + cell for cell in cells[1:])
    return "\n".join(lines) + "\n"


def crosses(row):
    regions = {row["start_region"], row["end_region"]}
    return len(regions) > 1 and "port" not in regions


def summary(groups, order):
    rows = []
    for name in order:
        members = groups.get(name, [])
        values = [value for value, _ in members]
        between = [value for value, row in members if crosses(row)]
        if values:
            worst_between = f"{min(between):.1f}" if between else ""
            rows.append([name, str(len(values)), f"{min(values):.1f}", f"{sum(values):.1f}",
                         str(len(between)), worst_between])
        else:
            rows.append([name, "0", "", "", "0", ""])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("endpoints", help="STAGE.endpoints.tsv")
    parser.add_argument("enables", help="STAGE.enables.tsv")
    parser.add_argument("--run", required=True, help="name of the run, printed in the titles")
    args = parser.parse_args()

    rows = read_tsv(args.endpoints, ["slack_ps", "group", "cells", "start_region", "end_region",
                                     "startpoint", "endpoint"])
    enables = read_tsv(args.enables, ["region", "pin", "setup_slack_ps"])
    if len(enables) != 12:
        sys.exit(f"{args.enables}: {len(enables)} enable pins, expected 12 (6 gates and their registers)")

    by_class, by_unit = {}, {}
    for row in rows:
        value = slack(row["slack_ps"], args.endpoints)
        if value > 0:
            sys.exit(f"{args.endpoints}: endpoint {row['endpoint']} has slack {value}, not a miss")
        by_class.setdefault(classify(row), []).append((value, row))
        by_unit.setdefault(unit(row["endpoint"]), []).append((value, row))

    total = sum(slack(row["slack_ps"], args.endpoints) for row in rows)
    worst = min((slack(row["slack_ps"], args.endpoints) for row in rows), default=0.0)
    print(f"{len(rows)} failing setup endpoints at SS in {args.run}, worst {worst:.1f} ps, total {total:.1f} ps\n")
    header = ["Class", "Endpoints", "Worst (ps)", "Total (ps)", "Between regions", "Worst between (ps)"]
    print(table(f"By class ({args.run})", header, summary(by_class, [name for name, _ in CLASSES])))
    units = sorted(by_unit, key=lambda name: min(value for value, _ in by_unit[name]))
    print(table(f"By unit ({args.run})", ["Unit"] + header[1:], summary(by_unit, units)))

    gate_rows = {}
    for row in enables:
        value = row["setup_slack_ps"]
        kind = "gate" if row["pin"].endswith("/ENA") else "register"
        if value != "untimed":
            slack(value, args.enables)
        gate_rows.setdefault(row["region"], {})[kind] = value
    enable_table = [[region, values.get("register", "missing"), values.get("gate", "missing")]
                    for region, values in gate_rows.items()]
    if any("missing" in cells for cells in enable_table):
        sys.exit(f"{args.enables}: a region lacks its gate or its enable register")
    print(table(f"Regional gate enables ({args.run})",
                ["Region", "Into the enable register (ps)", "Into the gate's enable pin (ps)"], enable_table))


if __name__ == "__main__":
    main()
