#!/usr/bin/env python3
import argparse
import sys
import textwrap

from check_report import report, verdict

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
GATE_SPREAD_LIMIT_PS = 20.0
REGIONS = ["g_hb1", "g_hb2", "g_primary", "g_chsel", "g_energy", "g_record"]
RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
FUNCTIONAL_DOMAINS = ["clk_core", "clk_adc", "clk_bb"]


def read_run(path, mode, corner):
    run = {"domains": {}, "gates": []}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][0] != "run":
        raise ValueError(f"{path} does not start with a run line")
    header = lines[0]
    if header[1:3] != [mode, corner]:
        raise ValueError(f"{path} holds {' '.join(header[1:3])}, expected {mode} {corner}")
    run["database"] = header[3]
    run["parasitics"] = " ".join(header[4:])
    for words in lines[1:]:
        if words[0] == "domain":
            name, count, earliest, latest = words[1], int(words[2]), float(words[3]), float(words[4])
            run["domains"][name] = {"count": count, "earliest": earliest, "latest": latest,
                                    "early_pin": words[5], "late_pin": words[6]}
        elif words[0] == "gate":
            run["gates"].append({"region": words[1], "instance": words[2], "x": float(words[3]),
                                 "y": float(words[4]), "latency": float(words[5])})
        else:
            raise ValueError(f"{path}: unknown line '{' '.join(words)}'")
    return run


def judge_run(run, mode, corner):
    label = f"{mode} {corner}"
    print(f"info {label}: {run['database']}, parasitics {run['parasitics']}")
    expected = FUNCTIONAL_DOMAINS if mode == "func" else ["clk_scan"]
    for domain in expected:
        if domain not in run["domains"]:
            report(f"{label} {domain}", "no flops found", False)
            continue
        figures = run["domains"][domain]
        insertion = figures["latest"]
        skew = figures["latest"] - figures["earliest"]
        report(f"{label} {domain} insertion_ps", f"{insertion:.1f}", insertion <= INSERTION_LIMIT_PS,
               f"limit {INSERTION_LIMIT_PS:.0f}, {figures['count']} flops")
        report(f"{label} {domain} skew_ps", f"{skew:.1f}", skew <= SKEW_LIMIT_PS,
               f"limit {SKEW_LIMIT_PS:.0f}, earliest {figures['early_pin']}, latest {figures['late_pin']}")
    unexpected = sorted(set(run["domains"]) - set(expected))
    report(f"{label} unexpected_clocks", " ".join(unexpected) or "none", not unexpected)


def judge_trunk(runs):
    for corner in ("SS", "FF"):
        gates = runs[("func", corner)]["gates"]
        found = sorted({gate["region"] for gate in gates})
        absent = [region for region in REGIONS if region not in found]
        report(f"func {corner} regional_gates", f"{len(found)} of {len(REGIONS)}", not absent, " ".join(absent))
        if gates:
            latencies = [gate["latency"] for gate in gates]
            spread = max(latencies) - min(latencies)
            report(f"func {corner} gate_latency_spread_ps", f"{spread:.1f}", spread <= GATE_SPREAD_LIMIT_PS,
                   f"limit {GATE_SPREAD_LIMIT_PS:.0f}, {min(latencies):.1f} to {max(latencies):.1f}")


def write_trunk(path, runs):
    fast = {gate["instance"]: gate["latency"] for gate in runs[("func", "FF")]["gates"]}
    gates = sorted(runs[("func", "SS")]["gates"],
                   key=lambda gate: (REGIONS.index(gate["region"]) if gate["region"] in REGIONS else 99,
                                     gate["instance"]))
    intro = (f"The regional gates of ``clk_core`` in ``{runs[('func', 'SS')]['database']}``, with the latency at "
             "their clock pins in mode func, late derate included. Parasitics were "
             f"{runs[('func', 'SS')]['parasitics']}. Positions are cell centres in microns.")
    lines = ["Clock trunk", "===========", ""] + textwrap.wrap(intro, 100) + [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Gate",
        "     - Instance",
        "     - x (um)",
        "     - y (um)",
        "     - SS (ps)",
        "     - FF (ps)",
    ]
    for gate in gates:
        lines += [
            f"   * - ``{gate['region']}``",
            f"     - ``{gate['instance']}``",
            f"     - {gate['x']:.2f}",
            f"     - {gate['y']:.2f}",
            f"     - {gate['latency']:.1f}",
            f"     - {fast[gate['instance']]:.1f}" if gate["instance"] in fast else "     - none",
        ]
    spreads = []
    for corner in ("SS", "FF"):
        latencies = [gate["latency"] for gate in runs[("func", corner)]["gates"]]
        if latencies:
            spreads.append(f"{max(latencies) - min(latencies):.1f} ps at {corner}")
    if spreads:
        lines += [""] + textwrap.wrap(f"The gates lie within {' and '.join(spreads)} of one another, against the "
                                      f"specification's limit of {GATE_SPREAD_LIMIT_PS:.0f} ps.", 100)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Check clock insertion delay, skew and trunk balance.")
    parser.add_argument("--results", required=True, help="folder of clocks_MODE_CORNER.txt")
    parser.add_argument("--trunk", help="reStructuredText table of the regional gates to write")
    args = parser.parse_args()
    try:
        runs = {(mode, corner): read_run(f"{args.results}/clocks_{mode}_{corner}.txt", mode, corner)
                for mode, corner in RUNS}
        for mode, corner in RUNS:
            judge_run(runs[(mode, corner)], mode, corner)
        judge_trunk(runs)
        if args.trunk:
            write_trunk(args.trunk, runs)
            print(f"info trunk table: {args.trunk}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"MISS cannot read: {error}")
        return 2
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
