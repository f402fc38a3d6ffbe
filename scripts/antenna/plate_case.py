"""Bad input of the strict antenna deck.

Writes a gate whose poly is joined to a 40 x 40 um Metal1 plate with no
diffusion on the net, which the deck must flag, and the same gate with an
N+ diffusion on its plate, which it must not.

Usage: python plate_case.py OUT.gds
"""

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, PSD = (1, 0), (5, 0), (6, 0), (8, 0), (14, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def gate_with_plate(cell, layout, x, diode):
    # Gate of 0.13 x 1.0 um: Activ 1.0 um high, poly 0.13 um wide across it
    box(cell, layout, ACTIV, x, 0.0, x + 1.0, 1.0)
    box(cell, layout, GATPOLY, x + 0.435, -0.5, x + 0.565, 2.0)
    # Poly pad, contact and a 40 x 40 um Metal1 plate on it
    box(cell, layout, GATPOLY, x + 0.3, 2.0, x + 0.7, 2.4)
    box(cell, layout, CONT, x + 0.42, 2.12, x + 0.58, 2.28)
    box(cell, layout, METAL1, x + 0.3, 2.0, x + 40.3, 42.0)
    if diode:
        # N+ diffusion under the plate, contacted to it
        box(cell, layout, ACTIV, x + 10.0, 10.0, x + 11.0, 11.0)
        box(cell, layout, CONT, x + 10.42, 10.42, x + 10.58, 10.58)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("plate_case")
    gate_with_plate(top, layout, 0.0, diode=False)
    gate_with_plate(top, layout, 60.0, diode=True)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
