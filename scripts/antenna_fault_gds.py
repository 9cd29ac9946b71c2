"""Writes the bad input of the GDS antenna check (scripts/antenna_gds.sh): a small layout of two gates, each with
40 um2 of Metal1 on its poly, which is about 300 times its gate area of 0.13 um2. Gate 'bare' has nothing else on its
net and must be caught by the cumulative metal rule (Ant.b). Gate 'diode' also has 1 um2 of n diffusion contacted to
the same Metal1, so it must pass. A third gate, 'late', has its diffusion joined only through Metal2, so its Metal1
counts and it must be caught, as a gate whose driver or diode joins its net on a higher layer.

    python3 scripts/antenna_fault_gds.py OUT.gds
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def gate(cell, layout, x0, diffusion):
    # The transistor: active 1.0 um tall, poly 0.13 um wide across it, carried 0.6 um out onto the field to a contact.
    box(cell, layout, ACTIV, x0 - 0.5, 0.0, x0 + 0.63, 1.0)
    box(cell, layout, GATPOLY, x0, -0.2, x0 + 0.13, 1.8)
    box(cell, layout, GATPOLY, x0 - 0.1, 1.4, x0 + 0.23, 1.8)
    box(cell, layout, CONT, x0 - 0.015, 1.52, x0 + 0.145, 1.68)
    # The Metal1 antenna: 40 x 1 um, from the contact upwards.
    box(cell, layout, METAL1, x0 - 0.5, 1.4, x0 + 0.5, 41.4)
    if diffusion is None:
        return
    # 1 x 1 um of n diffusion with a contact, beside the wire.
    dx = x0 + 3.0
    box(cell, layout, ACTIV, dx, 20.0, dx + 1.0, 21.0)
    box(cell, layout, CONT, dx + 0.42, 20.42, dx + 0.58, 20.58)
    if diffusion == "metal1":
        box(cell, layout, METAL1, x0 - 0.5, 20.3, dx + 0.8, 20.7)
    else:
        # Its own Metal1 pad, joined to the antenna only through Via1 and Metal2.
        box(cell, layout, METAL1, dx + 0.2, 20.2, dx + 0.8, 20.8)
        box(cell, layout, VIA1, dx + 0.41, 20.41, dx + 0.59, 20.59)
        box(cell, layout, VIA1, x0 - 0.09, 30.41, x0 + 0.09, 30.59)
        box(cell, layout, METAL2, x0 - 0.2, 20.2, dx + 0.8, 20.8)
        box(cell, layout, METAL2, x0 - 0.2, 20.2, x0 + 0.2, 30.8)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_fault")
    gate(top, layout, 0.0, None)         # bare: caught
    gate(top, layout, 20.0, "metal1")    # diode: passes
    gate(top, layout, 40.0, "metal2")    # late: caught
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
