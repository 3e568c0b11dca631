#!/usr/bin/env python3
"""Write the spoiled input of the strict antenna check: a GDS of one gate.

The gate's net carries a Metal2 plate of about 350 um2 on a gate of 0.13 um2
(a ratio near 2,700, against 200 without a diode and 20,000 with one). Its
protection diode joins the net only through Metal3, so while Metal1 and
Metal2 are etched the gate has no diode. The kit's deck counts the diode for
every layer and passes the cell; the strict deck must flag Ant.b_Metal2.

Usage: antenna_bad_gds.py OUT.gds   (needs the klayout Python module)
"""
import sys

import klayout.db as db

# layer/datatype of the kit's drawing layers, as its layer map names them
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0))


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*layer)
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    # transistor: a 0.13 um gate across a 1 um wide active strip
    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.935, -0.3, 1.065, 1.6)
    # poly pad over field, contact, Metal1 and Via1 up to the plate
    box(GATPOLY, 0.6, 1.6, 1.4, 2.4)
    box(CONT, 0.92, 1.92, 1.08, 2.08)
    box(METAL1, 0.8, 1.8, 1.2, 2.2)
    box(VIA1, 0.905, 1.905, 1.095, 2.095)
    # the antenna: a Metal2 plate of 39.5 x 9 um
    box(METAL2, 0.5, 1.5, 40.0, 10.5)

    # diode: 1 um2 of n+ active, joined by Metal1, Metal2 and then Metal3 only
    box(ACTIV, 60.0, 0.0, 61.0, 1.0)
    box(CONT, 60.42, 0.42, 60.58, 0.58)
    box(METAL1, 60.3, 0.3, 60.7, 0.7)
    box(VIA1, 60.405, 0.405, 60.595, 0.595)
    box(METAL2, 60.2, 0.2, 60.8, 6.0)
    box(VIA2, 60.405, 5.405, 60.595, 5.595)
    box(VIA2, 38.405, 5.405, 38.595, 5.595)
    box(METAL3, 38.2, 5.2, 60.8, 5.8)

    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
