#!/usr/bin/env python3
"""Partition port budgets beside the flat slack of every copy, and the split of that slack at the copy's edge,
as reStructuredText tables."""

import argparse
import ast
import csv
import fnmatch
import operator
import pathlib
import re
import sys
import tomllib

MODES = ("func", "shift")
COPIES = {"u_part0": "R0", "u_part1": "MY", "u_part2": "MX", "u_part3": "R180"}
HEADER = ["group", "direction", "mode", "copy", "orientation", "bits", "setup_ss_ps", "setup_startpoint",
          "setup_endpoint", "setup_edge_pin", "setup_edge_ps", "hold_ff_ps", "hold_startpoint", "hold_endpoint",
          "hold_edge_pin", "hold_edge_ps", "reference_ss_ps", "reference_ff_ps", "untimed_bits", "note"]
CHECKS = {"setup": "setup_ss_ps", "hold": "hold_ff_ps"}
WORDS = ("unconstrained", "not timed")
NUMBER = re.compile(r"-?\d+(\.\d+)?")
DELAY_COMMANDS = {"set_input_delay": "in", "set_output_delay": "out"}
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}

errors = []


def problem(message):
    errors.append(message)


def read_slack(path, mode):
    """The rows of one mode's CSV: {group: {"direction", "copies": {copy: row}}}."""
    groups = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            problem(f"{path}: the header is {header}, expected {','.join(HEADER)}")
            return groups
        for row in reader:
            where = f"{path} line {reader.line_num}"
            if len(row) != len(HEADER):
                problem(f"{where}: {len(row)} fields, expected {len(HEADER)}")
                continue
            fields = dict(zip(HEADER, row))
            if fields["mode"] != mode:
                problem(f"{where}: mode {fields['mode']} in the {mode} file")
                continue
            if COPIES.get(fields["copy"]) != fields["orientation"]:
                problem(f"{where}: {fields['copy']} {fields['orientation']} is no placement of the partition")
                continue
            if fields["direction"] not in ("in", "out") or not fields["bits"].isdigit():
                problem(f"{where}: direction '{fields['direction']}' or bit count '{fields['bits']}' not understood")
                continue
            for key in ("reference_ss_ps", "reference_ff_ps"):
                if not NUMBER.fullmatch(fields[key]):
                    problem(f"{where}: clock reference {key} '{fields[key]}' is not a number")
            for check, key in CHECKS.items():
                value = fields[key]
                if value in WORDS:
                    if value == "not timed" and not fields["note"]:
                        problem(f"{where}: {check} is not timed, without a reason")
                    continue
                if not NUMBER.fullmatch(value):
                    problem(f"{where}: {check} slack '{value}' is not a number")
                    continue
                if not fields[f"{check}_endpoint"]:
                    problem(f"{where}: {check} slack {value} without an endpoint")
                if not fields[f"{check}_edge_pin"] or not NUMBER.fullmatch(fields[f"{check}_edge_ps"]):
                    problem(f"{where}: {check} slack {value} without the arrival at the copy's edge "
                            f"('{fields[f'{check}_edge_ps']}' at '{fields[f'{check}_edge_pin']}')")
            group = groups.setdefault(fields["group"], {"direction": fields["direction"], "copies": {}})
            if group["direction"] != fields["direction"]:
                problem(f"{where}: {fields['group']} is both an input and an output")
            if fields["copy"] in group["copies"]:
                problem(f"{where}: a second row for {fields['group']} in {fields['copy']}")
            group["copies"][fields["copy"]] = fields
    if not groups:
        problem(f"{path}: no slack rows")
    for name, group in groups.items():
        missing = sorted(set(COPIES) - set(group["copies"]))
        if missing:
            problem(f"{path}: {name} has no row for {', '.join(missing)}")
    return groups


def evaluate(text, variables, where):
    """A Tcl number, $variable or [expr {...}] of the SDC, in ps."""
    text = text.strip()
    found = re.fullmatch(r"\[expr\s*\{(.*)\}\]", text)
    if found:
        text = found.group(1)
    names = {}

    def substitute(match):
        name = match.group(1)
        if name not in variables or variables[name][0] is None:
            raise ValueError(f"{where}: ${name} is not a number")
        names[name] = variables[name][0]
        return name

    expression = re.sub(r"\$(\w+)", substitute, text)

    def value(node):
        if isinstance(node, ast.Expression):
            return value(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.Name) and node.id in names:
            return names[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -value(node.operand)
        raise ValueError(f"{where}: '{text}' is not an expression of numbers")

    return value(ast.parse(expression, mode="eval")), expression


def port_patterns(text, variables, where):
    """The ports a target names: a list of patterns, or "all_inputs", "all_inputs_no_clocks", "all_outputs"."""
    text = text.strip()
    if text.startswith("$"):
        name = text[1:]
        if name not in variables or variables[name][2] is None:
            raise ValueError(f"{where}: ${name} names no ports")
        return variables[name][2]
    found = re.fullmatch(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", text)
    if found:
        return (found.group(1) or found.group(2)).split()
    found = re.fullmatch(r"\[all_(inputs|outputs)(\s+-no_clocks)?\]", text)
    if found:
        return f"all_{found.group(1)}{'_no_clocks' if found.group(2) else ''}"
    raise ValueError(f"{where}: target '{text}' not understood")


def read_sdc(path):
    """The SDC's port delays as a list of (direction, side, ps, as written, ports, comment), its period, clocks
    and clock uncertainty by check."""
    variables = {}
    delays = []
    clocks = []
    period = None
    uncertainty = {}
    comment = []
    in_comment = False
    lines = pathlib.Path(path).read_text().splitlines()
    joined = []
    for number, line in enumerate(lines, 1):
        if joined and joined[-1][1].endswith("\\"):
            joined[-1] = (joined[-1][0], joined[-1][1][:-1] + " " + line.strip())
        else:
            joined.append((number, line.strip()))
    for number, line in joined:
        where = f"{path} line {number}"
        if line.startswith("#"):
            if not in_comment:
                comment = []
            comment.append(line.lstrip("#").strip())
            in_comment = True
            continue
        if in_comment and len(comment) > 1 and len(comment[0].split()) <= 8 and not comment[0].endswith("."):
            comment = comment[1:]
        in_comment = False
        if not line:
            continue
        try:
            found = re.fullmatch(r"set\s+(\w+)\s+(.*)", line)
            if found:
                name, text = found.groups()
                if re.fullmatch(r"-?[\d.]+|\[expr\s*\{.*\}\]", text):
                    number_value, expression = evaluate(text, variables, where)
                    variables[name] = (number_value, expression, None)
                elif text.startswith("[get_ports"):
                    variables[name] = (None, None, port_patterns(text, variables, where))
                else:
                    variables[name] = (None, None, None)
                continue
            found = re.match(r"create_clock\b.*-period\s+(\S+).*\[get_ports\s+\{?([^\]}]*)\}?\]", line)
            if found:
                period = evaluate(found.group(1), variables, where)[0]
                clocks += found.group(2).split()
                continue
            found = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+(\S+)", line)
            if found:
                uncertainty[found.group(1)] = evaluate(found.group(2), variables, where)[0]
                continue
            found = re.match(r"(set_input_delay|set_output_delay)\s+(.*)", line)
            if found:
                command, rest = found.groups()
                side = re.search(r"-(max|min)\s+(\$\w+|\[expr\s*\{[^}]*\}\]|-?[\d.]+)\s+(.*)$", rest)
                if not side:
                    raise ValueError(f"{where}: {command} without -max or -min not understood")
                ps, written = evaluate(side.group(2), variables, where)
                if side.group(2).startswith("$"):
                    written = variables[side.group(2)[1:]][1]
                ports = port_patterns(side.group(3), variables, where)
                delays.append((DELAY_COMMANDS[command], side.group(1), ps, written, ports, " ".join(comment)))
        except ValueError as error:
            problem(str(error))
    if period is None:
        problem(f"{path}: no create_clock with a period")
    if not delays:
        problem(f"{path}: no port delay")
    for check in ("setup", "hold"):
        if check not in uncertainty:
            problem(f"{path}: no {check} clock uncertainty")
    return delays, period, clocks, uncertainty


def matches(group, patterns, direction, clocks):
    if patterns == "all_inputs":
        return direction == "in"
    if patterns == "all_inputs_no_clocks":
        return direction == "in" and group not in clocks
    if patterns == "all_outputs":
        return direction == "out"
    return any(fnmatch.fnmatchcase(group, pattern) for pattern in patterns)


def sentences(text):
    return [part.strip() for part in re.split(r"(?<=\.)\s+(?=[A-Z`a-z])", text) if part.strip()]


def derivation(comment, ps, where, keep=None, written=""):
    """The comment's sentence that gives the figure, or the partition's share of the period (keep), and its
    short form, the part after the last ', so '. A delay written as the half period needs no sentence."""
    figures = [f"{ps:g} ps"] + ([f"{keep:g} ps"] if keep is not None else [])
    chosen = None
    for sentence in sentences(comment):
        if any(figure in sentence for figure in figures) or "half the period" in sentence:
            chosen = sentence
    if chosen is None and written.replace(" ", "") in ("core_period/2", "$half_period"):
        return "Each side gets half the period.", "each side gets half the period"
    if chosen is None:
        figure = figures[0]
        if not comment or "." in comment:
            problem(f"{where}: no sentence of its comment gives {figure} or half the period")
            return "", ""
        chosen = comment
    short = chosen.rsplit(", so ", 1)[-1].rstrip(".")
    return chosen, short


def sdc_budgets(path, groups):
    """Each group's -max delay as {group: (ps, as written, sentence, short form)}, its -min delay in ps, the
    period, the clocks and the clock uncertainty by check."""
    delays, period, clocks, uncertainty = read_sdc(path)
    budgets = {}
    minimums = {}
    for name, group in groups.items():
        found = None
        for direction, side, ps, written, ports, comment in delays:
            if direction != group["direction"] or not matches(name, ports, direction, clocks):
                continue
            if side == "max":
                found = (ps, written, comment)
            else:
                minimums[name] = ps
        if found is None:
            if name not in clocks:
                problem(f"{path}: no -max delay for the {group['direction']}put group {name}")
            continue
        if name not in minimums:
            problem(f"{path}: no -min delay for the {group['direction']}put group {name}")
        ps, written, comment = found
        keep = period - uncertainty["setup"] - ps if period is not None and "setup" in uncertainty else None
        budgets[name] = (ps, written, *derivation(comment, ps, f"{path}, {name}", keep, written))
    return budgets, period, clocks, minimums, uncertainty


def split(row, direction, budget, minimum, period, uncertainty):
    """What each side of the copy's edge keeps of its share, as {check: (partition side, spine side)}.

    The shares count from the copy's clock reference as the partition's SDC uses it, the clock arrival at its
    reference register, late for setup and early for hold. The launching side keeps its share less the path's
    arrival at the edge after the reference, and the capturing side the rest of the flat slack, so partition
    side + spine side = flat slack exactly. The setup uncertainty is already out of the shares (partition's =
    period - uncertainty - spine's), while the capture clock's offset from the reference, the setup or hold
    time, the hold uncertainty and the clock reconvergence credit all fall on the capturing side. For hold the
    spine's share is the -min delay.
    """
    sides = {}
    for check, key in CHECKS.items():
        if not NUMBER.fullmatch(row[key]):
            continue
        slack = float(row[key])
        edge = float(row[f"{check}_edge_ps"])
        if check == "setup":
            partition_share = period - uncertainty - budget
            near = partition_share - edge if direction == "out" else budget - edge
        else:
            near = edge + minimum if direction == "out" else edge - minimum
        far = slack - near
        sides[check] = (near, far) if direction == "out" else (far, near)
    return sides


def toml_budgets(path, groups, mode, period):
    """The sign-off floor of each group's -max delay in ps, and the named entries that match no group."""
    with open(path, "rb") as stream:
        entries = tomllib.load(stream).get("timing", {}).get("port", [])
    floors = {}
    for name, group in groups.items():
        keys = [f"{group['direction']}put_ns", f"{group['direction']}put_pct"]
        named, fallback = None, None
        for entry in entries:
            if mode not in entry.get("modes", MODES) or not any(key in entry for key in keys):
                continue
            patterns = entry.get("name", ["*"])
            patterns = [patterns] if isinstance(patterns, str) else patterns
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            if patterns == ["*"]:
                fallback = fallback or entry
            else:
                named = named or entry
        entry = named or fallback
        if entry is None:
            problem(f"{path}: no {mode} budget for the {group['direction']}put group {name}")
            continue
        if keys[0] in entry:
            floors[name] = entry[keys[0]][1] * 1000
        else:
            floors[name] = entry[keys[1]][1] / 100 * period
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not any(key in entry for key in ("input_ns", "input_pct", "output_ns", "output_pct")):
            continue
        for pattern in entry.get("name", []):
            if pattern != "*" and not any(fnmatch.fnmatchcase(name, pattern) for name in groups):
                problem(f"{path}: the {mode} budget of {pattern} has no slack row")
    return floors


def bit_ranges(names):
    """'csr_wdata[4]', ... as 'csr_wdata' bits '4 to 7, 15 and 23 to 31'."""
    indices = sorted(int(re.search(r"\[(\d+)\]$", name).group(1)) for name in names if name.endswith("]"))
    runs = []
    for index in indices:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    parts = []
    for low, high in runs:
        parts += [f"{low}"] if low == high else [f"{low}", f"{high}"] if high == low + 1 else [f"{low} to {high}"]
    return parts[0] if len(parts) == 1 else ", ".join(parts[:-1]) + " and " + parts[-1]


def listed(names):
    names = [f"``{name}``" for name in names]
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def shown(value):
    return value if value in WORDS else f"{float(value):.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", required=True, help="slack CSV of the func mode")
    parser.add_argument("--shift", required=True, help="slack CSV of the shift mode")
    parser.add_argument("--run", required=True, help="the run the CSVs come from, as named in runs/")
    parser.add_argument("--toml", default="signoff/egs_part.toml")
    parser.add_argument("--sdc-func", default="flow/sdc/egs_part_func.sdc")
    parser.add_argument("--sdc-shift", default="flow/sdc/egs_part_shift.sdc")
    parser.add_argument("--out", default="doc/budget_table.rst")
    arguments = parser.parse_args()

    paths = {"func": arguments.func, "shift": arguments.shift}
    sdcs = {"func": arguments.sdc_func, "shift": arguments.sdc_shift}
    for path in [*paths.values(), *sdcs.values(), arguments.toml]:
        if not pathlib.Path(path).is_file():
            sys.exit(f"budget_table: {path} does not exist")

    slack = {mode: read_slack(paths[mode], mode) for mode in MODES}
    if set(slack["func"]) != set(slack["shift"]):
        problem(f"the modes have different groups: {sorted(set(slack['func']) ^ set(slack['shift']))}")
    budgets = {}
    minimums = {}
    uncertainty = {}
    periods = {}
    for mode in MODES:
        budgets[mode], period, _, minimums[mode], uncertainty[mode] = sdc_budgets(sdcs[mode], slack[mode])
        periods[mode] = period
        floors = toml_budgets(arguments.toml, slack[mode], mode, period)
        for name, floor in floors.items():
            if name in budgets[mode] and budgets[mode][name][0] < floor - 0.05:
                problem(f"{sdcs[mode]}: {name} gets {budgets[mode][name][0]:g} ps, "
                        f"below the {floor:g} ps of {arguments.toml}")
    if errors:
        for message in errors:
            print(f"budget_table: {message}", file=sys.stderr)
        sys.exit(f"budget_table: {len(errors)} problems, {arguments.out} not written")

    order = list(slack["func"])
    shift_forms = {budgets["shift"][name][3] for name in order if name in budgets["shift"]}
    common_shift = shift_forms.pop() if len(shift_forms) == 1 else None

    lines = [f".. Generated by scripts/budget_table.py from run {arguments.run}. Regenerate it rather than edit it.",
             "",
             f"The slack comes from flat timing of run {arguments.run} across both levels, with the extracted "
             "parasitics of both and propagated clocks. Each placement's cell gives the worst setup slack at SS "
             "and the worst hold slack at FF of the paths through that copy's pins of the group, in ps, for "
             "the ``func`` mode on the first line and the ``shift`` mode on the second. The budget is the "
             "partition SDC's maximum external delay, counted from the mean clock arrival, with the SDC's "
             "expression below it."]
    if common_shift:
        lines[-1] += f" In the ``shift`` mode the SDC gives every group the same budget ({common_shift.lower()})."
    lines += ["",
              ".. list-table::",
              "   :header-rows: 1",
              "   :widths: 13 7 12 12 20 9 9 9 9",
              "",
              "   * - group",
              "     - direction",
              "     - budget, ``func`` (ps)",
              "     - budget, ``shift`` (ps)",
              "     - derivation"]
    lines += [f"     - ``{copy}`` ({orientation})" for copy, orientation in COPIES.items()]

    negatives = []
    unconstrained = []
    untimed = {}
    quoted = {}
    for name in order:
        direction = slack["func"][name]["direction"]
        lines.append(f"   * - ``{name}``")
        lines.append(f"     - {direction}")
        for mode in MODES:
            if name in budgets[mode]:
                ps, written, sentence, short = budgets[mode][name]
                lines.append(f"     - | {ps:g}")
                lines.append(f"       | ``{written.replace('$', '')}``" if written else "       |")
                if mode == "func":
                    quoted.setdefault(sentence, []).append(name)
            else:
                lines.append("     - clock")
        if name in budgets["func"]:
            short = budgets["func"][name][3]
            if not common_shift and name in budgets["shift"]:
                short += f", and in ``shift`` {budgets['shift'][name][3].lower()}"
            lines.append(f"     - {short[0].upper()}{short[1:]}")
        else:
            lines.append("     - clock pin")
        for copy in COPIES:
            rows = {mode: slack[mode][name]["copies"][copy] for mode in MODES}
            if all(row["setup_ss_ps"] == row["hold_ff_ps"] == "not timed" for row in rows.values()):
                lines.append("     - not timed")
                continue
            cell = []
            for mode, row in rows.items():
                cell.append(f"{shown(row['setup_ss_ps'])} / {shown(row['hold_ff_ps'])}")
                for check, key in (("setup SS", "setup_ss_ps"), ("hold FF", "hold_ff_ps")):
                    value = row[key]
                    if value == "unconstrained":
                        unconstrained.append((name, mode, check))
                    elif value != "not timed" and float(value) < 0:
                        endpoint = row[key.split("_")[0] + "_endpoint"]
                        negatives.append(f"{name} {copy} {mode} {check} {float(value):.1f} ps at {endpoint}")
            lines.append(f"     - | {cell[0]}")
            lines.append(f"       | {cell[1]}")

    notes = []
    held = {}
    for name in order:
        for mode in MODES:
            for row in slack[mode][name]["copies"].values():
                if row["setup_ss_ps"] == "not timed":
                    held.setdefault((name, row["note"]), set()).add(mode)
    for (name, note), modes in held.items():
        where = "either mode" if len(modes) == len(MODES) else f"the ``{modes.pop()}`` mode"
        notes.append(f"``{name}`` is not timed in {where} ({note}).")

    for mode in MODES:
        silent = [name for name in order if all(row["setup_ss_ps"] == row["hold_ff_ps"] == "unconstrained"
                                                for row in slack[mode][name]["copies"].values())]
        if silent:
            notes.append(f"No constrained path passes through {listed(silent)} in the ``{mode}`` mode.")
        for name in order:
            if name in silent:
                continue
            rows = slack[mode][name]["copies"]
            for check, key in (("setup", "setup_ss_ps"), ("hold", "hold_ff_ps")):
                copies = [copy for copy, row in rows.items() if row[key] == "unconstrained"]
                if copies:
                    where = "" if len(copies) == len(COPIES) else f" of {listed(copies)}"
                    notes.append(f"No constrained {check} path passes through ``{name}``{where} "
                                 f"in the ``{mode}`` mode.")
            for copy, row in rows.items():
                if row["untimed_bits"]:
                    untimed.setdefault(name, {})[(mode, copy)] = set(row["untimed_bits"].split())

    for name, places in untimed.items():
        bits = set().union(*places.values())
        indexed = [bit for bit in bits if bit.endswith("]")]
        what = f"Bits {bit_ranges(indexed)} of ``{name}`` have" if indexed else f"``{name}`` has"
        where = []
        for mode in MODES:
            copies = sorted(copy for place_mode, copy in places if place_mode == mode)
            if copies:
                where.append(f"the ``{mode}`` mode" + ("" if len(copies) == len(COPIES) else f" of {listed(copies)}"))
        uneven = "" if all(found == bits for found in places.values()) else ", not every bit in each"
        if len(places) == len(MODES) * len(COPIES):
            where = ["any copy or mode"]
        notes.append(f"{what} no timed path in {' and '.join(where)}{uneven}.")
    if notes:
        lines += [""] + [f"- {note}" for note in notes]

    lines += ["",
              "Each budget splits the period, less the setup uncertainty, between the partition and the spine. Both "
              "shares count, as the partition's own timing does, from the clock arrival at the copy's clock pin "
              "plus the partition's own mean insertion from its pin, both late at SS and early at FF (the "
              "partition's views stage measures the insertion). The worst flat path through a copy's pins of "
              "the group is divided where it crosses the copy's edge (the partition's driver of an output, its "
              "first cell on an input, so that the port wire counts to the spine). The side that launches keeps "
              "its share less the path's arrival there, and the other side the rest of the flat slack, so the two "
              "add up to the slack of the first table. The capture clock's offset from the reference, the setup "
              "or hold time and the clock reconvergence credit fall on the capturing side. Each cell gives setup "
              "at SS on the first line and hold at FF on the second, where the spine's share is the -min delay. "
              "The top is timed and repaired against these budgets as well as against the partition's real "
              "arrivals, so neither side may be short."]
    thin = []
    for mode in MODES:
        period = periods[mode]
        lines += ["",
                  f".. list-table:: The ``{mode}`` mode's flat slack split at the copy's edge, partition's side / "
                  f"spine's side (ps), period {period:g} ps, setup uncertainty {uncertainty[mode]['setup']:g} ps",
                  "   :header-rows: 1",
                  "   :widths: 15 7 10 10 12 12 12 12",
                  "",
                  "   * - group",
                  "     - direction",
                  "     - partition's share (ps)",
                  "     - spine's share (ps)"]
        lines += [f"     - ``{copy}`` ({orientation})" for copy, orientation in COPIES.items()]
        for name in order:
            if name not in budgets[mode]:
                continue
            direction = slack[mode][name]["direction"]
            budget = budgets[mode][name][0]
            partition_share = period - uncertainty[mode]["setup"] - budget
            cells = []
            for copy in COPIES:
                row = slack[mode][name]["copies"][copy]
                sides = split(row, direction, budget, minimums[mode][name], period, uncertainty[mode]["setup"])
                cell = []
                for check in CHECKS:
                    if check not in sides:
                        cell.append(shown(row[CHECKS[check]]))
                        continue
                    partition_side, spine_side = sides[check]
                    cell.append(f"{partition_side:.1f} / {spine_side:.1f}")
                    for side, value in (("partition", partition_side), ("spine", spine_side)):
                        if value < 0:
                            thin.append((name, mode, copy, check, side, value))
                cells.append(cell)
            if all(cell == ["not timed"] * 2 for cell in cells):
                continue
            lines += [f"   * - ``{name}``",
                      f"     - {direction}",
                      f"     - {partition_share:g}",
                      f"     - {budget:g}"]
            for cell in cells:
                lines += [f"     - | {cell[0]}", f"       | {cell[1]}"]
    if thin:
        lines += ["", "A side misses its share in these cases:", ""]
        lines += [f"- ``{name}`` of ``{copy}``, ``{mode}`` {check}: the {side}'s side {value:.1f} ps"
                  for name, mode, copy, check, side, value in thin]
    else:
        lines += ["", "Both sides keep their share of every group in every copy and mode."]

    lines += ["", "The derivations come from the partition SDC's comments:", ""]
    for sentence, names in quoted.items():
        lines.append(f"- \"{sentence}\" ({', '.join(f'``{name}``' for name in names)})")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")

    print(f"budget_table: {len(order)} groups of run {arguments.run} in {arguments.out}")
    for line in negatives:
        print(f"negative  {line}")
    for name, mode, copy, check, side, value in thin:
        print(f"short side  {name} {copy} {mode} {check}: {side} side {value:.1f} ps")
    for name, mode, check in sorted(set(unconstrained)):
        print(f"unconstrained  {name} {mode} {check}")
    for name, places in untimed.items():
        print(f"untimed bits  {name}: {' '.join(sorted(set().union(*places.values())))} in {len(places)} of "
              f"{len(MODES) * len(COPIES)} copies and modes")
    if thin:
        sys.exit(f"budget_table: {len(thin)} sides short of their share")


if __name__ == "__main__":
    main()
