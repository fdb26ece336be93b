#!/usr/bin/env python3
"""Mutated copies of the partition's window for the survivor proofs"""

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


def main():
    parser = argparse.ArgumentParser(description="Write a mutated copy of the window sources")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True, help="folder for the mutated sources")
    args = parser.parse_args()

    # Apply the edits in order, file by file
    sources = {}
    for path, old, new in MUTANTS[args.mutant]:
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
