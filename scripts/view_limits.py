#!/usr/bin/env python3
"""Give every data input of a block's timing view a slew limit.

write_timing_model gives each input a capacitance and scalar setup and hold
constraints, taken at the slew that the block's own SDC drives it with, and
no max_transition. The level above then checks and repairs slew only up to
the net's driver, and a long net can reach the block's first cell with any
slew (run clean-4: 704 ps at a partition hold cell, which the flat netlist
reads as a 15.8 ps setup miss and 230 slew violations). With the limit, the
top's timer, its repair_design and sign-off hold the slew at the pin.

The view is rewritten in place. Clock inputs (pins that other pins' arcs
name as related_pin) keep no limit: the clock tree's slew has its own.
"""

import argparse
import re
import sys

PIN = re.compile(r'^(\s*)pin\("(.+)"\)\s*\{')
RELATED = re.compile(r'related_pin\s*:\s*"([^"]+)"')
UNIT = re.compile(r'time_unit\s*:\s*"?1ps"?')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib")
    parser.add_argument("--max-transition-ps", type=float, required=True)
    args = parser.parse_args()

    with open(args.lib) as file:
        lines = file.readlines()
    text = "".join(lines)
    if not UNIT.search(text):
        sys.exit(f"view_limits: {args.lib} does not give time in 1ps")
    if "max_transition" in text:
        sys.exit(f"view_limits: {args.lib} already has a max_transition")
    clocks = set(RELATED.findall(text))

    output = []
    pin = None
    limited = 0
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(2)
        output.append(line)
        if pin is not None and re.match(r"^\s*direction\s*:\s*input\s*;", line) and pin not in clocks:
            indent = re.match(r"^(\s*)", line).group(1)
            output.append(f"{indent}max_transition : {args.max_transition_ps:g};\n")
            limited += 1
    if not limited:
        sys.exit(f"view_limits: {args.lib} has no data input")
    with open(args.lib, "w") as file:
        file.writelines(output)
    print(f"view_limits: {args.lib}: {limited} data inputs limited to {args.max_transition_ps:g} ps, "
          f"clock inputs left free: {', '.join(sorted(clocks))}")


if __name__ == "__main__":
    main()
