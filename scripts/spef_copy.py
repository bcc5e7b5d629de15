#!/usr/bin/env python3
"""Merge the top's SPEF and its partition copies' SPEFs into one SPEF of the top.

OpenSTA 3.1 keeps only the parasitics of the last read_spef of a corner: the
top's nets and every copy but the last read by `read_spef -path` were left
without wires. Flat timing therefore reads one merged file a corner. The
top's nets come first. A top net that reaches a copy's pin takes that
copy's port net as well, joined at the hierarchical pin (COPY:PORT), so
that the net is one annotated net from its driver to every load; written
as two nets, OpenSTA annotated only the driver's side. The copies' other
nets follow, with every name written out under the copy's instance path
(COPY/NAME, mapped names expanded).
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


def read_nets(path):
    """The partition's nets as (header fields, port, connections, capacitors, resistors)."""
    nets = []
    net = None
    section = ""
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            stripped = line.strip()
            if stripped.startswith("*D_NET"):
                net = {"head": stripped.split(), "port": None, "conn": [], "cap": [], "res": [],
                       "where": f"{path} line {number}"}
                nets.append(net)
                section = ""
                continue
            if net is None or not stripped:
                continue
            if stripped in ("*CONN", "*CAP", "*RES"):
                section = stripped[1:].lower()
                continue
            if stripped == "*END":
                net = None
                continue
            fields = stripped.split()
            if section == "conn" and fields[0] in ("*I", "*P"):
                if fields[0] == "*P":
                    net["port"] = fields[1]
                net["conn"].append(fields)
            elif section in ("cap", "res") and fields[0].isdigit():
                net[section].append(fields)
            else:
                sys.exit(f"spef_copy: {path} line {number}: unparsed line: {stripped[:80]}")
    if not nets:
        sys.exit(f"spef_copy: {path}: no nets")
    return nets


def copy_elements(net, names, ports, copy):
    """A partition net's connections, capacitors and resistors, named for its copy."""
    where = net["where"]
    conn = []
    for fields in net["conn"]:
        if fields[0] == "*P":
            pin = f"{copy}:{fields[1]}"
        else:
            pin = expand(fields[1], names, copy, ports, where)
        conn.append(["*I", pin] + fields[2:])
    elements = {}
    for section in ("cap", "res"):
        elements[section] = [[expand(token, names, copy, ports, where) for token in fields[1:-1]] + [fields[-1]]
                             for fields in net[section]]
    return conn, elements["cap"], elements["res"]


def write_net(out, name, total, conn, caps, resistors):
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for fields in conn:
        out.write(" ".join(fields) + "\n")
    out.write("*CAP\n")
    for index, fields in enumerate(caps, 1):
        out.write(" ".join([str(index)] + fields) + "\n")
    out.write("*RES\n")
    for index, fields in enumerate(resistors, 1):
        out.write(" ".join([str(index)] + fields) + "\n")
    out.write("*END\n\n")


def top_name_map(path):
    names = {}
    section = ""
    with open(path) as spef:
        for line in spef:
            stripped = line.strip()
            if stripped.startswith("*NAME_MAP"):
                section = "map"
                continue
            if stripped.startswith(("*PORTS", "*D_NET")):
                break
            if section == "map" and stripped.startswith("*"):
                index, name = stripped.split(None, 1)
                names[index] = name
    return names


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
    part_nets = read_nets(args.part)
    port_nets = {net["port"]: net for net in part_nets if net["port"]}
    top_names = top_name_map(args.top)
    copy_of = {index: name for index, name in top_names.items() if name in args.copies}
    copy_pin = re.compile(r"^(\*\d+|[A-Za-z_][A-Za-z0-9_]*):(.+)$")

    joined = set()
    top_nets = 0
    with open(args.out, "w") as out, open(args.top) as top:
        net = None
        section = ""
        for number, line in enumerate(top, 1):
            stripped = line.strip()
            if stripped.startswith("*D_NET"):
                net = {"head": stripped.split(), "conn": [], "cap": [], "res": []}
                top_nets += 1
                continue
            if net is None:
                out.write(line)
                continue
            if not stripped:
                continue
            if stripped in ("*CONN", "*CAP", "*RES"):
                section = stripped[1:].lower()
                continue
            if stripped != "*END":
                fields = stripped.split()
                if section == "conn" and fields[0] in ("*I", "*P"):
                    net["conn"].append(fields)
                elif section in ("cap", "res") and fields[0].isdigit():
                    net[section].append(fields[1:])
                else:
                    sys.exit(f"spef_copy: {args.top} line {number}: unparsed line: {stripped[:80]}")
                continue
            # A net that reaches a copy's pin takes the copy's port net, joined at that pin
            total = float(net["head"][2])
            for fields in list(net["conn"]):
                match = copy_pin.match(fields[1]) if fields[0] == "*I" else None
                if not match:
                    continue
                copy = copy_of.get(match.group(1), match.group(1))
                port_net = port_nets.get(match.group(2))
                if copy not in args.copies or port_net is None:
                    continue
                conn, caps, resistors = copy_elements(port_net, names, ports, copy)
                net["conn"] += [fields for fields in conn if fields[1] != f"{copy}:{match.group(2)}"]
                net["cap"] += caps
                net["res"] += resistors
                total += float(port_net["head"][2])
                joined.add((copy, match.group(2)))
            write_net(out, net["head"][1], total, net["conn"], net["cap"], net["res"])
            net = None
        if not top_nets:
            sys.exit(f"spef_copy: {args.top}: no nets")

        # Every other net of each copy, under the copy's instance path
        for copy in args.copies:
            for part_net in part_nets:
                if part_net["port"] and (copy, part_net["port"]) in joined:
                    continue
                match = MAPPED.fullmatch(part_net["head"][1])
                name = names[match.group(1)] if match else part_net["head"][1]
                conn, caps, resistors = copy_elements(part_net, names, ports, copy)
                write_net(out, f"{copy}/{name}", float(part_net["head"][2]), conn, caps, resistors)
    print(f"spef_copy: {args.out}: {top_nets} top nets, {len(joined)} of them joined with a copy's port net, "
          f"{len(part_nets)} nets in each of {len(args.copies)} copies")


if __name__ == "__main__":
    main()
