"""Metal density by floorplan region"""
import argparse
import re
import sys
import time

import klayout.db as db

LAYERS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
}
# Smallest filler square, then a 1 x 2 um shape upright and lying flat
FILL_SHAPES_UM = ((1.0, 1.0), (1.0, 2.0), (2.0, 1.0))
FILL_SPACE_UM = 0.42


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Read the die, the rows, block instances and placement blockages, in dbu
def read_def(path, sizes):
    design = {"blocks": [], "hard": [], "soft": [], "rows": None}
    section = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = db.Box(*numbers[:4])
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x = int(words[7])
                step_x = int(words[11])
                box = db.Box(x, y, x + count_x * step_x, y)
                design["rows"] = box if design["rows"] is None else design["rows"] + box
                design["row_ys"] = design.get("row_ys", set()) | {y}
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and words[1:] and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                width, height = (round(value * design["dbu"]) for value in sizes[words[2]])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                design["blocks"].append((words[1], words[2], orient, db.Box(x, y, x + width, y + height)))
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                kind = "soft" if "SOFT" in words else "hard"
                design[kind].append(db.Box(*numbers[-4:]))
    # Close the core one row above the last row's origin
    ys = sorted(design["row_ys"])
    height = ys[1] - ys[0]
    rows = design["rows"]
    design["core"] = db.Box(rows.left, rows.bottom, rows.right, rows.top + height)
    return design


def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return region.merged()


def partition_regions(design):
    die = db.Region(design["die"])
    core = db.Region(design["core"])
    srams = region_of(box for _, _, _, box in design["blocks"])
    halos = region_of(design["hard"]) - srams
    band = region_of(design["soft"]) - srams - halos
    edge = die - core
    cells = core - srams - halos - band
    return [
        ("standard cells", cells),
        ("SRAMs", srams),
        ("SRAM halos and gaps", halos),
        ("projection band", band),
        ("edge (outline to rows)", edge),
    ]


def top_regions(design, partition_master):
    die = db.Region(design["die"])
    core = db.Region(design["core"])
    partitions = region_of(box for _, master, _, box in design["blocks"] if master == partition_master)
    srams = region_of(box for _, master, _, box in design["blocks"] if master != partition_master)
    # SRAM end blockages are those that touch an SRAM
    ends = region_of(box for box in design["hard"] if db.Region(box).interacting(srams).count())
    sram_extra = (ends - srams) & core
    channels = (region_of(design["hard"] + design["soft"]) - partitions - srams - sram_extra) & core
    spine = core - partitions - srams - sram_extra - channels
    edge = die - core
    return partitions, [
        ("geometry SRAMs", srams),
        ("SRAM ends", sram_extra),
        ("spine", spine),
        ("channels", channels),
        ("die edge (outline to rows)", edge),
    ]


def shapes(layout, cell, layer, datatype, skip=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    iterator = cell.begin_shapes_rec(index)
    if skip is not None:
        iterator.unselect_cells([skip])
    region = db.Region(iterator)
    region.merged_semantics = True
    return region.merged()


# Room is the area that fill shapes of one size could still cover at the
# filler spaces, counted without the spaces between new shapes, so it bounds
# what more fill of that size could add.
def room(metal, area, width, height):
    dbu_space = round(FILL_SPACE_UM * 1000)
    free = area - metal.sized(dbu_space)
    half_x, half_y = round(width * 500), round(height * 500)
    return free.sized(-half_x + 1, -half_y + 1, 2).sized(half_x - 1, half_y - 1, 2) & area


def measure(name, area, drawn, fill, scale, with_room=True):
    start = time.time()
    clip_drawn = drawn & area
    clip_fill = fill & area
    total = (clip_drawn + clip_fill).merged()
    um2 = 1e-6 * scale
    if with_room:
        rooms = [room(total, area, *size).area() * um2 for size in FILL_SHAPES_UM]
    else:
        rooms = [None] * 3
    row = {
        "name": name,
        "area": area.area() * um2,
        "drawn": clip_drawn.area() * um2,
        "fill": clip_fill.area() * um2,
        "total": total.area() * um2,
        "room": rooms[0],
        "upright": rooms[1],
        "flat": rooms[2],
    }
    print(f"density_regions: measured {name} ({time.time() - start:.0f} s)", file=sys.stderr, flush=True)
    return row


def show(rows, die_area, layer):
    print(f"\n{layer} by region (areas in um2; shares of the region; 'die' is the region's total over the die)\n")
    header = f"{'region':38s} {'area':>11s} {'drawn':>7s} {'fill':>7s} {'total':>7s} {'die':>7s} {'room':>7s} {'upright':>8s} {'flat':>7s}"
    print(header)
    print("-" * len(header))
    for row in rows:
        area = row["area"] or 1.0
        line = (f"{row['name']:38s} {row['area']:11.0f} {100 * row['drawn'] / area:6.2f}% {100 * row['fill'] / area:6.2f}%"
                f" {100 * row['total'] / area:6.2f}% {100 * row['total'] / die_area:6.2f}%")
        if row["room"] is not None:
            line += f" {100 * row['room'] / area:6.2f}% {100 * row['upright'] / area:7.2f}% {100 * row['flat'] / area:6.2f}%"
        print(line)


def main():
    parser = argparse.ArgumentParser(description="Prints, for each floorplan region of the die, the share of a metal layer that its drawn shapes, its fill and both merged cover, and the room left for more fill. Partitions are measured once in their own cell and counted for each instance. It judges nothing.")
    parser.add_argument("gds")
    parser.add_argument("top_def")
    parser.add_argument("partition_def")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--layer", default="Metal2", choices=sorted(LAYERS))
    parser.add_argument("--partition", default="bp_partition")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lefs)
    if args.partition not in sizes:
        sys.exit(f"density_regions: no LEF among {args.lefs} holds {args.partition}")
    top_design = read_def(args.top_def, sizes)
    partition_design = read_def(args.partition_def, sizes)
    print(f"density_regions: {args.gds}, {len(top_design['blocks'])} blocks at the top, "
          f"{len(partition_design['blocks'])} in the partition", file=sys.stderr, flush=True)

    layout = db.Layout()
    layout.read(args.gds)
    if abs(layout.dbu - 0.001) > 1e-12 or top_design["dbu"] != 1000:
        sys.exit("density_regions: the GDS and the DEF must both be in units of 1 nm")
    top = layout.top_cell()
    partition = layout.cell(args.partition)
    if partition is None:
        sys.exit(f"density_regions: {args.gds} has no cell {args.partition}")
    number = LAYERS[args.layer]

    # Measure inside one partition, in its own coordinates
    rows = []
    instances = [block for block in top_design["blocks"] if block[1] == args.partition]
    count = len(instances)
    drawn = shapes(layout, partition, number, 0)
    fill = shapes(layout, partition, number, 22)
    for name, area in partition_regions(partition_design):
        rows.append(measure(f"partition: {name} (x{count})", area, drawn, fill, count))

    # The top's own shapes, partitions left out
    drawn = shapes(layout, top, number, 0, skip=partition.cell_index())
    fill = shapes(layout, top, number, 22, skip=partition.cell_index())
    partitions, regions = top_regions(top_design, args.partition)
    over = measure("top's own shapes over the partitions", partitions, drawn, fill, 1, with_room=False)
    if over["total"] > 0:
        rows.append(over)
    for name, area in regions:
        rows.append(measure(f"top: {name}", area, drawn, fill, 1))

    die_area = top_design["die"].area() * 1e-6
    show(rows, die_area, args.layer)
    covered = sum(row["area"] for row in rows if row is not over)
    total = sum(row["total"] for row in rows)
    print(f"\n{'die':38s} {die_area:11.0f} {'':7s} {'':7s} {100 * total / die_area:6.2f}%")
    if abs(covered - die_area) > 1.0:
        sys.exit(f"density_regions: the regions cover {covered:.0f} um2 of a die of {die_area:.0f} um2")


if __name__ == "__main__":
    main()
