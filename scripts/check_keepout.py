#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_check  # noqa: E402

LOWEST_FREE_LAYER = "TopMetal1"
ROUTING_BLOCKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GDS_FREE_LAYERS = {126, 133, 134, 189}


# a fifth of the die height, rounded up to the 5 nm manufacturing grid (coordinates in nm)
def keepout_box(x_min, y_min, x_max, y_max):
    side = -(-(y_max - y_min) // 25) * 5
    return (x_max - side, y_max - side, x_max, y_max)


def overlaps(box, shape):
    return shape.xMin() < box[2] and shape.xMax() > box[0] and shape.yMin() < box[3] and shape.yMax() > box[1]


def covers(box, shape):
    return shape.xMin() <= box[0] and shape.yMin() <= box[1] and shape.xMax() >= box[2] and shape.yMax() >= box[3]


def check_odb(path, lefs):
    import odb

    db = layout_check.read_layout(path, lefs)
    block = db.getChip().getBlock()
    tech = db.getTech()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    box = keepout_box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
    print("keep-out %.3f %.3f %.3f %.3f um" % tuple(v / scale for v in box))

    limit = tech.findLayer(LOWEST_FREE_LAYER).getNumber()
    faults = []

    def below(layer):
        return layer is not None and layer.getNumber() < limit

    def add(kind, name, shape):
        faults.append("%s %s at %.3f %.3f %.3f %.3f" % (
            kind, name, shape.xMin() / scale, shape.yMin() / scale,
            shape.xMax() / scale, shape.yMax() / scale))

    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(box, inst.getBBox()):
            add("cell", inst.getName(), inst.getBBox())

    for row in block.getRows():
        if overlaps(box, row.getBBox()):
            add("row", row.getName(), row.getBBox())

    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not overlaps(box, sbox):
                    continue
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    layer = via.getBottomLayer()
                else:
                    layer = sbox.getTechLayer()
                if supply or below(layer):
                    add("special wire on " + layer.getName(), net.getName(), sbox)
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    layer = shape.getTechVia().getBottomLayer() if shape.getTechVia() else shape.getVia().getBottomLayer()
                else:
                    layer = shape.getTechLayer()
                if below(layer) and overlaps(box, shape):
                    add("wire on " + layer.getName(), net.getName(), shape)

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                if below(pin_box.getTechLayer()) and overlaps(box, pin_box):
                    add("pin on " + pin_box.getTechLayer().getName(), bterm.getName(), pin_box)

    for fill in block.getFills():
        rect = fill.getRect()
        if below(fill.getTechLayer()) and overlaps(box, rect):
            add("fill on " + fill.getTechLayer().getName(), "", rect)

    # the blockages are what keeps later steps out, so a floorplan without them fails too
    placement_held = any(
        not blockage.isSoft() and covers(box, blockage.getBBox())
        for blockage in block.getBlockages())
    if not placement_held:
        faults.append("no hard placement blockage covers the keep-out")
    for name in ROUTING_BLOCKED:
        held = any(
            obstruction.getBBox().getTechLayer().getName() == name and covers(box, obstruction.getBBox())
            for obstruction in block.getObstructions())
        if not held:
            faults.append("no routing blockage on %s covers the keep-out" % name)
    return faults


def check_gds(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    boundary = None
    for datatype in (4, 0):
        index = layout.find_layer(189, datatype)
        if index is not None:
            region = kdb.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                boundary = region.bbox()
                break
    if boundary is None:
        boundary = top.bbox()
    box = keepout_box(boundary.left, boundary.bottom, boundary.right, boundary.top)
    scale = layout.dbu
    print("keep-out %.3f %.3f %.3f %.3f um" % tuple(v * scale for v in box))
    area = kdb.Region(kdb.Box(*box))

    faults = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in GDS_FREE_LAYERS:
            continue
        inside = kdb.Region(top.begin_shapes_rec(index)) & area
        if not inside.is_empty():
            found = inside.bbox()
            faults.append("shapes on %d/%d at %.3f %.3f %.3f %.3f" % (
                info.layer, info.datatype, found.left * scale, found.bottom * scale,
                found.right * scale, found.top * scale))
    for inst in top.each_inst():
        found = inst.bbox()
        if found.overlaps(kdb.Box(*box)):
            faults.append("cell %s at %.3f %.3f %.3f %.3f" % (
                inst.cell.name, found.left * scale, found.bottom * scale,
                found.right * scale, found.top * scale))
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Check the northeast keep-out of a layout: no row, cell, supply strap or shape below TopMetal1.")
    parser.add_argument("layout", help=".odb, .def or .gds")
    parser.add_argument("--lef", action="append", default=[], help="LEF to read before a DEF")
    options = parser.parse_args()

    if not os.path.exists(options.layout):
        print("KEEPOUT FAIL: %s not found" % options.layout)
        return 2

    if options.layout.endswith(".gds"):
        faults = check_gds(options.layout)
    else:
        try:
            import odb  # noqa: F401
        except ImportError:
            return layout_check.openroad_rerun(__file__, options.layout, options.lef)
        faults = check_odb(options.layout, options.lef)

    return layout_check.verdict("KEEPOUT", options.layout, faults)


if __name__ == "__main__":
    layout_check.run("KEEPOUT", main)
