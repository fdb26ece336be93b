#!/usr/bin/env python3
"""Floorplan check: standard-cell utilization and channel widths of a placed DEF."""

import argparse
import re
import sys


class CheckError(Exception):
    pass


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r'"[^"]*"|[();]|[^\s();]+', text)


def read_lef(path, macros, sites):
    words = tokens_of(path)
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PROPERTYDEFINITIONS":
            index = words.index("PROPERTYDEFINITIONS", index + 1) + 1
        elif word == "SITE" and index + 1 < len(words):
            name = words[index + 1]
            end = words.index("END", index)
            body = words[index:end]
            if "SIZE" in body:
                at = body.index("SIZE")
                sites[name] = (float(body[at + 1]), float(body[at + 3]))
            index = end + 2
        elif word == "MACRO":
            name = words[index + 1]
            end = index + 2
            while end + 1 < len(words) and not (words[end] == "END" and words[end + 1] == name):
                end += 1
            if end + 1 >= len(words):
                raise CheckError(f"{path}: macro {name} has no END")
            body = words[index + 2:end]
            kind = ""
            if "CLASS" in body:
                at = body.index("CLASS")
                kind = " ".join(body[at + 1:body.index(";", at)])
            if "SIZE" not in body:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            at = body.index("SIZE")
            macros[name] = {"class": kind, "width": float(body[at + 1]), "height": float(body[at + 3])}
            index = end + 2
        else:
            index += 1


def statements(words, start, end):
    """Split the words of a DEF section into statements that begin with '-'."""
    result = []
    current = None
    for word in words[start:end]:
        if word == "-" and (current is None or current[-1] == ";"):
            current = []
            result.append(current)
        elif current is None:
            raise CheckError(f"unexpected word {word} in a DEF section")
        else:
            current.append(word)
    for statement in result:
        if statement[-1] != ";":
            raise CheckError(f"DEF statement without an end: {' '.join(statement[:6])}")
    return result


def section(words, name):
    if name not in words:
        return None
    start = words.index(name)
    end = start
    while not (words[end] == "END" and words[end + 1] == name):
        end += 1
    header_end = words.index(";", start)
    return header_end + 1, end


def read_def(path, macros, sites):
    words = tokens_of(path)
    design = {"components": [], "rows": [], "blockages": []}
    if "UNITS" not in words:
        raise CheckError(f"{path}: no UNITS")
    at = words.index("UNITS")
    if words[at + 1:at + 3] != ["DISTANCE", "MICRONS"]:
        raise CheckError(f"{path}: UNITS is not DISTANCE MICRONS")
    dbu = float(words[at + 3])

    if "DIEAREA" not in words:
        raise CheckError(f"{path}: no DIEAREA")
    at = words.index("DIEAREA")
    points = []
    cursor = at + 1
    while words[cursor] != ";":
        if words[cursor] == "(":
            points.append((float(words[cursor + 1]) / dbu, float(words[cursor + 2]) / dbu))
            cursor += 4
        else:
            raise CheckError(f"{path}: cannot read DIEAREA")
    if len(points) != 2:
        raise CheckError(f"{path}: DIEAREA is not a rectangle")
    design["die"] = (points[0][0], points[0][1], points[1][0], points[1][1])

    for index, word in enumerate(words):
        if word != "ROW" or (index > 0 and words[index - 1] == "END"):
            continue
        row = words[index:words.index(";", index)]
        if len(row) < 10 or row[6] != "DO" or row[8] != "BY":
            raise CheckError(f"{path}: cannot read {' '.join(row)}")
        site = row[2]
        if site not in sites:
            raise CheckError(f"{path}: row {row[1]} uses site {site}, which no LEF defines")
        count_x, count_y = int(row[7]), int(row[9])
        step_x = float(row[11]) / dbu if len(row) > 11 else 0.0
        width, height = sites[site]
        x, y = float(row[3]) / dbu, float(row[4]) / dbu
        if count_y != 1:
            raise CheckError(f"{path}: row {row[1]} is not a single row")
        span = step_x * (count_x - 1) + width if count_x > 1 else width
        design["rows"].append((x, y, x + span, y + height))
    if not design["rows"]:
        raise CheckError(f"{path}: no ROW")

    found = section(words, "COMPONENTS")
    if found is None:
        raise CheckError(f"{path}: no COMPONENTS")
    for statement in statements(words, *found):
        name, master = statement[0], statement[1]
        if master not in macros:
            raise CheckError(f"{path}: component {name} is a {master}, which no LEF defines")
        state = next((word for word in statement if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
        if state is None or state == "UNPLACED":
            raise CheckError(f"{path}: component {name} is not placed")
        at = statement.index(state)
        if statement[at + 1] != "(":
            raise CheckError(f"{path}: cannot read the place of {name}")
        x, y = float(statement[at + 2]) / dbu, float(statement[at + 3]) / dbu
        orient = statement[at + 5]
        cell = macros[master]
        width, height = cell["width"], cell["height"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        design["components"].append({
            "name": name, "master": master, "class": cell["class"], "orient": orient,
            "box": (x, y, x + width, y + height)})

    found = section(words, "BLOCKAGES")
    if found is not None:
        for statement in statements(words, *found):
            if statement[0] == "LAYER":
                continue
            if statement[0] != "PLACEMENT":
                raise CheckError(f"{path}: cannot read blockage {' '.join(statement[:4])}")
            if "SOFT" in statement or "PARTIAL" in statement:
                continue
            at = statement.index("RECT")
            values = [float(word) / dbu for word in statement[at + 1:at + 9] if word not in "()"]
            design["blockages"].append(tuple(values[:4]))
    return design


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, other):
    return (max(box[0], other[0]), max(box[1], other[1]), min(box[2], other[2]), min(box[3], other[3]))


def union_area(boxes):
    """Area of a union of rectangles, by a sweep over x."""
    boxes = [box for box in boxes if area(box) > 0]
    edges = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def free_area(rows, blockages, window):
    total = 0.0
    for row in rows:
        row = clip(row, window)
        if area(row) <= 0:
            continue
        total += area(row) - union_area([clip(blockage, row) for blockage in blockages])
    return total


def cell_area(cells, window):
    total = 0.0
    for cell in cells:
        box = cell["box"]
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if window[0] <= middle_x < window[2] and window[1] <= middle_y < window[3]:
            total += area(box)
    return total


def channels(partitions, others, core):
    """Each gap between a partition edge and the next partition or core edge that it faces."""
    found = {}
    for part in partitions:
        box = part["box"]
        for side in ("north", "south", "east", "west"):
            vertical = side in ("north", "south")
            best = None
            for other in partitions:
                if other is part:
                    continue
                near = other["box"]
                if vertical:
                    overlap = (max(box[0], near[0]), min(box[2], near[2]))
                    gap = near[1] - box[3] if side == "north" else box[1] - near[3]
                else:
                    overlap = (max(box[1], near[1]), min(box[3], near[3]))
                    gap = near[0] - box[2] if side == "east" else box[0] - near[2]
                if overlap[1] - overlap[0] <= 0 or gap < 0:
                    continue
                if best is None or gap < best[0]:
                    best = (gap, other["name"], overlap)
            if best is None:
                if vertical:
                    gap = core[3] - box[3] if side == "north" else box[1] - core[1]
                    best = (gap, "core edge", (box[0], box[2]))
                else:
                    gap = core[2] - box[2] if side == "east" else box[0] - core[0]
                    best = (gap, "core edge", (box[1], box[3]))
            gap, neighbour, (low, high) = best
            if side == "north":
                strip = (low, box[3], high, box[3] + gap)
            elif side == "south":
                strip = (low, box[1] - gap, high, box[1])
            elif side == "east":
                strip = (box[2], low, box[2] + gap, high)
            else:
                strip = (box[0] - gap, low, box[0], high)
            key = tuple(round(value, 3) for value in strip)
            if key in found:
                continue
            inside = [other["name"] for other in others if area(clip(other["box"], strip)) > 0]
            found[key] = {"from": part["name"], "side": side, "to": neighbour, "width": gap, "inside": inside}
    return list(found.values())


def listed_utilization(path, key):
    """The utilization in percent that the pending row of key lists, or None without a row."""
    try:
        with open(path) as handle:
            rows = [line.strip() for line in handle if line.split(None, 1)[:1] == [key]]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not rows:
        return None
    if len(rows) > 1:
        raise CheckError(f"{path} lists {key} {len(rows)} times")
    match = re.match(rf"{re.escape(key)}\s+placed utilization (\d+(?:\.\d+)?)% against ", rows[0])
    if not match:
        raise CheckError(f"{path}: the {key} row gives no placed utilization figure")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--partition", default="bp_partition", help="master of the hardened partitions")
    parser.add_argument("--max-utilization", type=float, required=True,
                        help="largest utilization, of the spine where there is one, else of the core")
    parser.add_argument("--max-channel", type=float, default=40.0, help="widest plain channel in um")
    parser.add_argument("--max-die", type=float, help="largest die area in mm2")
    parser.add_argument("--pending", help="list of pending misses, whose row may allow a higher utilization")
    parser.add_argument("--pending-key", default="floorplan_check_partition", help="key of this check's row")
    options = parser.parse_args()

    misses = []
    try:
        macros, sites = {}, {}
        for path in options.lef:
            read_lef(path, macros, sites)
        print(f"floorplan_check: read {len(macros)} macros and {len(sites)} sites from {len(options.lef)} LEF files")
        design = read_def(options.def_file, macros, sites)
        listed = None
        if options.pending:
            listed = listed_utilization(options.pending, options.pending_key)
            if listed is None:
                print(f"floorplan_check: {options.pending} has no {options.pending_key} row")
            else:
                print(f"floorplan_check: {options.pending} lists a placed utilization of {listed:.1f}% "
                      f"under {options.pending_key}")
    except (CheckError, ValueError, IndexError) as error:
        print(f"floorplan_check: FAIL, {error}")
        return 1

    components = design["components"]
    cells = [part for part in components if part["class"].startswith("CORE") and part["class"] != "CORE SPACER"]
    blocks = [part for part in components if part["class"].startswith("BLOCK")]
    partitions = [part for part in blocks if part["master"] == options.partition]
    others = [part for part in blocks if part["master"] != options.partition]
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    die = design["die"]
    print(f"floorplan_check: {options.def_file}")
    print(f"floorplan_check: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{area(die) / 1e6:.3f} mm2; rows span {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    if options.max_die is not None and area(die) / 1e6 > options.max_die:
        misses.append(f"die of {area(die) / 1e6:.3f} mm2 over {options.max_die:.3f} mm2")
    print(f"floorplan_check: {len(components)} components, {len(cells)} standard cells, "
          f"{len(partitions)} partitions, {len(others)} other macros, "
          f"{len(rows)} rows, {len(design['blockages'])} placement blockages")
    for block in blocks:
        box = block["box"]
        print(f"floorplan_check:   {block['name']:32s} {block['master']:34s} {block['orient']:3s} "
              f"({box[0]:.2f} {box[1]:.2f}) to ({box[2]:.2f} {box[3]:.2f})")

    # Utilization over the rows, which the flow cuts around macros and their halos
    total_cells = cell_area(cells, core)
    total_free = free_area(rows, design["blockages"], core)
    if total_free <= 0:
        print("floorplan_check: FAIL, the rows leave no free area")
        return 1
    print(f"floorplan_check: core {total_cells:.0f} um2 of cells in {total_free:.0f} um2 of free rows, "
          f"utilization {100 * total_cells / total_free:.1f}%")
    binding = total_cells / total_free
    where = "core"

    west = [part["box"] for part in partitions if (part["box"][0] + part["box"][2]) / 2 < (core[0] + core[2]) / 2]
    east = [part["box"] for part in partitions if (part["box"][0] + part["box"][2]) / 2 >= (core[0] + core[2]) / 2]
    if west and east:
        spine = (max(box[2] for box in west), core[1], min(box[0] for box in east), core[3])
        spine_cells = cell_area(cells, spine)
        spine_free = free_area(rows, design["blockages"], spine)
        if spine_free <= 0:
            print("floorplan_check: FAIL, the spine has no free rows")
            return 1
        binding = spine_cells / spine_free
        where = "spine"
        print(f"floorplan_check: spine from x {spine[0]:.2f} to {spine[2]:.2f} um, {spine_cells:.0f} um2 of cells "
              f"in {spine_free:.0f} um2 of free rows, utilization {100 * binding:.1f}%")
    else:
        print("floorplan_check: no spine at this level; the core utilization binds")
    # Compare with the pending figure at the one decimal that both print
    listed_misses = []
    if binding > options.max_utilization:
        miss = f"{where} utilization {100 * binding:.1f}% over {100 * options.max_utilization:.1f}%"
        if listed is not None and round(100 * binding, 1) <= listed:
            listed_misses.append(f"{miss}, within the {listed:.1f}% that {options.pending} lists")
        elif listed is not None:
            misses.append(f"{miss} and over the {listed:.1f}% that {options.pending} lists")
        else:
            misses.append(miss)
    elif listed is not None:
        print(f"floorplan_check: the utilization meets {100 * options.max_utilization:.1f}%, "
              f"so the {options.pending_key} row of {options.pending} can go")

    # Plain channels: gaps at partition edges that hold no other macro
    if not partitions:
        print(f"floorplan_check: no {options.partition} at this level, so no channel between partitions")
    for gap in sorted(channels(partitions, others, core), key=lambda item: (item["from"], item["side"])):
        label = f"{gap['from']} {gap['side']} to {gap['to']}: {gap['width']:.2f} um"
        if gap["width"] < 0.001:
            print(f"floorplan_check:   {label}, abutting")
        elif gap["inside"]:
            print(f"floorplan_check:   {label}, holds {', '.join(gap['inside'])}, no plain channel")
        else:
            print(f"floorplan_check:   {label}, plain channel")
            if gap["width"] > options.max_channel:
                misses.append(f"channel {label} over {options.max_channel:.2f} um")

    for miss in listed_misses:
        print(f"floorplan_check: LISTED, {miss}")
    for miss in misses:
        print(f"floorplan_check: MISS, {miss}")
    if misses:
        print("floorplan_check: FAIL")
        return 1
    print(f"floorplan_check: PASS{', with the listed utilization' if listed_misses else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
