#!/usr/bin/env python3
"""Port budget figures of the partition's pin groups"""

import argparse
import re
import sys
from pathlib import Path

WHOLE_NAMES = ("rst_n", "test_mode", "scan_en", "scan_in", "scan_out")


def number(text):
    return None if text == "none" else float(text)


def read_table(path):
    if not path.is_file():
        sys.exit(f"port budget: missing table {path}")
    period = None
    references = {}
    rows = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "period":
            period = float(fields[1])
        elif fields[0] == "reference":
            references[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] in ("port", "pin") and len(fields) in (9, 7):
            rows[fields[1]] = fields[2:]
        else:
            sys.exit(f"port budget: unparsed line in {path}: {line}")
    if period is None or not references or not rows:
        sys.exit(f"port budget: {path} lacks its period, reference or pins")
    return period, references, rows


def group_of(port, direction):
    root = re.sub(r"\[\d+\]$", "", port)
    if root in WHOLE_NAMES:
        return root
    return f"{root.split('_')[0]}_* {'in' if direction == 'input' else 'out'}"


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def partition_figures(fields):
    direction, kind_max, budget_max, slack_max, kind_min, budget_min, slack_min = fields
    return {
        "direction": direction,
        "kind": kind_max,
        "budget_max": number(budget_max),
        "slack_max": number(slack_max),
        "budget_min": number(budget_min),
        "slack_min": number(slack_min),
    }


def measure(folder, mode):
    period, references, own_slow = read_table(folder / f"partition_{mode}_slow.tsv")
    _, _, own_fast = read_table(folder / f"partition_{mode}_fast.tsv")
    _, slow_references, flat_slow = read_table(folder / f"flat_{mode}_slow.tsv")
    _, fast_references, flat_fast = read_table(folder / f"flat_{mode}_fast.tsv")
    pins = []
    for name, fields in sorted(flat_slow.items()):
        instance, port = name.split("/", 1)
        if port not in own_slow or port not in own_fast or name not in flat_fast:
            sys.exit(f"port budget: {name} is missing from a table of the {mode} mode")
        slow = partition_figures(own_slow[port])
        fast = partition_figures(own_fast[port])
        direction, arrival_max, flat_slack_max = fields[0], number(fields[1]), number(fields[2])
        arrival_min, flat_slack_min = number(flat_fast[name][3]), number(flat_fast[name][4])
        early, late = slow_references[instance]
        fast_early, fast_late = fast_references[instance]
        row = {"instance": instance, "port": port, "direction": direction, "kind": slow["kind"],
               "group": group_of(port, direction), "bus": bus_of(port), "budget_max": slow["budget_max"],
               "budget_min": fast["budget_min"], "flat_max": flat_slack_max, "flat_min": flat_slack_min}
        row["budget"] = row["group"]
        if slow["kind"] == "delay":
            row["budget"] += f" at {slow['budget_max']:.1f}"

        # Setup at the slow corner
        if slow["kind"] == "delay" and arrival_max is not None:
            if direction == "input":
                row["top_max"] = arrival_max - late
            else:
                row["top_max"] = period + early - (arrival_max + flat_slack_max)
            row["part_max"] = period - slow["budget_max"] - slow["slack_max"]
            row["top_margin_max"] = slow["budget_max"] - row["top_max"]
            row["part_margin_max"] = slow["slack_max"]
        elif slow["kind"] == "bound" and arrival_max is not None:
            row["top_max"] = arrival_max
            row["part_max"] = slow["budget_max"] - slow["slack_max"]
            row["top_margin_max"] = flat_slack_max
            row["part_margin_max"] = slow["slack_max"]

        # Hold at the fast corner
        if fast["kind"] == "delay" and arrival_min is not None and fast["slack_min"] is not None:
            if direction == "input":
                row["top_min"] = arrival_min - fast_early
            else:
                row["top_min"] = fast_late - (arrival_min - flat_slack_min)
            row["part_min"] = fast["budget_min"] - fast["slack_min"]
            row["top_margin_min"] = row["top_min"] - fast["budget_min"]
            row["part_margin_min"] = fast["slack_min"]
        pins.append(row)
    return period, references, pins


def span(values, digits=3):
    known = sorted({round(value, digits) for value in values if value is not None})
    if not known:
        return "-"
    if len(known) == 1:
        return f"{known[0]:.{digits}f}"
    return f"{known[0]:.{digits}f}..{known[-1]:.{digits}f}"


def extreme(rows, key, pick):
    known = [row for row in rows if row.get(key) is not None]
    if not known:
        return "-", "-"
    row = pick(known, key=lambda item: item[key])
    return f"{row[key]:.3f}", f"{row['instance']}/{row['port']}"


COLUMNS = ("pins", "kind", "budget max/min", "top slow", "top fast", "partition slow",
           "partition fast", "top margin slow", "partition margin slow", "top margin fast",
           "partition margin fast", "setup room", "hold room", "flat slack slow/fast", "top slow worst at")


def room(rows, period):
    # The budgets that every pin of the group fits with no margin: setup from
    # the largest top share to the period less the largest partition share,
    # hold from the largest least minimum delay to the smallest top share
    setup = [row for row in rows if row.get("top_max") is not None and row["kind"] == "delay"]
    hold = [row for row in rows if row.get("top_min") is not None]
    fields = []
    if setup:
        low = max(row["top_max"] for row in setup)
        high = period - max(row["part_max"] for row in setup)
        fields.append(f"{low:.3f}..{high:.3f}")
    else:
        fields.append("-")
    if hold:
        low = max(row["part_min"] for row in hold)
        high = min(row["top_min"] for row in hold)
        fields.append(f"{low:.3f}..{high:.3f}")
    else:
        fields.append("-")
    return fields


def summarize(mode, period, pins, key):
    groups = {}
    for row in pins:
        groups.setdefault(row[key], []).append(row)
    lines = [f"port budget {mode}: by {key}, period {period:.3f} ns, {len(pins)} pins of "
             f"{len({row['instance'] for row in pins})} instances",
             "\t".join((key,) + COLUMNS)]
    for group in sorted(groups):
        rows = groups[group]
        if all(row["kind"] == "none" for row in rows):
            lines.append("\t".join([group, str(len(rows)), "none"] + ["-"] * (len(COLUMNS) - 2)))
            continue
        top_slow, worst_at = extreme(rows, "top_max", max)
        fields = [group, str(len(rows)), rows[0]["kind"],
                  f"{span([row['budget_max'] for row in rows])}/{span([row['budget_min'] for row in rows])}",
                  top_slow, extreme(rows, "top_min", min)[0],
                  extreme(rows, "part_max", max)[0], extreme(rows, "part_min", max)[0],
                  extreme(rows, "top_margin_max", min)[0], extreme(rows, "part_margin_max", min)[0],
                  extreme(rows, "top_margin_min", min)[0], extreme(rows, "part_margin_min", min)[0],
                  *room(rows, period), f"{extreme(rows, 'flat_max', min)[0]}/{extreme(rows, 'flat_min', min)[0]}", worst_at]
        lines.append("\t".join(fields))
    return lines


MARGINS = {"delay": ("top_margin_max", "part_margin_max", "top_margin_min", "part_margin_min"),
           "bound": ("top_margin_max", "part_margin_max"),
           "none": ()}


def pending_key(group):
    return "port_budget_" + re.sub(r"[^a-z0-9]+", "_", group.lower()).strip("_")


def read_pending(path):
    rows = {}
    if path is None:
        return rows
    if not path.is_file():
        sys.exit(f"port budget: missing file {path}")
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0].startswith("port_budget_"):
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def misses(mode, pins):
    """Return each group's misses: a negative margin, or one that was not measured."""
    found = {}
    for row in pins:
        kind = row["kind"]
        if kind not in MARGINS:
            sys.exit(f"port budget: {row['instance']}/{row['port']} has an unknown kind {kind}")
        for key in MARGINS[kind]:
            side = "setup at the slow corner" if key.endswith("max") else "hold at the fast corner"
            level = "top" if key.startswith("top") else "partition"
            value = row.get(key)
            if value is None:
                text = f"{mode} {level} {side} not measured at {row['instance']}/{row['port']}"
            elif value < 0.0:
                text = f"{mode} {level} margin {value:.3f} ns in {side} at {row['instance']}/{row['port']}"
            else:
                continue
            found.setdefault(row["group"], []).append(text)
    return found


def judge(over, groups, pending, listing):
    failed = 0
    for group in sorted(over):
        key = pending_key(group)
        state = f"listed in {listing}" if key in pending else "FAIL"
        print(f"port budget: {group} over its budget ({key}, {state}): {over[group][0]}"
              + (f", and {len(over[group]) - 1} more" if len(over[group]) > 1 else ""))
        failed += key not in pending
    keys = {pending_key(group) for group in over}
    for key in sorted(set(pending) - keys):
        known = "a group that meets its budget" if key in {pending_key(group) for group in groups} \
            else "no group"
        print(f"port budget: {listing} lists {key}, which names {known}: remove the row (FAIL)")
        failed += 1
    print(f"port budget: {len(groups)} groups, {len(over)} over budget, {len(keys & set(pending))} of them "
          f"listed, {failed} failures")
    print("port budget: PASS" if not failed else "port budget: FAIL")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--pending", type=Path, help="the list of misses that may stand, signoff/pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    over = {}
    groups = set()
    report = []
    for mode in args.mode:
        print(f"port budget: combining the {mode} mode's tables")
        period, references, pins = measure(args.folder, mode)
        for name, (early, late) in references.items():
            report.append(f"port budget {mode}: partition reference {name}, clock {early:.3f} to {late:.3f} ns (slow)")
        report.extend(summarize(mode, period, pins, "group"))
        report.extend(summarize(mode, period, pins, "budget"))
        report.extend(summarize(mode, period, pins, "bus"))
        pin_file = args.out.parent / f"pins_{mode}.tsv"
        keys = ("instance", "port", "direction", "group", "kind", "budget_max", "budget_min", "top_max",
                "top_min", "part_max", "part_min", "top_margin_max", "part_margin_max", "top_margin_min",
                "part_margin_min", "flat_max", "flat_min")
        with pin_file.open("w") as table:
            table.write("\t".join(keys) + "\n")
            for row in pins:
                table.write("\t".join(
                    f"{row[key]:.4f}" if isinstance(row.get(key), float) else str(row.get(key, "-"))
                    for key in keys) + "\n")
        print(f"port budget: wrote {pin_file}")
        groups |= {row["group"] for row in pins}
        for group, texts in misses(mode, pins).items():
            over.setdefault(group, []).extend(texts)
    args.out.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"port budget: wrote {args.out}")
    if judge(over, groups, pending, args.pending):
        sys.exit(1)


if __name__ == "__main__":
    main()
