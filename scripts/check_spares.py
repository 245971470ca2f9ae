#!/usr/bin/env python3
import argparse
import bisect
import glob
import math
import os
import re
import sys

from check_floorplan import placed_box, read_def, read_sizes
from check_gating import MAX_DEPTH, REGIONS, read_netlist, region_of
from check_report import report, verdict

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
KINDS = {
    "inv2": "INVx2", "inv4": "INVx4", "buf2": "BUFx2", "buf4": "BUFx4",
    "nand2": "NAND2x1", "nor2": "NOR2x1", "nand3": "NAND3x1", "nor3": "NOR3x1",
    "and2": "AND2x2", "or2": "OR2x2", "xor2": "XOR2x1", "xnor2": "XNOR2x1",
    "aoi22": "AOI22x1", "oai22": "OAI22x1", "ao22": "AO22x1",
    "flop": "SDFHx1", "icg": "ICGx1", "tie": "TIELOx1",
}
CLOCKED = ("flop", "icg")
CLOCK_PORTS = ("clk_core", "clk_adc", "clk_bb")
CLOCK_REGIONS = REGIONS + ["free", "clk_adc", "clk_bb"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TREE_CELLS = ("BUF", "HB", "INV", "CKINV")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ICG)")

# Limits of the spare plan, in um and percent
REACH_LIMIT = 20.0
SHARE_LIMIT_PCT = 1.0
# At this step a hole is measured within 0.35 um of its worst point.
SAMPLE_STEP = 0.5


# INPUTS
def read_pins(lef_dir):
    pins = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master, pin = words[1], None
                    pins.setdefault(master, {})
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[master].pop(pin, None)
                elif master and pin and words[:2] == ["END", pin]:
                    pin = None
    return pins


def read_sites(lef_dir):
    heights = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "SITE":
                    site = words[1]
                elif site and len(words) >= 4 and words[0] == "SIZE":
                    heights[site] = float(words[3])
                    site = None
                elif words[:1] == ["MACRO"]:
                    site = None
    return heights


def read_rows(path):
    units = None
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                site, x, y = words[2], int(words[3]), int(words[4])
                across, up, step = int(words[7]), int(words[9]), int(words[11])
                for row in range(up):
                    rows.append((site, x, y + row * int(words[12]), across, step))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or not rows:
        raise ValueError(f"no units or rows in {path}")
    return units, rows


def read_ports(path):
    with open(path) as handle:
        text = handle.read()
    return {name.lstrip("\\") for name in
            re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\S+)\s*;", text, re.M)}


def read_layout(def_file, netlist, lef_dir):
    pins = read_pins(lef_dir)
    sizes = read_sizes(lef_dir)
    if not pins or not sizes:
        raise ValueError(f"no LEF in {lef_dir}")
    layout = read_def(def_file)
    units, rows = read_rows(def_file)
    heights = read_sites(lef_dir)
    strips = []
    for site, x, y, count, step in rows:
        if site not in heights:
            raise ValueError(f"no LEF size for site {site}")
        strips.append((y / units, y / units + heights[site], x / units, (x + count * step) / units))
    inputs, instances, aliases = read_netlist(netlist)
    for master, name, _ in instances:
        if master not in pins:
            raise ValueError(f"no LEF for {master} ({name})")
    return {"layout": layout, "strips": sorted(strips), "sizes": sizes, "pins": pins,
            "inputs": inputs, "ports": read_ports(netlist), "instances": instances, "aliases": aliases}


# CLOCK NETWORK
# A root mux is an AO22 whose A1 input is a functional clock port. B1 takes the scan clock.
def root_muxes(instances):
    return {name for master, name, connected in instances
            if master.startswith("AO22") and connected.get("A1") in CLOCK_PORTS}


def clock_load(master, name, pin, muxes):
    if SEQUENTIAL.match(master):
        return pin == "CLK"
    if master.startswith(TREE_CELLS):
        return pin == "A"
    if master.startswith("fake"):
        return pin.lower().endswith("clk")
    return name in muxes and pin in ("A1", "B1")


# Walks from a clock pin up to its port, and gives the port, the clock gates passed and the reason
# for a stop. Every net on the way must be a clock net: driven by a tree buffer or inverter, a clock
# gate, a root mux or a clock port, and feeding only clock pins of flops, latches, gates and macros,
# tree cell inputs and the root muxes' clock inputs. A buffer from the clock that also feeds logic is
# a data net, however close to the tree it sits. The functional port must be reached through its
# root mux, or the cell would miss the scan clock.
def clock_trace(net, drivers, sinks, inputs, aliases, muxes):
    gates = []
    for _ in range(MAX_DEPTH):
        net = aliases.get(net, net)
        data = [f"{name} {pin}" for master, name, pin in sinks.get(net, [])
                if not clock_load(master, name, pin, muxes)]
        if data:
            return None, gates, f"{net} also feeds {', '.join(data[:2])}"
        if net in inputs:
            return None, gates, f"{net} reached without a root mux"
        if net not in drivers:
            return None, gates, f"{net} has no driver"
        master, name, connected = drivers[net]
        if master.startswith(TREE_CELLS):
            pin = "A"
        elif master.startswith("ICG"):
            pin = "CLK"
            gates.append(name)
        elif name in muxes:
            port = connected["A1"]
            if port not in inputs:
                return None, gates, f"{name} A1 on {port}, not a port"
            data = [f"{other} {other_pin}" for other_master, other, other_pin in sinks.get(port, [])
                    if not clock_load(other_master, other, other_pin, muxes)]
            if data:
                return None, gates, f"{port} also feeds {', '.join(data[:2])}"
            return port, gates, None
        else:
            return None, gates, f"{net} driven by {name} ({master})"
        if not connected.get(pin):
            return None, gates, f"{name} {pin} open"
        net = connected[pin]
    return None, gates, f"more than {MAX_DEPTH} levels"


# STANDARD-CELL AREA
def sample_points(strips, macros, step=SAMPLE_STEP):
    low = min(strip[0] for strip in strips)
    high = max(strip[1] for strip in strips)
    left = min(strip[2] for strip in strips)
    right = max(strip[3] for strip in strips)
    columns = max(1, math.ceil((right - left) / step))
    lines = max(1, math.ceil((high - low) / step))
    tallest = max(strip[1] - strip[0] for strip in strips)
    bottoms = [strip[0] for strip in strips]
    points = []
    for line in range(lines + 1):
        y = low + (high - low) * line / lines
        index = bisect.bisect_right(bottoms, y)
        spans = []
        while index > 0 and bottoms[index - 1] >= y - tallest:
            index -= 1
            if strips[index][1] >= y:
                spans.append((strips[index][2], strips[index][3]))
        if not spans:
            continue
        for column in range(columns + 1):
            x = left + (right - left) * column / columns
            if not any(x0 <= x <= x1 for x0, x1 in spans):
                continue
            if any(box[0] < x < box[2] and box[1] < y < box[3] for box in macros):
                continue
            points.append((x, y))
    return points


# For each point the nearest cluster, its distance and the distance to the next one.
def reach(points, centres):
    names = sorted(centres)
    found = []
    for x, y in points:
        nearest = second = math.inf
        owner = None
        for name in names:
            cx, cy = centres[name]
            distance = math.hypot(x - cx, y - cy)
            if distance < nearest:
                nearest, second, owner = distance, nearest, name
            elif distance < second:
                second = distance
        found.append((nearest, owner, second))
    return found


# Largest distance left by the loss of each cluster, with its point
def holes(points, found):
    worst = {}
    overall = sorted(((nearest, index) for index, (nearest, _, _) in enumerate(found)), reverse=True)
    for index, (nearest, owner, second) in enumerate(found):
        if owner not in worst or second > worst[owner][0]:
            worst[owner] = (second, points[index])
    result = {}
    for owner, (distance, point) in worst.items():
        other = next(((value, index) for value, index in overall if found[index][1] != owner), (0.0, None))
        if other[0] > distance:
            distance, point = other[0], points[other[1]]
        result[owner] = (distance, point)
    return result


def cluster_centres(spares, placed, sizes):
    cells = {}
    for name, (cluster, kind, _) in spares.items():
        if name in placed:
            master, x, y, orient = placed[name]
            box = placed_box(x, y, orient, sizes[master])
            cells.setdefault(cluster, []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return {cluster: (sum(p[0] for p in centres) / len(centres), sum(p[1] for p in centres) / len(centres))
            for cluster, centres in cells.items()}


def macro_boxes(layout, sizes):
    return [placed_box(x, y, orient, sizes[master]) for _, master, status, x, y, orient in layout["components"]
            if master and master.startswith("fake")]


def find_spares(instances):
    spares = {}
    misnamed = []
    for master, name, _ in instances:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in KINDS:
            misnamed.append(name)
            continue
        spares[name] = (int(match.group(1)), match.group(2), int(match.group(3)))
    return spares, misnamed


# PATCH
# One edit a line, as the metal-only fix stage reads it, with the names as the DEF writes them.
PATCH_VERBS = {"connect": 3, "release": 3, "move": 3, "disconnect": 2}


def read_patch(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            # A net that the patch creates carries no pin of its own
            if words[0] == "net" and len(words) == 2:
                continue
            if PATCH_VERBS.get(words[0]) != len(words) or "/" not in words[1]:
                raise ValueError(f"{path} line {number}: cannot read '{line.strip()}'")
            instance, pin = words[1].replace("\\", "").rsplit("/", 1)
            net = words[2].replace("\\", "") if len(words) == 3 else None
            edits.append((words[0], instance, pin, net))
    if not edits:
        raise ValueError(f"{path} holds no edit")
    return edits


def count_kinds(spares):
    kinds = {}
    for cluster, kind, _ in spares.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    return kinds


def by_kind(kinds):
    return ", ".join(f"{kind} {kinds[kind]}" for kind in KINDS if kind in kinds) or "none"


def expected_master(kind, master):
    family = KINDS[kind]
    if kind == "tie":
        return re.match(rf"{family}_ASAP7_75t_(L|R|SL)$", master) is not None
    return master == f"{family}_ASAP7_75t_L"


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells' mix, spread, clocks and isolation.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--patch", help="patch of a metal-only fix applied to the layout")
    args = parser.parse_args()
    try:
        data = read_layout(args.def_file, args.netlist, args.lef_dir)
        edits = read_patch(args.patch) if args.patch else []
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"MISS cannot read: {error}")
        return 2
    layout, sizes, pins = data["layout"], data["sizes"], data["pins"]
    instances, aliases, ports = data["instances"], data["aliases"], data["ports"]
    print(f"info layout: {args.def_file}")
    print(f"info netlist: {args.netlist}")

    # MIX
    # Spares named in the patch are used. The count, share, reach and regions take the spares left.
    spares, misnamed = find_spares(instances)
    used = {name: spares[name] for _, name, _, _ in edits if name in spares}
    left = {name: spare for name, spare in spares.items() if name not in used}
    masters = {name: master for master, name, _ in instances}
    report("spare_names", len(misnamed), not misnamed, ", ".join(misnamed[:3]))
    if args.patch:
        print(f"info patch: {args.patch}, {len(edits)} edits")
        print(f"info spares used: {len(used)}, by kind: {by_kind(count_kinds(used))}")
    report("spares", len(left), bool(left))
    if not left:
        return verdict()
    kinds = count_kinds(left)
    clusters = sorted({cluster for cluster, _, _ in spares.values()})
    print(f"info clusters: {len(clusters)}")
    print(f"info spares {'left ' if args.patch else ''}by kind: {by_kind(kinds)}")
    wrong = [f"{name} {masters[name]}" for name, (_, kind, _) in sorted(spares.items())
             if not expected_master(kind, masters[name])]
    report("spare_masters", len(wrong), not wrong, ", ".join(wrong[:3]))

    placed = {}
    loose = []
    counted = 0
    for name, master, status, x, y, orient in layout["components"]:
        name = name.replace("\\", "")
        if master is None or status == "UNPLACED":
            continue
        if master not in sizes:
            print(f"MISS cannot read: no LEF size for {master} ({name})")
            return 2
        placed[name] = (master, x, y, orient)
        if not PHYSICAL.match(master):
            counted += 1
        if name in spares and status != "FIXED":
            loose.append(name)
    logic = len(left) - kinds.get("tie", 0)
    share = 100.0 * logic / counted if counted else 0.0
    report("spare_logic_share_pct", f"{share:.2f}", share >= SHARE_LIMIT_PCT,
           f"limit {SHARE_LIMIT_PCT:.0f}, {logic} spare logic cells of {counted} placed cells "
           "without taps, fill and decap")

    # PLACEMENT
    unplaced = sorted(name for name in spares if name not in placed)
    report("spares_unplaced", len(unplaced), not unplaced, ", ".join(unplaced[:3]))
    report("spares_not_fixed", len(loose), not loose, ", ".join(loose[:3]))
    stray = sorted(name for name in placed if name.startswith("spare_") and name not in spares
                   and name not in misnamed)
    report("spares_missing_from_netlist", len(stray), not stray, ", ".join(stray[:3]))

    # SPREAD
    centres = cluster_centres(left, placed, sizes)
    points = sample_points(data["strips"], macro_boxes(layout, sizes))
    if not points or not centres:
        report("standard_cell_points", len(points), False, f"{len(centres)} placed clusters")
        return verdict()
    found = reach(points, centres)
    farthest = max(range(len(points)), key=lambda index: found[index][0])
    distance, owner, _ = found[farthest]
    x, y = points[farthest]
    print(f"info standard-cell area sampled at {len(points)} points, {SAMPLE_STEP} um apart")
    report("largest_distance_um", f"{distance:.2f}", distance <= REACH_LIMIT,
           f"limit {REACH_LIMIT:.0f}, at ({x:.2f}, {y:.2f}) from cluster {owner}")

    # CONNECTIVITY
    connections = {}
    drivers = {}
    sinks = {}
    for master, name, connected in instances:
        for pin, net in connected.items():
            if not net:
                continue
            connections.setdefault(net, []).append((name, pin))
            if pins[master].get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append((master, name, connected))
            else:
                sinks.setdefault(net, []).append((master, name, pin))
    joined = set(aliases) | set(aliases.values())
    driven = {net: found_drivers[0] for net, found_drivers in drivers.items()}
    connected_of = {name: connected for _, name, connected in instances}

    def outside(net):
        return net in ports or net in joined

    def tie_net(net):
        return any(spares.get(source, (0, ""))[1] == "tie" for _, source, _ in drivers.get(net, []))

    # A used spare drives the net that the patch connects its output to, and its released inputs have
    # left the ties. Pins that the patch does not name stay as on a spare left.
    patched = {(name, pin): net for verb, name, pin, net in edits}
    if args.patch:
        missing = []
        for verb, name, pin, net in edits:
            if name not in connected_of:
                missing.append(f"{verb} {name}/{pin}: no such cell")
            elif (connected_of[name].get(pin) or None) != net:
                missing.append(f"{verb} {name}/{pin}: on {connected_of[name].get(pin) or 'no net'}")
        report("patch_edits_not_in_layout", len(missing), not missing, "; ".join(missing[:3]))
        idle = []
        tied = []
        for name, (cluster, kind, _) in sorted(used.items()):
            master, connected = masters[name], connected_of[name]
            outputs = [pin for pin, direction in pins[master].items() if direction == "OUTPUT"]
            driving = [pin for pin in outputs if (name, pin) in patched and connected.get(pin)
                       and (len(connections.get(connected[pin], [])) > 1 or outside(connected[pin]))]
            if kind != "tie" and not driving:
                idle.append(f"{name} {', '.join(outputs)}")
            tied += [f"{name} {pin} on {connected.get(pin) or 'no net'}" for pin in sorted(connected)
                     if (name, pin) in patched and pin not in outputs
                     and (not connected.get(pin) or tie_net(connected[pin]))]
        report("used_spares_driving_nothing", len(idle), not idle, "; ".join(idle[:3]))
        report("used_spare_inputs_on_ties", len(tied), not tied, "; ".join(tied[:3]))

    busy_outputs = []
    loose_inputs = []
    wrong_inputs = []
    for name, (cluster, kind, _) in sorted(spares.items()):
        master, connected = masters[name], connected_of[name]
        for pin, direction in sorted(pins[master].items()):
            net = connected.get(pin)
            if (name, pin) in patched:
                continue
            if direction == "OUTPUT":
                if kind != "tie" and net and (len(connections.get(net, [])) > 1 or outside(net)):
                    others = [other for other, _ in connections[net] if other != name]
                    busy_outputs.append(f"{name} {pin} on {net} ({', '.join(others[:2]) or 'a port'})")
                continue
            if kind in CLOCKED and pin == "CLK":
                continue
            if not net:
                loose_inputs.append(f"{name} {pin}")
                continue
            sources = drivers.get(net, [])
            tie = [source for _, source, _ in sources if source in spares and spares[source][1] == "tie"
                   and spares[source][0] == cluster]
            if len(sources) != 1 or not tie or outside(net):
                found_names = ", ".join(source for _, source, _ in sources[:2]) or "no cell"
                wrong_inputs.append(f"{name} {pin} on {net} from {found_names}")
    report("spare_outputs_connected", len(busy_outputs), not busy_outputs, "; ".join(busy_outputs[:3]))
    report("spare_inputs_open", len(loose_inputs), not loose_inputs, ", ".join(loose_inputs[:3]))
    report("spare_inputs_not_on_own_tie", len(wrong_inputs), not wrong_inputs, "; ".join(wrong_inputs[:3]))

    foreign = []
    for name, (cluster, kind, _) in sorted(spares.items()):
        if kind != "tie":
            continue
        for pin, direction in pins[masters[name]].items():
            net = connected_of[name].get(pin)
            if direction != "OUTPUT" or not net:
                continue
            loads = [(other, other_pin) for other, other_pin in connections[net] if other != name]
            bad = [f"{other} {other_pin}" for other, other_pin in loads
                   if other not in spares or spares[other][1] == "tie"
                   or pins[masters[other]].get(other_pin) != "INPUT"
                   or (spares[other][1] in CLOCKED and other_pin == "CLK")]
            if outside(net):
                bad.append("a port")
            if bad:
                foreign.append(f"{net} of {name} reaches {', '.join(bad[:2])}")
    report("tie_nets_reaching_other_cells", len(foreign), not foreign, "; ".join(foreign[:3]))

    # CLOCK REGIONS
    regions = {region: 0 for region in CLOCK_REGIONS}
    unclocked = []
    muxes = root_muxes(instances)
    for name, (cluster, kind, _) in sorted(spares.items()):
        if kind not in CLOCKED:
            continue
        net = connected_of[name].get("CLK")
        port, gates, stop = (clock_trace(net, driven, sinks, data["inputs"], aliases, muxes) if net
                             else (None, [], "no net"))
        region = region_of(gates)
        if port not in CLOCK_PORTS:
            unclocked.append(f"{name} on {net or 'no net'}, {stop}")
        elif port == "clk_core" and len(gates) > (1 if region else 0):
            unclocked.append(f"{name} behind {', '.join(gates)}")
        elif port != "clk_core" and gates:
            unclocked.append(f"{name} behind {', '.join(gates)} on {port}")
        elif kind == "flop" and name in left:
            regions[region or (port if port != "clk_core" else "free")] += 1
    report("spare_clock_pins_off_regions", len(unclocked), not unclocked, "; ".join(unclocked[:3]))
    for region in CLOCK_REGIONS:
        report(f"spare flops in {region}", regions[region], regions[region] > 0)
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
