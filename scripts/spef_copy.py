#!/usr/bin/env python3
"""Merge the top's SPEF and its partition copies' SPEFs into one SPEF of the top.

OpenSTA 3.1 keeps only the parasitics of the last read_spef of a corner: the
top's nets and every copy but the last read by `read_spef -path` were left
without wires. Flat timing therefore reads one merged file a corner. The
top's file is kept as it is; each copy's nets follow, with every name
written out under the copy's instance path (COPY/NAME, mapped names
expanded) and each reference to a partition port as the copy's hierarchical
pin (COPY:PORT).
"""

import argparse
import re
import sys

MAPPED = re.compile(r"\*(\d+)")


def read_header(path):
    """The partition file's name map and port names."""
    names = {}
    ports = set()
    section = ""
    with open(path) as spef:
        for line in spef:
            stripped = line.strip()
            if stripped.startswith("*NAME_MAP"):
                section = "map"
                continue
            if stripped.startswith("*PORTS"):
                section = "ports"
                continue
            if stripped.startswith("*D_NET"):
                break
            if section == "map" and stripped.startswith("*"):
                index, name = stripped.split(None, 1)
                names[index[1:]] = name
            elif section == "ports" and stripped:
                ports.add(stripped.split()[0])
    if not names or not ports:
        sys.exit(f"spef_copy: {path}: no name map or no port list")
    return names, ports


def read_units(path):
    """The file's unit lines, which the merge needs to be equal."""
    units = []
    with open(path) as spef:
        for line in spef:
            if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")):
                units.append(" ".join(line.split()))
            if line.startswith("*NAME_MAP"):
                break
    if len(units) != 4:
        sys.exit(f"spef_copy: {path}: {len(units)} unit lines, expected 4")
    return units


def expand(token, names, copy, ports, where):
    """A node or pin name of the partition, written for its copy in the top."""
    match = MAPPED.match(token)
    if match:
        name = names.get(match.group(1))
        if name is None:
            sys.exit(f"spef_copy: {where}: {token} is not in the name map")
        return f"{copy}/{name}{token[match.end():]}"
    base = token.split(":")[0]
    if base not in ports:
        sys.exit(f"spef_copy: {where}: {token} is neither mapped nor a port")
    return f"{copy}:{token}"


def write_copy(path, names, ports, copy, out):
    nets = 0
    section = ""
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            stripped = line.strip()
            where = f"{path} line {number}"
            if stripped.startswith("*D_NET"):
                section = "net"
                fields = stripped.split()
                net = fields[1]
                match = MAPPED.fullmatch(net)
                fields[1] = f"{copy}/{names[match.group(1)] if match else net}"
                out.write(" ".join(fields) + "\n")
                nets += 1
                continue
            if section != "net":
                continue
            if stripped in ("*CONN", "*CAP", "*RES"):
                out.write(line)
                continue
            if stripped == "*END":
                out.write(line)
                continue
            if not stripped:
                out.write(line)
                continue
            fields = stripped.split()
            if fields[0] in ("*I", "*P"):
                pin = fields[1]
                if fields[0] == "*P":
                    pin = f"{copy}:{pin}"
                else:
                    pin = expand(pin, names, copy, ports, where)
                rest = fields[2:]
                # *D driving cell: kept as written
                out.write(" ".join(["*I", pin] + rest) + "\n")
                continue
            if fields[0].isdigit():
                for position in range(1, len(fields) - 1):
                    fields[position] = expand(fields[position], names, copy, ports, where)
                out.write(" ".join(fields) + "\n")
                continue
            sys.exit(f"spef_copy: {where}: unparsed line: {stripped[:80]}")
    if not nets:
        sys.exit(f"spef_copy: {path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--part", required=True, help="the partition's SPEF")
    parser.add_argument("--copies", nargs="+", required=True, help="the copies' instance names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for copy in args.copies:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", copy):
            sys.exit(f"spef_copy: {copy} is no plain instance name")
    names, ports = read_header(args.part)
    units = [read_units(path) for path in (args.top, args.part)]
    if units[0] != units[1]:
        sys.exit(f"spef_copy: the units differ: {units[0]} in {args.top}, {units[1]} in {args.part}")
    with open(args.out, "w") as out:
        top_nets = 0
        with open(args.top) as top:
            for line in top:
                if line.startswith("*D_NET"):
                    top_nets += 1
                out.write(line)
        if not top_nets:
            sys.exit(f"spef_copy: {args.top}: no nets")
        counts = [write_copy(args.part, names, ports, copy, out) for copy in args.copies]
    print(f"spef_copy: {args.out}: {top_nets} top nets, " +
          ", ".join(f"{count} nets of {copy}" for copy, count in zip(args.copies, counts)))


if __name__ == "__main__":
    main()
