#!/usr/bin/env python3
"""Copy a netlist for gate-level simulation with every cell at the regular threshold."""

import argparse
import re
import sys

# The kit ships behavioural Verilog for its R cells only. The L and SL cells
# share their function and pins, so the copy names their R twin instead.
THRESHOLD = re.compile(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"netlist for simulation: {error}")
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        sys.exit(f"netlist for simulation: no module in {args.netlist}")

    text, folded = THRESHOLD.subn(r"\1R", text)
    with open(args.output, "w") as output:
        output.write(text)
    print(f"netlist for simulation: {args.output}, {folded} cells taken to the R threshold")


if __name__ == "__main__":
    main()
