#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_check  # noqa: E402


def off_grid(grid, *values):
    return any(value % grid for value in values)


def check(path, lefs):
    db = layout_check.read_layout(path, lefs)
    block = db.getChip().getBlock()
    tech = db.getTech()
    scale = block.getDbUnitsPerMicron()

    # a kit without a manufacturing grid is held to one database unit
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    print("manufacturing grid %d nm" % (grid * 1000 // scale))

    faults = []
    shapes = 0

    def add(kind, name, shape):
        faults.append("%s %s at %.4f %.4f %.4f %.4f" % (
            kind, name, shape.xMin() / scale, shape.yMin() / scale,
            shape.xMax() / scale, shape.yMax() / scale))

    # supply shapes, vias by their origin and outline
    for net in block.getNets():
        if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                shapes += 1
                if sbox.isVia():
                    x, y = sbox.getViaXY()
                    if off_grid(grid, x, y, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()):
                        add("via", net.getName(), sbox)
                elif off_grid(grid, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()):
                    add("shape on " + sbox.getTechLayer().getName(), net.getName(), sbox)

    # pins
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                shapes += 1
                if off_grid(grid, pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax()):
                    add("pin on " + pin_box.getTechLayer().getName(), bterm.getName(), pin_box)

    print("%d supply and pin shapes read" % shapes)
    if shapes == 0:
        faults.append("no supply shape or pin to check")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Check that every supply shape and pin of a layout lies on the manufacturing grid.")
    parser.add_argument("layout", help=".odb or .def")
    parser.add_argument("--lef", action="append", default=[], help="LEF to read before a DEF")
    options = parser.parse_args()

    if not os.path.exists(options.layout):
        print("GRID FAIL: %s not found" % options.layout)
        return 2

    try:
        import odb  # noqa: F401
    except ImportError:
        return layout_check.openroad_rerun(__file__, options.layout, options.lef)
    faults = check(options.layout, options.lef)

    return layout_check.verdict("GRID", options.layout, faults)


if __name__ == "__main__":
    layout_check.run("GRID", main)
