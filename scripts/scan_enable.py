#!/usr/bin/env python3
"""Scan enable and test_mode trees in shift."""

import argparse
import math
import os
import re
import sys

NUMBER = r"(-?\d+\.\d+)"
SESSION = re.compile(r"^scan enable: session (\S+) (\S+)$")
LIBERTY = re.compile(r"^scan enable: liberty (\S+)$")
READ = re.compile(r"^scan enable: read (\S+), (\S+) in shift and (\S+)$")
LIFTED = re.compile(r"^scan enable: case analysis lifted on (\S+)$")
CLOCK = re.compile(rf"^scan enable: clock (\S+) period {NUMBER}$")
TREE = re.compile(rf"^scan enable: tree (\S+) from the port, arrival {NUMBER} {NUMBER}, slew {NUMBER} {NUMBER}$")
BUFFER = re.compile(rf"^scan enable: buffer (\S+) cell (\S+) pin (\S+) net (\S+) level (\d+) arrival {NUMBER} {NUMBER} "
                    rf"slew {NUMBER} {NUMBER}$")
LOAD = re.compile(rf"^scan enable: load (\S+) cell (\S+) pin (\S+) net (\S+) arrival {NUMBER} {NUMBER} "
                  rf"slew {NUMBER} {NUMBER}$")
NET = re.compile(rf"^scan enable: net (\S+) level (\d+) driver (\S+) fanout (\d+) diodes (\d+) "
                 rf"(annotated|unannotated), worst arrival {NUMBER}, worst slew {NUMBER}$")
END = re.compile(r"^scan enable: tree (\S+) has (\d+) nets, (\d+) buffers, (\d+) loads and (\d+) diodes$")
DONE = re.compile(r"^scan enable: done$")
TOOL_ERROR = re.compile(r"\[ERROR|^Error")

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\([^)]*\)\s*;')


class Fault(Exception):
    pass


def liberty_number(path, attribute, value):
    try:
        return float(value.strip('"'))
    except ValueError:
        raise Fault(f"{path}: {attribute} is not a number: {value}")


def read_liberty(path):
    """Return (default max transition, {cell: {pin: max transition}})."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    default = None
    cells = {}
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, attribute, value = match.group(1), match.group(2), match.group(3), match.group(4)
        if group:
            stack.append((group, name.strip().strip('"')))
            if group == "cell" and len(stack) == 2:
                cells[stack[-1][1]] = {}
        elif match.group(0) == "}":
            if not stack:
                raise Fault(f"{path}: unbalanced braces")
            stack.pop()
        elif attribute == "default_max_transition" and len(stack) == 1:
            default = liberty_number(path, attribute, value)
        elif attribute == "max_transition" and stack and stack[-1][0] == "pin" and len(stack) >= 3 \
                and stack[1][0] == "cell":
            cells[stack[1][1]][stack[-1][1]] = liberty_number(path, attribute, value)
    if stack:
        raise Fault(f"{path}: {len(stack)} groups left open")
    if not cells:
        raise Fault(f"{path}: no cells")
    return default, cells


class Limits:
    """Liberty's max transition of a pin, or its library's default."""

    def __init__(self, paths):
        self.libraries = [(path, *read_liberty(path)) for path in paths]

    def find(self, cell, pin):
        for path, default, cells in self.libraries:
            if cell in cells:
                if pin in cells[cell]:
                    return cells[cell][pin], "pin"
                if default is not None:
                    return default, "default"
                raise Fault(f"{os.path.basename(path)} gives no max transition for {cell} {pin}")
        raise Fault(f"no Liberty file of the session holds cell {cell}")


def pin_figures(names, values):
    pin = dict(zip(("pin", "cell", "cell_pin", "net"), names))
    pin.update(zip(("arrival_min", "arrival_max", "slew_min", "slew_max"), (float(value) for value in values)))
    return pin


def read_session(path, level, ports):
    """Parse one session's log into its sections, or raise Fault."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    session = {"libraries": [], "lifted": [], "clocks": {}, "trees": {}, "done": False}
    tree = None
    for number, line in enumerate(lines, 1):
        if TOOL_ERROR.search(line):
            raise Fault(f"{path}:{number}: tool error: {line}")
        if not line.startswith("scan enable:"):
            continue
        if session["done"]:
            raise Fault(f"{path}:{number}: line after the end of the session: {line}")
        if match := SESSION.match(line):
            session["level"], session["corner"] = match.groups()
        elif match := LIBERTY.match(line):
            session["libraries"].append(match.group(1))
        elif match := READ.match(line):
            session["layout"], session["constraints"], session["parasitics"] = match.groups()
        elif match := LIFTED.match(line):
            session["lifted"].append(match.group(1))
        elif match := CLOCK.match(line):
            session["clocks"][match.group(1)] = float(match.group(2))
        elif match := TREE.match(line):
            if tree is not None:
                raise Fault(f"{path}:{number}: tree {match.group(1)} starts inside tree {tree['port']}")
            tree = {"port": match.group(1), "port_arrival": [float(value) for value in match.group(2, 3)],
                    "port_slew": [float(value) for value in match.group(4, 5)],
                    "buffers": [], "loads": [], "nets": []}
        elif match := BUFFER.match(line):
            if tree is None:
                raise Fault(f"{path}:{number}: buffer outside a tree")
            tree["buffers"].append(pin_figures(match.group(1, 2, 3, 4), match.group(6, 7, 8, 9)))
            tree["buffers"][-1]["level"] = int(match.group(5))
        elif match := LOAD.match(line):
            if tree is None:
                raise Fault(f"{path}:{number}: load outside a tree")
            tree["loads"].append(pin_figures(match.group(1, 2, 3, 4), match.group(5, 6, 7, 8)))
        elif match := NET.match(line):
            if tree is None:
                raise Fault(f"{path}:{number}: net outside a tree")
            tree["nets"].append({"net": match.group(1), "level": int(match.group(2)), "driver": match.group(3),
                                 "fanout": int(match.group(4)), "diodes": int(match.group(5)),
                                 "annotated": match.group(6) == "annotated",
                                 "arrival": float(match.group(7)), "slew": float(match.group(8))})
        elif match := END.match(line):
            if tree is None or tree["port"] != match.group(1):
                raise Fault(f"{path}:{number}: end of tree {match.group(1)} without its start")
            counts = [int(value) for value in match.group(2, 3, 4, 5)]
            found = [len(tree["nets"]), len(tree["buffers"]), len(tree["loads"]),
                     sum(net["diodes"] for net in tree["nets"])]
            if counts != found:
                raise Fault(f"{path}:{number}: tree {tree['port']} sums to nets, buffers, loads and diodes "
                            f"{counts}, but the log lists {found}")
            session["trees"][tree["port"]] = tree
            tree = None
        elif DONE.match(line):
            session["done"] = True
        else:
            raise Fault(f"{path}:{number}: unparsed line: {line}")

    # Every section must be there
    missing = []
    if "level" not in session:
        missing.append("session")
    if not session["libraries"]:
        missing.append("liberty")
    if "layout" not in session:
        missing.append("read")
    if not session["clocks"]:
        missing.append("clock")
    missing += [f"case analysis lifted on {port}" for port in ports if port not in session["lifted"]]
    missing += [f"tree {port}" for port in ports if port not in session["trees"]]
    if tree is not None:
        missing.append(f"end of tree {tree['port']}")
    if not session["done"]:
        missing.append("done")
    if missing:
        raise Fault(f"{path}: sections missing: {', '.join(missing)}")
    if session["level"] != level:
        raise Fault(f"{path}: session of {session['level']}, not {level}")
    return session


def check_session(session, limits, period, faults):
    """Hold each load to the shift period and its Liberty limit."""
    corner = session["corner"]
    for port, tree in session["trees"].items():
        if not tree["loads"]:
            faults.append(f"{corner}: tree {port} reaches no load")
        for net in tree["nets"]:
            if not net["annotated"]:
                faults.append(f"{corner}: net {net['net']} of tree {port} has no parasitics in the SPEF")
        for load in tree["buffers"] + tree["loads"]:
            if not all(math.isfinite(load[key]) for key in ("arrival_max", "slew_max")):
                faults.append(f"{corner}: no arrival or slew at {load['pin']}")
                continue
            if load["arrival_max"] > period:
                faults.append(f"{corner}: arrival {load['arrival_max']:.3f} ns at {load['pin']} exceeds "
                              f"the shift period of {period:.3f} ns")
            try:
                limit, source = limits.find(load["cell"], load["cell_pin"])
            except Fault as fault:
                faults.append(f"{corner}: {load['pin']}: {fault}")
                continue
            load["limit"], load["limit_source"] = limit, source
            if load["slew_max"] > limit:
                faults.append(f"{corner}: transition {load['slew_max']:.3f} ns at {load['pin']} exceeds "
                              f"its {source} max transition of {limit:.3f} ns")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def write_report(path, level, slow, fast, period, period_clock, faults):
    trees = slow["trees"]
    lines = [f"Scan enable and test_mode trees of {level} in shift", "",
             f"Generated by make scan-enable-report (scripts/scan_enable.tcl and scripts/scan_enable.py) from",
             f"{slow['layout']}, {slow['parasitics']}" + (f" and {fast['parasitics']}" if fast else "") + ",",
             f"with {slow['constraints']} in shift and the case analysis on {', '.join(trees)} lifted.", "",
             f"Shift period: {period:.3f} ns ({period_clock}). Latest arrivals and transitions are those of the "
             f"slow corner" + (", earliest arrivals those of the fast corner." if fast else "."), ""]

    rows = []
    for port, tree in trees.items():
        latest = max(tree["loads"], key=lambda load: load["arrival_max"], default=None)
        slowest = max(tree["loads"], key=lambda load: load["slew_max"], default=None)
        tightest = min((pin for pin in tree["buffers"] + tree["loads"] if "limit" in pin),
                       key=lambda load: load["limit"] - load["slew_max"], default=None)
        earliest = "--"
        if fast and fast["trees"][port]["loads"]:
            earliest = f"{min(load['arrival_min'] for load in fast['trees'][port]['loads']):.3f}"
        rows.append([port, f"{tree['port_arrival'][1]:.3f}", len(tree["nets"]), len(tree["buffers"]),
                     max((net["fanout"] for net in tree["nets"]), default=0), len(tree["loads"]),
                     sum(net["diodes"] for net in tree["nets"]),
                     f"{latest['arrival_max']:.3f}" if latest else "--", earliest,
                     f"{slowest['slew_max']:.3f}" if slowest else "--",
                     f"{tightest['limit'] - tightest['slew_max']:.3f}" if tightest else "--"])
    lines += ["Trees (ns)", ""]
    lines += table(["port", "input delay", "nets", "buffers", "max fanout", "loads", "diodes", "latest arrival",
                    "earliest arrival", "worst transition", "least transition margin, any pin"], rows)

    for port, tree in trees.items():
        pins = {}
        for pin in tree["buffers"] + tree["loads"]:
            pins.setdefault(pin["net"], []).append(pin)
        rows = []
        for net in tree["nets"]:
            here = pins.get(net["net"], [])
            margins = [pin["limit"] - pin["slew_max"] for pin in here if "limit" in pin]
            rows.append([net["net"], net["level"], net["driver"], net["fanout"], net["diodes"],
                         f"{max((pin['arrival_max'] for pin in here), default=math.nan):.3f}",
                         f"{max((pin['slew_max'] for pin in here), default=math.nan):.3f}",
                         f"{min(margins):.3f}" if margins else "--"])
        lines += [f"Nets of {port}, figures over the load pins of each net (ns)", ""]
        lines += table(["net", "level", "driver", "fanout", "diodes", "latest arrival", "worst transition",
                        "least transition margin"], rows)
        worst = sorted(tree["loads"], key=lambda load: -load["arrival_max"])[:10]
        lines += [f"Latest loads of {port} (ns)", ""]
        lines += table(["pin", "cell", "arrival", "transition", "max transition", "from"],
                       [[load["pin"], load["cell"], f"{load['arrival_max']:.3f}", f"{load['slew_max']:.3f}",
                         f"{load['limit']:.3f}" if "limit" in load else "--", load.get("limit_source", "--")]
                        for load in worst])

    lines += [f"Result: {'FAIL' if faults else 'PASS'}, {len(faults)} faults"] + faults
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_loads(path, slow, fast):
    with open(path, "w") as handle:
        handle.write("tree\tpin\tcell\tnet\tslow arrival\tslow transition\tmax transition\tfrom"
                     "\tfast arrival\tfast transition\n")
        for port, tree in slow["trees"].items():
            early = {}
            if fast:
                early = {load["pin"]: load for load in fast["trees"][port]["loads"]}
            for load in tree["loads"]:
                other = early.get(load["pin"])
                handle.write("\t".join([port, load["pin"], load["cell"], load["net"], f"{load['arrival_max']:.4f}",
                                        f"{load['slew_max']:.4f}", f"{load.get('limit', float('nan')):.4f}",
                                        load.get("limit_source", "--"),
                                        f"{other['arrival_min']:.4f}" if other else "--",
                                        f"{other['slew_min']:.4f}" if other else "--"]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--slow", required=True, help="log of the slow corner's session")
    parser.add_argument("--fast", help="log of the fast corner's session")
    parser.add_argument("--port", action="append", help="a tree's port (scan_en and test_mode unless given)")
    parser.add_argument("--out", required=True, help="folder of the report")
    args = parser.parse_args()
    ports = args.port or ["scan_en", "test_mode"]
    name = f"scan enable report: {args.level}"

    faults = []
    try:
        slow = read_session(args.slow, args.level, ports)
        fast = read_session(args.fast, args.level, ports) if args.fast else None
        if slow["corner"] != "slow" or (fast and fast["corner"] != "fast"):
            raise Fault("the sessions are not those of the slow and fast corners")

        # One shift period, the shortest clock's
        period_clock, period = min(slow["clocks"].items(), key=lambda item: item[1])
        print(f"{name}: shift period {period:.3f} ns ({period_clock})")

        print(f"{name}: reading {len(slow['libraries'])} Liberty files of the slow corner")
        check_session(slow, Limits(slow["libraries"]), period, faults)
        if fast:
            print(f"{name}: reading {len(fast['libraries'])} Liberty files of the fast corner")
            check_session(fast, Limits(fast["libraries"]), period, faults)
            for port in ports:
                pins = [{load["pin"] for load in session["trees"][port]["loads"]} for session in (slow, fast)]
                if pins[0] != pins[1]:
                    faults.append(f"tree {port} reaches {len(pins[0] ^ pins[1])} loads in one corner only")
    except Fault as fault:
        print(f"{name}: FAIL: {fault}")
        return 1

    for port, tree in slow["trees"].items():
        loads = tree["loads"]
        latest = max((load["arrival_max"] for load in loads), default=math.nan)
        slowest = max((load["slew_max"] for load in loads), default=math.nan)
        margin = min((pin["limit"] - pin["slew_max"] for pin in tree["buffers"] + loads if "limit" in pin),
                     default=math.nan)
        earliest = ""
        if fast:
            value = min((load["arrival_min"] for load in fast["trees"][port]["loads"]), default=math.nan)
            earliest = f", earliest {value:.3f} ns (fast)"
        print(f"{name}: {port}: {len(tree['nets'])} nets, {len(tree['buffers'])} buffers, {len(loads)} loads, "
              f"latest arrival {latest:.3f} ns{earliest}, worst transition {slowest:.3f} ns, "
              f"least margin to max transition of any pin {margin:.3f} ns")

    os.makedirs(args.out, exist_ok=True)
    write_report(os.path.join(args.out, "report.txt"), args.level, slow, fast, period, period_clock, faults)
    write_loads(os.path.join(args.out, "loads.tsv"), slow, fast)
    for fault in faults[:20]:
        print(f"{name}: {fault}")
    if len(faults) > 20:
        print(f"{name}: {len(faults) - 20} more faults in {args.out}/report.txt")
    print(f"{name}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults, report in {args.out}/report.txt")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
