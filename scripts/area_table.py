#!/usr/bin/env python3
"""Cell area of each level by flow stage and by the step that put each cell there, as reStructuredText tables,
from the stage dumps of scripts/area_table.tcl."""

import argparse
import collections
import pathlib
import re
import sys

STAGES = [
    ("1_synth", "synthesis"),
    ("2_floorplan", "floorplan, scan"),
    ("4_1_global", "global placement"),
    ("4_place", "placement"),
    ("4_cts", "clock tree"),
    ("5_1_groute", "global route"),
    ("5_route", "detailed route"),
    ("5_eco", "ECO swaps"),
    ("5_resize", "ECO resizing"),
    ("6_final", "final"),
]
LEVELS = {"egs_part": "partition", "egs_top": "spine"}

# The flow's own area lines, by stage: the timer's "Design area" in a log or report, and for synthesis the
# standard cells alone, which the partition's floorplan derivation and the top's Yosys statistics give.
DESIGN_AREA = re.compile(r"^Design area (\d+) um\^2 (\d+)% utilization\.$", re.M)
FLOW_LINES = {
    "4_1_global": "logs/global_place.log",
    "4_place": "reports/place_summary.txt",
    "4_cts": "reports/cts_cells.txt",
    "5_1_groute": "reports/groute_cells.txt",
    "5_route": "logs/route.log",
    "6_final": "reports/final_cells.txt",
}
SYNTH_LINES = {
    "egs_part": ("reports/floorplan.txt", re.compile(r"^standard cells\s+([\d.]+) um2 \(synthesised\)$", re.M)),
    "egs_top": ("reports/synth_stat.txt", re.compile(r"Chip area for module '\\egs_top': ([\d.]+)")),
}

# buffer_ports inserts this cell, the smallest buffer the flow's dont-use list leaves. The timing-driven
# placer then replaces or resizes most output port buffers, and what a port buffer has above this cell's
# area is counted as the placer's.
PORT_BUFFER = "BUFx2_ASAP7_75t_L"

ROWS = [
    ("synth_flop", "flops, as synthesized"),
    ("scan", "scan-flop growth over the plain flops"),
    ("synth_gate", "clock gates"),
    ("synth_logic", "combinational logic"),
    ("synth_buffer", "buffers from synthesis"),
    ("synth_tie", "tie cells from synthesis"),
    ("floorplan_tie", "tie cells of the floorplan's tie repair"),
    ("tap", "taps and endcaps"),
    ("port_input", "input port buffers"),
    ("port_output", "output port buffers"),
    ("placer_port", "port buffers resized or replaced by the placer's repair"),
    ("placer", "buffers of the timing-driven placer's repair"),
    ("spare", "spare cells and their tie cells"),
    ("electrical:4_place", "electrical repair at placement"),
    ("setup_buffer:4_place", "setup repair buffers at placement"),
    ("setup_clone:4_place", "setup repair clones at placement"),
    ("clock_tree", "clock tree buffers"),
    ("clock_dummy", "clock tree dummy loads"),
    ("clock_delay", "clock tree delay buffers"),
    ("clock_net", "clock tree long-net buffers"),
    ("clock_sram", "SRAM clock buffers"),
    ("clock_gate_delay", "clock gate branch delay buffers"),
    ("clock_wire", "buffers on long clock pin wires"),
    ("clock_port_delay", "port register clock delay buffers"),
    ("setup_buffer:4_cts", "setup repair buffers at the clock tree stage"),
    ("setup_clone:4_cts", "setup repair clones at the clock tree stage"),
    ("electrical:5_1_groute", "electrical repair at global route"),
    ("fanout:5_1_groute", "fanout repair at global route"),
    ("setup_buffer:5_1_groute", "setup repair buffers at global route"),
    ("setup_clone:5_1_groute", "setup repair clones at global route"),
    ("hold:sram", "hold cells before SRAM macro inputs"),
    ("hold:block", "hold cells before partition inputs"),
    ("hold:output", "hold cells before output ports"),
    ("hold:scan_in", "hold cells before scan inputs (SI)"),
    ("hold:scan_enable", "hold cells before scan enables (SE) of flops and clock gates"),
    ("hold:port_register", "hold cells before flop D pins fed from an input port"),
    ("hold:block_register", "hold cells before flop D pins fed from a partition output"),
    ("hold:register", "hold cells before other flop D pins"),
    ("hold:gate_enable", "hold cells before clock gate enables"),
    ("electrical:5_resize", "electrical repair in the ECO resizing round"),
    ("fanout:5_resize", "fanout repair in the ECO resizing round"),
    ("up", "sizing up"),
    ("down", "sizing down"),
    ("macro", "SRAM macros"),
    ("block", "partition copies"),
]
LABELS = dict(ROWS)

# Cells by the step that adds them, from the stage, the instance name and the kind of master. The resizer
# names its cells after the move that made them. Any other new cell at any stage is a fault.
REPAIR_NAMES = [
    (r"wire\d+|load_slew\d+", "electrical"),
    (r"fanout\d+", "fanout"),
    (r"rebuffer\d+|split\d+", "setup_buffer"),
    (r"clone\d+", "setup_clone"),
]
CLOCK_NAMES = [
    (r"clkbuf_sram_\d+", "clock_sram"),
    (r"clkbuf_.+", "clock_tree"),
    (r"clkload\d+", "clock_dummy"),
    (r"delaybuf_\d+_.+", "clock_delay"),
    (r"clkdelay_\d+_\d+", "clock_gate_delay"),
    (r"clockwire_\d+", "clock_wire"),
    (r"portdelay_\d+_\d+", "clock_port_delay"),
]

# A hold cell that reaches pins of more than one kind counts with the first of them in the order of the rows
HOLD_ORDER = [key.split(":")[1] for key, _ in ROWS if key.startswith("hold:")]

errors = []


def problem(message):
    errors.append(message)


def cell_name(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def kind(master, master_type):
    name = cell_name(master)
    if master_type == "BLOCK":
        return "macro" if master.startswith("fakeram") else "block"
    if master_type == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "tap"
    if re.match(r"(DFF|SDF|DHL|DLL)", name):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith("TIE"):
        return "tie"
    if re.match(r"(BUF|HB)", name):
        return "buffer"
    return "logic"


class Stage:
    """One stage dump: masters, instances, nets with their pins, and the fillers."""

    def __init__(self, path, design):
        self.path = path
        self.masters = {}
        self.insts = {}
        self.nets = {}
        self.pins = collections.defaultdict(list)
        self.fillers = (0, 0)
        self.core = None
        self.units = None
        self.complete = False
        net = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                key = fields[0]
                if key == "pin" and len(fields) == 4 and net is not None:
                    net["pins"].append((fields[1], fields[2], fields[3]))
                    self.pins[fields[1]].append((fields[2], fields[3], net))
                elif key == "port" and len(fields) == 3 and net is not None:
                    net["ports"].append((fields[1], fields[2]))
                elif key == "net" and len(fields) == 3:
                    net = {"name": fields[1], "type": fields[2], "pins": [], "ports": []}
                    self.nets[fields[1]] = net
                elif key == "inst" and len(fields) == 5:
                    self.insts[fields[1]] = (fields[2], fields[3], int(fields[4]))
                elif key == "master" and len(fields) == 4:
                    self.masters[fields[1]] = (fields[2], int(fields[3]))
                elif key == "fillers" and len(fields) == 3:
                    self.fillers = (int(fields[1]), int(fields[2]))
                elif key == "core" and len(fields) == 5:
                    x0, y0, x1, y1 = map(int, fields[1:])
                    self.core = (x1 - x0) * (y1 - y0)
                elif key == "design" and len(fields) == 3:
                    if fields[1] != design:
                        problem(f"{path}: holds {fields[1]}, not {design}")
                    self.units = int(fields[2])
                elif key == "end" and len(fields) == 1:
                    self.complete = True
                else:
                    problem(f"{path} line {number}: not understood: {line.strip()[:80]}")
                    return
        if not self.complete:
            problem(f"{path}: ends before its end line")

    def um2(self, area):
        return area / self.units ** 2

    def driver(self, net):
        """The instance pin or input port that drives a net."""
        for inst, pin, direction in net["pins"]:
            if direction == "OUTPUT":
                return ("pin", inst, pin)
        for port, direction in net["ports"]:
            if direction == "INPUT":
                return ("port", port, None)
        return None

    def input_nets(self, inst):
        return [net for _, direction, net in self.pins[inst] if direction == "INPUT"]

    def output_net(self, inst):
        for _, direction, net in self.pins[inst]:
            if direction == "OUTPUT":
                return net
        problem(f"{self.path}: {inst} ({self.insts[inst][0]}) drives no net")
        return None


def port_fed(stage, net, memo):
    """Which sources a net's combinational fan-in reaches: "port" for an input port, "block" for an output of
    a hardened block. The search stops at flops, clock gates, macros and ties."""
    def upstream(name):
        source = stage.driver(stage.nets[name])
        if source is None or source[0] == "port":
            return []
        master, master_type, _ = stage.insts[source[1]]
        if kind(master, master_type) not in ("buffer", "logic"):
            return []
        return [upstream_net["name"] for upstream_net in stage.input_nets(source[1])]

    # Depth first, each net settled after every net of its fan-in
    stack = [(net["name"], False)]
    while stack:
        name, expanded = stack.pop()
        if name in memo:
            continue
        inputs = upstream(name)
        if not expanded:
            stack.append((name, True))
            stack.extend((other, False) for other in inputs if other not in memo)
            continue
        found = set()
        source = stage.driver(stage.nets[name])
        if source is not None and source[0] == "port":
            found.add("port")
        elif source is not None:
            master, master_type, _ = stage.insts[source[1]]
            if kind(master, master_type) == "block":
                found.add("block")
        for other in inputs:
            found |= memo.get(other, set())
        memo[name] = found
    return memo[net["name"]]


def hold_category(stage, inst, memo):
    """The kind of pin a hold cell protects: its chain of buffers is followed forward, and through any logic
    gate it meets, to the first pins of registers, clock gates, macros, blocks or ports. Returns the kind,
    whether pins of other kinds were reached too, and whether the search passed a logic gate."""
    kinds = set()
    through_logic = False
    stack = [inst]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        net = stage.output_net(current)
        if net is None:
            return None
        for port, direction in net["ports"]:
            if direction == "OUTPUT":
                kinds.add("output")
        for name, pin, direction in net["pins"]:
            if direction != "INPUT":
                continue
            master, master_type, _ = stage.insts[name]
            sink = kind(master, master_type)
            if sink in ("buffer", "logic"):
                stack.append(name)
                through_logic |= sink == "logic"
            elif sink == "macro":
                kinds.add("sram")
            elif sink == "block":
                kinds.add("block")
            elif sink == "flop" and pin == "SI":
                kinds.add("scan_in")
            elif sink in ("flop", "gate") and pin == "SE":
                kinds.add("scan_enable")
            elif sink == "flop" and pin == "D":
                sources = port_fed(stage, net, memo)
                kinds.add("port_register" if "port" in sources else
                          "block_register" if "block" in sources else "register")
            elif sink == "gate" and pin == "ENA":
                kinds.add("gate_enable")
            else:
                problem(f"{stage.path}: hold cell {inst} reaches {name}/{pin} ({master}), which no rule covers")
                return None
    if not kinds:
        problem(f"{stage.path}: hold cell {inst} reaches no register, macro, block or port")
        return None
    return min(kinds, key=HOLD_ORDER.index), len(kinds) > 1, through_logic


def classify_new(stage_key, stage, inst, memo):
    """The origin of a cell that is new at a stage, with a note: "placer_port" for a port buffer, whose area
    above PORT_BUFFER goes to the placer's row, or a hold cell's flags. (None, None) where no rule covers it."""
    master, master_type, area = stage.insts[inst]
    cell_kind = kind(master, master_type)
    if stage_key == "1_synth":
        return {"macro": "macro", "block": "block", "flop": "synth_flop", "gate": "synth_gate",
                "tie": "synth_tie", "buffer": "synth_buffer", "logic": "synth_logic"}.get(cell_kind), None
    if stage_key == "2_floorplan":
        return {"tap": "tap", "tie": "floorplan_tie"}.get(cell_kind), None
    if stage_key == "4_1_global" and inst.startswith("spare_"):
        return "spare", None
    if stage_key == "4_1_global" and cell_kind == "buffer":
        for _, direction, net in stage.pins[inst]:
            for _, port_direction in net["ports"]:
                if direction == "INPUT" and port_direction == "INPUT":
                    return "port_input", "placer_port"
                if direction == "OUTPUT" and port_direction == "OUTPUT":
                    return "port_output", "placer_port"
        if re.fullmatch(r"input\d+|output\d+", inst):
            problem(f"{stage.path}: port buffer {inst} is on no port's net")
            return None, None
        if re.fullmatch(r"place\d+|wire\d+", inst):
            return "placer", None
    if stage_key == "4_cts":
        for pattern, origin in CLOCK_NAMES:
            if re.fullmatch(pattern, inst):
                return origin, None
        # The tree builder's own repair of long clock nets names its buffers like repair_design
        if re.fullmatch(r"wire\d+", inst) and cell_kind == "buffer":
            net = stage.output_net(inst)
            if net is not None and net["type"] == "CLOCK":
                return "clock_net", None
    if stage_key in ("4_cts", "5_1_groute", "5_resize") and re.fullmatch(r"hold\d+", inst) and cell_kind == "buffer":
        category = hold_category(stage, inst, memo)
        if category is None:
            return None, None
        return f"hold:{category[0]}", category[1:]
    if stage_key in ("4_place", "4_cts", "5_1_groute", "5_resize"):
        for pattern, origin in REPAIR_NAMES:
            key = f"{origin}:{stage_key}"
            if re.fullmatch(pattern, inst) and key in LABELS:
                if origin == "setup_clone" or cell_kind == "buffer":
                    return key, None
    return None, None


def level_table(level, work, build):
    """Rows of area by stage for one level, with counts, checks against the flow's lines and notes."""
    ledger = {}
    columns = []
    counts = []
    removed = collections.Counter()
    removed_area = collections.Counter()
    hold_counts = collections.Counter()
    last = None
    for stage_key, header in STAGES:
        path = work / level / f"{stage_key}.tsv"
        if not path.exists():
            problem(f"{level}: the dump of stage {stage_key} ({path}) does not exist")
            return None
        stage = Stage(path, level)
        if not stage.complete:
            return None
        memo = {}
        added = up = down = swaps = other = 0
        unclassified = []
        for inst, (master, master_type, area) in stage.insts.items():
            entry = ledger.get(inst)
            if entry is None:
                origin, split = classify_new(stage_key, stage, inst, memo)
                if origin is None:
                    unclassified.append(f"{inst} ({master})")
                    origin = "unclassified"
                parts = collections.Counter()
                if split == "placer_port":
                    if PORT_BUFFER not in stage.masters:
                        problem(f"{path}: no master {PORT_BUFFER}, which the port buffers count at")
                        return None
                    base = stage.masters[PORT_BUFFER][1]
                    parts[origin] += base
                    parts["placer_port"] += area - base
                else:
                    parts[origin] += area
                if origin.startswith("hold:"):
                    hold_counts[(origin, stage_key)] += 1
                    hold_counts[(origin, "mixed")] += split[0]
                    hold_counts[(origin, "logic")] += split[1]
                ledger[inst] = {"origin": origin, "master": master, "area": area, "parts": parts}
                added += 1
                continue
            if master == entry["master"]:
                continue
            change = area - entry["area"]
            old = cell_name(entry["master"])
            new = cell_name(master)
            if stage_key == "2_floorplan" and old.startswith("DFF") and new.startswith("SDF"):
                entry["parts"]["scan"] += change
            elif change > 0:
                entry["parts"]["up"] += change
                up += 1
            elif change < 0:
                entry["parts"]["down"] += change
                down += 1
            elif old == new:
                swaps += 1
            else:
                other += 1
            entry["master"] = master
            entry["area"] = area
        if unclassified:
            problem(f"{level} {stage_key}: no rule covers {len(unclassified)} of the new cells, for example "
                    f"{', '.join(sorted(unclassified)[:10])}")
        gone = [inst for inst in ledger if inst not in stage.insts]
        for inst in gone:
            entry = ledger.pop(inst)
            removed[(stage_key, entry["origin"])] += 1
            removed_area[(stage_key, entry["origin"])] += entry["area"]

        # Area of every origin among the cells of this stage
        column = collections.Counter()
        present = collections.Counter()
        for inst, entry in ledger.items():
            for origin, area in entry["parts"].items():
                column[origin] += area
            present[entry["origin"]] += 1
            for origin in ("up", "down"):
                if entry["parts"][origin]:
                    present[origin] += 1
            if entry["parts"]["placer_port"]:
                present["placer_port"] += 1
            if entry["parts"]["scan"]:
                present["scan"] += 1
        total = sum(area for _, _, area in stage.insts.values())
        if sum(column.values()) != total:
            problem(f"{level} {stage_key}: the origins add up to {stage.um2(sum(column.values())):.3f} um2, "
                    f"the stage's cells to {stage.um2(total):.3f} um2")
        columns.append({"key": stage_key, "header": header, "area": column, "present": present, "total": total,
                        "stage": stage})
        counts.append({"key": stage_key, "added": added, "removed": len(gone), "up": up, "down": down,
                       "swaps": swaps, "other": other, "fillers": stage.fillers})
        last = stage
        stage.pins = stage.nets = None
    check_flow_lines(level, build, columns)
    return {"columns": columns, "counts": counts, "removed": removed, "removed_area": removed_area,
            "hold_counts": hold_counts, "core": last.core, "units": last.units}


def check_flow_lines(level, build, columns):
    """Each stage total against the flow's own line for it, where the flow prints one."""
    core = columns[-1]["stage"].core
    for column in columns:
        stage = column["stage"]
        total = stage.um2(column["total"])
        column["flow"] = None
        if column["key"] == "1_synth":
            relative, pattern = SYNTH_LINES[level]
            cells = stage.um2(sum(area for origin, area in column["area"].items() if origin not in ("macro", "block")))
            path = build / level / relative
            if not path.exists():
                problem(f"{level}: {path} does not exist")
                continue
            found = pattern.findall(path.read_text())
            if not found:
                problem(f"{level}: {path} gives no synthesized cell area")
                continue
            flow = float(found[-1])
            digits = len(found[-1].split(".")[1]) if "." in found[-1] else 0
            if abs(flow - cells) > 0.51 * 10 ** -digits:
                problem(f"{level} synthesis: standard cells {cells:.3f} um2, the flow's line reads {flow}")
            continue
        if column["key"] not in FLOW_LINES:
            continue
        path = build / level / FLOW_LINES[column["key"]]
        if not path.exists():
            problem(f"{level}: {path} does not exist")
            continue
        found = DESIGN_AREA.findall(path.read_text())
        if not found:
            problem(f"{level}: {path} has no Design area line")
            continue
        area, utilisation = map(int, found[-1])
        column["flow"] = area
        if abs(area - total) > 0.5:
            problem(f"{level} {column['key']}: {total:.3f} um2, the flow's Design area reads {area} um2")
        if abs(100.0 * column["total"] / core - utilisation) > 0.5:
            problem(f"{level} {column['key']}: utilization {100.0 * column['total'] / core:.2f}%, "
                    f"the flow reads {utilisation}%")


def number(value):
    return f"{value:,.1f}"


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return lines + [""]


def render_level(level, table):
    columns = table["columns"]
    units = table["units"]
    core = table["core"]

    def um2(area):
        return area / units ** 2

    header = ["origin", "cells at final"] + [column["header"] for column in columns]
    rows = []
    for key, label in ROWS:
        shown = any(column["area"][key] or column["present"][key] for column in columns)
        if not shown and not any(origin == key for _, origin in table["removed"]):
            continue
        cells = [number(um2(column["area"][key])) if column["area"][key] or column["present"][key] else ""
                 for column in columns]
        rows.append([label, f"{columns[-1]['present'][key]:,}"] + cells)
    standard = [um2(sum(area for origin, area in column["area"].items() if origin not in ("macro", "block")))
                for column in columns]
    rows.append(["**standard cells**", ""] + [f"**{number(value)}**" for value in standard])
    rows.append(["**total**", ""] + [f"**{number(um2(column['total']))}**" for column in columns])
    rows.append(["flow's Design area", ""] + [f"{column['flow']:,}" if column["flow"] is not None else ""
                                               for column in columns])
    rows.append(["utilization of the core", ""] + [f"{100.0 * column['total'] / core:.2f}%" for column in columns])
    rows.append(["fillers, outside the total", ""] + [number(um2(count["fillers"][1])) if count["fillers"][0] else ""
                                                      for count in table["counts"]])
    title = f"Cell area of the {LEVELS[level]} (``{level}``) by stage and origin, um2"
    return list_table(title, header, rows, [24, 6] + [7] * len(columns))


def render_counts(level, table):
    header = ["stage", "cells added", "cells removed", "sized up", "sized down", "threshold swaps",
              "other master changes", "area change (um2)"]
    rows = []
    units = table["units"]
    previous = None
    for column, count in zip(table["columns"], table["counts"]):
        change = number((column["total"] - previous) / units ** 2) if previous is not None else ""
        rows.append([column["header"], f"{count['added']:,}", f"{count['removed']:,}", f"{count['up']:,}",
                     f"{count['down']:,}", f"{count['swaps']:,}", f"{count['other']:,}", change])
        previous = column["total"]
    title = f"Changes of the {LEVELS[level]} from one stage database to the next"
    return list_table(title, header, rows, [16, 9, 9, 9, 9, 9, 9, 10])


def render_removed(level, table):
    units = table["units"]
    header = ["stage", "origin of the removed cells", "cells", "area (um2)"]
    rows = []
    order = [key for key, _ in STAGES]
    for (stage_key, origin), count in sorted(table["removed"].items(), key=lambda item: order.index(item[0][0])):
        rows.append([dict(STAGES)[stage_key], LABELS[origin], f"{count:,}",
                     number(table["removed_area"][(stage_key, origin)] / units ** 2)])
    title = f"Cells of the {LEVELS[level]} removed, by the stage that removed them"
    return list_table(title, header, rows, [16, 40, 8, 10]) if rows else []


def render_hold(level, table):
    units = table["units"]
    final = table["columns"][-1]
    order = [key for key, _ in STAGES]
    stages = sorted({stage for _, stage in table["hold_counts"] if stage in order}, key=order.index)
    header = ["protected pin"] + [f"added at {dict(STAGES)[stage]}" for stage in stages] + \
        ["through logic gates", "reaching pins of other kinds too", "area at final (um2)"]
    rows = []
    for key, label in ROWS:
        if not key.startswith("hold:") or not any(origin == key for origin, _ in table["hold_counts"]):
            continue
        rows.append([label.replace("hold cells before ", "")] +
                    [f"{table['hold_counts'][(key, stage)]:,}" for stage in stages] +
                    [f"{table['hold_counts'][(key, 'logic')]:,}", f"{table['hold_counts'][(key, 'mixed')]:,}",
                     number(final["area"][key] / units ** 2)])
    title = f"Hold cells of the {LEVELS[level]} by the pin they protect"
    return list_table(title, header, rows, [30] + [10] * len(stages) + [10, 10, 10]) if rows else []


INTRODUCTION = """\
Each table gives the cell area of one level in every stage database of run {run}, from the synthesized netlist \
to the final database, by the step of the flow that put each cell there. A cell counts with its abstract's \
width times height, as the flow's ``Design area`` line counts it, so the macros and the taps are in the total and \
the fillers are not. The top's total holds the four partition copies at the area of the partition's outline, and \
its standard cells are the spine's own. A column holds the cells of that stage's database, so a row grows at the \
stage that adds its cells and shrinks where cells of its origin go. Every column's total matches the flow's own \
line where the stage prints one, and the utilization is the total over the core, as the floorplan check counts it.

A cell's origin is fixed at the first stage that holds it, by that stage, the name that the tool gives its cells \
and the kind of master. Synthesis gives flops, clock gates, buffers, tie cells and the remaining logic. The \
floorplan adds the taps, endcaps and the tie cells of its tie fanout repair, and swaps each flop for its scan twin \
in place, and the difference in area is the scan-flop growth. At global placement a new buffer on a port's net \
is that port's buffer. The port buffering inserts BUFx2 cells, which the placer's repair then sizes up or \
replaces at most outputs, so a port buffer counts at a BUFx2's area and the rest goes to the placer's repair, \
as do the other buffers new at that stage. The spare cells and their tie cells go in at the end of that stage \
under the prefix ``spare_``. Later repair is told apart by the names that the resizer gives: \
``wire`` and ``load_slew`` for electrical repair, ``fanout`` for the top's fanout repair, ``rebuffer`` and \
``split`` for setup repair buffers, ``clone`` for setup repair clones and ``hold`` for hold cells. At the clock \
tree stage, ``clkbuf_``, ``clkload`` and ``delaybuf_`` are the tree builder's buffers, dummy loads and delay \
buffers, a ``wire`` buffer on a clock net is its long-net repair, and ``clkbuf_sram_``, ``clkdelay_``, \
``clockwire_`` and ``portdelay_`` are the flow's own clock buffers. A cell that keeps its name and changes master \
carries the difference in area in the row of sizing up or down, and a change to another flavour of the same \
cell is a threshold swap without area. The generator fails on a new cell that none of these rules covers.

A hold cell is followed forward through buffers and through any logic gate it meets, to the first pins of \
registers, clock gates, macros, partition copies or ports. A D pin counts as fed from an input port when the \
combinational fan-in of its net reaches an input port, and at the top as fed from a partition output when it \
reaches an output of a partition copy. A hold cell that reaches pins of several kinds counts with the first kind \
in the order of the hold table's rows. The change table compares each stage database with the one before, so a \
cell sized twice within a stage counts once, and a cell added and sized in the same stage counts as added, which \
is why its counts can differ from the tools' own log lines.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the stage dumps, one subfolder a level")
    parser.add_argument("--build", required=True, help="the build folder, for the flow's own area lines")
    parser.add_argument("--run", required=True, help="the run the build comes from, as named in runs/")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=list(LEVELS))
    parser.add_argument("--out", default="doc/area_table.rst")
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    build = pathlib.Path(arguments.build)

    tables = {}
    for level in arguments.levels:
        table = level_table(level, work, build)
        if table is not None:
            tables[level] = table
    if errors:
        for message in errors:
            print(f"area_table: {message}", file=sys.stderr)
        sys.exit(f"area_table: {len(errors)} problems, {arguments.out} not written")

    lines = [f".. Generated by scripts/area_table.py from run {arguments.run}. Regenerate it rather than edit it.", "",
             INTRODUCTION.format(run=arguments.run)]
    for level in arguments.levels:
        table = tables[level]
        lines += render_level(level, table)
        lines += render_counts(level, table)
        lines += render_removed(level, table)
        lines += render_hold(level, table)
    pathlib.Path(arguments.out).write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"area_table: {arguments.out} written from run {arguments.run}")


if __name__ == "__main__":
    main()
