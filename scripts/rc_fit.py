#!/usr/bin/env python3
"""Fit wire capacitance per layer to an extraction.

Reads the routed nets of a DEF and the total capacitance of each net from a
SPEF of the same database, fits capacitance per um of each routing layer by
least squares, and prints set_layer_rc lines with the kit's resistance.
"""

import argparse
import collections
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Resistance in ohm/um, from the platform's setRC.tcl
KIT_RESISTANCE = {"M2": 4.62311e-02, "M3": 3.63251e-02, "M4": 2.03083e-02,
                  "M5": 1.93005e-02, "M6": 1.18619e-02, "M7": 1.25311e-02}
KIT_CAPACITANCE = {"M2": 1.84542e-01, "M3": 1.53955e-01, "M4": 1.89434e-01,
                   "M5": 1.71593e-01, "M6": 1.76146e-01, "M7": 1.47030e-01}

SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED)\s+(M\d)\s+(?:\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


def routed_lengths(path):
    lengths = {}
    units = None
    net = None
    in_nets = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = collections.Counter()
                continue
            match = SEGMENT.search(text)
            if match and net is not None:
                layer = match.group(1)
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                lengths[net][layer] += abs(x2 - x1) + abs(y2 - y1)
    if units is None or not lengths:
        sys.exit(f"rc_fit: no units or no routed nets in {path}")
    return {net: {layer: dbu / units for layer, dbu in counts.items()} for net, counts in lengths.items()}


def net_capacitance(path):
    names = {}
    capacitance = {}
    scale = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                capacitance[name] = float(fields[2])
            elif re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if scale is None or not capacitance:
        sys.exit(f"rc_fit: no C_UNIT or no nets in {path}")
    return {name: value * scale for name, value in capacitance.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net fitted, um")
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    capacitance = net_capacitance(args.spef_file)
    rows = []
    totals = []
    for net, per_layer in lengths.items():
        if net not in capacitance or sum(per_layer.values()) < args.min_length:
            continue
        rows.append([per_layer.get(layer, 0.0) for layer in LAYERS])
        totals.append(capacitance[net])
    if len(rows) < 100:
        sys.exit(f"rc_fit: only {len(rows)} nets found in both files")
    matrix = numpy.array(rows)
    fit, _, _, _ = numpy.linalg.lstsq(matrix, numpy.array(totals), rcond=None)

    print(f"# {len(rows)} nets of at least {args.min_length:g} um")
    for layer, value, column in zip(LAYERS, fit, matrix.T):
        length = column.sum()
        if length < 1000.0:
            print(f"# {layer}: {length:.0f} um routed, too little to fit, kit value kept")
            continue
        print(f"# {layer}: {length:.0f} um routed, {value:.4f} fF/um against the kit's "
              f"{KIT_CAPACITANCE[layer]:.4f} ({value / KIT_CAPACITANCE[layer]:.2f})")
        print(f"set_layer_rc -layer {layer} -resistance {KIT_RESISTANCE[layer]:.5E} -capacitance {value:.4f}")


if __name__ == "__main__":
    main()
