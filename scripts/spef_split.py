#!/usr/bin/env python3
"""Nets of a SPEF whose resistor network does not join all their pins.

The extractor builds each net's network from the order it gives the net's wire, and on some wires of the
detailed router it leaves a group of pins joined to one another but not to the driver, although the wire is
whole (the layout passes LVS). Such a net is read with partial parasitics. This lists every net with two or
more pins whose network, with its pins, falls into more than one part, and every such net without a
resistor section. With --check it exits 1 when it lists any.

usage: spef_split.py [--check] FILE.spef
"""
import sys


def parts(pins, edges):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent[find(a)] = find(b)
    return len({find(pin) for pin in pins})


def split_nets(lines):
    names = {}
    found = []
    net = None
    section = None
    pins = []
    edges = []
    has_res = False

    def close():
        if net is None or len(pins) < 2:
            return
        if not has_res or parts(pins, edges) > 1:
            found.append(names.get(net, net))

    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        head = fields[0]
        if head == "*NAME_MAP":
            section = "map"
        elif head == "*D_NET":
            close()
            net, section, pins, edges, has_res = fields[1], None, [], [], False
        elif head == "*CONN":
            section = "conn"
        elif head == "*CAP":
            section = "cap"
        elif head == "*RES":
            section = "res"
            has_res = True
        elif head == "*END":
            close()
            net, section = None, None
        elif section == "map" and head.startswith("*") and len(fields) == 2:
            names[head] = fields[1]
        elif section == "conn" and head in ("*I", "*P") and len(fields) >= 3:
            pins.append(fields[1])
        elif section == "res":
            if len(fields) < 4:
                raise SystemExit(f"spef_split: line {number} of the resistor section can't be read: {line.strip()}")
            edges.append((fields[1], fields[2]))
        elif section == "conn" and head.startswith("*") and head not in ("*I", "*P", "*N"):
            raise SystemExit(f"spef_split: line {number} of a connection section can't be read: {line.strip()}")
    if net is not None:
        raise SystemExit("spef_split: the last net has no *END")
    return found


def main(argv):
    check = "--check" in argv
    files = [arg for arg in argv if arg != "--check"]
    if len(files) != 1:
        raise SystemExit(__doc__)
    with open(files[0]) as spef:
        lines = spef.readlines()
    if not any(line.startswith("*D_NET") for line in lines):
        raise SystemExit(f"spef_split: {files[0]} holds no net")
    found = split_nets(lines)
    for name in found:
        print(name)
    if check:
        print(f"SPEF SPLIT {'FAIL' if found else 'PASS'}: {len(found)} nets with pins outside the driver's network",
              file=sys.stderr)
        return 1 if found else 0
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
