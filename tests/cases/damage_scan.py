#!/usr/bin/env python3
"""A partition netlist with two scan faults, for the scan shift check's own test.

One flop is cut out of its chain (its successor takes the flop's own scan
input, and its own is tied low), and another flop has its scan enable tied low, so it captures
functional data during the shift.
"""

import pathlib
import re
import sys

FLOP = re.compile(r"^ (SDF\w+) (\S+)\s+\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    source, target = sys.argv[1:3]
    text = pathlib.Path(source).read_text()
    flops = {}
    for match in FLOP.finditer(text):
        flops[match.group(2)] = (match.span(3), dict(PIN.findall(match.group(3))))
    # Spare flops (plan, Spare cells) leave their output open and stand on no chain
    by_output = {pins["QN"].strip(): name for name, (_, pins) in flops.items() if "QN" in pins}

    # A flop whose successor takes its output directly, and a third flop
    cut, follower = next((by_output[pins["SI"].strip()], name) for name, (_, pins) in sorted(flops.items())
                         if pins["SI"].strip() in by_output)
    stuck = next(name for name in sorted(flops) if name not in (cut, follower) and "u_lane" in name
                 and "QN" in flops[name][1])

    edits = [
        (follower, "SI", flops[cut][1]["SI"]),
        (cut, "SI", "1'b0"),
        (stuck, "SE", "1'b0"),
    ]
    for name, pin, net in sorted(edits, key=lambda edit: -flops[edit[0]][0][0]):
        start, end = flops[name][0]
        body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
        text = text[:start] + body + text[end:]
        print(f"{name}: {pin} now {net}")
    print(f"{cut} is cut out of its chain")
    pathlib.Path(target).write_text(text)


if __name__ == "__main__":
    main()
