"""Write the layouts that the strict antenna check is tested on.

Each layout holds one transistor gate whose poly is contacted to a Metal1
wire, drawn on the kit's layer numbers:

  long_wire.gds   an 80 um Metal1 wire on a 0.065 um2 gate, with a driver's
                  diffusion that joins the wire only through Via1, Metal2
                  and Via1 again; the wire's Metal1 area is more than 200
                  times the gate area before Metal2 connects the driver, so
                  the strict check must report it
  short_wire.gds  the same with a 4 um wire, within the ratio: must pass

Usage: python make_cases.py OUTDIR   (run with a Python that has klayout)
"""
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def write_case(path, wire_um):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*layer)
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    # the gate: poly 0.13 um wide across a 0.5 um active strip
    box(ACTIV, 0.0, 0.0, 2.0, 0.5)
    box(GATPOLY, 0.935, -0.3, 1.065, 1.6)
    # poly contact on field oxide, and the Metal1 wire from it
    box(GATPOLY, 0.84, 1.1, 1.16, 1.6)
    box(CONT, 0.92, 1.27, 1.08, 1.43)
    box(METAL1, 0.85, 1.2, 1.15 + wire_um, 1.5)
    # the driver's diffusion, contacted to a Metal1 island
    dx = 1.15 + wire_um + 3.0
    box(ACTIV, dx, 0.0, dx + 1.0, 1.0)
    box(CONT, dx + 0.42, 0.42, dx + 0.58, 0.58)
    box(METAL1, dx + 0.3, 0.3, dx + 0.7, 0.7)
    # joined to the wire's end only through Metal2
    box(VIA1, dx + 0.41, 0.41, dx + 0.59, 0.59)
    box(VIA1, 0.91 + wire_um, 1.26, 1.09 + wire_um, 1.44)
    box(METAL2, 0.8 + wire_um, 1.15, 1.2 + wire_um, 1.55)
    box(METAL2, 0.8 + wire_um, 0.3, dx + 0.7, 1.55)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write_case(os.path.join(out, "long_wire.gds"), 80.0)
    write_case(os.path.join(out, "short_wire.gds"), 4.0)


if __name__ == "__main__":
    main()
