#!/usr/bin/env python3
"""Supply current of the top's logic by floorplan region."""

import argparse
import collections
import re
import sys

REGIONS = [
    ("fir", "FIR", ("u_fir_filter.",)),
    ("output", "footprint broadcast, drain and output stream",
     ("u_footprint_broadcast.", "u_bp_sequencer.", "u_stream_output.")),
    ("stations", "pixel stations", ("u_pixel_stations.",)),
    ("geometry", "geometry SRAMs and capture", ("u_geometry_table.",)),
    ("apb", "APB and configuration", ("u_apb_bridge.", "u_config_regs.", "u_apb_reset_sync.")),
    ("ingest", "ingest stream", ("u_stream_ingest.",)),
    ("clock", "clock tree", ("clkbuf_", "clkload", "clock_", "pix_clk_")),
]
OTHER = ("other", "ports, scan enable, resets and unattached repair")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
BLOCKS = ("bp_partition",)
# Nets wider than this (clocks, resets, scan enable) carry no region
MAX_FANOUT = 32
BAND_UM = 50.0


def read_sizes(lefs):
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
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path, sizes):
    """Instances with master and box in um, and the instances on each net."""
    units = 1000.0
    instances = {}
    nets = []
    section = None
    pending = ""
    placed = re.compile(r"^-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    member = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                found = placed.match(stripped)
                if not found:
                    continue
                name, master, x, y, orient = found.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = int(x) / units, int(y) / units
                instances[unescape(name)] = (master, x0, y0, x0 + width, y0 + height)
            elif section == "nets":
                # Keep a net's connections, which end at its first option
                if stripped.startswith("- "):
                    pending = stripped
                elif pending:
                    pending += " " + stripped
                else:
                    continue
                if "+" in pending or pending.endswith(";"):
                    head = pending.split(" + ", 1)[0].split(";", 1)[0]
                    members = [unescape(inst) for inst, _ in member.findall(head) if inst != "PIN"]
                    nets.append(members)
                    pending = ""
    return instances, nets


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[unescape(fields[0])] = float(fields[column])
    return power


def weighted_point(values, weights, share):
    """The value below which the given share of the weight lies."""
    pairs = sorted(zip(values, weights))
    total = sum(weights)
    if total <= 0:
        return pairs[int(share * (len(pairs) - 1))][0]
    running = 0.0
    for value, weight in pairs:
        running += weight
        if running >= share * total:
            return value
    return pairs[-1][0]


def seed_region(name):
    for key, _, prefixes in REGIONS:
        if name.startswith(prefixes):
            return key
    return None


def spread_regions(labels, candidates, nets):
    """Give each unnamed cell the region that most of its neighbours hold."""
    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) > MAX_FANOUT:
            continue
        for inst in members:
            if inst in candidates:
                neighbours[inst].append(members)
    for round_number in range(100):
        changed = {}
        for inst in candidates:
            if inst in labels:
                continue
            votes = collections.Counter()
            for members in neighbours[inst]:
                for other in members:
                    if other != inst and other in labels:
                        votes[labels[other]] += 1
            if votes:
                changed[inst] = votes.most_common(1)[0][0]
        if not changed:
            break
        labels.update(changed)
        print(f"region currents: round {round_number + 1} placed {len(changed)} cells by their nets")
    return labels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="instances.tsv of a power run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spine", nargs=2, type=float, required=True, metavar=("WEST", "EAST"))
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    print(f"region currents: {len(sizes)} cell sizes from {len(args.lef)} LEF files")
    instances, nets = read_def(args.def_file, sizes)
    print(f"region currents: {len(instances)} instances and {len(nets)} nets in {args.def_file}")
    power = read_power(args.power)
    print(f"region currents: {len(power)} instance powers in {args.power}")
    if not instances or not nets or not power:
        sys.exit("region currents: FAIL, a layout or power file is empty")

    # Name the logic of each region, then spread over the unnamed cells
    logic = {name for name, (master, *_) in instances.items()
             if not PHYSICAL.match(master) and master not in BLOCKS}
    missing = sorted(logic - power.keys())
    if missing:
        sys.exit(f"region currents: FAIL, {len(missing)} cells have no power, such as {missing[0]}")
    unsized = sorted({instances[name][0] for name in logic if instances[name][0] not in sizes})
    if unsized:
        sys.exit(f"region currents: FAIL, no LEF size for {', '.join(unsized)}")
    labels = {name: seed_region(name) for name in logic if seed_region(name)}
    print(f"region currents: {len(labels)} of {len(logic)} cells named by their hierarchy")
    labels = spread_regions(labels, logic, nets)

    # Sum each region
    west, east = args.spine
    rows = []
    for key, title in [(key, title) for key, title, _ in REGIONS] + [OTHER]:
        members = [name for name in logic if labels.get(name, OTHER[0]) == key]
        watts = sum(power[name] for name in members)
        area = sum((instances[name][3] - instances[name][1]) * (instances[name][4] - instances[name][2])
                   for name in members)
        on_spine = [name for name in members if west <= (instances[name][1] + instances[name][3]) / 2 <= east]
        spine_watts = sum(power[name] for name in on_spine)
        row = {"region": key, "title": title, "cells": len(members), "power_mw": watts * 1e3,
               "current_ma": watts / args.volts * 1e3, "cell_area_um2": area,
               "spine_power_mw": spine_watts * 1e3}
        if on_spine:
            boxes = [instances[name][1:] for name in on_spine]
            weights = [power[name] for name in on_spine]
            x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
            x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
            # The box of the middle 90% of the power, since a few cells of
            # each region stand far from the rest, beside the ports they drive
            core_x0 = weighted_point([b[0] for b in boxes], weights, 0.05)
            core_x1 = weighted_point([b[2] for b in boxes], weights, 0.95)
            core_y0 = weighted_point([b[1] for b in boxes], weights, 0.05)
            core_y1 = weighted_point([b[3] for b in boxes], weights, 0.95)
            height = core_y1 - core_y0
            bands = collections.Counter()
            for name in on_spine:
                middle = (instances[name][2] + instances[name][4]) / 2
                bands[int(middle // BAND_UM)] += power[name]
            densest, band_watts = max(bands.items(), key=lambda item: item[1])
            row.update({"x0_um": x0, "y0_um": y0, "x1_um": x1, "y1_um": y1,
                        "ua_per_um": spine_watts / args.volts / (y1 - y0) * 1e6,
                        "core_x0_um": core_x0, "core_y0_um": core_y0, "core_x1_um": core_x1,
                        "core_y1_um": core_y1, "core_height_um": height,
                        "core_ua_per_um": 0.9 * spine_watts / args.volts / height * 1e6 if height > 0 else 0.0,
                        "band_y_um": densest * BAND_UM,
                        "band_ua_per_um": band_watts / args.volts / BAND_UM * 1e6})
        rows.append(row)

    columns = ["region", "cells", "power_mw", "current_ma", "cell_area_um2", "spine_power_mw",
               "x0_um", "y0_um", "x1_um", "y1_um", "ua_per_um", "core_x0_um", "core_y0_um", "core_x1_um", "core_y1_um",
               "core_height_um", "core_ua_per_um", "band_y_um", "band_ua_per_um", "title"]
    with open(args.out, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            cells = []
            for column in columns:
                value = row.get(column, "")
                cells.append(f"{value:.3f}" if isinstance(value, float) else str(value))
            handle.write("\t".join(cells) + "\n")

    total = sum(row["power_mw"] for row in rows)
    print(f"region currents: {total:.3f} mW of logic outside the partitions, {total / args.volts:.3f} mA")
    print(f"{'region':10} {'cells':>6} {'mW':>8} {'mA':>8} {'area um2':>9} {'box on the spine (um)':>21}"
          f" {'uA/um':>6} {'box of 90% of the power':>23} {'uA/um':>6} {'band y':>6} {'uA/um':>7}")
    for row in rows:
        if "x0_um" not in row:
            print(f"{row['region']:10} {row['cells']:6d} {row['power_mw']:8.3f} {row['current_ma']:8.3f}"
                  f" {row['cell_area_um2']:9.0f}   off the spine")
            continue
        box = f"{row['x0_um']:.0f},{row['y0_um']:.0f} {row['x1_um']:.0f},{row['y1_um']:.0f}"
        core = f"{row['core_x0_um']:.0f},{row['core_y0_um']:.0f} {row['core_x1_um']:.0f},{row['core_y1_um']:.0f}"
        print(f"{row['region']:10} {row['cells']:6d} {row['power_mw']:8.3f} {row['current_ma']:8.3f}"
              f" {row['cell_area_um2']:9.0f} {box:>21} {row['ua_per_um']:6.2f} {core:>23}"
              f" {row['core_ua_per_um']:6.2f} {row['band_y_um']:6.0f} {row['band_ua_per_um']:7.2f}")
    print(f"region currents: wrote {args.out}")


if __name__ == "__main__":
    main()
