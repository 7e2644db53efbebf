import pya

# LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def box(layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    top.shapes(index).insert(pya.DBox(x0, y0, x1, y1))


def gate_on_wire(y, length):
    """An NMOS gate of 0.5 x 0.13 um, contacted at its top end and run out on Metal1 over length um."""
    box(ACTIV, 0.0, y, 2.0, y + 0.5)
    box(GATPOLY, 0.935, y - 0.18, 1.065, y + 0.9)
    box(GATPOLY, 0.85, y + 0.9, 1.15, y + 1.2)
    box(CONT, 0.92, y + 0.97, 1.08, y + 1.13)
    box(METAL1, 0.85, y + 0.9, 0.85 + length, y + 1.2)
    return 0.85 + length


# GATE ON A BARE WIRE
gate_on_wire(0.0, 200.0)

# GATE JOINED TO A DRAIN ON METAL2 ONLY
# The kit's own deck takes the drain as protection on every layer, and the strict copy does not.
end = gate_on_wire(10.0, 100.0)
box(VIA1, end - 0.25, 10.955, end - 0.06, 11.145)
box(METAL2, end - 0.3, 10.9, end, 16.0)
box(VIA1, end - 0.25, 15.755, end - 0.06, 15.945)
box(METAL1, end - 0.3, 15.0, end, 16.0)
box(CONT, end - 0.23, 15.2, end - 0.07, 15.36)
box(ACTIV, end - 0.5, 14.9, end + 0.2, 15.6)

layout.write(out)
