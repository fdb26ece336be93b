#!/usr/bin/env python3
"""Copy a scan-stitched netlist with one chain link cut or two links swapped."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_instances(text, module):
    """Return the body span of the module and its instances as (cell, name, pins, start, end)."""
    begin = text.index(f"module {module} ")
    end = text.index("endmodule", begin)
    instances = []
    position = text.index(";", begin) + 1
    while position < end:
        stop = text.find(";", position, end)
        if stop < 0:
            break
        match = STATEMENT.match(text[position:stop])
        if match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            instances.append((match.group(1), match.group(2), pins, position, stop))
        position = stop + 1
    return instances


def trace_chains(instances, chains):
    """Follow each chain from scan_in[k] through buffers, hold delay cells and inverters; return its flops in order."""
    loads = {}
    for instance in instances:
        cell, name, pins = instance[:3]
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                loads.setdefault(net, []).append((instance, pin))
    result = {}
    for chain in range(chains):
        order = []
        queue = [f"scan_in[{chain}]"]
        while queue:
            net = queue.pop(0)
            for instance, pin in loads.get(net, []):
                cell, name, pins = instance[:3]
                if pin == "SCD":
                    order.append(instance)
                    queue = [pins["Q"]]
                    break
                if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    queue.append(pins["X"])
                elif cell.startswith("sg13g2_inv_"):
                    queue.append(pins["Y"])
        result[chain] = order
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="tie one link of CHAIN to 0")
    parser.add_argument("--swap", type=int, nargs=2, metavar="CHAIN", help="swap a link of one chain with the other")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    instances = read_instances(text, args.module)
    chains = trace_chains(instances, args.chains)
    for chain, order in chains.items():
        print(f"scan break: chain {chain} has {len(order)} flops in {args.netlist}")

    # Pick links in the middle of the chains, away from the ends
    edits = []
    if args.cut is not None:
        order = chains[args.cut]
        if len(order) < 3:
            sys.exit(f"scan break: chain {args.cut} is too short to cut")
        flop = order[len(order) // 2]
        edits.append((flop, "1'b0"))
        print(f"scan break: cut chain {args.cut} before flop {len(order) // 2} ({flop[1]}), its SCD tied to 0")
    if args.swap:
        first, second = (chains[chain] for chain in args.swap)
        if len(first) < 4 or len(second) < 4:
            sys.exit("scan break: chains too short to swap")
        a = first[len(first) // 3]
        b = second[2 * len(second) // 3]
        edits.append((a, b[2]["SCD"]))
        edits.append((b, a[2]["SCD"]))
        print(f"scan break: swapped the SCD links of flop {len(first) // 3} of chain {args.swap[0]} ({a[1]}) "
              f"and flop {2 * len(second) // 3} of chain {args.swap[1]} ({b[1]})")
    if not edits:
        sys.exit("scan break: give --cut or --swap")

    # Rewrite the SCD connection of each chosen flop, last in the file first.
    # An escaped name must keep a space before the closing parenthesis.
    for (cell, name, pins, start, stop), net in sorted(edits, key=lambda edit: -edit[0][3]):
        if net.startswith("\\"):
            net += " "
        statement = text[start:stop]
        changed, count = re.subn(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".SCD({net})", statement)
        if count != 1:
            sys.exit(f"scan break: {name} has {count} SCD pins")
        text = text[:start] + changed + text[stop:]
    with open(args.output, "w") as target:
        target.write(text)
    print(f"scan break: wrote {args.output}")


if __name__ == "__main__":
    main()
