#!/usr/bin/env python3
import argparse
import re
import sys

from check_report import report, verdict

# The hold margin that the ECO stage keeps on routed parasitics, so that a model error within it is
# covered by margin the block already holds. The model and the flat design agreed within 0.6 ps on the
# routed run of 5a7af45, which leaves room for the tables' interpolation at other slews and loads.
TOLERANCE_PS = 5.0
GROUPS = ["adc_data", "cfg", "out_ready", "out", "cfg_ready", "cca_busy"]
CORNERS = [("slow", "setup"), ("fast", "hold")]
CLOCKS = ["clk_adc", "clk_bb", "clk_core"]


def read_result(path, session, corner, check):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0][:3] != ["session", session, corner]:
        raise ValueError(f"{path} does not start with 'session {session} {corner}'")
    groups = {}
    for words in lines[1:]:
        if words[0] == "reference" and session == "flat" and len(words) == 6:
            continue
        if words[0] != "group" or len(words) not in (4, 6) or words[2] != check:
            raise ValueError(f"{path}: unparsed line '{' '.join(words)}'")
        if words[3] == "none":
            groups[words[1]] = None
        else:
            groups[words[1]] = (float(words[3]), " ".join(words[4:]))
    return lines[0][3], groups


def check_library(path, corner):
    with open(path) as handle:
        text = handle.read()
    for clock in CLOCKS:
        arcs = len(re.findall(rf'related_pin : "{clock}";', text))
        pin = re.search(rf'pin\("{clock}"\) \{{(.*?)\n    \}}', text, re.S)
        latency = sorted(set(re.findall(r"timing_type : (m(?:in|ax)_clock_tree_path);", pin.group(1)))) if pin else []
        report(f"{corner} model {clock}", f"{arcs} arcs, latency {' '.join(latency) or 'none'}",
               arcs > 0 and len(latency) == 2)


def main():
    parser = argparse.ArgumentParser(description="Compare the timing model with the flat routed design by port group.")
    parser.add_argument("--results", required=True, help="folder of model_SESSION_CORNER.txt")
    parser.add_argument("--models", help="folder of the models, rxfe_slow.lib and rxfe_fast.lib")
    args = parser.parse_args()
    try:
        if args.models:
            for corner, _ in CORNERS:
                check_library(f"{args.models}/rxfe_{corner}.lib", corner)
        rows = []
        for corner, check in CORNERS:
            design, flat = read_result(f"{args.results}/model_flat_{corner}.txt", "flat", corner, check)
            model_name, model = read_result(f"{args.results}/model_model_{corner}.txt", "model", corner, check)
            print(f"info {corner} {check}: flat {design}, model {model_name}")
            for group in GROUPS:
                if flat.get(group) is None or model.get(group) is None:
                    report(f"{corner} {check} {group}", "no path in the flat design or the model", False)
                    continue
                difference = model[group][0] - flat[group][0]
                rows.append((corner, check, group, flat[group][0], model[group][0], difference))
                report(f"{corner} {check} {group}",
                       f"flat {flat[group][0]:.2f}, model {model[group][0]:.2f}, difference {difference:+.2f} ps",
                       abs(difference) <= TOLERANCE_PS, f"tolerance {TOLERANCE_PS:.0f}, {flat[group][1]}")
            unknown = sorted((set(flat) | set(model)) - set(GROUPS))
            report(f"{corner} unknown_groups", " ".join(unknown) or "none", not unknown)
        if rows:
            worst = max(rows, key=lambda row: abs(row[5]))
            print(f"info largest difference {worst[5]:+.2f} ps, {worst[0]} {worst[1]} {worst[2]}")
    except (OSError, ValueError, IndexError) as error:
        print(f"MISS cannot read: {error}")
        return 2
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
