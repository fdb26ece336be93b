#!/usr/bin/env python3
"""Simulator arguments for the scan shift testbench, from the chain traces."""

import argparse
import re
import sys

TRACE_LINE = re.compile(r"scan trace: chain (\d+) has (\d+) flops and (\d+) inverting links, through \{(.*)\}$")
SUMMARY_LINE = re.compile(r"scan trace: (\d+) of (\d+) scan flops on chains, (\d+) faults$")
FLOW_TRACE_LINE = re.compile(r"scan trace: chain (\d+) has (\d+) flops and \d+ inverting links$")
FLOW_STITCH_LINE = re.compile(r"scan: chain +(\d+) on \S+ +(\d+) flops,")


def read_trace(path, chains):
    """Return {chain: (flops, inversions, passes)}, or stop on any other trace line."""
    found = {}
    summary = None
    with open(path) as log:
        for line in log:
            line = line.strip()
            if not line.startswith("scan trace:"):
                continue
            match = TRACE_LINE.match(line)
            if match:
                found[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4).split())
                continue
            match = SUMMARY_LINE.match(line)
            if match:
                summary = match
                continue
            sys.exit(f"scan lengths: {path}: unexpected trace line: {line}")
    if summary is None:
        sys.exit(f"scan lengths: {path}: no trace summary")
    if int(summary.group(3)) or summary.group(1) != summary.group(2):
        sys.exit(f"scan lengths: {path}: the trace reports faults: {summary.group(0)}")
    missing = sorted(set(range(chains)) - set(found))
    if missing or len(found) != chains:
        sys.exit(f"scan lengths: {path}: chains {missing} missing of {chains}")
    return found


def read_flow_lengths(path, pattern):
    """Return {chain: flops} from the flow's own trace or stitch log."""
    lengths = {}
    with open(path) as log:
        for line in log:
            match = pattern.search(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        sys.exit(f"scan lengths: {path}: no chain lengths in the flow's log")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-trace", required=True)
    parser.add_argument("--top-trace")
    parser.add_argument("--flow-partition-trace", help="the flow's trace of the placed partition")
    parser.add_argument("--flow-top-stitch", help="the flow's stitch log of the top")
    args = parser.parse_args()

    partition = read_trace(args.partition_trace, 4)
    chains = {chain: (flops, inversions) for chain, (flops, inversions, _) in partition.items()}
    if args.top_trace:
        chains = {}
        for chain, (flops, inversions, passes) in read_trace(args.top_trace, 24).items():
            for step in passes:
                index = int(step.rsplit(":", 1)[1])
                flops += partition[index][0]
                inversions += partition[index][1]
            chains[chain] = (flops, inversions)

    # Hold the traced lengths to the flow's own counts
    expected = {}
    if args.flow_partition_trace:
        flow = read_flow_lengths(args.flow_partition_trace, FLOW_TRACE_LINE)
        for chain, (flops, _) in chains.items():
            expected[chain] = flow.get(chain % 4) if chain < 16 else None
    if args.flow_top_stitch:
        flow = read_flow_lengths(args.flow_top_stitch, FLOW_STITCH_LINE)
        for chain in chains:
            if chain >= 16:
                expected[chain] = flow.get(chain)
    mismatches = 0
    for chain, flops in sorted(expected.items()):
        if flops != chains[chain][0]:
            print(f"scan lengths: chain {chain} traced with {chains[chain][0]} flops, the flow counted {flops}",
                  file=sys.stderr)
            mismatches += 1
    if mismatches:
        sys.exit(f"scan lengths: {mismatches} chains differ from the flow's counts")

    words = []
    for chain, (flops, inversions) in sorted(chains.items()):
        compared = "as the flow counted" if chain in expected else "not compared with the flow"
        print(f"scan lengths: chain {chain} {flops} flops, {inversions} inverting links, {compared}", file=sys.stderr)
        words += [f"+length{chain}={flops}", f"+inversion{chain}={inversions % 2}"]
    print(" ".join(words))


if __name__ == "__main__":
    main()
