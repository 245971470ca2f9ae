import argparse
import re
import sys


def sections(path):
    """Components by name, and each net's pins and routing, from a DEF."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            name = statement[1]
            if section == "COMPONENTS":
                components[name] = " ".join(statement[2:])
            else:
                text = " ".join(statement[2:])
                pins, _, routing = text.partition(" + ")
                nets[name] = (pins, routing)
            statement = []
    if not components or not nets:
        raise ValueError(f"cannot read the components and nets of {path}")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="Compare the cells and wires of a patched DEF with its base.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--nets", required=True, help="the nets that the patch touched, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        base_cells, base_nets = sections(args.base)
        patched_cells, patched_nets = sections(args.patched)
        with open(args.nets) as handle:
            touched = {line.strip() for line in handle if line.strip()}
    except (OSError, ValueError) as error:
        print(f"MISS cannot read: {error}")
        return 2

    # A DEF escapes brackets in names, the patch list does not
    touched = {re.sub(r"(?<!\\)([\[\]])", r"\\\1", name) for name in touched}

    misses = []
    for name in sorted(base_cells.keys() | patched_cells.keys()):
        if base_cells.get(name) != patched_cells.get(name):
            misses.append(f"cell {name}: {base_cells.get(name, 'absent')} -> {patched_cells.get(name, 'absent')}")
    # A net that the patch created is in its list and in the patched layout alone
    created = sorted((patched_nets.keys() - base_nets.keys()) & touched)
    for name in sorted(base_nets.keys() ^ patched_nets.keys()):
        if name not in created:
            misses.append(f"net {name} only in {'the base' if name in base_nets else 'the patched layout'}")
    for name in sorted(touched - base_nets.keys() - patched_nets.keys()):
        misses.append(f"touched net {name} is in neither layout")

    rerouted = sorted(name for name in touched if name in patched_nets)
    others = sorted(name for name in base_nets.keys() & patched_nets.keys()
                    if name not in touched and base_nets[name][1] != patched_nets[name][1])
    pins_changed = sorted(name for name in base_nets.keys() & patched_nets.keys()
                          if name not in touched and base_nets[name][0] != patched_nets[name][0])
    for name in pins_changed:
        misses.append(f"net {name} changed its pins but is not in the patch")

    lines = [f"cells_changed {sum(1 for miss in misses if miss.startswith('cell '))}",
             f"nets_created {len(created)}",
             f"nets_rerouted {len(rerouted)}",
             f"other_nets_changed {len(others)}",
             f"other_nets_total {len((base_nets.keys() & patched_nets.keys()) - touched)}"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write("\nNets rerouted by the patch\n")
        handle.write("".join(f"  {name}\n" for name in rerouted))
        handle.write("\nOther nets whose wires changed\n")
        handle.write("".join(f"  {name}\n" for name in others))
        handle.write("\nMisses\n")
        handle.write("".join(f"  {miss}\n" for miss in misses))
    print("\n".join(lines))
    for miss in misses:
        print(f"MISS {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
