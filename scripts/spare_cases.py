#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_spares import (clock_load, cluster_centres, find_spares, holes, macro_boxes, reach, read_layout,
                          read_patch, root_muxes, sample_points)


# A statement of the netlist is kept whole, its closing semicolon included.
def statements(text):
    return re.split(r"(?<=;)", text)


def instance_name(statement):
    match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", statement)
    if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
        return None
    return match.group(2).lstrip("\\")


def drop_components(text, names):
    kept = []
    section = False
    skipping = False
    count = 0
    for line in text.splitlines(keepends=True):
        if line.startswith("COMPONENTS "):
            section = True
            header = len(kept)
            kept.append(line)
            continue
        if section and line.startswith("END COMPONENTS"):
            section = False
            kept[header] = f"COMPONENTS {count} ;\n"
        elif section:
            if not skipping and line.lstrip().startswith("- "):
                skipping = line.split()[1].replace("\\", "") in names
                if not skipping:
                    count += 1
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
        elif names and "( " in line:
            line = re.sub(r"\(\s*(\S+)\s+\S+\s*\)", lambda match: "" if match.group(1).replace("\\", "") in names
                          else match.group(0), line)
        kept.append(line)
    return "".join(kept)


def escaped(net):
    return net if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", net) else f"\\{net} "


# The statement with PIN on NET, or open for no net, the pin added if it was left out
def reconnect(statement, pin, net):
    written = f".{pin}({escaped(net) if net else ''})"
    connection = re.compile(rf"\.{pin}\s*\(\s*[^)]*\)")
    if connection.search(statement):
        return connection.sub(lambda _: written, statement, count=1)
    return re.sub(r"\)\s*;$", lambda _: f",\n    {written});", statement)


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Write the bad cases of the spare check from a layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--patch", help="patch of a metal-only fix applied to the layout")
    args = parser.parse_args()
    try:
        data = read_layout(args.def_file, args.netlist, args.lef_dir)
        edits = read_patch(args.patch) if args.patch else []
        with open(args.def_file) as handle:
            layout_text = handle.read()
        with open(args.netlist) as handle:
            netlist_text = handle.read()
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"cannot read: {error}")
        return 2
    # Only the spares that the patch left unused are removed, moved or joined.
    spares, _ = find_spares(data["instances"])
    used = {name for _, name, _, _ in edits}
    left = {name: spare for name, spare in spares.items() if name not in used}
    placed = {name.replace("\\", ""): (master, x, y, orient)
              for name, master, status, x, y, orient in data["layout"]["components"] if master}
    centres = cluster_centres(left, placed, data["sizes"])
    points = sample_points(data["strips"], macro_boxes(data["layout"], data["sizes"]))
    if len(centres) < 2 or not points:
        print(f"no spare clusters to remove: {len(centres)} placed clusters, {len(points)} points")
        return 2

    # LARGEST HOLE
    lost = holes(points, reach(points, centres))
    cluster = max(sorted(lost), key=lambda name: lost[name][0])
    distance, point = lost[cluster]
    removed = {name for name, (number, _, _) in left.items() if number == cluster}
    print(f"hole case: cluster {cluster} removed ({len(removed)} cells), "
          f"leaving ({point[0]:.2f}, {point[1]:.2f}) {distance:.2f} um from a cluster")
    write(os.path.join(args.output, "hole", "layout.def"), drop_components(layout_text, removed))
    write(os.path.join(args.output, "hole", "netlist.v"),
          "".join(part for part in statements(netlist_text) if instance_name(part) not in removed))

    # OUTPUT ON A FUNCTIONAL NET
    # The net is the output of the first logic cell whose output has a load, and the spare the first
    # of the lowest-numbered cluster that is neither a tie nor clocked.
    pins = data["pins"]
    loads = {}
    for master, name, connected in data["instances"]:
        for pin, net in connected.items():
            if net and pins[master].get(pin) == "INPUT":
                loads[net] = loads.get(net, 0) + 1
    target = next((net for master, name, connected in data["instances"]
                   if name not in spares and re.match(r"(NAND|NOR|AND|OR|INV|AO|OA|XOR|XNOR)", master)
                   for pin, net in sorted(connected.items())
                   if pins[master].get(pin) == "OUTPUT" and loads.get(net)), None)
    spare = next((name for name, (_, kind, _) in sorted(left.items(), key=lambda item: item[1])
                  if kind not in ("tie", "flop", "icg")), None)
    if target is None or spare is None:
        print("no functional net or spare to join")
        return 2
    master = next(master for master, name, _ in data["instances"] if name == spare)
    output = next(pin for pin, direction in sorted(pins[master].items()) if direction == "OUTPUT")
    joined = [reconnect(part, output, target) if instance_name(part) == spare else part
              for part in statements(netlist_text)]
    print(f"output case: {spare} {output} joined to {target}")
    write(os.path.join(args.output, "output", "netlist.v"), "".join(joined))

    # SPARE FLOP ON A BUFFERED CLOCK
    # The first functional buffer whose output feeds only data pins takes clk_core on its input, and a
    # spare flop moves its clock pin onto that output. The flop is the first that shares its leaf net
    # with another spare flop, so its region keeps one, and the clock trace alone can see the fault.
    muxes = root_muxes(data["instances"])
    sinks = {}
    for master, name, connected in data["instances"]:
        for pin, net in connected.items():
            if net and pins[master].get(pin) != "OUTPUT":
                sinks.setdefault(net, []).append((master, name, pin))
    ports = data["ports"] | set(data["aliases"]) | set(data["aliases"].values())
    buffer = next(((name, connected["Y"]) for master, name, connected in data["instances"]
                   if master.startswith("BUF") and name not in spares and connected.get("A")
                   and connected.get("Y") and connected["Y"] not in ports and sinks.get(connected["Y"])
                   and not any(clock_load(*sink, muxes) for sink in sinks[connected["Y"]])), None)
    clocks = {name: connected.get("CLK") for _, name, connected in data["instances"]
              if left.get(name, (0, ""))[1] == "flop"}
    flop = next((name for name, (_, kind, _) in sorted(left.items(), key=lambda item: item[1])
                 if kind == "flop" and clocks[name] and list(clocks.values()).count(clocks[name]) > 1), None)
    if buffer is None or flop is None:
        print("no data buffer or spare flop for the clock case")
        return 2
    name, net = buffer
    moved = []
    for part in statements(netlist_text):
        if instance_name(part) == name:
            part = reconnect(part, "A", "clk_core")
        elif instance_name(part) == flop:
            part = reconnect(part, "CLK", net)
        moved.append(part)
    print(f"clock case: {name} A on clk_core, {flop} CLK moved to its output {net}")
    write(os.path.join(args.output, "clock", "netlist.v"), "".join(moved))

    # USED SPARE LEFT OPEN
    # With a patch, the first output that the patch connects on a spare is opened again.
    if not edits:
        return 0
    opened = next(((name, pin) for verb, name, pin, _ in edits if verb == "connect" and name in spares), None)
    if opened is None:
        print("no spare output connected by the patch")
        return 2
    cut = [reconnect(part, opened[1], None) if instance_name(part) == opened[0] else part
           for part in statements(netlist_text)]
    print(f"used case: {opened[0]} {opened[1]} open")
    write(os.path.join(args.output, "used", "netlist.v"), "".join(cut))
    return 0


if __name__ == "__main__":
    sys.exit(main())
