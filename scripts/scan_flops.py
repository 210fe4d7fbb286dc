#!/usr/bin/env python3
"""Count the scan flip-flops of a netlist that must sit on a chain, and the spares left out."""
import argparse
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
SKIPPED = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def plan_value(text, name):
    match = re.search(rf"^set {name} (\S+)$", text, re.M)
    if not match:
        fail(f"the spare plan sets no {name}")
    return match.group(1)


def statements(path):
    """Yield (line, tokens) for each statement, endmodule being a statement of its own."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    line = 1
    position = 0
    current = []
    start = None
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        token = match.group()
        if token.startswith("//") or token.startswith("/*"):
            continue
        if not current and token == "endmodule":
            yield line, [token]
            continue
        if not current:
            start = line
        if token == ";":
            yield start, current
            current = []
        else:
            current.append(token)
    if current:
        fail(f"{path} line {start}: statement without an end")


def name(token):
    return token[1:] if token.startswith("\\") else token


def directions(path):
    """Pin directions of each cell model."""
    found = {}
    module = None
    for line, tokens in statements(path):
        if tokens[0] == "module":
            module = tokens[1]
            found[module] = {}
        elif tokens[0] in ("input", "output", "inout") and module:
            for token in tokens[1:]:
                if token != ",":
                    found[module][token] = tokens[0]
        elif tokens[0] == "endmodule":
            module = None
    if not found:
        fail(f"{path}: no cell models")
    return found


def instances(path):
    """(module, master, name, {pin: net or None}) of each instance."""
    module = None
    for line, tokens in statements(path):
        if tokens[0] == "module":
            module = tokens[1]
            continue
        if tokens[0] == "endmodule" or tokens[0] in SKIPPED:
            continue
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            fail(f"{path} line {line}: unparsed statement starting {' '.join(tokens[:3])}")
        pins = {}
        body = tokens[3:-1]
        i = 0
        while i < len(body):
            if body[i] != "." or i + 2 >= len(body) or body[i + 2] != "(":
                fail(f"{path} line {line}: unparsed connection of {name(tokens[1])}")
            pin = body[i + 1]
            depth = 1
            j = i + 3
            while j < len(body) and depth > 0:
                depth += {"(": 1, ")": -1}.get(body[j], 0)
                j += 1
            if depth > 0:
                fail(f"{path} line {line}: unbalanced connection of {name(tokens[1])}")
            pins[pin] = "".join(name(token) for token in body[i + 3:j - 1]) or None
            i = j
            if i < len(body):
                if body[i] != ",":
                    fail(f"{path} line {line}: unparsed connection of {name(tokens[1])}")
                i += 1
        yield module, tokens[0], name(tokens[1]), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cells", help="cell models with port directions (Verilog)")
    parser.add_argument("netlist")
    parser.add_argument("--plan", default="flow/common/spare_plan.tcl")
    args = parser.parse_args()
    try:
        plan = open(args.plan).read()
    except OSError as error:
        fail(f"{args.plan}: {error.strerror}")
    prefix = plan_value(plan, "spare_prefix")
    clock = plan_value(plan, "spare_clock_pin")
    models = directions(args.cells)

    tied = set()
    flops = []
    for module, master, inst, pins in instances(args.netlist):
        if master.startswith("sg13g2_tie") or master.startswith("sg13g2_sdf"):
            if master not in models:
                fail(f"no model of {master}")
        if master.startswith("sg13g2_tie"):
            tied.update((module, net) for pin, net in pins.items() if net and models[master].get(pin) == "output")
        elif master.startswith("sg13g2_sdf"):
            flops.append((module, master, inst, pins))

    # a spare carries the prefix and has every input but its clock on a net driven by a tie cell
    spares = 0
    for module, master, inst, pins in flops:
        inputs = [pin for pin, direction in models[master].items() if direction == "input" and pin != clock]
        if inst.startswith(prefix) and all((module, pins.get(pin)) in tied for pin in inputs):
            spares += 1
    print(len(flops) - spares, spares)


if __name__ == "__main__":
    main()
