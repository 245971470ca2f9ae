#!/usr/bin/env python3
import argparse
import re
import sys

REGIONAL = ["g_hb1", "g_hb2", "g_primary", "g_chsel", "g_energy", "g_record"]
BANKS = ["gb_taps", "gb_rotation", "gb_acc0", "gb_acc1", "gb_acc2", "gb_acc3", "hb2.gb_odd", "hb2.gb_even",
         "hb3.gb_odd", "hb3.gb_even", "hb4.gb_odd", "hb4.gb_even", "hb5.gb_odd", "hb5.gb_even"]
GATES = REGIONAL + BANKS
CODES = [3, 2, 1, 0]
TIMINGS = {"bandwidth": list(range(8)), "primary": [1, 3, 5, 7], "converter": [0]}
ROUNDS = 24
ROUND_EVENTS = ["quiet", "replay", "empty_replay", "read", "no_write", "write", "write_primary", "write_bandwidth",
                "bb_reset", "core_reset", "quiet"]

# g_hb1 and g_hb2 pulses per converter word after a restart on a word's first sample, and after one that met
# the word later
WORD_RATES = {"g_hb1": (6, 5), "g_hb2": (4, 3)}

COUNTS = rf"((?: \d+){{{len(GATES)}}})"
NUMBER = r"(-?\d+(?:\.\d+)?)"
HEADER = re.compile(r"period (\d+\.\d+) window (\d+) settle_ns (\d+) steady_ns (\d+) rounds (\d+)$")
CASE = re.compile(r"case (\d+) code ([0-3]) change (bandwidth|primary|converter) timing (\d+) edges (\d+) words (\d+) "
                  rf"windows (\d+) pulses{COUNTS} low{COUNTS} high{COUNTS}$")
EVENT = re.compile(rf"event (\d+) ([a-z_]+) size (\d+) pulses{COUNTS}(.*)$")
EVENT_EXTRAS = {
    "replay": re.compile(rf" span (\d+) start (-?\d+) end_ns {NUMBER}$"),
    "read": re.compile(rf" end_ns {NUMBER}$"),
    "write": re.compile(rf" after_ns {NUMBER}$"),
    "write_primary": re.compile(rf" after_ns {NUMBER}$"),
    "write_bandwidth": re.compile(rf" after_ns {NUMBER}$"),
    "bb_reset": re.compile(r" flush (-?\d+) (-?\d+)$"),
    "core_reset": re.compile(rf" low_edges (\d+) late{COUNTS} flush (-?\d+)$"),
}
END = re.compile(r"end cases (\d+) events (\d+)$")


def numbers(text):
    return [int(word) for word in text.split()]


# LOG
def read_log(path):
    run = {"path": path, "header": None, "cases": [], "events": [], "end": None}
    problems = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return run, [f"cannot read {path}: {error.strerror}"]
    if not lines:
        return run, [f"{path}: empty log"]

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if run["end"] is not None:
            problems.append(f"{where}: line after the end line: {line}")
            continue
        if number == 1:
            match = HEADER.match(line)
            if match:
                run["header"] = {"period": float(match[1]), "window": int(match[2]), "settle_ns": int(match[3]),
                                 "steady_ns": int(match[4]), "rounds": int(match[5])}
            else:
                problems.append(f"{where}: no header line: {line}")
            continue
        match = CASE.match(line)
        if match:
            run["cases"].append({"index": int(match[1]), "code": int(match[2]), "change": match[3],
                                 "timing": int(match[4]), "edges": int(match[5]), "words": int(match[6]),
                                 "windows": int(match[7]), "pulses": numbers(match[8]), "low": numbers(match[9]),
                                 "high": numbers(match[10]), "where": where})
            continue
        match = EVENT.match(line)
        if match:
            name, rest = match[2], match[5]
            extra = EVENT_EXTRAS.get(name)
            detail = extra.match(rest) if extra else None
            if name not in ROUND_EVENTS or (extra is None and rest) or (extra is not None and detail is None):
                problems.append(f"{where}: unparsed line: {line}")
                continue
            run["events"].append({"round": int(match[1]), "name": name, "size": int(match[3]),
                                  "pulses": numbers(match[4]), "detail": detail.groups() if detail else (),
                                  "where": where})
            continue
        match = END.match(line)
        if match:
            run["end"] = (int(match[1]), int(match[2]))
            continue
        if line.startswith("error "):
            problems.append(f"{where}: the run stopped: {line[6:]}")
        else:
            problems.append(f"{where}: unparsed line: {line}")
    return run, problems


def check_run(run):
    problems = []
    path = run["path"]
    header = run["header"]
    if header is None:
        return problems
    if header["rounds"] != ROUNDS:
        problems.append(f"{path}: {header['rounds']} event rounds planned, expected {ROUNDS}")

    seen = {}
    for case in run["cases"]:
        key = (case["code"], case["change"], case["timing"])
        if key in seen:
            problems.append(f"{case['where']}: case code {key[0]} {key[1]} timing {key[2]} again")
        seen[key] = case
        windows = case["edges"] - header["window"] + 1
        if case["windows"] != windows or windows <= 0 or case["words"] <= 0:
            problems.append(f"{case['where']}: {case['windows']} windows and {case['words']} words in "
                            f"{case['edges']} edges")
        if any(low > high for low, high in zip(case["low"], case["high"])):
            problems.append(f"{case['where']}: a low count above its high count")
    for code in CODES:
        for change, timings in TIMINGS.items():
            for timing in timings:
                if (code, change, timing) not in seen:
                    problems.append(f"{path}: missing case code {code} {change} timing {timing}")

    for round_number in range(ROUNDS):
        names = [event["name"] for event in run["events"] if event["round"] == round_number]
        if names != ROUND_EVENTS:
            problems.append(f"{path}: round {round_number} has events {' '.join(names) or 'none'}")

    if run["end"] is None:
        problems.append(f"{path}: no end line")
    elif run["end"] != (len(run["cases"]), len(run["events"])):
        problems.append(f"{path}: end line gives {run['end'][0]} cases and {run['end'][1]} events, "
                        f"{len(run['cases'])} and {len(run['events'])} read")
    return problems


# TABLES
def span(values):
    values = list(values)
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:,}" if low == high else f"{low:,} to {high:,}"


def decimal_span(values, digits=1):
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if round(low, digits) == round(high, digits) else f"{low:.{digits}f} to {high:.{digits}f}"


def stream_cell(cases, gate):
    g = GATES.index(gate)
    if gate not in WORD_RATES:
        return span([case["low"][g] for case in cases] + [case["high"][g] for case in cases])
    parts = []
    for rate in WORD_RATES[gate]:
        chosen = [case for case in cases if round(case["pulses"][g] / case["words"]) == rate]
        parts.append(span([case["low"][g] for case in chosen] + [case["high"][g] for case in chosen]))
    others = [case for case in cases if round(case["pulses"][g] / case["words"]) not in WORD_RATES[gate]]
    text = f"{parts[0]} ({parts[1]})"
    if others:
        text += " [other rates " + span([case["low"][g] for case in others] + [case["high"][g] for case in others]) + "]"
    return text


def table(rows, head):
    widths = [max(len(str(row[k])) for row in rows + [head]) for k in range(len(head))]
    lines = ["  ".join(str(cell).ljust(widths[k]) for k, cell in enumerate(head)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(widths[k]) for k, cell in enumerate(row)).rstrip() for row in rows]
    return lines


def stream_table(run, gates):
    rows = []
    for code in CODES:
        groups = [(f"code {code}", [case for case in run["cases"] if case["code"] == code]),
                  (f"code {code}, PRIMARY_FREQ alone",
                   [case for case in run["cases"] if case["code"] == code and case["change"] == "primary"]),
                  (f"code {code}, without PRIMARY_FREQ alone",
                   [case for case in run["cases"] if case["code"] == code and case["change"] != "primary"])]
        for label, cases in groups:
            rows.append([label, len(cases), sum(case["windows"] for case in cases)] +
                        [stream_cell(cases, gate) for gate in gates])
    return table(rows, ["streaming", "cases", "windows"] + gates)


def event_rows(run, gates):
    events = run["events"]
    columns = [GATES.index(gate) for gate in gates]

    def named(name):
        return [event for event in events if event["name"] == name]

    def cells(chosen, offset=lambda event: 0):
        return [span(event["pulses"][g] - offset(event) for event in chosen) for g in columns]

    # A gate that does not follow L or N, as most bank gates do not, gets its own counts.
    def offset_cells(chosen, offset, symbol):
        plain = cells(chosen)
        return [f"{symbol} + {cell}" if min(event["pulses"][g] - offset(event) for event in chosen) >= 0 else plain[k]
                for k, (g, cell) in enumerate(zip(columns, cells(chosen, offset)))]

    rows = []
    quiet = named("quiet")
    rows.append(["converter in reset, no stimulus", len(quiet)] + cells(quiet) + [""])

    core = named("core_reset")
    low_edges = [int(event["detail"][0]) for event in core]
    through = offset_cells(core, lambda event: int(event["detail"][0]), "L")
    rows.append(["core reset, through C3", len(core)] + through + [f"L = {span(low_edges)}"])
    late = [numbers(event["detail"][1]) for event in core]
    flush = [int(event["detail"][2]) for event in core]
    rows.append(["core reset, after C3", len(core)] + [span(counts[g] for counts in late) for g in columns] +
                ["first g_record pulse at C" + span(flush).replace(" to ", " to C")])

    bb = named("bb_reset")
    rows.append(["baseband reset", len(bb)] + cells(bb) +
                [f"g_record pulses on clk_core edges {span(int(e['detail'][0]) for e in bb)} and "
                 f"{span(int(e['detail'][1]) for e in bb)} after B3"])

    for name, label in [("write", "write packet of N words"), ("write_primary", "write changing PRIMARY_FREQ"),
                        ("write_bandwidth", "write changing BANDWIDTH")]:
        chosen = named(name)
        sizes = span(event["size"] for event in chosen)
        after = [float(event["detail"][0]) for event in chosen]
        rows.append([f"{label}, N = {sizes}", len(chosen)] +
                    offset_cells(chosen, lambda event: event["size"], "N") +
                    [f"last pulse {decimal_span(after)} ns after the last word"])

    chosen = named("no_write")
    rows.append(["write with count 0, unknown opcode", len(chosen)] + cells(chosen) + [""])

    chosen = named("read")
    before = [float(event["detail"][0]) for event in chosen]
    rows.append([f"read packet of N registers, N = {span(e['size'] for e in chosen)}", len(chosen)] + cells(chosen) +
                [f"last pulse {decimal_span(before)} ns before the last beat"])

    chosen = named("empty_replay")
    rows.append(["replay of an empty record", len(chosen)] + cells(chosen) + [""])

    chosen = named("replay")
    open_all = sum(1 for e in chosen if int(e["detail"][0]) == e["pulses"][GATES.index("g_record")] > 0)
    starts = [int(event["detail"][1]) for event in chosen]
    before = [float(event["detail"][2]) for event in chosen]
    rows.append(["replay of a stored record", len(chosen)] + cells(chosen) +
                [f"g_record open at every edge between its first and last pulse in {open_all} of {len(chosen)}, "
                 f"from clk_core edge {span(starts)} after the header, last pulse {decimal_span(before)} ns "
                 "before the end beat"])
    return table(rows, ["event", "count"] + gates + ["timing"])


def report(run):
    header = run["header"]
    lines = [f"clk_core {header['period']:.10g} ns: {len(run['cases'])} steady cases, every window of "
             f"{header['window']:,} edges in {header['steady_ns']:,} ns counted from {header['settle_ns']:,} ns after "
             f"the last restart; {header['rounds']} rounds of {len(ROUND_EVENTS)} events", ""]
    lines += [f"Streaming, pulses per {header['window']:,} clk_core edges; g_hb1 and g_hb2 in parentheses after a "
              "restart that met a word after its first sample", ""]
    lines += stream_table(run, REGIONAL)
    lines += ["", "Streaming, bank gates", ""]
    lines += stream_table(run, BANKS)
    lines += ["", "Events with the converter in reset, pulses from the stimulus until the gates are quiet", ""]
    lines += event_rows(run, REGIONAL)
    lines += ["", "Events, bank gates", ""]
    lines += event_rows(run, BANKS)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Ranges of the regional and bank gate pulses from gate activity logs.")
    parser.add_argument("logs", nargs="+", help="logs of the gate activity testbench, one for each period")
    parser.add_argument("--output", help="file for the tables")
    args = parser.parse_args()

    lines = []
    problems = []
    for path in args.logs:
        run, read_problems = read_log(path)
        run_problems = read_problems + check_run(run)
        problems += run_problems
        if not run_problems:
            lines += report(run) + [""]
    for problem in problems:
        print(f"MISS {problem}")
    if problems:
        print(f"gate activity: {len(problems)} problem{'s' if len(problems) > 1 else ''} in {len(args.logs)} "
              f"log{'s' if len(args.logs) > 1 else ''}, no table written")
        return 1
    text = "\n".join(lines)
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
