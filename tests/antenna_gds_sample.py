# ------------------------------------------------------------------
# antenna_gds_sample.py   gate whose diode joins only on Metal5
# ------------------------------------------------------------------

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("snowfinch_det")


def draw(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(kdb.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))


ACTIV, GATPOLY, CONT, METAL1 = 1, 5, 6, 8
VIA1, METAL2, VIA2, METAL3, VIA3, METAL4, VIA4, METAL5 = 19, 10, 29, 30, 49, 50, 66, 67


def stack(x, y):
    """Cont up to Metal4 at (x, y), 0.16 um cuts in 0.5 um pads."""
    draw(CONT, x, y, x + 0.16, y + 0.16)
    for metal in (METAL1, METAL2, METAL3, METAL4):
        draw(metal, x - 0.17, y - 0.17, x + 0.33, y + 0.33)
    for via in (VIA1, VIA2, VIA3):
        draw(via, x - 0.03, y - 0.03, x + 0.19, y + 0.19)


# Gate of 0.2 by 1.0 um, its poly contacted off the active area
draw(ACTIV, 0.0, 0.0, 2.0, 1.0)
draw(GATPOLY, 0.9, -0.5, 1.1, 2.0)
draw(GATPOLY, 0.7, 1.4, 1.3, 2.0)
stack(0.92, 1.62)

# Metal4 plate of 60 um2 on the gate's stack: a ratio of 300 from Metal4
draw(METAL4, 0.75, 1.45, 30.75, 3.45)

# N+ diode of 1 um2, joined to the plate only through Metal5
draw(ACTIV, 40.0, 0.0, 41.0, 1.0)
stack(40.42, 0.42)
draw(VIA4, 40.4, 0.4, 40.6, 0.6)
draw(VIA4, 30.4, 2.4, 30.6, 2.6)
draw(METAL5, 30.2, 0.2, 40.8, 2.8)

layout.write(sys.argv[1])
