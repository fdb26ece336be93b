"""Setup and hold slack of two extractions at the worst endpoints.

Reads two files of scripts/extraction_slack.tcl, the first from the flow's
extraction and the second from sign-off's, joins them by endpoint and prints,
for the N worst endpoints of each side, how much better the flow reads each
endpoint than sign-off does. It judges nothing: the figures are the basis of
the timing ECO's margins.

    python3 scripts/extraction_gap.py FLOW.tsv SIGNOFF.tsv [N]
"""
import statistics
import sys


def load(path):
    slack = {"max": {}, "min": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in slack:
                sys.exit(f"extraction_gap: {path}:{number}: cannot read '{line.rstrip()}'")
            slack[fields[0]][fields[1]] = float(fields[2])
    return slack


def main(flow_path, signoff_path, count):
    flow = load(flow_path)
    signoff = load(signoff_path)
    for side, label in (("max", "setup"), ("min", "hold")):
        if not flow[side] or not signoff[side]:
            sys.exit(f"extraction_gap: no {label} endpoints in one of the files")
        common = set(flow[side]) & set(signoff[side])
        missing = len(set(flow[side]) ^ set(signoff[side]))
        worst = sorted(common, key=lambda pin: signoff[side][pin])[:count]
        gaps = [flow[side][pin] - signoff[side][pin] for pin in worst]
        print(f"extraction_gap: {label}, {len(common)} endpoints in both, {missing} in one only")
        print(f"extraction_gap: {label} at sign-off's {len(worst)} worst endpoints: flow reads "
              f"{statistics.mean(gaps):+.3f} ns on average, {max(gaps):+.3f} at most, {min(gaps):+.3f} at least")
        print(f"extraction_gap: {label} worst endpoint, flow {flow[side][worst[0]]:+.3f} ns, "
              f"sign-off {signoff[side][worst[0]]:+.3f} ns, {worst[0]}")
        flow_worst = min(flow[side].values())
        signoff_worst = min(signoff[side].values())
        print(f"extraction_gap: {label} worst slack, flow {flow_worst:+.3f} ns, sign-off {signoff_worst:+.3f} ns")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: extraction_gap.py FLOW.tsv SIGNOFF.tsv [N]")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) == 4 else 100)
