#!/usr/bin/env python3
"""Split the worst path of a sign-off IR run into its layers and vias."""

import argparse
import csv
import itertools
import math
import pathlib
import re
import sys

# Strap widths (um) and cuts per via array of the top's grid
WIDTHS = {"M1": 0.018, "M2": 0.018, "M5": 0.12, "M6": 0.288, "M7": 0.544, "M8": 2.0, "M9": 2.0}
CUTS = {"V6": 28, "V7": 182, "V8": 306}
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}

# Via array reach from its entry step (um)
VIA_REACH = 1.5

# A path that only ever climbs sums to the check's own worst drop, so a
# larger gap means a wrong width or cut count, or a walk off that path.
CLOSURE = 0.03

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    sys.exit(f"ir_split: {message}")


def pairs(values, label, kind):
    table = {}
    for value in values:
        found = re.fullmatch(r"(\w+)=([0-9.]+)", value)
        if not found:
            fail(f"{label} {value} is not NAME=NUMBER")
        table[found.group(1)] = kind(found.group(2))
    return table


def open_file(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    return path.open(newline="")


def read_check_script(path):
    with open_file(path) as handle:
        text = handle.read()
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', text, re.M)
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.M)
    if not volts or not ohms:
        fail(f"{path} gives no supply voltage or no layer resistances")
    words = re.findall(r'"([^"]*)"', ohms.group(1))
    if len(words) % 2:
        fail(f"{path}: the resistance list has an odd length")
    return float(volts.group(1)), {name: float(value) for name, value in zip(words[::2], words[1::2])}


def read_worst(path, net):
    worst = None
    with open_file(path) as handle:
        rows = csv.reader(handle)
        if next(rows, None) != VOLTAGE_HEADER:
            fail(f"{path} does not start with the voltage file's header")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                fail(f"{path} line {number} is not a voltage row: {row}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path} line {number} is not a voltage row: {row}")
            # VDD droops, VSS bounces
            level = volts if net != "VSS" else -volts
            if worst is None or level < worst[0]:
                worst = (level, row[0], x, y, volts)
    if worst is None:
        fail(f"{path} has no pins")
    return worst[1:]


def read_network(path):
    edges = {}
    with open_file(path) as handle:
        rows = csv.reader(handle)
        if next(rows, None) != CURRENT_HEADER:
            fail(f"{path} does not start with the current file's header")
        for number, row in enumerate(rows, 2):
            if len(row) != 7:
                fail(f"{path} line {number} is not a resistor row: {row}")
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                amps = float(row[6])
            except ValueError:
                fail(f"{path} line {number} is not a resistor row: {row}")
            edges.setdefault(first, []).append((second, amps))
            edges.setdefault(second, []).append((first, amps))
    if not edges:
        fail(f"{path} has no resistors")
    return edges


# The file gives no current direction, so a node sinks or feeds current
# where no choice of directions sums to zero.
def unbalanced(edges, node):
    currents = [amps for _, amps in edges[node]]
    total = sum(currents)
    if total == 0:
        return False
    # the file rounds every current to four digits
    tolerance = 2e-3 * total + 1e-12
    if len(currents) > 12:
        fail(f"{node} has {len(currents)} resistors, too many to try every direction")
    best = min(abs(sum(sign * amps for sign, amps in zip(signs, currents)))
               for signs in itertools.product((1, -1), repeat=len(currents)))
    return best > tolerance


def via_name(lower, upper, layers):
    names = [name for name in layers if re.fullmatch(r"V\d+", name)]
    number = min(int(lower[1:]), int(upper[1:]))
    name = f"V{number}"
    if name not in names:
        fail(f"the check's resistances have no via layer {name}")
    return name


def step_drop(node, other, amps, ohms, widths, edges, cuts):
    if node[0] == other[0]:
        layer = node[0]
        along = abs(other[2] - node[2]) if layer in VERTICAL else abs(other[1] - node[1])
        across = abs(other[1] - node[1]) if layer in VERTICAL else abs(other[2] - node[2])
        if across > along:
            # across a strap, where the solver divides by the strap's length
            return layer, 0.0
        if layer not in widths:
            fail(f"no strap width for {layer}, give --width {layer}=UM")
        return layer, amps * ohms[layer] * along / widths[layer]

    # The solver splits a large via array into several resistors, so the
    # array's drop is its whole current through all of its cuts.
    name = via_name(node[0], other[0], ohms)
    if name not in cuts:
        fail(f"no cut count for {name}, give --cuts {name}=N")
    lower = node if int(node[0][1:]) < int(other[0][1:]) else other
    upper_layer = other[0] if lower is node else node[0]
    total = 0.0
    for candidate, candidate_edges in edges.items():
        if candidate[0] != lower[0]:
            continue
        if abs(candidate[1] - lower[1]) > VIA_REACH or abs(candidate[2] - lower[2]) > VIA_REACH:
            continue
        total += sum(amps for far, amps in candidate_edges if far[0] == upper_layer)
    return name, total * ohms[name] / cuts[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path, help="the check's ir folder")
    parser.add_argument("net", help="VDD or VSS")
    parser.add_argument("--width", action="append", default=[], help="strap width LAYER=UM")
    parser.add_argument("--cuts", action="append", default=[], help="cuts per via array VIA=N")
    args = parser.parse_args()
    widths = dict(WIDTHS, **pairs(args.width, "--width", float))
    cuts = dict(CUTS, **pairs(args.cuts, "--cuts", int))

    supply, ohms = read_check_script(args.folder / f"{args.net}.tcl")
    rail = supply if args.net != "VSS" else 0.0
    instance, worst_x, worst_y, worst_volts = read_worst(args.folder / f"{args.net}.voltage.csv", args.net)
    edges = read_network(args.folder / f"{args.net}.current.csv")
    top_layer = max((node[0] for node in edges), key=lambda name: int(name[1:]))

    # Start: the sink nearest to the worst pin
    start = None
    for node in edges:
        distance = math.hypot(node[1] - worst_x, node[2] - worst_y)
        if distance < 20.0 and (start is None or distance < start[0]) and unbalanced(edges, node):
            start = (distance, node)
    if start is None:
        fail(f"no sink within 20 um of {instance} ({worst_x}, {worst_y})")
    node = start[1]

    # Walk to a feed point along the largest current
    visited = {node}
    steps = []
    while not (node[0] == top_layer and unbalanced(edges, node)):
        choices = [(amps, other) for other, amps in edges[node] if other not in visited]
        if not choices:
            fail(f"the walk ends at {node} without reaching a feed point")
        amps, other = max(choices)
        part, drop = step_drop(node, other, amps, ohms, widths, edges, cuts)
        steps.append((node, other, part, drop))
        visited.add(other)
        node = other
        if len(steps) > 10000:
            fail("the walk does not reach a feed point")

    # Steps inside the bump's pad: between feed points of one strap
    feed_x, feed_y = node[1], node[2]
    pad = sorted(other[2] for other in edges
                 if other[0] == top_layer and abs(other[1] - feed_x) < 1.0
                 and abs(other[2] - feed_y) < 10.0 and unbalanced(edges, other))
    pad_low, pad_high = pad[0], pad[-1]
    parts = {}
    for first, second, part, drop in steps:
        if part == top_layer and all(pad_low <= point[2] <= pad_high for point in (first, second)):
            part = "pad"
        parts[part] = parts.get(part, 0.0) + drop

    order = ["pad"] + [f"{kind}{level}" for level in range(9, 0, -1) for kind in ("M", "V")]
    total = sum(parts.values())
    check = abs(rail - worst_volts)
    print(f"{args.net}: worst {instance} at ({worst_x:.3f}, {worst_y:.3f}), {1000 * check:.2f} mV "
          f"({100 * check / supply:.2f}%) in the check")
    print(f"path from {start[1][0]} ({start[1][1]:.3f}, {start[1][2]:.3f}) to the feed point "
          f"{node[0]} ({feed_x:.3f}, {feed_y:.3f}), {len(steps)} steps")
    print(f"{'part':6} {'mV':>8} {'% of supply':>12}")
    for part in order:
        if part in parts:
            print(f"{part:6} {1000 * parts[part]:8.2f} {100 * parts[part] / supply:12.2f}")
    print(f"{'sum':6} {1000 * total:8.2f} {100 * total / supply:12.2f}")
    if abs(total - check) > CLOSURE * check:
        fail(f"the path sums to {1000 * total:.2f} mV against the check's {1000 * check:.2f} mV, "
             "so a width or cut count is wrong or the walk left the climbing path")


if __name__ == "__main__":
    main()
