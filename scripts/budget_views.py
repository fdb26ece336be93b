#!/usr/bin/env python3
"""Budget views of the partition for the top's flow"""

import argparse
import re
import sys
from pathlib import Path

CHECK_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")


def fail(message):
    sys.exit(f"budget views: {message}")


def read_table(path):
    period = None
    reference = None
    ports = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "period" and len(fields) == 2:
            period = float(fields[1])
        elif fields[0] == "reference" and len(fields) == 4:
            reference = (float(fields[2]), float(fields[3]))
        elif fields[0] == "port" and len(fields) == 9:
            name, direction, kind, budget_max, _, kind_min, budget_min, _ = fields[1:]
            ports[name] = (direction, kind, budget_max, kind_min, budget_min)
        else:
            fail(f"unparsed line in {path}: {line}")
    if period is None or reference is None or not ports:
        fail(f"{path} lacks its period, reference or ports")
    return period, reference, ports


def sdc_value(text, pattern, path):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        fail(f"{path} holds {len(found)} lines that match '{pattern}', not one")
    return float(found[0])


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces")


def fill_tables(body, tables, value):
    """Set every value of the named tables in a timing group to one number."""
    count = 0

    def constant(match):
        nonlocal count
        count += 1
        rows = re.findall(r'"([^"]*)"', match.group(2))
        filled = ['"' + ",".join([f"{value:.5f}"] * len(row.split(","))) + '"' for row in rows]
        return match.group(1) + "values(" + ", \\\n ".join(filled) + ")"

    pattern = r"(\b(?:" + "|".join(tables) + r")\s*\([^)]*\)\s*\{\s*)values\s*\(([^)]*)\)"
    return re.sub(pattern, constant, body), count


def rewrite_pin(text, name, arcs):
    """Rewrite the timing groups of one pin: arcs maps (timing type, early) to (tables, value)."""
    pin = re.search(r'\bpin\s*\(\s*"' + re.escape(name) + r'"\s*\)', text)
    if not pin:
        fail(f"no pin {name} in the view")
    done = set()
    position = pin.end()
    pin_end = group_end(text, pin.end())
    while True:
        timing = re.compile(r"\btiming\s*\(\s*\)").search(text, position, pin_end)
        if not timing:
            break
        end = group_end(text, timing.end())
        body = text[timing.end():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        key = (kind.group(1) if kind else "combinational", "sdf_cond" in body)
        if key in arcs:
            tables, value = arcs[key]
            body, count = fill_tables(body, tables, value)
            if not count:
                fail(f"{name} has a {key[0]} group without tables")
            text = text[:timing.end()] + body + text[end:]
            pin_end = group_end(text, pin.end())
            end = timing.end() + len(body)
            done.add(key)
        position = end
    if done != set(arcs):
        fail(f"{name} lacks the arcs {sorted(set(arcs) - done)}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", type=Path, required=True, help="the partition's own view of one corner")
    parser.add_argument("--table", type=Path, required=True,
                        help="the partition session's budget table of that corner (scripts/port_budget.tcl)")
    parser.add_argument("--sdc", type=Path, required=True, help="the top's constraints")
    parser.add_argument("--margin", type=float, nargs=2, metavar=("SETUP", "HOLD"), required=True,
                        help="ns that the top's share must stay inside its budget")
    parser.add_argument("--repair-margin", type=float, nargs=2, metavar=("SETUP", "HOLD"), required=True,
                        help="ns that the flow's last repair keeps on every endpoint")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.view, args.table, args.sdc):
        if not path.is_file():
            fail(f"missing file {path}")
    period, (early, late), ports = read_table(args.table)
    sdc = args.sdc.read_text()
    setup_uncertainty = sdc_value(sdc, r"^set_clock_uncertainty -setup ([0-9.]+) ", args.sdc)
    hold_uncertainty = sdc_value(sdc, r"^set_clock_uncertainty -hold ([0-9.]+) ", args.sdc)
    early_derate = sdc_value(sdc, r"^set_timing_derate -early ([0-9.]+)$", args.sdc)
    late_derate = sdc_value(sdc, r"^set_timing_derate -late ([0-9.]+)$", args.sdc)
    print(f"budget views: {args.view.name}, reference clock {early:.3f} to {late:.3f} ns, period {period:.3f} ns")

    # The flow's last repair keeps its own margin on these paths too, so the
    # views take in only what the budget margin asks beyond it
    setup_margin, hold_margin = (max(0.0, margin - repair) for margin, repair in zip(args.margin, args.repair_margin))
    print(f"budget views: budget margins {args.margin[0]:.3f} and {args.margin[1]:.3f} ns, "
          f"of which the views take {setup_margin:.3f} ns in setup and {hold_margin:.3f} ns in hold")

    text = args.view.read_text()
    if "min_clock_tree_path" not in text:
        fail(f"{args.view} gives no clock latency")
    rewritten = 0
    for name, (direction, kind, budget_max, kind_min, budget_min) in sorted(ports.items()):
        if kind != "delay":
            continue
        if kind_min != "delay":
            fail(f"{name} has a setup budget but no hold budget")
        budget_max = float(budget_max) - setup_margin
        budget_min = float(budget_min) + hold_margin

        # Inputs: data must reach the pin within the budget after the
        # reference register's late clock, and not before its early clock.
        # The top's uncertainty is taken back, since the budget holds it.
        if direction == "input":
            arcs = {("setup_rising", False): (CHECK_TABLES, period - setup_uncertainty - late - budget_max),
                    ("hold_rising", False): (CHECK_TABLES, early + budget_min - hold_uncertainty)}

        # Outputs: data leaves the pin as late as the budget allows after the
        # reference register's early clock, and as early as its late clock.
        # The delays are divided by the top's derates, which the top applies
        # to them again. The early arc is the group with an sdf_cond.
        else:
            arcs = {("rising_edge", False): (DELAY_TABLES, (period + early - budget_max) / late_derate),
                    ("rising_edge", True): (DELAY_TABLES, (late + budget_min) / early_derate)}
        text = rewrite_pin(text, name, arcs)
        rewritten += 1
        print(f"budget views: {name} {direction}, " +
              ", ".join(f"{key[0]}{' early' if key[1] else ''} {value:.3f}" for key, (_, value) in arcs.items()))
    if not rewritten:
        fail(f"{args.table} gives no port a budget")

    header = (f"/* Generated by scripts/budget_views.py from {args.view}, {args.table} and {args.sdc}. "
              f"The budgeted pins' arcs hold the port budgets, not the partition's own timing. */\n")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(header + text)
    print(f"budget views: {rewritten} pins in {args.out}")


if __name__ == "__main__":
    main()
