#!/usr/bin/env python3
"""Damaged partition netlists for the scan shift check of the SRAM enables."""

import pathlib
import re
import sys

MACRO = re.compile(r"^ (fakeram\w+) (\S+)\s+\((.*?)\);", re.S | re.M)
FLOP = re.compile(r"^ SDF\w+ (\\u_bank\.valid_e3\S*)\s+\((.*?)\);", re.S | re.M)
ENABLE = re.compile(r"\.ce_in\(([^()]*)\)")
OUTPUT = re.compile(r"\.QN?\(([^()]*)\)")


def main():
    source, target = sys.argv[1:3]
    bare = sys.argv[3] if len(sys.argv) > 3 else None
    text = pathlib.Path(source).read_text()

    # The first macro by name, and the flop that fed the enables before the fix
    macros = sorted(MACRO.finditer(text), key=lambda match: match.group(2))
    flop = FLOP.search(text)
    if not macros or not flop:
        raise SystemExit(f"damage: {source} holds no fakeram macro or no u_bank.valid_e3 flop")
    macro = macros[0]
    enable = ENABLE.search(macro.group(3))
    output = OUTPUT.search(flop.group(2))
    if not enable or not output:
        raise SystemExit(f"damage: no ce_in on {macro.group(2)} or no output on {flop.group(1)}")

    # Without macros, for the check that must find some
    if bare:
        pathlib.Path(bare).write_text(MACRO.sub("", text))
        print(f"{bare}: {len(macros)} macros removed")

    # A shift moves scan data through the flop, so the enable toggles
    start = macro.start(3) + enable.start(1)
    end = macro.start(3) + enable.end(1)
    text = text[:start] + output.group(1) + text[end:]
    pathlib.Path(target).write_text(text)
    print(f"{macro.group(2)}: ce_in now {output.group(1)} from {flop.group(1)}, was {enable.group(1)}")


if __name__ == "__main__":
    main()
