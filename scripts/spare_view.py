#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def main():
    parser = argparse.ArgumentParser(description="Write the list of spare cells and their places from a layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--patch", help="patch of a metal-only fix, whose spares are listed as used")
    args = parser.parse_args()
    try:
        with open(args.def_file) as handle:
            text = handle.read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    except (OSError, AttributeError) as error:
        print(f"MISS cannot read {args.def_file}: {error}")
        return 2

    used = set()
    if args.patch:
        try:
            with open(args.patch) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and not words[0].startswith("#") and "/" in words[1]:
                        used.add(words[1].replace("\\", "").rsplit("/", 1)[0])
        except OSError as error:
            print(f"MISS cannot read {args.patch}: {error}")
            return 2

    spares = []
    for name, master, x, y, orient in COMPONENT.findall(text):
        match = SPARE.match(name)
        if match:
            spares.append((int(match.group(1)), match.group(2), int(match.group(3)), name, master,
                           int(x) / units, int(y) / units, orient))
    if not spares:
        print(f"MISS no spare cell in {args.def_file}")
        return 1
    spares.sort()

    clusters = {}
    for cluster, kind, index, name, master, x, y, orient in spares:
        clusters.setdefault(cluster, []).append((x, y))
    with open(args.output, "w") as handle:
        handle.write(f"# Spare cells of {args.def_file}, written by scripts/spare_view.py\n")
        handle.write("# Places are the cells' lower left corners in um from the die origin.\n")
        handle.write("# cluster centre_x centre_y cells\n")
        for cluster, places in sorted(clusters.items()):
            centre_x = sum(x for x, _ in places) / len(places)
            centre_y = sum(y for _, y in places) / len(places)
            handle.write(f"cluster {cluster} {centre_x:.3f} {centre_y:.3f} {len(places)}\n")
        if args.patch:
            handle.write(f"# Spares that {args.patch} uses are marked used, the rest free.\n")
        handle.write("# instance cell kind x y orientation state\n")
        for cluster, kind, index, name, master, x, y, orient in spares:
            state = "used" if name in used else "free"
            handle.write(f"{name} {master} {kind} {x:.3f} {y:.3f} {orient} {state}\n")
    taken = sum(1 for spare in spares if spare[3] in used)
    print(f"{len(spares)} spare cells in {len(clusters)} clusters written to {args.output}, {taken} used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
