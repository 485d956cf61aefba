#!/usr/bin/env python3
"""Write bad inputs for the strict antenna check.

plain GDS
    a gate whose Metal1 plate gives it a ratio of 5,000 with no diode on the
    net, which the PDK's deck flags too
late GDS
    the same gate and plate with a diffusion that joins the net only through
    Metal2, which the PDK's deck counts as a diode and the strict check
    does not
"""
import sys

import pya

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(pya.DBox(x1, y1, x2, y2))


def write(path, late_diode):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cuanza_chip")

    # gate of 1.0 x 0.5 um, contacted on the poly beyond the active area
    box(top, layout, ACTIV, 0.0, 0.0, 1.0, 2.0)
    box(top, layout, GATPOLY, -0.5, 0.75, 2.0, 1.25)
    box(top, layout, GATPOLY, 1.5, 0.6, 2.2, 1.4)
    box(top, layout, CONT, 1.73, 0.93, 1.89, 1.09)

    # plate of 2,500 um2 on the gate's net
    box(top, layout, METAL1, 1.5, 0.0, 51.5, 50.0)

    if late_diode:
        # n diffusion of 1 um2 on its own Metal1, joined to the plate by Metal2
        box(top, layout, ACTIV, 60.0, 0.0, 61.0, 1.0)
        box(top, layout, CONT, 60.42, 0.42, 60.58, 0.58)
        box(top, layout, METAL1, 60.3, 0.3, 60.7, 0.7)
        box(top, layout, VIA1, 60.405, 0.405, 60.595, 0.595)
        box(top, layout, VIA1, 50.405, 0.405, 50.595, 0.595)
        box(top, layout, METAL2, 50.3, 0.3, 60.7, 0.7)

    layout.write(path)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("plain", "late"):
        sys.exit("usage: bad_antenna.py plain|late GDS")
    write(sys.argv[2], sys.argv[1] == "late")


if __name__ == "__main__":
    main()
