#!/usr/bin/env python3
"""Copy the RTL into a folder and apply one surviving mutant of the mutant check to the copy."""

import argparse
import shutil
import sys
from pathlib import Path

# name: (file, pattern, replacement)
MUTANTS = {
    # g_bank[9].trace_hit: the bank comparison stuck at 1
    "gather_xbar": (
        "gather_xbar.sv",
        "    assign trace_hit = trace_read && trace_bank == 4'(b);\n",
        "    assign trace_hit = trace_read && (trace_bank == 4'(b) || b == 9);\n",
    ),
    # T0 of partition 3 (column_id 3) with !cfg_valid in place of !cfg_addr[4], so that it loads
    # at every configuration word with bits 3 and 2 set (12 to 15 and 28 to 31)
    "partition_ctrl": (
        "partition_ctrl.sv",
        "      if (!cfg_addr[4]) begin\n",
        "      if (!cfg_addr[4]) begin\n"
        "        if (column_id == 2'd3 && cfg_addr[3:2] == 2'b11) begin\n"
        "          t0 <= cfg_data;\n"
        "        end\n",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("folder", type=Path, help="folder that receives the mutated copy as rtl/")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    args = parser.parse_args()

    name, pattern, replacement = MUTANTS[args.mutant]
    source = args.rtl / name
    text = source.read_text()
    # an edited RTL must not leave a copy that differs from the mutant or equals the design
    count = text.count(pattern)
    if count != 1:
        print(f"FAULT {args.mutant}: pattern found {count} times in {source}, not once", file=sys.stderr)
        return 1

    copy = args.folder / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(args.rtl, copy)
    (copy / name).write_text(text.replace(pattern, replacement))
    print(f"{args.mutant}: {copy / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
