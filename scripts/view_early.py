#!/usr/bin/env python3
"""Write the early (hold) timing view of a block from its late one.

write_timing_model gives each output one clock-to-output arc, taken from the
latest arrival at the pin. The early view lowers each output's cell_rise and
cell_fall tables by that output's late minus early arrival, which the views
stage measures on the block without derates (ARRIVALS: one line per output,
name, late and early arrival in ps).
"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("(.+)"\)\s*\{')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(")
VALUES = re.compile(r'^(\s*values\(")(.*)("\);\s*)$')


def read_arrivals(path):
    lowering = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"view_early: {path} line {number}: expected name, late and early arrival")
            name, late, early = fields
            try:
                lowering[name] = max(0.0, float(late) - float(early))
            except ValueError:
                sys.exit(f"view_early: {path} line {number}: arrivals are not numbers")
    if not lowering:
        sys.exit(f"view_early: {path}: no outputs")
    return lowering


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("late_lib")
    parser.add_argument("arrivals")
    parser.add_argument("early_lib")
    args = parser.parse_args()

    lowering = read_arrivals(args.arrivals)
    lowered = set()
    pin = None
    edge_arc = False
    table = None
    output = []
    with open(args.late_lib) as file:
        for line in file:
            if line.startswith("library"):
                line = re.sub(r'^library\s*\(\s*"?([^")]+?)"?\s*\)', r'library (\1_early)', line, count=1)
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                edge_arc = False
            if "timing_type" in line:
                edge_arc = "rising_edge" in line or "falling_edge" in line
            match = TABLE.match(line)
            if match:
                table = match.group(1)
            match = VALUES.match(line)
            if match and pin in lowering and edge_arc and table in ("cell_rise", "cell_fall"):
                values = [float(value) - lowering[pin] for value in match.group(2).replace('"', "").split(",")]
                line = match.group(1) + ",".join(f"{max(value, 0.0):.5f}" for value in values) + match.group(3)
                lowered.add(pin)
            output.append(line)
    missing = sorted(set(lowering) - lowered)
    if missing:
        sys.exit(f"view_early: {len(missing)} outputs have no clock-to-output table in {args.late_lib}, "
                 f"for example {', '.join(missing[:5])}")
    with open(args.early_lib, "w") as file:
        file.writelines(output)
    print(f"view_early: {args.early_lib}: {len(lowered)} outputs lowered by "
          f"{min(lowering.values()):.1f} to {max(lowering.values()):.1f} ps")


if __name__ == "__main__":
    main()
