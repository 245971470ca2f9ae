#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

from check_report import misses, report, verdict

REGIONS = ["g_hb1", "g_hb2", "g_primary", "g_chsel", "g_energy", "g_record", "clk_free"]
REGIONAL_GATES = 6
ENABLE_REGISTERS = ["u_hb_cascade.hb1_enable", "u_hb_cascade.hb2_enable", "u_hb_cascade.primary_enable",
                    "u_chsel.gate_enable", "u_energy_detect.gate_enable", "u_record.clock_on"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOP_CELLS = ("SDF", "DFF")
SOURCES = ["rtl", "tb/rxfe_tb.sv", "tb/enable_duty_tb.sv"]
TOP_BANKS = 15


# SIMULATION LOG
def read_log(path):
    run = {"regions": {}, "banks": [], "errors": [], "passed": False, "declared": None}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                run["passed"] = True
            elif line.startswith("ERROR") or "] ERROR " in line:
                run["errors"].append(line)
            if not line.startswith("DUTY "):
                continue
            words = line.split()
            if words[1] == "test":
                run["test"], run["period_ns"] = words[2], float(words[4])
                run["code"], run["freq"] = int(words[6]), words[8]
            elif words[1] == "window":
                run["start_ns"], run["end_ns"] = float(words[2]), float(words[3])
                run["core_edges"], run["run_core_edges"] = int(words[5]), int(words[7])
            elif words[1] == "region":
                run["regions"][words[2]] = {"stream": int(words[3]), "run": int(words[4])}
            elif words[1] == "bank":
                fields = line.split("\t")[1:]
                if len(fields) != 9:
                    raise ValueError(f"{path}: bank line with {len(fields)} fields: {line}")
                run["banks"].append({"module": fields[0], "name": fields[1], "region": fields[2],
                                     "bits": int(fields[3]), "registers": fields[4],
                                     "edges": int(fields[5]), "enabled": int(fields[6]),
                                     "run_edges": int(fields[7]), "run_enabled": int(fields[8])})
            elif words[1] == "end":
                run["declared"] = int(words[2])
            elif words[1] == "error":
                run["errors"].append(line)
            else:
                raise ValueError(f"{path}: unknown line '{line}'")
    return run


def judge_log(run):
    report("test", run.get("test", "no test line"), run.get("test") == "workload")
    report("bench verdict", "BENCH PASS" if run["passed"] else "no BENCH PASS", run["passed"])
    report("bench errors", len(run["errors"]), not run["errors"], "; ".join(run["errors"][:3]))
    declared = "no end line" if run["declared"] is None else f"{run['declared']} banks declared"
    report("report end", f"{declared}, {len(run['banks'])} read",
           run["declared"] is not None and run["declared"] == len(run["banks"]) > 0)
    report("streaming part", f"{run.get('core_edges', 0)} clk_core edges", run.get("core_edges", 0) > 0)
    missing = [region for region in REGIONS if region not in run["regions"]]
    report("regions", f"{len(run['regions'])} read", not missing, f"missing {', '.join(missing)}" if missing else "")
    if missing or not run.get("core_edges"):
        return
    for bank in run["banks"]:
        region = run["regions"].get(bank["region"])
        sane = (region is not None and bank["edges"] == region["stream"] and bank["run_edges"] == region["run"]
                and 0 <= bank["enabled"] <= bank["edges"] <= run["core_edges"] and bank["bits"] > 0)
        if not sane:
            report(f"bank {bank['name']}", f"{bank['enabled']} of {bank['edges']} edges on {bank['region']}", False)


# POWER REPORT
def register_matcher(registers):
    """One pattern for a comma-separated list of register paths, with [*] and [a-b] as index sets."""
    alternatives = []
    ranges = []
    for path in [part.strip() for part in registers.split(",")]:
        pattern = ""
        for token in re.split(r"(\[[^\]]*\])", path):
            if token == "[*]":
                pattern += r"\[\d+\]"
            elif re.fullmatch(r"\[\d+-\d+\]", token):
                low, high = (int(value) for value in token[1:-1].split("-"))
                pattern += rf"\[(?P<r{len(ranges)}>\d+)\]"
                ranges.append((low, high))
            else:
                pattern += re.escape(token)
        alternatives.append(pattern)
    expression = re.compile("(?:" + "|".join(alternatives) + r")(?:\[\d+\])*")

    def matches(name):
        found = expression.fullmatch(name)
        if not found:
            return False
        for index, (low, high) in enumerate(ranges):
            value = found.group(f"r{index}")
            if value is not None and not low <= int(value) <= high:
                return False
        return True

    return matches


def read_power(path):
    flops = {}
    gates = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != POWER_COLUMNS:
            raise ValueError(f"{path}: columns {header}, expected {POWER_COLUMNS}")
        for row in rows:
            if len(row) != len(POWER_COLUMNS):
                raise ValueError(f"{path}: line with {len(row)} fields: {row}")
            name, cell = row[0], row[1]
            values = [float(value) for value in row[2:]]
            if cell.startswith(FLOP_CELLS):
                base = name.split("$", 1)[0]
                flops[base] = {"internal": values[0], "total": values[3]}
            elif cell.startswith("ICG"):
                gates[name] = values[3]
    return flops, gates


def read_sign_off(path):
    with open(path) as handle:
        record = json.load(handle)
    return record.get("figures", {}), record.get("inputs", {})


def sources_differ(inputs):
    compared = [name for name in inputs if name.startswith("rtl/")]
    differ = [] if compared else ["no RTL among the inputs"]
    for name in compared:
        digest = inputs[name]
        try:
            with open(name, "rb") as handle:
                if hashlib.sha256(handle.read()).hexdigest() != digest:
                    differ.append(name)
        except OSError:
            differ.append(name)
    return differ


# SOURCE REVISION
# The last commit that changed the RTL or the benches, so that the table does not change with later commits.
def revision():
    head = subprocess.run(["git", "log", "-1", "--format=%h", "--", *SOURCES], capture_output=True, text=True)
    clean = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", *SOURCES])
    untracked = subprocess.run(["git", "ls-files", "--others", "--exclude-standard", "--", *SOURCES],
                               capture_output=True, text=True)
    if head.returncode != 0 or not head.stdout.strip():
        return None, False
    return head.stdout.strip(), clean.returncode == 0 and not untracked.stdout.strip()


# TABLE
def simple_table(header, rows, right):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).rjust(width) if k in right else str(cell).ljust(width)
                 for k, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def paragraph(text):
    return textwrap.wrap(text, width=100) + [""]


def write_document(path, run, banks, costs, sources):
    ordered = sorted(banks, key=lambda bank: bank["saving"], reverse=True)
    top = ordered[:TOP_BANKS]
    paying = [bank for bank in ordered if bank["net"] > 0]
    rows = [[f"``{bank['module']}``", bank["name"], bank["bits"], f"``{bank['region']}``",
             f"{100.0 * bank['duty_region']:.1f}", f"{100.0 * bank['duty_all']:.1f}",
             f"{1e3 * bank['saving']:.3f}", f"{1e3 * bank['net']:.3f}"] for bank in ordered]
    header = ["Module", "Bank", "Bits", "Region", "In region (%)", "Of all (%)", "Saving (mW)", "Net (mW)"]

    def total(group, key):
        return 1e3 * sum(bank[key] for bank in group)

    text = [f".. Generated by scripts/enable_duty.py (make enable-duty) from run {sources['run']}.", "",
            "Enable duty of the flop banks", "-----------------------------", ""]
    text += paragraph(
        "A bank is a group of registers that one always_ff loads under one enable condition. For every bank "
        "we count the rising edges of its clock as its flops see it, which is the regional gated net or "
        "``clk_free``, and the edges at which its enable is high. The enable is read in the half cycle before "
        "the edge.")
    text += paragraph(
        f"The counts come from run {sources['run']}, the testbench's workload (``+test={run['test']}``, "
        f"``clk_core`` at {run['period_ns']:.3f} ns, bandwidth code {run['code']}, ``PRIMARY_FREQ`` "
        f"{int(run['freq'], 16)}) on the RTL and testbenches of commit "
        f"{sources['commit']}, wrapped by ``tb/enable_duty_tb.sv``. They cover the streaming part of the run, "
        f"from {run['start_ns']:.0f} ns, 4 us after the last restart, to the end at {run['end_ns']:.0f} ns, "
        f"which is {run['core_edges']:,} ``clk_core`` edges.")
    text += paragraph(
        "A gate of the bank's own would pass only the edges at which the enable is high. Its saving is the "
        "internal power of the bank's flops times the share of the region's edges at which the enable is "
        "low. The internal power is read per flop from the instance report of the sign-off power check "
        f"({sources['power']}), which charges the clock pin at every edge that reaches it. The net figure "
        "takes off the new gate, charged at its region's edges, and its enable register on the ungated clock. "
        "They are priced at the mean of the six regional gates, whose clock pins see every edge "
        f"({1e6 * costs['gate']:.2f} uW), and of their enable registers ({1e6 * costs['enable']:.2f} uW).")
    text += simple_table(header, rows, right={2, 4, 5, 6, 7}) + [""]
    text += paragraph(
        f"The first {len(top)} banks would save {total(top, 'saving'):.2f} mW, or {total(top, 'net'):.2f} mW "
        f"net. The {len(paying)} banks whose net figure is positive save {total(paying, 'net'):.2f} mW net "
        "together.")
    text += paragraph(
        "Each new gate adds an ``ICGx2`` cell (0.28 um2) and an ``SDFHx1`` enable register (0.36 um2). Its "
        "enable must come from that register one cycle ahead, as the regional enables do, so the next-cycle "
        "form of each condition is needed. A gate below a regional one adds a level to the region's tree. "
        "At closing-1 the ``clk_core`` insertion at SS was 304.1 ps with the late derate, 46 ps under its "
        "limit, and one more gate takes most of that. The bank's flops would also see the clock about one "
        "gate delay after their neighbours, which the skew limit and the hold margin of the paths into the "
        "bank must absorb, unless the tree builder delays the rest of the domain with buffers that this "
        "table does not price. A bank on ``clk_free`` would get a gate of its own on the trunk instead.")
    text += ["Notes:", ""]
    notes = [
        "The internal power of a flop also holds the energy of its data and output transitions, which a gate "
        "does not save. The switching power of the clock net at the bank's pins, which the report charges to "
        "the tree's buffers, would be saved but is not counted.",
        "The power report averages the whole run, reset and start-up included, while the duties cover the "
        "streaming part alone. Lower bandwidth codes were not run.",
        "Where a variable index selects the row that loads (accumulator rows, window pairs, word slots), "
        "each row is a bank and needs a gate of its own. The configuration registers are taken as one bank "
        "each, with the union of their rows' enables.",
        "Registers that load at every edge of their region have no enable and are not listed. Neither are "
        "control bits in groups under four whose bits load under different conditions (halfband "
        "``odd_next``, ``fresh`` and ``started``, ``chsel`` ``a_valid``, ``a_pair`` and "
        "``restart_pending``, ``energy_detect`` ``hold_busy``, ``history_buffer`` ``record_bw``, and the "
        "``out_packer`` flags).",
    ]
    for note in notes:
        lines = textwrap.wrap(note, width=98)
        text += ["* " + lines[0]] + ["  " + line for line in lines[1:]]
    text.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Enable duty and gating saving of each flop bank at the workload.")
    parser.add_argument("--log", required=True, help="output of the enable-duty bench")
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--sign-off-report", help="report.json of the same sign-off run (default: beside power/)")
    parser.add_argument("--run", required=True, help="name of the simulation run")
    parser.add_argument("--output", help="table to write, only when nothing is missed")
    args = parser.parse_args()

    try:
        run = read_log(args.log)
    except (OSError, ValueError, IndexError) as error:
        report("log", "cannot read", False, str(error))
        return verdict()
    judge_log(run)

    report_path = args.sign_off_report or os.path.join(os.path.dirname(os.path.dirname(args.power)), "report.json")
    try:
        flops, gates = read_power(args.power)
        figures, inputs = read_sign_off(report_path)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        report("power report", "cannot read", False, str(error))
        return verdict()
    report("power flops", len(flops), len(flops) > 0)
    report("power total", f"{figures.get('power_mw', 0):.2f} mW", figures.get("power_mw", 0) > 0)
    differ = sources_differ(inputs)
    report("power RTL", "same as this tree" if not differ else "differs", not differ, ", ".join(differ))

    # The macros' own clock gates are also cells of the kit's gate, so the regional ones go by name.
    regional = [power for name, power in gates.items()
                if name.endswith(".u_cell") and any(f"{region}.u_cell" in name for region in REGIONS)]
    report("regional gates", len(regional), len(regional) == REGIONAL_GATES)
    enables = {name: flops[name]["total"] for name in ENABLE_REGISTERS if name in flops}
    report("enable registers", len(enables), len(enables) == len(ENABLE_REGISTERS))

    commit, clean = revision()
    report("sources", commit or "no git revision", commit is not None and clean,
           "" if clean else f"{', '.join(SOURCES)} differ from the last commit")

    if misses:
        return verdict()
    costs = {"gate": sum(regional) / len(regional), "enable": sum(enables.values()) / len(enables)}

    # Every flop belongs to at most one bank, and a bank holds no more flops than its declared bits.
    owner = {}
    for bank in run["banks"]:
        matches = register_matcher(bank["registers"])
        members = [name for name in flops if matches(name)]
        for name in members:
            if name in owner:
                report(f"bank {bank['name']}", f"shares {name} with {owner[name]}", False)
            owner[name] = bank["name"]
        bank["flops"] = len(members)
        bank["internal"] = sum(flops[name]["internal"] for name in members)
        report(f"bank {bank['name']}", f"{len(members)} flops of {bank['bits']} bits",
               0 < len(members) <= bank["bits"])

        region_edges = run["regions"][bank["region"]]["stream"]
        bank["duty_region"] = bank["enabled"] / bank["edges"] if bank["edges"] else 0.0
        bank["duty_all"] = bank["enabled"] / run["core_edges"]
        bank["saving"] = bank["internal"] * (1.0 - bank["duty_region"])
        bank["net"] = bank["saving"] - costs["gate"] * region_edges / run["core_edges"] - costs["enable"]

    status = verdict()
    if status or not args.output:
        return status
    sources = {"run": args.run, "commit": commit,
               "power": f"{figures['power_mw']:.2f} mW, final.def {inputs.get('build/rxfe/final.def', '?')[:8]}"}
    write_document(args.output, run, run["banks"], costs, sources)
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
