#!/usr/bin/env python3
"""Scan shift simulation of one level's netlist through every chain."""

import argparse
import pathlib
import random
import re
import subprocess
import sys
import time

import cell_models

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'([bBhHdD])([0-9a-fA-FxXzZ_]+)")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
MACRO_OUTPUTS = {"rd_out"}
MACRO_CLOCK = "clk"
# Only the chip enable is watched. The write enable carries scan data during a
# shift, and the fakeram models ignore it while ce_in is low.
MACRO_ENABLES = ("ce_in",)
MODEL_HEADER = re.compile(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", re.S)
MARKER_BITS = 64
QUIET_BITS = 16
SHOWN_FAULTS = 40


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def root(self, net):
        while self.aliases.get(net, net) != net:
            net = self.aliases[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.aliases[first] = second

    def port_bits(self, name):
        _, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        return vector_bits(name, msb, lsb)


def vector_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def net_name(token):
    if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
        return token[1:]
    return token


def read_bits(module, tokens, index):
    """One connection or assign side as bit names, most significant first."""
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            more, index = read_bits(module, tokens, index)
            bits.extend(more)
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    constant = CONSTANT.fullmatch(token)
    if constant:
        width = int(constant.group(1) or 32)
        value = constant.group(3).replace("_", "").lower()
        if constant.group(2).lower() == "b":
            digits = value.rjust(width, value[0] if value[0] in "xz" else "0")[-width:]
        else:
            digits = format(int(value, 16 if constant.group(2).lower() == "h" else 10), f"0{width}b")[-width:]
        return [f"'{digit}" for digit in digits], index + 1
    name = net_name(token)
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        if tokens[index + 2] == "]":
            return [f"{name}[{tokens[index + 1]}]"], index + 3
        return vector_bits(name, int(tokens[index + 1]), int(tokens[index + 3])), index + 5
    if name in module.widths:
        return vector_bits(name, *module.widths[name]), index
    return [name], index


def parse(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = Netlist(tokens[index + 1])
            modules[module.name] = module
            index = tokens.index(";", index) + 1
        elif token == "endmodule":
            index += 1
        elif token in ("input", "output", "inout", "wire"):
            msb = lsb = None
            index += 1
            if tokens[index] == "[":
                msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = net_name(tokens[index])
                    if token != "wire":
                        module.ports[name] = (token, msb, lsb)
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                index += 1
            index += 1
        elif token == "assign":
            left, index = read_bits(module, tokens, index + 1)
            right, index = read_bits(module, tokens, index + 1)
            if len(left) != len(right):
                raise SystemExit(f"scan shift: an assign in {path} joins {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                module.join(target, source)
            index += 1
        else:
            cell = token
            name = net_name(tokens[index + 1])
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                pin = tokens[index + 1]
                if tokens[index + 3] == ")":
                    bits = []
                    index += 4
                else:
                    bits, index = read_bits(module, tokens, index + 3)
                    index += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            module.instances[name] = (cell, pins)
            index += 2
    return modules


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.parity = 0
        self.cells = []
        self.own_flops = []
        self.clocks = set()


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, module, library, blocks):
        self.module = module
        self.library = library
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        self.outputs = {}
        self.inputs = {}
        self.shorts = []
        for name, (direction, _, _) in module.ports.items():
            for bit in module.port_bits(name):
                side = self.outputs if direction == "output" else self.inputs
                side[module.root(bit)] = bit
        for name, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                net = module.root(net)
                if self.direction(cell, pin) != "output":
                    self.loads.setdefault(net, []).append((name, pin))
                    continue
                if net in self.drivers:
                    where = self.outputs.get(net, net)
                    self.shorts.append(f"{where} is driven by both {self.drivers[net][0]} and {name}")
                self.drivers[net] = (name, pin)

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        if cell in self.blocks:
            return self.blocks[cell].module.ports[base][0]
        if cell in self.library:
            return self.library[cell].get(pin, "input")
        return "output" if base in MACRO_OUTPUTS else "input"

    def pin_net(self, instance, pin):
        net = self.module.instances[instance][1].get(pin)
        return None if net is None else self.module.root(net)

    def successors(self, net):
        """Chain elements that a net reaches through buffers and inverters."""
        found = []
        seen = set()
        pending = [(self.module.root(net), 0)]
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.outputs.get(net, "").startswith("scan_out["):
                found.append(("port", self.outputs[net], parity))
            for instance, pin in self.loads.get(net, []):
                cell = self.module.instances[instance][0]
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, parity))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), parity))
                elif pin == "A" and cell.startswith(BUFFERS + INVERTERS):
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        pending.append((output, parity ^ cell.startswith(INVERTERS)))
        return found

    def clock_root(self, net):
        """The input port that a clock net hangs from, through buffers and gates."""
        for _ in range(64):
            if net is None:
                return None
            if net in self.inputs:
                return self.inputs[net]
            if net not in self.drivers:
                return None
            instance, _ = self.drivers[net]
            cell = self.module.instances[instance][0]
            if cell.startswith(BUFFERS + INVERTERS):
                net = self.pin_net(instance, "A")
            elif cell.startswith("ICG"):
                net = self.pin_net(instance, "CLK")
            else:
                return None
        return None

    def trace(self, start):
        chain = Chain(start)
        net = self.module.root(start)
        visited = set()
        while True:
            found = self.successors(net)
            where = chain.cells[-1][0][-1] if chain.cells else start
            if not found:
                raise ChainError(f"chain from {start} stops after {len(chain.cells)} flops, at {where}")
            if len(found) > 1:
                names = ", ".join(str(target) for _, target, _ in found[:4])
                raise ChainError(f"chain from {start} forks after {len(chain.cells)} flops, at {where}, into {names}")
            kind, target, parity = found[0]
            chain.parity ^= parity
            if kind == "port":
                chain.end = target
                return chain
            if target in visited:
                raise ChainError(f"chain from {start} runs into {target} twice")
            visited.add(target)
            if kind == "flop":
                output = "QN" if "QN" in self.module.instances[target][1] else "Q"
                chain.parity ^= output == "QN"
                chain.cells.append(((target,), output, chain.parity))
                chain.own_flops.append(target)
                chain.clocks.add(self.clock_root(self.pin_net(target, "CLK")))
                net = self.pin_net(target, output)
            else:
                instance, pin = target
                inner = self.blocks[self.module.instances[instance][0]].chains[pin]
                for path, output, parity in inner.cells:
                    chain.cells.append(((instance,) + path, output, chain.parity ^ parity))
                chain.parity ^= inner.parity
                for clock in inner.clocks - {None}:
                    chain.clocks.add(self.clock_root(self.pin_net(instance, clock)))
                net = self.pin_net(instance, inner.end)
            if net is None:
                raise ChainError(f"chain from {start} has an open output after {len(chain.cells)} flops")


class Level:
    def __init__(self, module, chains):
        self.module = module
        self.chains = chains


def trace_level(module, library, blocks, faults):
    tracer = Tracer(module, library, blocks)
    faults.extend(f"{module.name}: {short}" for short in tracer.shorts)
    chains = {}
    for bit in module.port_bits("scan_in"):
        try:
            chains[bit] = tracer.trace(bit)
        except ChainError as error:
            faults.append(f"{module.name}: {error}")

    # Full scan: every flop on exactly one chain. A spare flop keeps its clock
    # on a tie cell until a metal change uses it, and stays off the chains.
    count = {}
    for chain in chains.values():
        for flop in chain.own_flops:
            count[flop] = count.get(flop, 0) + 1
    for name, (cell, _) in module.instances.items():
        if cell.startswith("SDF") and name.startswith("spare_") and count.get(name, 0) == 0:
            driver = tracer.drivers.get(tracer.pin_net(name, "CLK"))
            if driver and module.instances[driver[0]][0].startswith("TIE"):
                continue
        if cell.startswith("SDF") and count.get(name, 0) != 1:
            faults.append(f"{module.name}: {name} is on {count.get(name, 0)} chains")
        elif cell.startswith(("DFF", "DHL", "DLL")):
            faults.append(f"{module.name}: {name} ({cell}) is no scan flop")
    return Level(module, chains)


def read_models(paths):
    """{module: port names} of the macro models."""
    models = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//.*", " ", text)
        for name, header in MODEL_HEADER.findall(text):
            models[name] = {re.findall(r"\w+", port)[-1] for port in header.split(",") if re.search(r"\w", port)}
    return models


def find_macros(module, blocks, models, path=()):
    """(instance path, cell) of every macro at this level and inside its blocks."""
    found = []
    for name, (cell, _) in sorted(module.instances.items()):
        if cell in models:
            found.append(((*path, name), cell))
        elif cell in blocks:
            found.extend(find_macros(blocks[cell].module, blocks, models, (*path, name)))
    return found


def reference(path, output):
    return "dut." + ".".join(name + " " if name.startswith("\\") else name for name in path) + f".{output}"


def testbench(module, chains, cycles, macros):
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    clocks = [name for name in ("core_clk", "fab_clk") if name in module.ports]
    for name, (direction, msb, lsb) in sorted(module.ports.items()):
        width = "" if msb is None else f" [{msb}:{lsb}]"
        if direction == "output":
            lines.append(f"  wire{width} {name};")
        elif name in clocks:
            lines.append(f"  reg {name} = 1'b0;")
        elif name in ("scan_en", "core_rst_n", "fab_rst_n"):
            lines.append(f"  reg {name} = 1'b1;")
        elif name == "scan_in":
            lines.append(f"  reg{width} {name};")
        else:
            lines.append(f"  wire{width} {name} = '0;")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg [{len(module.port_bits('scan_in')) - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {module.name} dut ({', '.join(connections)});",
        "",
    ]
    lines += [f"  always #5 {name} = !{name};" for name in clocks]

    # SRAM enables at every macro clock edge of the shift, one record per pin.
    # They are read in the time step of the edge and still hold their value
    # from before it, because the cell shells delay flop outputs by 20 ps.
    records = len(macros) * len(MACRO_ENABLES)
    if macros:
        lines += [
            "",
            f"  integer enable_edges [0:{records - 1}];",
            f"  integer enable_misses [0:{records - 1}];",
            f"  integer enable_first_cycle [0:{records - 1}];",
            f"  integer enable_first_time [0:{records - 1}];",
            f"  reg enable_first_value [0:{records - 1}];",
            "  integer record;",
            "",
            "  initial begin",
            f"    for (record = 0; record < {records}; record = record + 1) begin",
            "      enable_edges[record] = 0;",
            "      enable_misses[record] = 0;",
            "      enable_first_cycle[record] = -1;",
            "      enable_first_time[record] = -1;",
            "    end",
            "  end",
        ]
    for number, (path, _) in enumerate(macros):
        lines += ["", f"  always @(posedge {reference(path, MACRO_CLOCK)})", "    if (scan_en !== 1'b0) begin"]
        for offset, pin in enumerate(MACRO_ENABLES):
            slot = number * len(MACRO_ENABLES) + offset
            value = reference(path, pin)
            lines += [
                f"      enable_edges[{slot}] = enable_edges[{slot}] + 1;",
                f"      if ({value} !== 1'b0) begin",
                f"        if (enable_misses[{slot}] == 0) begin",
                f"          enable_first_cycle[{slot}] = cycle;",
                f"          enable_first_time[{slot}] = $time;",
                f"          enable_first_value[{slot}] = {value};",
                "        end",
                f"        enable_misses[{slot}] = enable_misses[{slot}] + 1;",
                "      end",
            ]
        lines.append("    end")
    lines += [
        "",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #4;",
        '      $display("S %b", scan_out);',
        "      #6;",
        "    end",
        "    #4;",
    ]
    for number, chain in enumerate(chains):
        references = ", ".join(reference(path, output) for path, output, _ in chain.cells)
        lines.append(f'    $display("C {number} {"%b" * len(chain.cells)}", {references});')
    if macros:
        lines += [
            f"    for (record = 0; record < {records}; record = record + 1)",
            '      $display("M %0d %0d %0d %0d %0d %b", record, enable_edges[record], enable_misses[record],',
            "               enable_first_cycle[record], enable_first_time[record], enable_first_value[record]);",
        ]
    lines += ["    $finish;", "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def simulate(work, files, timeout):
    """Icarus, because the kit's flops are UDP tables with timing-check
    delayed nets, which Verilator orders wrongly in a shift register."""
    compile_command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", "scan_tb.vvp", "scan_tb.v", *files]
    built = subprocess.run(compile_command, cwd=work, capture_output=True, text=True, timeout=timeout)
    (work / "compile.log").write_text(" ".join(compile_command) + "\n" + built.stdout + built.stderr)
    if built.returncode != 0:
        return None, f"iverilog stopped, see {work}/compile.log"
    run = subprocess.run(["vvp", "-n", "scan_tb.vvp"], cwd=work, capture_output=True, text=True, timeout=timeout)
    (work / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        return None, f"vvp stopped, see {work}/run.log"
    return run.stdout.splitlines(), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--max-chain", type=int, default=1000)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    start = time.time()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, *args.block, *args.models]:
        if not pathlib.Path(path).is_file():
            print(f"FAIL  {path} does not exist")
            return 1
    library = cell_models.pin_directions()
    faults = []

    # Chains of the blocks, then of the level through them
    blocks = {}
    for path in args.block:
        for name, module in parse(path).items():
            blocks[name] = trace_level(module, library, {}, faults)
    modules = {name: module for name, module in parse(args.netlist).items() if name not in blocks}
    if len(modules) != 1:
        print(f"FAIL  {args.netlist} holds {len(modules)} modules besides the blocks")
        return 1
    top = next(iter(modules.values()))
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        print(f"FAIL  {top.name} has no scan ports")
        return 1
    level = trace_level(top, library, blocks, faults)
    used = {cell for module in [top, *(block.module for block in blocks.values())] for cell, _ in module.instances.values()}
    for cell in cell_models.undelayed(used):
        faults.append(f"{cell} is a storage cell whose output no model shell delays")

    order = sorted(level.chains, key=lambda bit: int(bit[len("scan_in["):-1]))
    for bit in order:
        chain = level.chains[bit]
        clocks = sorted(str(clock) for clock in chain.clocks)
        if chain.end != bit.replace("scan_in", "scan_out"):
            faults.append(f"chain from {bit} ends at {chain.end}")
        if len(clocks) != 1 or chain.clocks == {None}:
            faults.append(f"chain from {bit} is clocked from {', '.join(clocks)}")
        if not chain.cells or len(chain.cells) > args.max_chain:
            faults.append(f"chain from {bit} has {len(chain.cells)} flops, limit {args.max_chain}")
    lengths = [len(level.chains[bit].cells) for bit in order] or [0]
    print(f"{top.name}: {len(order)} chains traced, {min(lengths)} to {max(lengths)} flops")

    # SRAM macros, whose enables must stay low during the shift
    models = read_models(args.models)
    for name, ports in sorted(models.items()):
        missing = [pin for pin in (MACRO_CLOCK, *MACRO_ENABLES) if pin not in ports]
        if missing:
            faults.append(f"macro model {name} has no pin {', '.join(missing)}")
    macros = find_macros(top, blocks, models)
    if args.models and not macros:
        faults.append(f"{top.name}: no instance of {', '.join(sorted(models)) or 'any macro model'} found, "
                      f"so no SRAM enable is watched")
    print(f"{top.name}: {len(macros)} SRAM macros watched on {', '.join(MACRO_ENABLES)}")

    # Each chain gets its own marker (an alternating run, then random bits)
    # followed by zeros. Few flops toggle once the marker has passed, which
    # keeps the gate-level simulation short.
    inputs = top.port_bits("scan_in")
    cycles = max(lengths) + MARKER_BITS + QUIET_BITS
    sent = {}
    for position, bit in enumerate(inputs):
        draw = random.Random(1000 + position)
        marker = [cycle % 2 for cycle in range(16)] + [draw.getrandbits(1) for _ in range(MARKER_BITS - 16)]
        sent[bit] = marker + [0] * (cycles - MARKER_BITS)
    rows = ["".join(str(sent[bit][cycle]) for bit in inputs) for cycle in range(cycles)]
    (work / "pattern.txt").write_text("\n".join(rows) + "\n")
    chains = [level.chains[bit] for bit in order]
    (work / "scan_tb.v").write_text(testbench(top, chains, cycles, macros))
    files = [cell_models.write_flavours((work / "flavours.v").resolve()), *cell_models.kit_models(work)]
    files += [str(pathlib.Path(path).resolve()) for path in [*args.models, *args.block, args.netlist]]
    try:
        output, error = simulate(work, files, args.timeout)
    except subprocess.TimeoutExpired:
        output, error = None, f"the simulation ran past {args.timeout} s"
    if error:
        faults.append(error)
        output = []
    samples = [line.split()[1] for line in output if line.startswith("S ")]
    contents = {int(line.split()[1]): line.split()[2] for line in output if line.startswith("C ")}
    watched = {int(line.split()[1]): line.split()[2:] for line in output if line.startswith("M ")}
    records = len(macros) * len(MACRO_ENABLES)
    if output and (len(samples) != cycles or len(contents) != len(chains) or len(watched) != records):
        faults.append(f"the simulation gave {len(samples)} of {cycles} samples and {len(watched)} of "
                      f"{records} SRAM enable records, see {work}/run.log")
        samples = []

    # Every flop at the end, then every output after its chain's length
    outputs = top.port_bits("scan_out")
    for number, bit in enumerate(order if samples else []):
        chain = level.chains[bit]
        length = len(chain.cells)
        wrong = [position for position, (path, _, parity) in enumerate(chain.cells)
                 if contents[number][position] != str(sent[bit][cycles - 1 - position] ^ parity)]
        if wrong:
            first = chain.cells[wrong[0]][0]
            faults.append(f"chain from {bit} holds {len(wrong)} wrong bits at the end, "
                          f"the first at flop {wrong[0] + 1} of {length} ({'/'.join(first)})")
        if chain.end not in outputs:
            continue
        column = outputs.index(chain.end)
        seen = [sample[column] for sample in samples]
        expected = [str(value ^ chain.parity) for value in sent[bit]]
        mismatch = [cycle for cycle in range(length, cycles) if seen[cycle] != expected[cycle - length]]
        if mismatch:
            unknown = sum(seen[cycle] not in "01" for cycle in mismatch)
            faults.append(f"{chain.end} gives {len(mismatch)} of {cycles - length} bits wrong after {length} flops "
                          f"({unknown} unknown), the first in cycle {mismatch[0]}")
        elif not wrong:
            print(f"PASS  {bit} to {chain.end}: {length} flops, {'inverting' if chain.parity else 'upright'}, "
                  f"{cycles - length} bits")

    # SRAM enables at every macro clock edge while scan_en is 1
    quiet = 0
    for number, (path, cell) in enumerate(macros if samples else []):
        name = "/".join(part.lstrip("\\") for part in path)
        for offset, pin in enumerate(MACRO_ENABLES):
            edges, misses, first_cycle, first_time, value = watched[number * len(MACRO_ENABLES) + offset]
            if int(edges) == 0:
                faults.append(f"SRAM {name} ({cell}) saw no clock edge while scan_en was 1, so {pin} went unchecked")
            elif int(misses):
                faults.append(f"SRAM {name} ({cell}) has {pin} at {value}, not 0, at shift edge {first_cycle} "
                              f"({first_time} ns) while scan_en is 1, and at {misses} of {edges} edges in all")
            else:
                quiet += 1
    if samples and macros and quiet == records:
        counts = sorted(int(record[0]) for record in watched.values())
        print(f"PASS  {len(macros)} SRAM macros: {' and '.join(MACRO_ENABLES)} at 0 on every clock edge while "
              f"scan_en is 1 ({counts[0]} to {counts[-1]} edges each)")

    seconds = time.time() - start
    for fault in faults[:SHOWN_FAULTS]:
        print(f"FAIL  {fault}")
    if len(faults) > SHOWN_FAULTS:
        print(f"FAIL  and {len(faults) - SHOWN_FAULTS} more")
    if faults:
        print(f"scan shift {top.name}: {len(faults)} misses ({seconds:.0f} s)")
        return 1
    quiet_enables = " and every SRAM enable stays at 0" if macros else ""
    print(f"scan shift {top.name}: every chain delivers its pattern{quiet_enables} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
