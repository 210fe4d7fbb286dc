# an inverter whose input carries a 20 x 20 um Metal2 plate, with a diode that only Metal3 joins to it
import klayout.db as db

layout = db.Layout()
layout.read(cells)
top = layout.create_cell("antenna_plate")
top.insert(db.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.Trans()))
top.insert(db.CellInstArray(layout.cell("sg13g2_antennanp").cell_index(), db.Trans(db.Vector(40000, 0))))

shapes = {
    (19, 0): [(0.385, 1.585, 0.575, 1.775), (40.41, 1.60, 40.60, 1.79)],
    (10, 0): [(0.0, 0.0, 20.0, 20.0), (40.30, 1.50, 40.70, 1.90)],
    (29, 0): [(10.40, 1.60, 10.59, 1.79), (40.41, 1.60, 40.60, 1.79)],
    (30, 0): [(10.30, 1.50, 40.70, 1.90)],
}
for (number, datatype), boxes in shapes.items():
    layer = layout.layer(number, datatype)
    for box in boxes:
        top.shapes(layer).insert(db.DBox(*box).to_itype(layout.dbu))

layout.write(out)
