# ============================================================================
# antenna_bad.py : a layout that the strict antenna check must fail
# ============================================================================
"""Run as: klayout -zz -r tests/cases/antenna_bad.py -rd out_file=GDS

Writes cell antenna_bad: one transistor gate (0.13 x 1.0 um of GatPoly over
Activ) whose poly is contacted on field oxide and joined to a Metal1 plate
of 1 x 60 um, a Metal1 antenna ratio of about 460, over twice the rule. A
diffusion of 1 x 1 um (a diode) joins the net only through Metal2, so the
Metal1 plate is charged while the diode is still apart: the kit's own deck,
which counts a diode on any layer, passes it, and the strict copy must not.
Layer numbers are the kit's drawing layers (Activ 1, GatPoly 5, Cont 6,
Metal1 8, Metal2 10, Via1 19, datatype 0).
"""

import pya

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_bad")


def box(layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, 0)).insert(pya.DBox(x1, y1, x2, y2))


box(1, 0.0, 0.0, 1.0, 1.0)        # Activ
box(5, 0.435, -0.3, 0.565, 1.9)   # GatPoly across it, out to field above
box(5, 0.3, 1.5, 0.7, 1.9)        # poly landing pad on field
box(6, 0.42, 1.62, 0.58, 1.78)    # Cont on the pad
box(8, 0.0, 1.5, 60.0, 2.5)       # Metal1 plate over the contact

box(1, 70.0, 0.0, 71.0, 1.0)      # diode diffusion, apart from the gate
box(6, 70.42, 0.42, 70.58, 0.58)  # Cont on it
box(8, 70.2, 0.2, 70.8, 0.8)      # its own Metal1 island
box(19, 70.405, 0.405, 70.595, 0.595)   # Via1 up from the island
box(19, 59.405, 1.905, 59.595, 2.095)   # Via1 up from the plate
box(10, 59.2, 0.2, 70.8, 2.3)     # Metal2 bridge between the two

layout.write(out_file)
