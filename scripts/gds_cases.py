#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


# The bad case of the GDS comparison: the first LVT logic cell of the top whose SLVT twin is in the
# layout becomes that twin. Metal stays the same, and the threshold layers differ.
def main():
    parser = argparse.ArgumentParser(description="Write the bad case of the GDS comparison from a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"cannot read: {args.gds}: {error}")
        return 2
    if not layout.has_cell(args.top):
        print(f"cannot read: {args.gds} has no cell {args.top}")
        return 2

    top = layout.cell(args.top)
    found = None
    for instance in top.each_inst():
        name = instance.cell.name
        twin = layout.cell(name[:-1] + "SL") if name.endswith("_ASAP7_75t_L") else None
        if twin is not None and not name.startswith(("FILLER", "TAPCELL", "DECAP")):
            found = (instance, name, twin)
            break
    if found is None:
        print(f"no LVT logic cell with an SLVT twin in {args.gds}")
        return 2

    instance, name, twin = found
    box = instance.bbox()
    instance.cell_index = twin.cell_index()
    layout.update()
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    layout.write(args.output)
    print(f"{args.output}: the {name} at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) "
          f"is now {twin.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
