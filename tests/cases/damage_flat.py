#!/usr/bin/env python3
"""A top netlist with a slow bank request to the far north partition, for the flat timing check's own test.

Forty buffers in series sit between the spine's E2 relay and u_part3's
req_valid pin, so every stream's lookup to bank 3 misses setup.
"""

import pathlib
import re
import sys

STAGES = 40


def main():
    source, target = sys.argv[1:3]
    text = pathlib.Path(source).read_text()
    found = re.search(r"^ egs_part u_part3 \((.*?)\);", text, re.S | re.M)
    pin = re.search(r"\.req_valid\(([^()]*)\)", found.group(1))
    if not found or not pin:
        sys.exit(f"damage_flat: no u_part3 req_valid in {source}")
    net = pin.group(1).strip()
    # An escaped name ends at white space
    if net.startswith("\\"):
        net += " "

    wires = [f" wire late_req_valid_{stage};" for stage in range(STAGES)]
    buffers = []
    previous = net
    for stage in range(STAGES):
        buffers.append(f" BUFx2_ASAP7_75t_L late_req_buffer_{stage} (.A({previous}), .Y(late_req_valid_{stage}));")
        previous = f"late_req_valid_{stage}"

    start, end = found.span(1)
    body = found.group(1).replace(pin.group(0), f".req_valid({previous})")
    text = text[:start] + body + text[end:]
    text = text.replace("endmodule", "\n".join(wires + buffers) + "\nendmodule", 1)
    pathlib.Path(target).write_text(text)
    print(f"u_part3/req_valid now through {STAGES} buffers from {net}")


if __name__ == "__main__":
    main()
