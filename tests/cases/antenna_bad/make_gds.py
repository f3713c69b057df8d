"""Writes antenna_bad.gds, the bad input of scripts/check_antenna_gds.sh.

Usage: $PYTHON_EXE tests/cases/antenna_bad/make_gds.py OUTPUT.gds

Three transistor gates of 0.15 um2 each, drawn on the IHP SG13G2 layers that
the kit's antenna deck reads (Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0,
Via1 19/0, Metal2 10/0, Via2 29/0, Metal3 30/0):
  A at x 0:   a Metal2 plate of 40 um2 and no diode. Cumulative ratio on
              Metal2 about 270, over the limit of 200 in any deck.
  B at x 30:  the same plate, and a diffusion of 4 um2 that only Metal3
              joins. The kit's deck counts that diffusion as a diode; the
              check's stricter copy counts it from Metal3 up, so the gate
              breaks the limit on Metal2.
  C at x 60:  a Metal2 pad of 1 um2 and no diode, well under the limit.
  D at x 90:  a Metal2 plate of 31.5 um2 and no diode, ratio about 212: over
              the limit of 200, within the allowance of 220 of the stricter
              copy, so it is listed and stands.
Top cell antenna_bad holds all four, and the check must fail on A and B
alone and list D as standing; top cell antenna_stands holds C and D, and
the check must pass it with D listed.
"""
import sys

import klayout.db as kdb

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}


def main(path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")
    stands = layout.create_cell("antenna_stands")
    index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}

    def box(layer, x0, y0, x1, y1, cell=top):
        cell.shapes(index[layer]).insert(kdb.DBox(x0, y0, x1, y1))

    def gate(x, plate, cell=top):
        def box(layer, x0, y0, x1, y1):
            cell.shapes(index[layer]).insert(kdb.DBox(x0, y0, x1, y1))
        # Transistor: diffusion 2 x 1 um, poly 0.15 um wide across it
        box("Activ", x, 0.0, x + 2.0, 1.0)
        box("GatPoly", x + 0.925, -0.3, x + 1.075, 1.5)
        # Poly pad off the diffusion, contact, Metal1, Via1
        box("GatPoly", x + 0.7, 1.5, x + 1.3, 2.1)
        box("Cont", x + 0.92, 1.72, x + 1.08, 1.88)
        box("Metal1", x + 0.75, 1.55, x + 1.25, 2.05)
        box("Via1", x + 0.905, 1.705, x + 1.095, 1.895)
        # Metal2 over the via
        box("Metal2", *plate)

    gate(0.0, (0.5, 1.5, 10.5, 5.5))
    gate(30.0, (30.5, 1.5, 40.5, 5.5))
    for cell in (top, stands):
        gate(60.0, (60.75, 1.55, 61.75, 2.55), cell)
        gate(90.0, (90.5, 1.5, 96.8, 6.5), cell)

    # B's diffusion: Activ 2 x 2 um at x 45, joined by Cont, Metal1, Via1 and
    # a Metal2 pad to Via2, and by Metal3 to Via2 on B's plate.
    box("Activ", 45.0, 10.0, 47.0, 12.0)
    box("Cont", 45.92, 10.92, 46.08, 11.08)
    box("Metal1", 45.7, 10.7, 46.3, 11.3)
    box("Via1", 45.905, 10.905, 46.095, 11.095)
    box("Metal2", 45.6, 10.6, 46.4, 11.4)
    box("Via2", 45.905, 10.905, 46.095, 11.095)
    box("Metal3", 39.0, 10.6, 46.4, 11.4)
    box("Metal3", 39.0, 4.5, 39.8, 11.4)
    box("Via2", 39.305, 4.805, 39.495, 4.995)

    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
