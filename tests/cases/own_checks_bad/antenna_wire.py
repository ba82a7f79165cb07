# klayout -zz -r antenna_wire.py -rd cells=KIT_STDCELL_GDS -rd output=GDS
# Three inverters from the kit's cells, each with a long wire on its input. The first has no diode, the second a
# diode that joins its wire on Metal2, the wire's own layer, and the third a diode that joins its Metal3 wire only
# through Metal4. The antenna check must flag the first and the third, and pass the second.
import pya

layers = {
    "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0),
    "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
}

layout = pya.Layout()
layout.read(cells)
top = layout.create_cell("antenna_wire")
layout.dbu = 0.001
index = {name: layout.layer(*number) for name, number in layers.items()}
inverter = layout.cell("sg13g2_inv_1").cell_index()
diode = layout.cell("sg13g2_antennanp").cell_index()


def box(layer, x1, y1, x2, y2):
    top.shapes(index[layer]).insert(pya.DBox(x1, y1, x2, y2))


def via(layer, x, y):
    box(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def place(cell, x, y):
    top.insert(pya.DCellInstArray(cell, pya.DTrans(x, y)))


# input pin centres from the cells' LEF (sg13g2_inv_1 A, sg13g2_antennanp A)
inverter_pin = (0.4675, 1.685)
diode_pin = (0.68, 2.38)

for row, (wire_layer, diode_layer) in enumerate([("Metal2", None), ("Metal2", "Metal2"), ("Metal3", "Metal4")]):
    y = row * 20.0
    place(inverter, 0.0, y)
    pin_x, pin_y = inverter_pin[0], y + inverter_pin[1]
    via("Via1", pin_x, pin_y)
    box("Metal2", pin_x - 0.15, pin_y - 0.15, pin_x + 0.15, pin_y + 0.15)
    if wire_layer == "Metal3":
        via("Via2", pin_x, pin_y)
        box("Metal3", pin_x - 0.15, pin_y - 0.15, pin_x + 0.15, pin_y + 0.15)

    # 400 um of wire, 120 um2 against 0.24 um2 of gate
    box(wire_layer, pin_x, pin_y - 0.15, pin_x + 400.0, pin_y + 0.15)

    if diode_layer is None:
        continue
    diode_x = 10.0
    place(diode, diode_x, y)
    dx, dy = diode_x + diode_pin[0], y + diode_pin[1]
    via("Via1", dx, dy)
    box("Metal2", dx - 0.15, dy - 0.15, dx + 0.15, dy + 0.15)
    if diode_layer == "Metal2":
        box("Metal2", dx - 0.15, pin_y - 0.15, dx + 0.15, dy + 0.15)
        continue

    # the diode's stack rises to Metal4 away from the wire, and Metal4 comes down onto the wire's far end
    via("Via2", dx, dy)
    box("Metal3", dx - 0.15, dy - 0.15, dx + 0.15, dy + 0.15)
    via("Via3", dx, dy)
    box("Metal4", dx - 0.15, dy - 0.15, dx + 0.15, dy + 0.15)
    end_x = pin_x + 399.8
    box("Metal4", dx - 0.15, dy - 0.15, end_x + 0.15, dy + 0.15)
    box("Metal4", end_x - 0.15, pin_y - 0.15, end_x + 0.15, dy + 0.15)
    via("Via3", end_x, pin_y)

# only the new top and the two cells it uses are written
options = pya.SaveLayoutOptions()
options.add_cell(top.cell_index())
layout.write(output, options)
