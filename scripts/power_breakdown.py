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


def unit_of(instance):
    if instance.startswith("scan_lockup_"):
        return "scan lockup latches"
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
            unit = unit_of(instance)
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
    parser = argparse.ArgumentParser(description="Power of a sign-off run by kind and by unit.")
    parser.add_argument("run", help="output folder of a sign-off run that ran the power check")
    parser.add_argument("--units", type=int, default=12, help="units listed before the rest are summed")
    args = parser.parse_args()
    run = pathlib.Path(args.run)
    report = json.loads((run / "report.json").read_text())
    if report["checks"].get("power", {}).get("status") != "pass":
        sys.exit(f"{run}: the power check did not pass")
    units, _ = read_instances(run / "power" / "instances.tsv")

    total = figure(report, "power_mw")
    print(".. list-table:: Power by kind, mW")
    print("   :header-rows: 1\n")
    print("   * - Kind\n     - Power")
    for kind in KINDS:
        print(f"   * - {kind}\n     - {figure(report, kind + '_power_mw'):.2f}")
    print(f"   * - total, leakage {figure(report, 'leakage_power_mw'):.2f} included\n     - {total:.2f}")
    print()

    print(".. list-table:: Macro and register power by unit, mW")
    print("   :header-rows: 1\n")
    print("   * - Unit\n     - Macros\n     - Registers and gates\n     - Cells")
    ranked = sorted(units.items(), key=lambda item: -(item[1]["macro"] + item[1]["sequential"]))
    rest = collections.Counter()
    for position, (unit, power) in enumerate(ranked):
        if position >= args.units:
            rest.update(power)
            continue
        cells = power["count_sequential"] + power["count_macro"]
        print(f"   * - ``{unit}``\n     - {1e3 * power['macro']:.2f}\n     - {1e3 * power['sequential']:.2f}\n"
              f"     - {cells}")
    if rest:
        cells = rest["count_sequential"] + rest["count_macro"]
        print(f"   * - other units\n     - {1e3 * rest['macro']:.2f}\n     - {1e3 * rest['sequential']:.2f}\n"
              f"     - {cells}")


if __name__ == "__main__":
    main()
