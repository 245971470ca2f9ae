#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PORTS = re.compile(r"PORTS (?P<edge>[BS][+-]) (?P<time>\d+\.\d{3}) (?P<values>[0-9a-fA-FxXzZ ]+)$")
UNKNOWN = set("xXzZ")
SHOWN = 5


# TRACE
# A trace is complete with the monitor's end line and the exit status that make appends after the run.
def read_trace(path):
    ports = []
    verdicts = []
    end = None
    status = None
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    for line in lines:
        if line.startswith("PORTS "):
            if not PORTS.match(line):
                return None, f"cannot read {path}: unparsed line: {line}"
            ports.append(line)
        elif line.startswith("BENCH "):
            verdicts.append(line)
        elif line.startswith("TRACE END "):
            end = line
        elif line.startswith("EXIT "):
            status = line
    if end is None or status is None:
        return None, f"cannot read {path}: no end line or exit status, the run did not finish"
    if not ports:
        return None, f"cannot read {path}: no port lines"
    return {"ports": ports, "verdicts": verdicts, "end": end, "status": status}, None


# A value of the four-state reference that is unknown matches anything in the two-state trace.
def known_equal(reference, trace):
    left = PORTS.match(reference)
    right = PORTS.match(trace)
    if left["edge"] != right["edge"] or left["time"] != right["time"]:
        return False
    if len(left["values"]) != len(right["values"]):
        return False
    return all(a in UNKNOWN or a == b for a, b in zip(left["values"], right["values"]))


def compare(reference, trace, known):
    if reference["ports"] == trace["ports"]:
        differing = []
    else:
        differing = [n for n, (a, b) in enumerate(zip(reference["ports"], trace["ports"]))
                     if a != b and not (known and known_equal(a, b))]
    problems = []
    if len(reference["ports"]) != len(trace["ports"]):
        problems.append(f"{len(reference['ports'])} port lines against {len(trace['ports'])}")
    if differing:
        problems.append(f"{len(differing)} port lines differ")
        for n in differing[:SHOWN]:
            problems.append(f"  reference {reference['ports'][n]}\n  compared  {trace['ports'][n]}")
    if not known and reference["verdicts"] != trace["verdicts"]:
        problems.append(f"verdict {reference['verdicts']} against {trace['verdicts']}")
    if not known and reference["end"] != trace["end"]:
        problems.append(f"{reference['end']} against {trace['end']}")
    if trace["status"] != reference["status"]:
        problems.append(f"{reference['status']} against {trace['status']}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compares the port traces of two designs run by run.")
    parser.add_argument("reference", type=Path, help="folder of the reference's traces, RUN.log")
    parser.add_argument("trace", type=Path, help="folder of the compared traces, the same runs")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--known", action="store_true",
                        help="the reference is a four-state run, and only its known bits are compared")
    parser.add_argument("--remove-same", action="store_true", help="delete each compared trace equal to its reference")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    unread = 0
    differ = 0
    lines = 0
    for run in args.runs:
        reference, problem = read_trace(args.reference / f"{run}.log")
        if reference is not None and reference["status"] != "EXIT 0":
            problem = f"cannot read {args.reference / run}.log: the reference run ended with {reference['status']}"
            reference = None
        if reference is None:
            print(f"MISS {problem}")
            unread += 1
            continue
        trace, problem = read_trace(args.trace / f"{run}.log")
        if trace is None:
            print(f"MISS {problem}")
            unread += 1
            continue
        problems = compare(reference, trace, args.known)
        lines += len(reference["ports"])
        if problems:
            differ += 1
            print(f"MISS {args.label} {run}: " + "\n".join(problems))
        elif args.remove_same:
            (args.trace / f"{run}.log").unlink()

    if unread:
        print(f"MISS {args.label}: {unread} of {len(args.runs)} runs could not be compared")
        return 2
    if differ:
        print(f"MISS {args.label}: {differ} of {len(args.runs)} runs differ")
        return 1
    print(f"{args.label}: {len(args.runs)} runs, {lines} port lines {'agree' if args.known else 'equal'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
