"""Writes a small layout whose inverter input collects 120 um2 of Metal2 before its driver joins it on Metal3."""

import os
import sys

import klayout.db as db

# LAYERS
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

CELL_GDS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")


def pin_box(cell, layout, name):
    """The Metal1 pin shape of cell that holds the label name."""
    pin_layer = layout.find_layer(8, 2)
    label_layer = layout.find_layer(8, 25)
    for label in cell.shapes(label_layer).each():
        if label.is_text() and label.text.string == name:
            point = label.text.trans.disp
            for shape in cell.shapes(pin_layer).each():
                if shape.box.contains(point):
                    return shape.box
    sys.exit(f"no pin {name} in {cell.name}")


def via_box(center):
    return db.Box(center.x - 95, center.y - 95, center.x + 95, center.y + 95)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_case.py OUTPUT.gds")

    layout = db.Layout()
    layout.read(CELL_GDS)
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    inverter = layout.cell("sg13g2_inv_1")
    driver = layout.cell("sg13g2_buf_1")

    # PLACEMENT
    # The driver sits 20 um west of the inverter, both in one row.
    driver_origin = db.Trans(db.Vector(-20000, 0))
    top.insert(db.CellInstArray(driver.cell_index(), driver_origin))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

    shapes = {layer: top.shapes(layout.layer(*layer)) for layer in (METAL1, VIA1, METAL2, VIA2, METAL3)}

    # INPUT WIRE
    # 400 um of 0.3 um Metal2 eastwards from the inverter's input pin.
    input_pin = pin_box(inverter, layout, "A")
    input_via = input_pin.center()
    shapes[VIA1].insert(via_box(input_via))
    shapes[METAL2].insert(db.Box(input_via.x - 150, input_via.y - 150, input_via.x + 400000, input_via.y + 150))

    # DRIVER ON METAL3
    # The driver's output climbs to its own Metal2 landing and reaches the wire only on Metal3.
    output_pin = pin_box(driver, layout, "X").transformed(driver_origin)
    output_via = output_pin.center()
    shapes[VIA1].insert(via_box(output_via))
    shapes[METAL2].insert(db.Box(output_via.x - 250, output_via.y - 250, output_via.x + 250, output_via.y + 250))
    shapes[VIA2].insert(via_box(output_via))
    wire_via = db.Point(input_via.x + 5000, input_via.y)
    shapes[VIA2].insert(via_box(wire_via))
    low = min(output_via.y, wire_via.y)
    high = max(output_via.y, wire_via.y)
    shapes[METAL3].insert(db.Box(output_via.x - 250, low - 250, output_via.x + 250, high + 250))
    shapes[METAL3].insert(db.Box(output_via.x - 250, wire_via.y - 250, wire_via.x + 250, wire_via.y + 250))

    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
