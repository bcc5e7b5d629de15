"""The kit's cell models for Icarus, read where the kit installs them."""

import os
import pathlib
import re

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
STORAGE = ("DFF", "SDF", "DHL", "DLL")
OUTPUT_DELAY_NS = 0.02
KIT_SUFFIX = "_kit"


def model_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("cell models: FLOW_HOME is not set")
    folder = pathlib.Path(flow_home) / "platforms/asap7/verilog/stdcell"
    if not folder.is_dir():
        raise SystemExit(f"cell models: no folder {folder}")
    return folder


def model_files():
    # dff.v repeats flops of the SEQ file for Verilator, so it stays out
    folder = model_dir()
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    return [str(path) for path in files]


def cells():
    """{base name: (port order, {pin: direction})} of every kit model."""
    found = {}
    for path in model_files():
        for match in MODULE.finditer(pathlib.Path(path).read_text()):
            pins = {}
            for direction, names in DECLARATION.findall(match.group(3)):
                for name in names.split(","):
                    pins[name.strip()] = direction
            found[match.group(1)] = (match.group(2) or "", pins)
    return found


def write_flavours(path):
    """The kit models only its RVT cells. Each LVT and SLVT cell becomes a
    shell around its RVT twin, which has the same function. Storage cells of
    all three flavours become shells around a renamed copy of the kit's RVT
    model (see kit_models), since their outputs need a delay."""
    lines = ["`timescale 1ns/1ps"]
    for base, (order, pins) in sorted(cells().items()):
        ports = [name.strip() for name in order.split(",") if name.strip()]
        storage = base.startswith(STORAGE)
        for tag in ("R", "L", "SL") if storage else ("L", "SL"):
            lines.append(f"module {base}_ASAP7_75t_{tag} ({', '.join(ports)});")
            for name in ports:
                lines.append(f"  {pins[name]} {name};")
            if base.startswith(PHYSICAL_ONLY):
                lines.append("endmodule")
                continue
            # A flop behind a clock gate sees its edge a few delta cycles
            # late in a zero-delay simulation, and would take the new value
            # of an ungated neighbour. Flop and latch outputs therefore move
            # 20 ps after the edge.
            connections = []
            for name in ports:
                if storage and pins[name] == "output":
                    lines.append(f"  wire {name}_now;")
                    lines.append(f"  assign #{OUTPUT_DELAY_NS} {name} = {name}_now;")
                    connections.append(f".{name}({name}_now)")
                else:
                    connections.append(f".{name}({name})")
            inner = f"{base}_ASAP7_75t_R{KIT_SUFFIX if storage else ''}"
            lines.append(f"  {inner} u_cell ({', '.join(connections)});")
            lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return str(path)


def kit_models(work):
    """The kit's model files for a netlist simulation: those that hold
    storage cells are written to WORK with each storage module renamed
    (suffix KIT_SUFFIX), so that write_flavours's shells take their names."""
    files = []
    renamed = 0
    for path in model_files():
        text = pathlib.Path(path).read_text()
        found = [match.group(1) for match in MODULE.finditer(text) if match.group(1).startswith(STORAGE)]
        if not found:
            files.append(path)
            continue
        for base in found:
            text, count = re.subn(rf"^(module\s+){base}_ASAP7_75t_R\b", rf"\g<1>{base}_ASAP7_75t_R{KIT_SUFFIX}",
                                  text, flags=re.M)
            if count != 1:
                raise SystemExit(f"cell models: {base} is declared {count} times in {path}")
            renamed += 1
        target = pathlib.Path(work) / pathlib.Path(path).name
        target.write_text(text)
        files.append(str(target.resolve()))
    if not renamed:
        raise SystemExit("cell models: the kit's models hold no storage cell")
    return files


def undelayed(cell_names):
    """Storage cells that no shell of write_flavours delays"""
    shelled = {base for base in cells() if base.startswith(STORAGE)}
    return sorted(name for name in cell_names
                  if name.startswith(STORAGE) and name.rsplit("_ASAP7_75t_", 1)[0] not in shelled)


def pin_directions():
    found = {}
    for base, (_, pins) in cells().items():
        for tag in ("R", "L", "SL"):
            found[f"{base}_ASAP7_75t_{tag}"] = pins
    return found
