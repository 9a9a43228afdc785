import json
import sys

import klayout.db as db

USAGE = "usage: $PYTHON_EXE scripts/antenna_case.py NETS_JSON SET OUT_GDS"

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Via1": (19, 0),
    "Metal2": (10, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
    "DiodeRecog": (99, 31),
}
PITCH_UM = 20.0
CONT_UM = 0.16
VIA_UM = 0.19
PAD_UM = 0.4
DIODE_UM = 0.6


def box(cell, layout, layer, x1, y1, x2, y2):
    dbu = layout.dbu
    cell.shapes(layout.layer(*LAYERS[layer])).insert(
        db.Box(round(min(x1, x2) / dbu), round(min(y1, y2) / dbu), round(max(x1, x2) / dbu), round(max(y1, y2) / dbu)))


def square(cell, layout, layer, x, y, size):
    box(cell, layout, layer, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def diode(cell, layout, x, y):
    square(cell, layout, "Activ", x, y, DIODE_UM)
    square(cell, layout, "DiodeRecog", x, y, DIODE_UM + 0.2)
    square(cell, layout, "Cont", x, y, CONT_UM)
    square(cell, layout, "Metal1", x, y, PAD_UM)


def draw_net(cell, layout, net, x):
    width, length = net["gate_um"]
    wire_length, wire_width = net["metal2_um"]

    # GATE AND POLY CONTACT
    box(cell, layout, "Activ", x, 0.0, x + 1.0, width)
    box(cell, layout, "GatPoly", x + 0.5 - length / 2, -0.2, x + 0.5 + length / 2, width + 1.0)
    pad_y = width + 0.8
    square(cell, layout, "GatPoly", x + 0.5, pad_y, PAD_UM)
    square(cell, layout, "Cont", x + 0.5, pad_y, CONT_UM)
    square(cell, layout, "Metal1", x + 0.5, pad_y, PAD_UM)
    metal1_um2 = PAD_UM * PAD_UM

    # ANTENNA WIRE
    square(cell, layout, "Via1", x + 0.5, pad_y, VIA_UM)
    top = pad_y + wire_length
    box(cell, layout, "Metal2", x + 0.5 - wire_width / 2, pad_y, x + 0.5 + wire_width / 2, top)

    # DIODE
    # A diode joined on Metal1 protects the gate while Metal2 is etched. One joined only
    # through Metal3 does not, and the kit's deck still counts it as protection.
    if net["diode"] == "Metal1":
        diode_x = x + 2.5
        diode(cell, layout, diode_x, pad_y)
        box(cell, layout, "Metal1", x + 0.5, pad_y - PAD_UM / 2, diode_x, pad_y + PAD_UM / 2)
        metal1_um2 = (diode_x - x - 0.5 + PAD_UM) * PAD_UM
    elif net["diode"] == "Metal3":
        diode_x = x + 5.0
        diode(cell, layout, diode_x, top)
        square(cell, layout, "Via1", diode_x, top, VIA_UM)
        square(cell, layout, "Metal2", diode_x, top, PAD_UM)
        square(cell, layout, "Via2", diode_x, top, VIA_UM)
        square(cell, layout, "Via2", x + 0.5, top - 0.2, VIA_UM)
        box(cell, layout, "Metal3", x + 0.5 - PAD_UM / 2, top - 0.4, diode_x + PAD_UM / 2, top + PAD_UM / 2)
    elif net["diode"] is not None:
        raise ValueError(f"{net['name']}: diode must be null, Metal1 or Metal3")

    ratio = (metal1_um2 + wire_length * wire_width) / (width * length)
    print(f"{net['name']}: gate {width * length:.4f} um2, ratio {ratio:.1f} up to Metal2, "
          f"diode {net['diode'] or 'none'}")


def main():
    if len(sys.argv) != 4:
        print(USAGE)
        return 2
    with open(sys.argv[1]) as handle:
        nets = json.load(handle)[sys.argv[2]]
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    for index, net in enumerate(nets):
        draw_net(cell, layout, net, index * PITCH_UM)
    layout.write(sys.argv[3])
    return 0


if __name__ == "__main__":
    sys.exit(main())
