#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys

KINDS = ["macro", "sequential", "clock", "combinational"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
MACRO = re.compile(r"^fake")


def unit_of(instance, cell):
    if instance.startswith("scan_lockup_"):
        return "scan lockup latches"
    if instance.startswith("spare_"):
        return "spare cells"
    if cell.startswith("ICG"):
        return "clock gates"
    parts = instance.split(".")
    if len(parts) < 2:
        return None
    unit = parts[0]
    if unit in ("u_hb_cascade", "u_chsel", "u_record") and len(parts) > 2:
        unit = ".".join(parts[:2])
    return re.sub(r"\[\d+\]", "[*]", unit)


def read_instances(path):
    units = collections.defaultdict(lambda: collections.Counter())
    flat = collections.Counter()
    with open(path) as table:
        head = table.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or "total_w" not in head:
            sys.exit(f"{path}: unexpected header {head}")
        total_column = head.index("total_w")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(head)}")
            instance, cell = fields[0], fields[1]
            try:
                total = float(fields[total_column])
            except ValueError:
                sys.exit(f"{path}:{number}: no power in '{fields[total_column]}'")
            if MACRO.match(cell):
                kind = "macro"
            elif SEQUENTIAL.match(cell):
                kind = "sequential"
            else:
                flat[cell] += total
                continue
            unit = unit_of(instance, cell)
            if unit is None:
                sys.exit(f"{path}:{number}: {kind} instance {instance} belongs to no unit")
            units[unit][kind] += total
            units[unit]["count_" + kind] += 1
    if not units:
        sys.exit(f"{path}: no instances")
    return units, flat


def figure(report, name):
    try:
        return report["checks"]["power"]["figures"][name]["value"]
    except KeyError:
        sys.exit(f"report has no power figure {name}")


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off runs by kind and by unit.")
    parser.add_argument("runs", nargs="+", metavar="NAME=FOLDER",
                        help="run name and the output folder of a sign-off run that ran the power check")
    parser.add_argument("--units", type=int, default=12, help="units listed before the rest are summed")
    args = parser.parse_args()

    names = []
    reports = []
    tables = []
    for entry in args.runs:
        name, separator, folder = entry.partition("=")
        if not separator or not name or not folder:
            sys.exit(f"'{entry}' is not NAME=FOLDER")
        run = pathlib.Path(folder)
        report = json.loads((run / "report.json").read_text())
        if report["checks"].get("power", {}).get("status") != "pass":
            sys.exit(f"{run}: the power check did not pass")
        names.append(name)
        reports.append(report)
        tables.append(read_instances(run / "power" / "instances.tsv")[0])

    print(".. list-table:: Power by kind, mW")
    print("   :header-rows: 1\n")
    print("   * - Kind" + "".join(f"\n     - {name}" for name in names))
    for kind in KINDS:
        print(f"   * - {kind}" + "".join(f"\n     - {figure(report, kind + '_power_mw'):.2f}" for report in reports))
    print("   * - total" + "".join(f"\n     - {figure(report, 'power_mw'):.2f}" for report in reports))
    print("   * - leakage, in the above" +
          "".join(f"\n     - {figure(report, 'leakage_power_mw'):.2f}" for report in reports))
    print()

    print(".. list-table:: Macro and register power by unit, mW")
    print("   :header-rows: 1\n")
    print("   * - Unit\n     - Sequential cells" + "".join(f"\n     - Macros, {name}\n     - Registers, {name}" for name in names))
    first = tables[0]
    ranked = sorted(first, key=lambda unit: -(first[unit]["macro"] + first[unit]["sequential"]))
    listed = ranked[:args.units]
    rows = [(f"``{unit}``", [table.get(unit, collections.Counter()) for table in tables]) for unit in listed]
    rest = [collections.Counter() for _ in tables]
    for column, table in enumerate(tables):
        for unit, power in table.items():
            if unit not in listed:
                rest[column].update(power)
    rows.append(("other units", rest))
    for label, powers in rows:
        line = f"   * - {label}\n     - {powers[0]['count_sequential']}"
        for power in powers:
            line += f"\n     - {1e3 * power['macro']:.2f}\n     - {1e3 * power['sequential']:.2f}"
        print(line)


if __name__ == "__main__":
    main()
