#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# The kit ships its models under the RVT names only. The same functions serve every threshold, so each
# module is copied under the names of the other flavours, and the shared primitives are kept once.
FLAVOURS = ["R", "L", "SL"]
BLOCK = re.compile(r"^\s*(primitive|module)\s+(\w+)(.*?)^\s*end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Build simulation models of the kit cells for every flavour.")
    parser.add_argument("--model-dir", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # dff.v replaces sequential cells for simulators without primitive tables, so it is left out.
    paths = sorted(path for path in glob.glob(os.path.join(args.model_dir, "*.v"))
                   if os.path.basename(path) != "dff.v")
    if not paths:
        print(f"no cell models in {args.model_dir}")
        return 2

    primitives = {}
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in BLOCK.findall(text):
            if kind == "primitive":
                primitives.setdefault(name, f"primitive {name}{body}endprimitive\n")
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name[:-1], body)
    if not modules:
        print(f"no cells named *_ASAP7_75t_R in {args.model_dir}")
        return 2

    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n`celldefine\n")
        handle.writelines(primitives.values())
        for stem, body in modules.items():
            for flavour in FLAVOURS:
                handle.write(f"module {stem}{flavour}{body}endmodule\n")
        handle.write("`endcelldefine\n")
    print(f"{len(modules)} cells in {len(FLAVOURS)} flavours and {len(primitives)} primitives in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
