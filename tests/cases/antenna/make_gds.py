"""Antenna cases

Writes small layouts for the GDS antenna check from the kit's own cells: an
inverter whose input carries a long Metal2 wire, alone, with a diode joined on
Metal1, and with a diode joined only through Metal3. Run with the Python that
has the klayout module:

    $PYTHON_EXE tests/cases/antenna/make_gds.py OUT_DIR
"""

import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# Metal2 wire of 0.2 x 600 um on a gate of 0.2418 um2, a ratio near 500
WIRE_LENGTH = 600.0
WIRE_WIDTH = 0.2

CASES = ("bare", "diode_metal1", "diode_metal3")


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def via_stack(cell, layout, x, y, cuts):
    # Cut and landing pads in Metal1 to Metal3, each 0.19 um cut inside 0.3 um pads
    pads = {VIA1: (METAL1, METAL2), VIA2: (METAL2, METAL3)}
    for cut in cuts:
        for metal in pads[cut]:
            box(cell, layout, metal, x - 0.15, y - 0.15, x + 0.15, y + 0.15)
        box(cell, layout, cut, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def write_case(name, library, out_dir):
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(library)
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    top = layout.create_cell(name)
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))

    # Join the inverter's input (Metal1 0.31..0.625 x 1.52..1.85) to the long Metal2 wire
    pin_x, pin_y = 0.4675, 1.685
    via_stack(top, layout, pin_x, pin_y, [VIA1])
    box(top, layout, METAL2, pin_x - WIRE_WIDTH / 2, pin_y - WIRE_WIDTH / 2,
        pin_x + WIRE_LENGTH, pin_y + WIRE_WIDTH / 2)

    # Place the diode to the west, clear of the inverter's output, its pin A at x 0.38..0.63
    if name != "bare":
        diode_x = -10.08
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(diode_x, 0)))
        diode_pin_x, diode_pin_y = diode_x + 0.505, 2.38
        if name == "diode_metal1":
            box(top, layout, METAL1, diode_pin_x - 0.125, pin_y - 0.15, pin_x, pin_y + 0.15)
        else:
            # Up to Metal3 at both ends, so the diode joins the wire one layer above it
            via_stack(top, layout, diode_pin_x, diode_pin_y, [VIA1, VIA2])
            end_x = pin_x + 20.0
            via_stack(top, layout, end_x, pin_y, [VIA2])
            box(top, layout, METAL3, diode_pin_x - 0.15, pin_y - 0.15, end_x + 0.15, pin_y + 0.15)
            box(top, layout, METAL3, diode_pin_x - 0.15, pin_y - 0.15, diode_pin_x + 0.15, diode_pin_y + 0.15)

    # Drop every cell that the case does not use
    keep = {top.cell_index(), inverter.cell_index(), diode.cell_index()}
    for cell_index in list(top.each_child_cell()):
        keep.add(cell_index)
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep and cell.is_top():
            layout.prune_cell(cell.cell_index(), -1)

    path = os.path.join(out_dir, f"{name}.gds")
    layout.write(path)
    print(f"make_gds: wrote {path}")


def main():
    out_dir = sys.argv[1]
    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    os.makedirs(out_dir, exist_ok=True)
    for name in CASES:
        write_case(name, library, out_dir)


if __name__ == "__main__":
    main()
