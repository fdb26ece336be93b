"""Hand-off GDS readback."""
import argparse
import re
import sys

import klayout.db as db

# The kit's GDS numbers, with the filler datatype
LAYERS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}
FILLER = 22


def fail(message):
    print(f"handoff gds: {message}")
    sys.exit(1)


def lef_size(path, macro):
    text = open(path).read()
    block = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not block:
        fail(f"{path} holds no macro {macro}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", block.group(1), re.M)
    if not size:
        fail(f"{path} gives {macro} no SIZE")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", action="append", default=[])
    parser.add_argument("--fill", action="append", default=[])
    args = parser.parse_args()

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} is unreadable: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds} has the top cells {tops}, not {args.top} alone")
    top = layout.top_cell()

    # Compare the outline with the abstract
    width, height = lef_size(args.lef, args.top)
    box = top.dbbox()
    print(f"handoff gds: {args.gds}, top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, "
          f"LEF {width:.3f} x {height:.3f} um")
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        fail(f"the outline of {top.name} differs from the LEF's size")

    # Find the cells that the level places
    names = {layout.cell(index).name for index in top.called_cells()}
    for name in args.cell:
        if name not in names:
            fail(f"{top.name} does not place the cell {name}")
    print(f"handoff gds: {len(names)} cells below {top.name}, {', '.join(args.cell) or 'none'} named among them")

    # Count the fill on each layer
    for name in args.fill:
        index = layout.find_layer(LAYERS[name], FILLER)
        count = 0
        if index is not None:
            count = sum(1 for _ in top.begin_shapes_rec(index).each())
        print(f"handoff gds: {name} fill, {count} shapes")
        if count == 0:
            fail(f"{top.name} has no fill on {name}")
    print("handoff gds: passed")


if __name__ == "__main__":
    main()
