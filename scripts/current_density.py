#!/usr/bin/env python3
# Supply current density against the kit's DC limits

import argparse
import math
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
LAYOUT_CMD = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit"]
SHAPES_TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "supply_shapes.tcl")

# Index bins, and the reach of a cross-section to either side of a segment (um)
BIN = 5.0
WINDOW = 5.0
# The IR solver merges nodes closer than its node pitch (10 um at most), so
# a via's row may name nodes up to that far from the via itself.
VIA_REACH = 10.0
# Half a database unit, for coordinates printed with four decimals
EPS = 0.0005

ORIENTS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y), "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y), "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y), "MXR90": lambda x, y: (y, x),
}


class CheckError(Exception):
    pass


def say(text):
    print(f"current density: {text}", flush=True)


# Technology LEF

def lef_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_limits(path):
    """Layer name -> (type, limit or None), from each LAYER block."""
    tokens = lef_tokens(path)
    named = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
    unnamed = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"}
    layers = {}
    index = 0
    while index < len(tokens):
        word = tokens[index].upper()
        if word in named or word in unnamed:
            name = tokens[index + 1] if word in named else word
            start = index + (2 if word in named else 1)
            end = start
            while end + 1 < len(tokens) and not (tokens[end].upper() == "END" and tokens[end + 1] == name):
                end += 1
            if end + 1 >= len(tokens):
                raise CheckError(f"{path}: {word} {name} has no END")
            if word == "LAYER":
                layers[name] = layer_limit(path, name, tokens[start:end])
            index = end + 2
        elif word == "END":
            index += 2
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
    if not layers:
        raise CheckError(f"{path}: no LAYER read")
    return layers


def layer_limit(path, name, body):
    statements = []
    current = []
    for token in body:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    kind = None
    limit = None
    for words in statements:
        if not words:
            continue
        key = words[0].upper()
        if key == "TYPE":
            kind = words[1].upper()
        elif key == "DCCURRENTDENSITY":
            if limit is not None:
                raise CheckError(f"{path}: {name} has a second DCCURRENTDENSITY")
            # Only the single value is read, not the WIDTH or CUTAREA tables
            if len(words) != 3 or words[1].upper() != "AVERAGE":
                raise CheckError(f"{path}: {name}: DCCURRENTDENSITY {' '.join(words[1:])} is not read")
            try:
                limit = float(words[2])
            except ValueError:
                raise CheckError(f"{path}: {name}: DCCURRENTDENSITY {words[2]} is not a number")
    return kind, limit


# Layout shapes

def dump_shapes(layout, lefs, out):
    env = dict(os.environ, LAYOUT=layout, LAYOUT_LEFS=" ".join(lefs), SHAPES_OUT=out)
    with open(out + ".log", "w") as log:
        result = subprocess.run(LAYOUT_CMD + [SHAPES_TCL], env=env, stdout=log, stderr=subprocess.STDOUT)
    with open(out + ".log") as log:
        text = log.read()
    if result.returncode != 0 or "supply shapes: written" not in text:
        tail = "\n".join(text.splitlines()[-10:])
        raise CheckError(f"the layout session failed (exit {result.returncode}), see {out}.log:\n{tail}")


class Layout:
    def __init__(self):
        self.order = []
        self.kind = {}
        self.direction = {}
        self.nets = []
        self.rects = defaultdict(list)
        self.vias = defaultdict(list)
        self.via_layers = defaultdict(set)


def read_shapes(path):
    layout = Layout()
    via_defs = defaultdict(list)
    pins = defaultdict(list)
    sizes = {}
    dbu = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "dbu":
                dbu = float(words[1])
            elif key == "layer":
                layout.order.append(words[1])
                layout.kind[words[1]] = words[2]
                layout.direction[words[1]] = words[3]
            elif key == "net":
                layout.nets.append(words[1])
            elif key == "wire":
                x0, y0, x1, y1 = (int(value) / dbu for value in words[4:8])
                layout.rects[words[1], words[2]].append((x0, y0, x1, y1, words[3]))
            elif key == "viadef":
                via_defs[words[1]].append((words[2], *(int(value) for value in words[3:7])))
            elif key == "via":
                add_via(layout, words[1], words[2], via_defs[words[2]], int(words[3]), int(words[4]), dbu)
            elif key == "master":
                sizes[words[1]] = (int(words[2]), int(words[3]))
            elif key == "pin":
                pins[words[1], words[2]].append((words[3], *(int(value) for value in words[4:8])))
            elif key == "inst":
                add_pin(layout, words, pins, sizes, dbu)
            elif key in ("octilinear", "pinvia"):
                raise CheckError(f"{path}:{number}: a {key} shape is not read: {line.strip()}")
            else:
                raise CheckError(f"{path}:{number}: unknown line: {line.strip()}")
    if dbu is None or not layout.order:
        raise CheckError(f"{path}: no database units or layers")
    return layout


def add_via(layout, net, name, boxes, x, y, dbu):
    cuts = [box for box in boxes if layout.kind[box[0]] == "CUT"]
    metals = [box for box in boxes if layout.kind[box[0]] == "ROUTING"]
    cut_layers = {box[0] for box in cuts}
    if len(cut_layers) != 1:
        raise CheckError(f"via {name} has cuts on {sorted(cut_layers) or 'no layer'}")
    for layer, x0, y0, x1, y1 in metals:
        layout.rects[net, layer].append(((x + x0) / dbu, (y + y0) / dbu, (x + x1) / dbu, (y + y1) / dbu, "VIA"))
    xs = [value for box in boxes for value in (box[1], box[3])]
    ys = [value for box in boxes for value in (box[2], box[4])]
    box = ((x + min(xs)) / dbu, (y + min(ys)) / dbu, (x + max(xs)) / dbu, (y + max(ys)) / dbu)
    cut = cut_layers.pop()
    layout.vias[net, cut].append({"name": name, "x": x / dbu, "y": y / dbu, "cuts": len(cuts), "box": box,
                                  "current": 0.0, "rows": 0})


def add_pin(layout, words, pins, sizes, dbu):
    net, master, term = words[1], words[2], words[3]
    origin_x, origin_y, orient = int(words[4]), int(words[5]), words[6]
    bbox = tuple(int(value) for value in words[7:11])
    turn = ORIENTS[orient]

    def place(x0, y0, x1, y1):
        corners = [turn(x0, y0), turn(x1, y1)]
        xs = [corner[0] + origin_x for corner in corners]
        ys = [corner[1] + origin_y for corner in corners]
        return min(xs), min(ys), max(xs), max(ys)

    # Check the placement against the instance's own box
    width, height = sizes[master]
    if place(0, 0, width, height) != bbox:
        raise CheckError(f"instance of {master} at {origin_x} {origin_y} {orient}: placed box does not match")
    for layer, x0, y0, x1, y1 in pins[master, term]:
        box = place(x0, y0, x1, y1)
        layout.rects[net, layer].append((box[0] / dbu, box[1] / dbu, box[2] / dbu, box[3] / dbu, "CELLPIN"))


class Index:
    def __init__(self, items, box):
        self.items = items
        self.bins = defaultdict(list)
        for number, item in enumerate(items):
            x0, y0, x1, y1 = box(item)
            for column in range(math.floor(x0 / BIN), math.floor(x1 / BIN) + 1):
                for row in range(math.floor(y0 / BIN), math.floor(y1 / BIN) + 1):
                    self.bins[column, row].append(number)

    def query(self, x0, y0, x1, y1):
        found = set()
        for column in range(math.floor(x0 / BIN), math.floor(x1 / BIN) + 1):
            for row in range(math.floor(y0 / BIN), math.floor(y1 / BIN) + 1):
                found.update(self.bins.get((column, row), ()))
        return [self.items[number] for number in found]


# Cross-section of a wire

def cross_width(index, start, end, along_x):
    """Narrowest width of the net's metal across the segment, or None where
    part of the segment lies on no shape."""
    if not along_x:
        start, end = start[::-1], end[::-1]
    (u0, v0), (u1, v1) = sorted([start, end])
    low_v, high_v = min(v0, v1) - WINDOW, max(v0, v1) + WINDOW
    if along_x:
        found = index.query(u0, low_v, u1, high_v)
        rects = [(x0, y0, x1, y1, kind) for x0, y0, x1, y1, kind in found
                 if x0 <= u1 + EPS and x1 >= u0 - EPS and y0 <= high_v and y1 >= low_v]
    else:
        found = index.query(low_v, u0, high_v, u1)
        rects = [(y0, x0, y1, x1, kind) for x0, y0, x1, y1, kind in found
                 if y0 <= u1 + EPS and y1 >= u0 - EPS and x0 <= high_v and x1 >= low_v]

    edges = {u0, u1}
    for rect in rects:
        for edge in (rect[0], rect[2]):
            if u0 + EPS < edge < u1 - EPS:
                edges.add(edge)
    edges = sorted(edges)
    pieces = list(zip(edges, edges[1:])) or [(u0, u1)]

    narrowest = None
    rail = False
    for a, b in pieces:
        if u1 > u0:
            va = v0 + (v1 - v0) * (a - u0) / (u1 - u0)
            vb = v0 + (v1 - v0) * (b - u0) / (u1 - u0)
        else:
            va = vb = v0
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= a + EPS and rect[2] >= b - EPS)
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1] + EPS:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        holding = [span for span in merged
                   if span[0] - EPS <= min(va, vb) and max(va, vb) <= span[1] + EPS]
        if not holding:
            return None, False
        low, high = holding[0]
        width = min(high, high_v) - max(low, low_v)
        narrowest = width if narrowest is None else min(narrowest, width)
    for x0, y0, x1, y1, kind in rects:
        if kind == "FOLLOWPIN" and x0 - EPS <= u0 and u1 <= x1 + EPS \
                and y0 - EPS <= min(v0, v1) and max(v0, v1) <= y1 + EPS:
            rail = True
    return narrowest, rail


def box_distance(x, y, box):
    return max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0.0)


def session_layout(ir):
    """The layout beside the ir folder, which must be the one that the IR
    session's own script names, where that one is still there."""
    beside = os.path.join(os.path.dirname(ir), "layout", "final.odb")
    named = None
    for name in sorted(os.listdir(ir)):
        if name.endswith(".tcl"):
            with open(os.path.join(ir, name)) as handle:
                match = re.search(r'::odb\s+"([^"]+)"', handle.read())
            if match:
                named = match.group(1)
                say(f"{name} read {named}")
                break
    if named is None:
        raise CheckError(f"no IR session script in {ir} names its layout")
    if not os.path.isfile(beside):
        return named
    if os.path.isfile(named) and os.path.getsize(named) != os.path.getsize(beside):
        raise CheckError(f"the currents were solved on {named}, which differs from {beside}")
    return beside


# Currents

def read_currents(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    rows = []
    with handle:
        header = handle.readline().rstrip("\n").split(",")
        if [field.strip() for field in header] != HEADER:
            raise CheckError(f"{path}:1: header is not the solver's: {','.join(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                rows.append((fields[0], float(fields[1]), float(fields[2]),
                             fields[3], float(fields[4]), float(fields[5]), float(fields[6]), number))
            except ValueError:
                raise CheckError(f"{path}:{number}: line not read: {line.strip()}")
    if not rows:
        raise CheckError(f"{path}: no resistors")
    return rows


def check_net(net, rows, layout, limits, path, worst, rails, over, errors):
    indexes = {}
    via_indexes = {}
    unmatched = 0
    for layer0, x0, y0, layer1, x1, y1, current, number in rows:
        where = f"{path}:{number}"
        for layer in (layer0, layer1):
            if layout.kind.get(layer) != "ROUTING":
                raise CheckError(f"{where}: {layer} is not a routing layer of the layout")
        amps = abs(current)
        if layer0 == layer1:
            if layer0 not in indexes:
                indexes[layer0] = Index(layout.rects[net, layer0], lambda rect: rect[:4])
            if x0 == x1 and y0 == y1:
                along_x = layout.direction[layer0] == "HORIZONTAL"
            else:
                along_x = abs(x1 - x0) >= abs(y1 - y0)
            width, rail = cross_width(indexes[layer0], (x0, y0), (x1, y1), along_x)
            if width is None:
                unmatched += 1
                if unmatched <= 10:
                    errors.append(f"{where}: {net} {layer0} ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f}) lies on no shape")
                continue
            density = amps * 1e3 / width
            entry = (density, net, layer0, amps, f"{width:.3f} um", f"({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})")
            note(worst, layer0, entry)
            if rail:
                note(rails, layer0, entry)
            if limits[layer0][1] is not None and density > limits[layer0][1]:
                over.append((layer0, entry))
        else:
            bottom, top = sorted((layer0, layer1), key=layout.order.index)
            if bottom == layer0:
                low, high = (x0, y0), (x1, y1)
            else:
                low, high = (x1, y1), (x0, y0)
            between = layout.order[layout.order.index(bottom) + 1:layout.order.index(top)]
            cuts = [layer for layer in between if layout.kind[layer] == "CUT"]
            if len(cuts) != 1 or any(layout.kind[layer] == "ROUTING" for layer in between):
                raise CheckError(f"{where}: {layer0} and {layer1} are not neighbours")
            cut = cuts[0]
            if cut not in via_indexes:
                via_indexes[cut] = Index(layout.vias[net, cut], lambda via: via["box"])
            reach = [min(low[0], high[0]) - VIA_REACH, min(low[1], high[1]) - VIA_REACH,
                     max(low[0], high[0]) + VIA_REACH, max(low[1], high[1]) + VIA_REACH]
            best = None
            for via in via_indexes[cut].query(*reach):
                distance = max(box_distance(*low, via["box"]), box_distance(*high, via["box"]))
                rank = (distance, via["cuts"])
                if distance <= VIA_REACH and (best is None or rank < best[0]):
                    best = (rank, via)
            if best is None:
                unmatched += 1
                if unmatched <= 10:
                    errors.append(f"{where}: {net} {cut} at ({x0:.3f}, {y0:.3f}) has no via within {VIA_REACH:g} um")
                continue
            best[1]["current"] += amps
            best[1]["rows"] += 1
    if unmatched > 10:
        errors.append(f"{path}: {unmatched} resistors in all lie on no shape")

    # Vias: the current of all rows that fall on one via, over its cuts
    for (via_net, cut), vias in layout.vias.items():
        if via_net != net:
            continue
        for via in vias:
            if not via["rows"]:
                continue
            density = via["current"] * 1e3 / via["cuts"]
            entry = (density, net, cut, via["current"], f"{via['cuts']} cuts", f"({via['x']:.3f}, {via['y']:.3f})")
            note(worst, cut, entry)
            if limits[cut][1] is not None and density > limits[cut][1]:
                over.append((cut, entry))
    return unmatched


def note(table, layer, entry):
    if layer not in table or entry[0] > table[layer][0]:
        table[layer] = entry


def main():
    parser = argparse.ArgumentParser(description="Supply current density against the kit's DC limits")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder, with NET.current.csv")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--layout", help="layout (.odb, or .def with --layout-lef); default: ../layout/final.odb")
    parser.add_argument("--layout-lef", action="append", default=[], help="LEF read before a DEF layout")
    parser.add_argument("--work", required=True, help="folder for the shape list and the report")
    args = parser.parse_args()

    started = time.time()
    try:
        failures = run(args)
    except CheckError as error:
        say(f"ERROR: {error}")
        say("FAIL")
        return 1
    say(f"{time.time() - started:.0f} s")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


def run(args):
    ir = args.ir.rstrip("/")
    if not os.path.isdir(ir):
        raise CheckError(f"no folder {ir}")
    layout_path = args.layout or session_layout(ir)
    if not os.path.isfile(layout_path):
        raise CheckError(f"no layout {layout_path}")
    os.makedirs(args.work, exist_ok=True)

    # Limits
    say(f"limits from {args.lef}")
    limits = read_limits(args.lef)

    # Shapes of the supply nets
    say(f"supply shapes of {layout_path}")
    shapes = os.path.join(args.work, "supply.shapes")
    dump_shapes(layout_path, args.layout_lef, shapes)
    layout = read_shapes(shapes)
    if not layout.nets:
        raise CheckError(f"{layout_path} has no supply net")
    grid_layers = {layer for (_, layer), rects in layout.rects.items() if rects}
    grid_layers |= {cut for (_, cut), vias in layout.vias.items() if vias}
    say(f"nets {' '.join(layout.nets)}, on {' '.join(layer for layer in layout.order if layer in grid_layers)}")

    # Every layer of the grid must have a rule
    errors = []
    for layer in layout.order:
        if layer in grid_layers and (layer not in limits or limits[layer][1] is None):
            errors.append(f"{layer} carries the supply grid and has no DCCURRENTDENSITY in {args.lef}")

    # Every supply net must have its currents, and every table a net
    tables = sorted(name[:-len(".current.csv")] for name in os.listdir(ir) if name.endswith(".current.csv"))
    for net in layout.nets:
        if net not in tables:
            errors.append(f"no {net}.current.csv in {ir}")
    for net in tables:
        if net not in layout.nets:
            errors.append(f"{net}.current.csv names no supply net of {layout_path}")

    worst = {}
    rails = {}
    over = []
    for net in layout.nets:
        path = os.path.join(ir, f"{net}.current.csv")
        if net not in tables:
            continue
        started = time.time()
        rows = read_currents(path)
        for layer in {row[0] for row in rows} | {row[3] for row in rows}:
            if layer not in limits or limits[layer][1] is None:
                errors.append(f"{layer} of {path} has no DCCURRENTDENSITY in {args.lef}")
                limits[layer] = (layout.kind.get(layer), None)
        say(f"{net}: {len(rows)} resistors")
        unmatched = check_net(net, rows, layout, limits, path, worst, rails, over, errors)
        say(f"{net}: {len(rows) - unmatched} matched to shapes, {unmatched} not, in {time.time() - started:.1f} s")

    # Report
    lines = [f"Current density of {ir}, limits of {args.lef}", ""]
    lines.append(f"{'layer':<10} {'limit':>13} {'worst':>13} {'of limit':>9} {'current':>10} "
                 f"{'width':>10} {'net':<5} location")
    for layer in layout.order:
        if layer not in worst and layer not in grid_layers:
            continue
        unit = "mA/cut" if layout.kind[layer] == "CUT" else "mA/um"
        limit = limits.get(layer, (None, None))[1]
        limit_text = f"{limit:g} {unit}" if limit else "no rule"
        if layer not in worst:
            lines.append(f"{layer:<10} {limit_text:>13} {'no resistor':>13}")
            continue
        density, net, _, amps, size, place = worst[layer]
        share = f"{100 * density / limit:.1f}%" if limit else "-"
        worst_text = f"{density:.4f} {unit}"
        lines.append(f"{layer:<10} {limit_text:>13} {worst_text:>13} {share:>9} "
                     f"{amps * 1e3:>7.4f} mA {size:>10} {net:<5} {place}")
    lines.append("")
    for layer in layout.order:
        if layer in rails:
            density, net, _, amps, size, place = rails[layer]
            lines.append(f"{layer} rails: worst {density:.4f} mA/um, {amps * 1e3:.4f} mA over {size}, {net} {place}")
    over.sort(key=lambda item: -item[1][0])
    if over:
        lines.append("")
        lines.append(f"{len(over)} over the limit:")
        for layer, (density, net, _, amps, size, place) in over:
            lines.append(f"  {layer} {net} {density:.4f} against {limits[layer][1]:g}, "
                         f"{amps * 1e3:.4f} mA, {size}, {place}")
    if errors:
        lines.append("")
        lines.extend(f"ERROR: {error}" for error in errors)
    report = os.path.join(args.work, "current_density.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Print the report, with no more than 20 lines of faults
    shown = lines if len(over) <= 20 else [line for line in lines if not line.startswith("  ")]
    print("\n".join(shown), flush=True)
    if len(over) > 20:
        for layer, (density, net, _, amps, size, place) in over[:20]:
            print(f"  {layer} {net} {density:.4f} against {limits[layer][1]:g}, {place}")
    say(f"report in {report}")
    return len(over) + len(errors)


if __name__ == "__main__":
    sys.exit(main())
