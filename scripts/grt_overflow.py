#!/usr/bin/env python3
"""Global route overflow check."""

import argparse
import re
import sys

TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
OVER = re.compile(r"GRT-9010\]\s+(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the global route step")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"grt overflow: cannot read {args.log}: {error.strerror}")
        return 1

    # Read the congestion table of the first route and every later report
    tables = []
    reports = []
    for line in lines:
        match = TOTAL.match(line.strip())
        if match:
            tables.append(int(match.group(3)))
        match = OVER.search(line)
        if match:
            reports.append((int(match.group(1)), int(match.group(2))))
    if not tables:
        print(f"grt overflow: no congestion table in {args.log}")
        return 1

    print(f"grt overflow: {len(tables)} congestion table(s), total overflow {', '.join(map(str, tables))}")
    for edges, tracks in reports:
        print(f"grt overflow: {edges} gcell edges over their adjusted capacity by {tracks} tracks")
    if any(tables) or reports:
        print("grt overflow: FAIL, the detailed route would start with overflow")
        return 1
    print("grt overflow: PASS, no overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
