#!/usr/bin/env python3
"""Write a block's budget views: its late and early timing views, with every port held to the block SDC's budget
where that is later than the block's own timing.

The block's SDC counts each port delay from the clock arrival at its register nearest the mean, late for setup
and early for hold, which the top sees as the copy's clock pin arrival plus the block's own mean insertion, late
and early. So an output may change as late as late insertion + period - setup uncertainty - its -max delay and
as early as early insertion - its -min delay, and an input must arrive by late insertion + its -max delay and
not before early insertion + its -min delay. The top's own clock
uncertainty lands on the pin's checks, so the input constraints leave it out. A top timed and repaired with these
views meets the budgets as well as the block's real arrivals.
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import budget_table  # noqa: E402

PIN = re.compile(r'^\s*pin\("(.+)"\)\s*\{')
BUS = re.compile(r'^\s*bus\(')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(input|output)\s*;")
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(")
OTHER_TABLE = re.compile(r"^\s*(rise_transition|fall_transition)\(")
VALUES = re.compile(r'^(\s*values\(")(.*)("\);\s*)$')
INDEX = re.compile(r'^\s*index_1\("(.*)"\);')
LOAD = re.compile(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", re.M)


def port_delays(sdc):
    """{direction: [(side, ps, patterns)]} in the SDC's order, its period, clocks and uncertainty."""
    delays, period, clocks, uncertainty = budget_table.read_sdc(sdc)
    if budget_table.errors:
        sys.exit("view_budget: " + "; ".join(budget_table.errors))
    found = {"in": [], "out": []}
    for direction, side, ps, _, patterns, _ in delays:
        found[direction].append((side, ps, patterns))
    return found, period, clocks, uncertainty


def budget(pin, direction, delays, clocks):
    """The pin's last -max and -min delay in the SDC, as set_*_delay applies them."""
    group = re.sub(r"\[\d+\]$", "", pin)
    sides = {}
    for side, ps, patterns in delays[direction]:
        if budget_table.matches(group, patterns, direction, clocks):
            sides[side] = ps
    return sides


def at_load(index, values, load):
    """A one-dimensional table's value at load, linear between its points and beyond its ends."""
    if len(index) != len(values) or len(index) < 2:
        sys.exit(f"view_budget: an output table has {len(index)} loads and {len(values)} values")
    for number in range(1, len(index)):
        if load <= index[number] or number == len(index) - 1:
            low, high = index[number - 1], index[number]
            return values[number - 1] + (values[number] - values[number - 1]) * (load - low) / (high - low)


def rewrite(lib, out, name_suffix, bound, check):
    """Copy lib to out with each table of bound's pins and arcs moved by check(arc, values, index, bound)."""
    changed = set()
    pin = direction = arc = table = index = None
    output = []
    for line in pathlib.Path(lib).read_text().splitlines(keepends=True):
        if line.startswith("library"):
            line = re.sub(r'^library\s*\(\s*"?([^")]+?)"?\s*\)', rf"library (\1{name_suffix})", line, count=1)
        if match := PIN.match(line):
            pin, direction, arc, table = match.group(1), None, None, None
        elif BUS.match(line):
            pin = direction = arc = table = None
        elif match := DIRECTION.match(line):
            direction = match.group(1)
        elif match := TYPE.match(line):
            arc = match.group(1)
        elif match := TABLE.match(line):
            table, index = match.group(1), None
        elif OTHER_TABLE.match(line):
            table = None
        elif table and (match := INDEX.match(line)):
            index = [float(value) for value in match.group(1).replace('"', "").split(",")]
        elif (match := VALUES.match(line)) and table and (pin, arc) in bound:
            limit = bound[(pin, arc)]
            values = [float(value) for value in match.group(2).replace('"', "").split(",")]
            moved = check(arc, values, index, limit)
            if moved != values:
                changed.add(pin)
            line = match.group(1) + ",".join(f"{value:.5f}" for value in moved) + match.group(3)
        output.append(line)
    pathlib.Path(out).write_text("".join(output))
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("late_lib")
    parser.add_argument("early_lib")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--late-insertion-ps", type=float, required=True)
    parser.add_argument("--early-insertion-ps", type=float, required=True)
    parser.add_argument("--late-out", required=True)
    parser.add_argument("--early-out", required=True)
    args = parser.parse_args()

    delays, period, clocks, uncertainty = port_delays(args.sdc)
    late_insertion, early_insertion = args.late_insertion_ps, args.early_insertion_ps
    text = pathlib.Path(args.late_lib).read_text()
    if not re.search(r'time_unit\s*:\s*"?1ps"?', text):
        sys.exit(f"view_budget: {args.late_lib} does not give time in 1ps")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", text):
        sys.exit(f"view_budget: {args.late_lib} does not give capacitance in 1 fF, the SDC's unit")

    # Budget bound of every timed pin and arc
    arcs = {}
    pin = direction = None
    for line in text.splitlines():
        if match := PIN.match(line):
            pin, direction = match.group(1), None
        elif BUS.match(line):
            pin = direction = None
        elif pin and (match := DIRECTION.match(line)):
            direction = {"input": "in", "output": "out"}[match.group(1)]
        elif pin and direction and (match := TYPE.match(line)):
            arcs.setdefault((pin, direction), set()).add(match.group(1))
    late, early = {}, {}
    missing = []
    absent = []
    for (pin, direction), types in arcs.items():
        if pin in clocks:
            continue
        sides = budget(pin, direction, delays, clocks)
        if "max" not in sides or "min" not in sides:
            missing.append(pin)
            continue
        if direction == "out":
            late[(pin, "rising_edge")] = late_insertion + period - uncertainty["setup"] - sides["max"]
            early[(pin, "rising_edge")] = early_insertion - sides["min"]
        else:
            setup = period - uncertainty["setup"] - late_insertion - sides["max"]
            hold = early_insertion + sides["min"] - uncertainty["hold"]
            for bound in (late, early):
                bound[(pin, "setup_rising")] = setup
                bound[(pin, "hold_rising")] = hold
        wanted = {"rising_edge"} if direction == "out" else {"setup_rising", "hold_rising"}
        for arc in sorted(wanted - types):
            absent.append(f"{pin} {arc}")
    if missing:
        sys.exit(f"view_budget: {len(missing)} timed ports have no -max or -min delay in {args.sdc}, "
                 f"for example {', '.join(missing[:5])}")

    load_match = LOAD.search(pathlib.Path(args.sdc).read_text())
    if not load_match:
        sys.exit(f"view_budget: {args.sdc} sets no output load (set_load ... [all_outputs])")
    load = float(load_match.group(1))

    def output_offset(arc, values, index, limit):
        if index is None:
            sys.exit(f"view_budget: an output table of arc {arc} has no index")
        return limit - at_load(index, values, load)

    def later(arc, values, index, limit):
        if arc == "rising_edge":
            offset = max(0.0, output_offset(arc, values, index, limit))
            return [value + offset for value in values]
        return [max(value, limit) for value in values]

    def earlier(arc, values, index, limit):
        if arc == "rising_edge":
            offset = min(0.0, output_offset(arc, values, index, limit))
            return [value + offset for value in values]
        return [max(value, limit) for value in values]

    changed_late = rewrite(args.late_lib, args.late_out, "_budget", late, later)
    changed_early = rewrite(args.early_lib, args.early_out, "_budget", early, earlier)
    timed = {pin for pin, _ in late}
    print(f"view_budget: {args.late_out}: {len(changed_late)} of {len(timed)} ports held to the budget, "
          f"{args.early_out}: {len(changed_early)}, insertion {late_insertion:.1f} ps late, "
          f"{early_insertion:.1f} ps early")
    # An arc that the block's own SDC leaves out (a case analysis or a cut) has no budget either.
    for name in absent:
        print(f"view_budget: no arc in the view, so no budget: {name}")


if __name__ == "__main__":
    main()
