#!/usr/bin/env python3
"""Writes the cases of scripts/drc_windows.py into a folder: a die, and runs of one good and three
bad kinds, each as the sign-off command's report.json with the windows.txt that the tally keeps.

  good/s1      55 windows, drc passed: the tally passes
  fail/s2      55 windows, drc failed on one rule: the tally fails
  short/s3     54 windows against a sample of 55: the tally fails
  note/s4      a report whose note gives another die's window count: the tally fails

The die is 129.6 x 203.04 um, 13 x 21 windows."""
import json
import os
import sys

DIE = "VERSION 5.8 ;\nDESIGN case ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 129600 203040 ) ;\nEND DESIGN\n"


def report(status, violations, note_total=273):
    items = [{"name": "deck", "status": status, "text": "case"}]
    if status == "fail":
        items.append({"name": "rule/M1.S.1", "status": "fail", "text": "case"})
    return {
        "verdict": "PARTIAL",
        "checks": {
            "drc": {
                "status": status,
                "items": items,
                "figures": {
                    "drc_violations": {"value": violations},
                    "drc_stock_markers": {"value": 40000},
                },
                "notes": [
                    f"the deck ran on 55 of the die's {note_total} windows; --seed draws others",
                    "40000 markers lie in 15 rules that stock blocks break too, and are not judged",
                ],
            }
        },
    }


def write_run(folder, windows, data):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "windows.txt"), "w") as handle:
        for index, (column, row) in enumerate(windows):
            handle.write(f"window{index} {column} {row}\n")
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(data, handle, indent=1)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "die.def"), "w") as handle:
        handle.write(DIE)
    windows = [(index % 13, index // 13) for index in range(55)]
    write_run(os.path.join(out, "good", "s1"), windows, report("pass", 0))
    write_run(os.path.join(out, "fail", "s2"), windows, report("fail", 3))
    write_run(os.path.join(out, "short", "s3"), windows[:54], report("pass", 0))
    write_run(os.path.join(out, "note", "s4"), windows, report("pass", 0, note_total=260))


if __name__ == "__main__":
    main()
