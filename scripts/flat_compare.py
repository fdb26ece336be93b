#!/usr/bin/env python3
"""Flat timing against the partition's model at one corner."""

import argparse
import bisect
import re
import sys


class CompareError(Exception):
    pass


def read_table(path):
    figures, pins, clocks, sinks, dead = {}, {}, {}, {}, []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind == "figure" and len(fields) == 3:
            figures[fields[1]] = float(fields[2])
        elif kind == "pin" and len(fields) == 9:
            pins[fields[1]] = {
                "direction": fields[2],
                "max": fields[3:6],
                "min": fields[6:9],
            }
        elif kind == "clock" and len(fields) == 6:
            clocks[fields[1]] = [float(value) for value in fields[2:6]]
        elif kind == "sinks" and len(fields) == 6:
            sinks[fields[1]] = [float(fields[2]), float(fields[3]), int(fields[4]), int(fields[5])]
        elif kind == "deadend" and len(fields) == 5 and fields[2] in ("max", "min"):
            dead.append((fields[1], fields[2], fields[3], float(fields[4])))
        else:
            raise CompareError(f"{path}:{number}: unexpected line: {line}")
    for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "instances"):
        if name not in figures:
            raise CompareError(f"{path}: no figure {name}")
    if not pins or not clocks:
        raise CompareError(f"{path}: no boundary pin or no clock pin")
    return figures, pins, clocks, sinks, dead


def group_body(text, start):
    """Text between the brace that follows start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise CompareError("unbalanced braces in the Liberty file")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " ").replace(",", " "))]


def clock_tree_tables(path):
    """The rising min and max clock tree path tables of the view's clock pin."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\((\w+)\)", text):
        body = group_body(text, match.end())
        index = re.search(r"index_1\s*\(([^)]*)\)", body)
        if index:
            templates[match.group(1)] = numbers(index.group(1))
    clock_pins = []
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)', text):
        body = group_body(text, match.end())
        if re.search(r"\bclock\s*:\s*true\s*;", body):
            clock_pins.append((match.group(1), body))
    if len(clock_pins) != 1:
        raise CompareError(f"{path}: {len(clock_pins)} clock pins, expected one")
    name, body = clock_pins[0]
    tables = {}
    for match in re.finditer(r"\btiming\s*\(\s*\)", body):
        timing = group_body(body, match.end())
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        rise = re.search(r"cell_rise\s*\((\w*)\)", timing)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path") or not rise:
            continue
        table = group_body(timing, rise.end())
        index = re.search(r"index_1\s*\(([^)]*)\)", table)
        values = re.search(r"values\s*\(([^)]*)\)", table)
        slews = numbers(index.group(1)) if index else templates.get(rise.group(1), [])
        delays = numbers(values.group(1)) if values else []
        if len(delays) == 1:
            slews = [0.0]
        if len(slews) != len(delays) or not delays:
            raise CompareError(f"{path}: unreadable {kind.group(1)} table on {name}")
        tables[kind.group(1)[:3]] = (slews, delays)
    if set(tables) != {"min", "max"}:
        raise CompareError(f"{path}: {name} lacks a min or max clock tree path")
    return name, tables


def lookup(table, slew):
    """Linear in slew, carried on beyond the table's ends as a timer does."""
    slews, delays = table
    if len(slews) == 1:
        return delays[0]
    index = min(max(bisect.bisect_right(slews, slew), 1), len(slews) - 1)
    low, high = slews[index - 1], slews[index]
    return delays[index - 1] + (delays[index] - delays[index - 1]) * (slew - low) / (high - low)


def short(name, width=60):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def compare(arguments):
    flat_figures, flat_pins, flat_clocks, flat_sinks, flat_dead = read_table(arguments.flat)
    model_figures, model_pins, model_clocks, _, model_dead = read_table(arguments.model)
    clock_name, tables = clock_tree_tables(arguments.view)
    side = "max" if arguments.corner == "slow" else "min"
    check = "setup" if side == "max" else "hold"
    limit = arguments.limit
    lines = []
    failures = []

    if set(flat_pins) != set(model_pins):
        only = sorted(set(flat_pins) ^ set(model_pins))
        raise CompareError(f"the two views have different boundary pins, first {only[:5]}")
    if set(flat_clocks) != set(model_clocks) or set(flat_clocks) != set(flat_sinks):
        raise CompareError("the two views have different clock pins")
    if flat_figures["instances"] != model_figures["instances"]:
        raise CompareError("the two views have different instance counts")

    lines.append(f"Flat timing against the partition's model, {arguments.corner} corner")
    lines.append(f"flat view  {arguments.flat}")
    lines.append(f"model view {arguments.model} with {arguments.view}")
    lines.append("")
    lines.append(f"{'figure':<28}{'flat':>10}{'model':>10}")
    for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        lines.append(f"{name + ' (ns)':<28}{flat_figures[name]:>10.3f}{model_figures[name]:>10.3f}")
    moved = []
    for name in sorted(flat_figures):
        if name.startswith("mean_") and name in model_figures:
            lines.append(f"{name + ' (ns)':<28}{flat_figures[name]:>10.3f}{model_figures[name]:>10.3f}")
            if abs(flat_figures[name] - model_figures[name]) > 0.0005:
                moved.append(f"{name[5:]} by {flat_figures[name] - model_figures[name]:+.3f} ns")
    lines.append("")
    if moved:
        lines.append("The mean register clock arrival differs between the views")
        lines.append(f"({', '.join(moved)}), because the flat view counts the partitions' registers too.")
        lines.append("Both sessions read the constraints as the model session resolved them, so the port")
        lines.append("budgets of paths that start or end at a top port (marked 'port') count from the same")
        lines.append("reference registers in both.")
        lines.append("")

    # Clock pins
    lines.append(f"Clock pins: the view's {clock_name} tree paths from the pin arrival, against the flat sinks (ns)")
    lines.append(f"{'pin':<24}{'flat min':>10}{'model min':>10}{'diff':>8}{'flat max':>10}{'model max':>10}"
                 f"{'diff':>8}{'registers':>11}{'SRAM pins':>11}")
    clock_differences = []
    for pin in sorted(flat_clocks):
        early, late, slew_early, slew_late = model_clocks[pin]
        model_min = early + lookup(tables["min"], slew_early)
        model_max = late + lookup(tables["max"], slew_late)
        flat_min, flat_max, registers, memories = flat_sinks[pin]
        low = model_min - flat_min
        high = model_max - flat_max
        clock_differences += [abs(low), abs(high)]
        lines.append(f"{pin:<24}{flat_min:>10.3f}{model_min:>10.3f}{low:>8.3f}{flat_max:>10.3f}{model_max:>10.3f}"
                     f"{high:>8.3f}{registers:>11}{memories:>11}")
        for label, difference in (("earliest", low), ("latest", high)):
            if abs(difference) > limit:
                failures.append(f"over: {pin} clock, {label} sink {difference:+.3f} ns")
    lines.append("")

    # Data pins
    compared = []
    no_path = []
    for pin in sorted(flat_pins):
        flat_slack, flat_start, flat_end = flat_pins[pin][side]
        model_slack, model_start, model_end = model_pins[pin][side]
        if flat_slack == "none" and model_slack == "none":
            no_path.append(pin)
            continue
        if "none" in (flat_slack, model_slack):
            failures.append(f"over: {pin} {check}, a path in the "
                            f"{'model' if flat_slack == 'none' else 'flat'} view only "
                            f"(flat {flat_slack}, model {model_slack})")
            continue
        difference = float(model_slack) - float(flat_slack)
        compared.append((abs(difference), pin, float(flat_slack), float(model_slack), difference,
                         flat_start, flat_end, model_start, model_end))
        if abs(difference) > limit:
            failures.append(f"over: {pin} {check}, flat {float(flat_slack):.3f} ns, model {float(model_slack):.3f} ns, "
                            f"difference {difference:+.3f} ns")
    if not compared:
        raise CompareError(f"no data pin has a constrained {check} path in either view")

    compared.sort(reverse=True)
    lines.append(f"Data pins, worst {check} slack through each (ns), largest differences first")
    lines.append(f"{'pin':<32}{'flat':>8}{'model':>8}{'diff':>8}{'':>6}  worst paths, flat then model")
    for _, pin, flat_slack, model_slack, difference, flat_start, flat_end, model_start, model_end in compared[:40]:
        port = "port" if "/" not in flat_start or "/" not in flat_end else ""
        lines.append(f"{pin:<32}{flat_slack:>8.3f}{model_slack:>8.3f}{difference:>8.3f}{port:>6}  "
                     f"{short(flat_start)} -> {short(flat_end)}")
        lines.append(f"{'':<62}  {short(model_start)} -> {short(model_end)}")
    lines.append("")
    lines.append(f"Path delay ends that lead nowhere (no check and no port), left out of the {check} comparison")
    dead_here = [("flat", *row) for row in flat_dead if row[1] == side] + \
        [("model", *row) for row in model_dead if row[1] == side]
    if not dead_here:
        lines.append("  none")
    for view, pin, _, end, slack in dead_here:
        lines.append(f"  {view:<6}{pin:<32} ends at {end}, slack {slack:.3f} ns")
    lines.append("")
    lines.append(f"Pins with no {check} path in either view (tied, held by case analysis, unused or false for this check): {len(no_path)}")
    for pin in no_path:
        lines.append(f"  {pin}")
    lines.append("")

    worst_data = compared[0]
    worst_clock = max(clock_differences)
    lines.append(f"Pins over {limit * 1000:.0f} ps: {len(failures)}")
    lines.extend(failures)
    lines.append("")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"flat timing {arguments.corner}: {verdict}, {len(compared)} data pins and {len(flat_clocks)} clock pins "
                 f"compared, {len(no_path)} without a path, {len(failures)} over {limit * 1000:.0f} ps, "
                 f"worst data difference {worst_data[4]:+.3f} ns at {worst_data[1]}, "
                 f"worst clock difference {worst_clock:.3f} ns, "
                 f"flat setup WNS {flat_figures['setup_wns']:.3f} ns, hold WNS {flat_figures['hold_wns']:.3f} ns")
    return lines, not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", choices=("slow", "fast"), required=True)
    parser.add_argument("--flat", required=True, help="pin table of the flat session")
    parser.add_argument("--model", required=True, help="pin table of the model session")
    parser.add_argument("--view", required=True, help="the partition's Liberty view of this corner")
    parser.add_argument("--limit", type=float, default=0.150, help="largest difference in ns")
    parser.add_argument("--out", required=True, help="report")
    arguments = parser.parse_args()
    try:
        lines, passed = compare(arguments)
    except (CompareError, ValueError, KeyError, IndexError) as error:
        print(f"flat compare: {error}", file=sys.stderr)
        print(f"flat timing {arguments.corner}: FAIL, the comparison could not run: {error}")
        return 2
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("over:") or line.startswith("flat timing"):
            print(line)
    print(f"flat compare: report in {arguments.out}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
