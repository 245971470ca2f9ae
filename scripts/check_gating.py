#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from check_report import report, verdict

GATED_SHARE_LIMIT_PCT = 85.0
REGIONS = ["g_hb1", "g_hb2", "g_primary", "g_chsel", "g_energy", "g_record"]
DOMAIN = "clk_core"
MAX_DEPTH = 64

# Pin that a clock walks up through, by cell family. The root muxes are followed on their functional
# input, because the share counts the functional tree.
THROUGH = [("ICG", "CLK"), ("AO22", "A1"), ("BUF", "A"), ("HB", "A"), ("INV", "A"), ("CKINV", "A")]


def read_directions(lef_dir):
    outputs = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master, pin = words[1], None
                    outputs.setdefault(master, set())
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[master].add(pin)
    return outputs


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(.*?;(.*?)^\s*endmodule", text, re.S | re.M)
    if len(modules) != 1:
        raise ValueError(f"{path} holds {len(modules)} modules, expected one flat module")
    body = modules[0][1]
    inputs = set()
    instances = []
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            if words[0] == "input":
                declared = words[1].strip()
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declared)
                if width:
                    high, low, name = int(width.group(1)), int(width.group(2)), clean(width.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f"{name}[{bit}]")
                else:
                    inputs.add(clean(declared))
            continue
        if words[0] == "assign":
            match = re.match(r"(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$", words[1].strip())
            if not match:
                raise ValueError(f"cannot read '{statement[:80]}'")
            aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"cannot read '{statement[:80]}'")
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)",
                                                           match.group(3), re.S)}
        instances.append((match.group(1), clean(match.group(2)), pins))
    return inputs, instances, aliases


# Walks up a clock net to its port, and gives the port and the clock gates passed on the way.
def trace(net, drivers, inputs, aliases):
    gates = []
    for _ in range(MAX_DEPTH):
        net = aliases.get(net, net)
        if net in inputs:
            return net, gates
        if net not in drivers:
            return None, gates
        master, name, pins = drivers[net]
        pin = next((pin for family, pin in THROUGH if master.startswith(family)), None)
        if pin is None or pin not in pins:
            return None, gates
        if master.startswith("ICG"):
            gates.append(name)
        net = pins[pin]
    return None, gates


def region_of(gates):
    for gate in gates:
        for region in REGIONS:
            if re.search(rf"(^|[._]){region}[._]", gate):
                return region
    return None


def main():
    parser = argparse.ArgumentParser(description="Count the clk_core flops behind the regional clock gates.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()
    try:
        outputs = read_directions(args.lef_dir)
        if not outputs:
            raise ValueError(f"no LEF in {args.lef_dir}")
        inputs, instances, aliases = read_netlist(args.netlist)
        drivers = {}
        for master, name, pins in instances:
            if master not in outputs:
                raise ValueError(f"no LEF for {master} ({name})")
            for pin in outputs[master]:
                if pin in pins:
                    drivers[pins[pin]] = (master, name, pins)

        flops = [(master, name, pins) for master, name, pins in instances
                 if re.match(r"(SDF|DFF)", master)]
        if not flops:
            raise ValueError(f"no flops in {args.netlist}")
        counts = {region: 0 for region in REGIONS}
        domains = {}
        ungated = 0
        untraced = []
        for master, name, pins in flops:
            if "CLK" not in pins:
                untraced.append(name)
                continue
            port, gates = trace(pins["CLK"], drivers, inputs, aliases)
            if port is None:
                untraced.append(name)
                continue
            domains[port] = domains.get(port, 0) + 1
            if port != DOMAIN:
                continue
            region = region_of(gates)
            if region:
                counts[region] += 1
            else:
                ungated += 1
    except (OSError, ValueError) as error:
        print(f"MISS cannot read: {error}")
        return 2

    print(f"info netlist: {args.netlist}")
    print("info flops by clock port: " + ", ".join(f"{port} {count}" for port, count in sorted(domains.items())))
    report("untraced_clock_pins", len(untraced), not untraced, ", ".join(untraced[:3]))
    total = sum(counts.values()) + ungated
    for region in REGIONS:
        report(f"flops behind {region}", counts[region], counts[region] > 0)
    print(f"info ungated {DOMAIN} flops: {ungated}")
    share = 100.0 * sum(counts.values()) / total if total else 0.0
    report("gated_share_pct", f"{share:.1f}", total > 0 and share >= GATED_SHARE_LIMIT_PCT,
           f"limit {GATED_SHARE_LIMIT_PCT:.0f}, {sum(counts.values())} of {total} {DOMAIN} flops")
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
