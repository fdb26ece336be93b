#!/usr/bin/env python3
"""Mutated copies of the partition's window for the survivor proofs and benches"""

import argparse
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")

# Each edit replaces text that must occur exactly once in its source file.
# Sign-off's mutant check draws a mutant in one instance. Where the module has
# several instances, the copy gains a BANK parameter that picks the instance.
BANK_PARAMETER = [
    ("rtl/partition/window_bank.sv",
     "module window_bank (",
     "module window_bank #(\n  parameter int BANK = 0\n) ("),
    ("rtl/partition/projection_window.sv",
     "    window_bank u_window (",
     "    window_bank #(\n      .BANK (bank)\n    ) u_window ("),
]

MUTANTS = {
    # record_valid[1] stuck at 1 where step_ready reads record_valid[current]
    "step_ready": [
        ("rtl/partition/projection_window.sv",
         "assign step_ready     = record_valid[current] && bank_ready == 2'b11;",
         "assign step_ready     = (current ? 1'b1 : record_valid[0]) && bank_ready == 2'b11;"),
    ],
    # clk inverted at the clock gate of even bank, set 0, entry 0, slot 2
    "gate_clock": BANK_PARAMETER + [
        ("rtl/partition/window_bank.sv",
         "          .clk         (clk),\n          .enable      (fill_here && fill_slots[3][row]),",
         "          .clk         (BANK == 0 && set == 0 && position == 0 && row == 2 ? ~clk : clk),\n"
         "          .enable      (fill_here && fill_slots[3][row]),"),
    ],
    # the leader test stuck at 1 in the odd bank's read decision
    "odd_reads": BANK_PARAMETER + [
        ("rtl/partition/window_bank.sv",
         "assign reads[set]      = cursor_inside[set] && leader[set] != 4'd0;",
         "assign reads[set]      = cursor_inside[set] && (BANK == 1 || leader[set] != 4'd0);"),
    ],
    # a change that the lanes do see: issue once either bank is ready
    "bad_step_ready": [
        ("rtl/partition/projection_window.sv",
         "assign step_ready     = record_valid[current] && bank_ready == 2'b11;",
         "assign step_ready     = record_valid[current] && bank_ready != 2'b00;"),
    ],
}

# Partition of the top that holds each mutant of sign-off's draw
PARTITIONS = {
    "gate_clock": "u_partition_nw",
    "odd_reads": "u_partition_se",
}

ALL_PARTITIONS = ["u_partition_nw", "u_partition_ne", "u_partition_sw", "u_partition_se"]


def top_edits(partition):
    """Edits that keep the mutant out of every partition but one. The other
    partitions pass a bank number that matches no bank."""
    edits = [
        ("rtl/partition/projection_window.sv",
         "module projection_window (",
         "module projection_window #(\n  parameter bit MUTATED = 1\n) ("),
        ("rtl/partition/projection_window.sv",
         "      .BANK (bank)\n",
         "      .BANK (MUTATED ? bank : -1)\n"),
        ("rtl/partition/bp_partition.sv",
         "  parameter int LANES = 2\n) (",
         "  parameter int LANES = 2,\n  parameter bit MUTATED = 1\n) ("),
        ("rtl/partition/bp_partition.sv",
         "  projection_window u_projection_window (",
         "  projection_window #(\n    .MUTATED (MUTATED)\n  ) u_projection_window ("),
    ]
    for other in ALL_PARTITIONS:
        if other != partition:
            edits.append(("rtl/top/nokomis_fbp.sv",
                          f"  bp_partition {other} (",
                          f"  bp_partition #(\n    .MUTATED (0)\n  ) {other} ("))
    return edits


def main():
    parser = argparse.ArgumentParser(description="Write a mutated copy of the window sources")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True, help="folder for the mutated sources")
    parser.add_argument("--top", action="store_true",
                        help="also write the top, with the mutant in its own partition alone")
    args = parser.parse_args()

    edits = list(MUTANTS[args.mutant])
    if args.top:
        if args.mutant not in PARTITIONS:
            sys.exit(f"mutate: {args.mutant} has no partition of the top")
        edits += top_edits(PARTITIONS[args.mutant])
        print(f"mutate: {args.mutant}: in {PARTITIONS[args.mutant]} alone")

    # Apply the edits in order, file by file
    sources = {}
    for path, old, new in edits:
        text = sources.get(path)
        if text is None:
            with open(os.path.join(ROOT, path)) as handle:
                text = handle.read()
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: {path} holds the text to replace {count} times, not once: {old!r}")
        sources[path] = text.replace(old, new)

    # Write the copies with a note of their origin
    os.makedirs(args.out, exist_ok=True)
    for path, text in sources.items():
        name = os.path.join(args.out, os.path.basename(path))
        with open(name, "w") as handle:
            handle.write(f"// Written by tests/mutants/mutate.py {args.mutant} from {path}\n")
            handle.write(text)
        print(f"mutate: {args.mutant}: wrote {name}")


if __name__ == "__main__":
    main()
