#!/usr/bin/env python3
"""Writes one SPEF for flat timing: the top's SPEF with each partition copy's SPEF under the copy's name.

A net that crosses a partition's edge is written as one net: the top's part and the partition's part meet at
the node of the partition pin. Read apart, as two SPEFs with read_spef -path, the driver of a partition output
sees only the partition's part of its net (0.004 pF against 0.06 pF for cand_data[52] of u_part2 in run 22),
and the top's part never loads it.

A partition port that no top net in the SPEF reaches (an open output) keeps its own net, named after the
top-level net that the netlist gives it in PINS (lines of "COPY/PORT NET"), since the timer looks up a net's
parasitics under its highest-level name.

usage: flat_spef.py TOP_SPEF PARTITION_SPEF PARTITION_CELL PINS OUT_SPEF
"""
import re
import sys


def read_spef(path):
    """units in pF and ohm, the name map, the nets as (name, total, conn lines, cap lines, res lines)"""
    header = {}
    names = {}
    nets = []
    with open(path) as text:
        lines = text.read().split("\n")
    i = 0
    while i < len(lines):
        line = lines[i].strip()
        if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
            _, value, unit = line.split()
            scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            header[line.split()[0]] = float(value) * scale
        elif line == "*NAME_MAP":
            i += 1
            while i < len(lines) and lines[i].startswith("*") and not lines[i].startswith("*PORTS") \
                    and not lines[i].startswith("*D_NET"):
                key, name = lines[i].split(None, 1)
                names[key] = name.strip()
                i += 1
            continue
        elif line.startswith("*D_NET"):
            _, name, total = line.split()
            section = None
            conn, caps, res = [], [], []
            i += 1
            while i < len(lines) and lines[i].strip() != "*END":
                body = lines[i].strip()
                if body in ("*CONN", "*CAP", "*RES"):
                    section = body
                elif body:
                    {"*CONN": conn, "*CAP": caps, "*RES": res}[section].append(body)
                i += 1
            nets.append([name, float(total), conn, caps, res])
        i += 1
    if "*C_UNIT" not in header or "*R_UNIT" not in header:
        sys.exit(f"flat_spef: {path} has no C_UNIT or R_UNIT")
    return header, names, nets


def expand(token, names):
    """a name map index, alone or before ':', written out"""
    head, sep, tail = token.partition(":")
    if head.startswith("*") and head in names:
        head = names[head]
    return head + sep + tail


def rc_lines(net, rename, c_unit, r_unit):
    """a net's capacitance and resistance lines with its nodes renamed, in pF and ohm"""
    caps, res = [], []
    for line in net[3]:
        fields = line.split()
        caps.append(" ".join([rename(f) for f in fields[1:-1]] + [f"{float(fields[-1]) * c_unit:.6g}"]))
    for line in net[4]:
        fields = line.split()
        res.append(f"{rename(fields[1])} {rename(fields[2])} {float(fields[3]) * r_unit:.6g}")
    return caps, res


def grounded(net, names):
    """a port's net with each coupling capacitor put to ground at its own node.

    Written under the top's name, the net's nodes inside the partition belong to the partition's net for the timer,
    which then drops the coupling capacitance on them (4.2 fF of the 6.9 fF of u_part2/cand_data[60] on run 28's
    build). Read under its own name, the timer grounds a coupling capacitor at the net's own node, as done here."""
    name = expand(net[0], names)
    pins = {expand(line.split()[1], names) for line in net[2]}
    caps = []
    for line in net[3]:
        fields = line.split()
        if len(fields) == 4:
            for node in fields[1:3]:
                node_name = expand(node, names)
                if node_name in pins or node_name.partition(":")[0] == name:
                    caps.append(f"{fields[0]} {node} {fields[3]}")
        else:
            caps.append(line)
    return [net[0], net[1], net[2], caps, net[4]]


def main():
    top_path, part_path, part_cell, pins_path, out_path = sys.argv[1:]
    top_net_of = {}
    with open(pins_path) as pins:
        for line in pins:
            if line.strip():
                pin, net = line.split()
                copy, _, port = pin.partition("/")
                top_net_of[(copy, port)] = net
    top_header, top_names, top_nets = read_spef(top_path)
    part_header, part_names, part_nets = read_spef(part_path)

    # the partition copies, from the top's connections to them
    copies = set()
    for net in top_nets:
        for conn in net[2]:
            fields = conn.split()
            if fields[0] == "*I" and fields[-1] == part_cell:
                copies.add(expand(fields[1], top_names).split(":")[0])
    if not copies:
        sys.exit(f"flat_spef: {top_path} connects no instance of {part_cell}")

    # the partition's nets, and for each of its ports the net that reaches it
    port_net = {}
    for index, net in enumerate(part_nets):
        for conn in net[2]:
            fields = conn.split()
            if fields[0] == "*P":
                port_net[expand(fields[1], part_names)] = index
    ports = set(port_net)
    port_nets = {expand(part_nets[index][0], part_names) for index in port_net.values()}

    def part_node(copy, token):
        node = expand(token, part_names)
        if node in ports:
            return f"{copy}:{node}"
        return f"{copy}/{node}"

    c_top, r_top = top_header["*C_UNIT"], top_header["*R_UNIT"]
    c_part, r_part = part_header["*C_UNIT"], part_header["*R_UNIT"]
    joined = {}
    top_part = {}
    unread = set()
    out = open(out_path, "w")
    out.write('*SPEF "ieee 1481-1999"\n*DESIGN "flat"\n*DATE "-"\n*VENDOR "-"\n*PROGRAM "scripts/flat_spef.py"\n'
              '*VERSION "1"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
              '*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')

    def write_net(name, total, conn, caps, res):
        out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        out.write("".join(line + "\n" for line in conn))
        out.write("*CAP\n")
        out.write("".join(f"{n + 1} {line}\n" for n, line in enumerate(caps)))
        out.write("*RES\n")
        out.write("".join(f"{n + 1} {line}\n" for n, line in enumerate(res)))
        out.write("*END\n\n")

    def part_lines(copy, net):
        if expand(net[0], part_names) in port_nets:
            net = grounded(net, part_names)
        conn, caps, res = [], [], []
        for line in net[2]:
            fields = line.split()
            if fields[0] == "*P":
                continue
            fields[1] = part_node(copy, fields[1])
            conn.append(" ".join(fields))
        caps, res = rc_lines(net, lambda token: part_node(copy, token), c_part, r_part)
        return conn, caps, res

    # the top's nets, each with the partition nets that it reaches
    for net in top_nets:
        name = expand(net[0], top_names)
        total = net[1] * c_top
        conn, caps, res = [], [], []
        for line in net[2]:
            fields = line.split()
            fields[1] = expand(fields[1], top_names)
            instance, _, pin = fields[1].partition(":")
            if fields[0] == "*I" and fields[-1] == part_cell and instance in copies:
                if pin not in port_net:
                    # a port that nothing inside the partition reads keeps the top's own node
                    unread.add(f"{instance}:{pin}")
                    conn.append(" ".join(fields))
                    continue
                key = (instance, pin)
                if key in joined:
                    sys.exit(f"flat_spef: {instance}:{pin} is reached by two top nets")
                joined[key] = name
                part = part_nets[port_net[pin]]
                top_part[key] = (net[1] * c_top, part[1] * c_part)
                more = part_lines(instance, part)
                conn += more[0]
                caps += more[1]
                res += more[2]
                total += part[1] * c_part
                continue
            conn.append(" ".join(fields))
        more = rc_lines(net, lambda token: expand(token, top_names), c_top, r_top)
        write_net(name, total, conn, caps + more[0], res + more[1])

    # every other net of each copy under the copy's name, a port's net that no top net reaches among them
    for copy in sorted(copies):
        written = {port_net[port] for (instance, port) in joined if instance == copy}
        for index, net in enumerate(part_nets):
            if index in written:
                continue
            conn, caps, res = part_lines(copy, net)
            name = f"{copy}/{expand(net[0], part_names)}"
            for port, port_index in port_net.items():
                if port_index == index:
                    if (copy, port) not in top_net_of:
                        sys.exit(f"flat_spef: {pins_path} names no net at {copy}/{port}")
                    name = top_net_of[(copy, port)]
            write_net(name, net[1] * c_part, conn, caps, res)
    out.close()

    # each joined pin with the capacitance of the top's and the partition's part of its net, for the timer's check
    with open(out_path + ".joined", "w") as listing:
        for (copy, port), (top_cap, part_cap) in sorted(top_part.items()):
            listing.write(f"{copy}/{port} {top_cap:.6g} {part_cap:.6g}\n")

    # a port with a net inside the partition that no top net reaches is left open at the top
    open_ports = [f"{copy}:{port}" for copy in sorted(copies) for port in sorted(ports) if (copy, port) not in joined]
    print(f"SPEF JOINED {len(copies)} copies, {len(joined)} nets joined at partition pins, {len(unread)} top nets "
          f"end at a pin that the partition does not read, {len(open_ports)} partition ports open, {out_path}")

if __name__ == "__main__":
    main()
