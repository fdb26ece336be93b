#!/usr/bin/env python3
"""Supply drop map."""

import argparse
import csv
import functools
import os
import re
import subprocess
import sys

import numpy

# Colours from low to high drop
SCALE = numpy.array([(48, 18, 59), (50, 100, 190), (30, 170, 160), (120, 205, 80),
                     (250, 210, 40), (230, 80, 30), (160, 10, 10)], dtype=float)
EMPTY = (28, 28, 28)
OUTLINE = (235, 235, 235)
MARK = (255, 0, 255)
FONT = "DejaVu-Sans"
TOP, RIGHT, BOTTOM, MARGIN = 34, 110, 30, 10


def read_blocks(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_outlines(path, sizes):
    """The die and the boxes of every block instance, in um."""
    units, die, boxes = 1000.0, None, []
    placed = re.compile(r"^-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        section = False
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif stripped.startswith("COMPONENTS "):
                section = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif section:
                found = placed.match(stripped)
                if found and found.group(2) in sizes:
                    name, master, x, y, orient = found.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0, y0 = int(x) / units, int(y) / units
                    boxes.append((name, master, x0, y0, x0 + width, y0 + height))
    if die is None:
        sys.exit(f"drop map: FAIL, no DIEAREA in {path}")
    return die, boxes


def read_drops(path, volts, ground):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if ground else volts - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop,
                           row["Instance"].replace("\\", "")))
    if not points:
        sys.exit(f"drop map: FAIL, no pins in {path}")
    return points


def grid_worst(points, die, pitch, shape):
    grid = numpy.full(shape, numpy.nan)
    for x, y, drop, _ in points:
        column = min(shape[1] - 1, max(0, int((x - die[0]) / pitch)))
        row = min(shape[0] - 1, max(0, int((die[3] - y) / pitch)))
        if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop
    return grid


def fill_gaps(grid, reach):
    """Give an empty pixel the worst of its neighbours within reach, so that rows read as areas."""
    filled = grid.copy()
    padded = numpy.pad(grid, reach, constant_values=numpy.nan)
    stack = [padded[reach + dy:reach + dy + grid.shape[0], reach + dx:reach + dx + grid.shape[1]]
             for dy in range(-reach, reach + 1) for dx in range(-reach, reach + 1)]
    neighbours = functools.reduce(numpy.fmax, stack)
    gaps = numpy.isnan(grid)
    filled[gaps] = neighbours[gaps]
    return filled


def colour(values, top):
    share = numpy.clip(values / top, 0.0, 1.0) * (len(SCALE) - 1)
    low = numpy.floor(share).astype(int)
    high = numpy.minimum(low + 1, len(SCALE) - 1)
    weight = (share - low)[..., None]
    return SCALE[low] * (1 - weight) + SCALE[high] * weight


def write_ppm(path, image):
    with open(path, "wb") as handle:
        handle.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
        handle.write(image.astype(numpy.uint8).tobytes())


def draw_box(image, x0, y0, x1, y1, rgb):
    x0, x1 = sorted((max(0, x0), min(image.shape[1] - 1, x1)))
    y0, y1 = sorted((max(0, y0), min(image.shape[0] - 1, y1)))
    image[y0, x0:x1 + 1] = rgb
    image[y1, x0:x1 + 1] = rgb
    image[y0:y1 + 1, x0] = rgb
    image[y0:y1 + 1, x1] = rgb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the blocks to outline")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--pitch", type=float, default=3.0, help="um a pixel")
    parser.add_argument("--title", default="drop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the outlines and both nets
    die, boxes = read_outlines(args.def_file, read_blocks(args.lef))
    print(f"drop map: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {len(boxes)} blocks outlined")
    power = read_drops(args.vdd, args.volts, ground=False)
    ground = read_drops(args.vss, args.volts, ground=True)
    print(f"drop map: {len(power)} VDD and {len(ground)} VSS pins")

    # Take the worse net at each pixel
    shape = (int((die[3] - die[1]) / args.pitch) + 1, int((die[2] - die[0]) / args.pitch) + 1)
    grid = numpy.fmax(grid_worst(power, die, args.pitch, shape), grid_worst(ground, die, args.pitch, shape))
    grid = fill_gaps(grid, 2) * 1e3
    worst_net, (worst_x, worst_y, worst, worst_pin) = max(
        [("VDD", point) for point in power] + [("VSS", point) for point in ground], key=lambda item: item[1][2])
    worst *= 1e3
    top = max(worst, 1e-3)
    print(f"drop map: worst {worst:.3f} mV on {worst_net} at {worst_x:.1f}, {worst_y:.1f} um ({worst_pin})")

    # Paint the map, the outlines and the worst place
    height, width = shape
    image = numpy.zeros((TOP + height + BOTTOM, MARGIN + width + RIGHT, 3))
    image[:] = (255, 255, 255)
    area = numpy.where(numpy.isnan(grid)[..., None], numpy.array(EMPTY, dtype=float),
                       colour(numpy.nan_to_num(grid), top))
    image[TOP:TOP + height, MARGIN:MARGIN + width] = area

    def to_pixel(x, y):
        return MARGIN + int((x - die[0]) / args.pitch), TOP + int((die[3] - y) / args.pitch)

    for _, _, x0, y0, x1, y1 in boxes:
        left, upper = to_pixel(x0, y1)
        right, lower = to_pixel(x1, y0)
        draw_box(image, left, upper, right, lower, OUTLINE)
    mark_x, mark_y = to_pixel(worst_x, worst_y)
    for reach in (9, 10):
        draw_box(image, mark_x - reach, mark_y - reach, mark_x + reach, mark_y + reach, MARK)

    # Paint the colour bar
    bar_left, bar_top, bar_height = MARGIN + width + 16, TOP + 10, height - 20
    steps = numpy.linspace(top, 0.0, bar_height)[:, None]
    image[bar_top:bar_top + bar_height, bar_left:bar_left + 18] = colour(numpy.repeat(steps, 18, axis=1), top)

    # Write the picture, then letter it
    raw = os.path.splitext(args.out)[0] + ".ppm"
    write_ppm(raw, image)
    text = [f"text {MARGIN},{TOP - 12} '{args.title}: worst of VDD drop and VSS rise, mV'"]
    for share in (0.0, 0.25, 0.5, 0.75, 1.0):
        y = bar_top + int((1 - share) * (bar_height - 1))
        text.append(f"text {bar_left + 24},{y + 4} '{share * top:.2f}'")
    label_x = mark_x + 14 if mark_x < MARGIN + width - 260 else mark_x - 250
    label = f"text {label_x},{max(TOP + 12, mark_y - 12)} 'worst {worst:.2f} mV {worst_net}'"
    text.append(f"text {MARGIN},{TOP + height + 20} 'worst {worst:.2f} mV ({100 * worst / 1e3 / args.volts:.2f}%) "
                f"on {worst_net} at {worst_x:.1f}, {worst_y:.1f} um; outlines are partitions and SRAMs; "
                f"dark is no pin'")
    command = ["convert", raw, "-font", FONT, "-pointsize", "13", "-fill", "black"]
    for line in text:
        command += ["-draw", line]
    command += ["-undercolor", "white", "-draw", label, args.out]
    subprocess.run(command, check=True)
    os.remove(raw)
    print(f"drop map: wrote {args.out}")


if __name__ == "__main__":
    main()
