"""Writes small GDS files for the strict antenna check (scripts/check_antennas_strict.sh).

Each holds one gate (0.5 um2 of GatPoly over Activ) whose poly is contacted
off the active area.

antenna_bad.gds: the gate joined through Metal1 and Via1 to a Metal2 plate of
150 um2, a ratio of 306 on Metal2 with no diffusion joined: the check must
fail on it.
antenna_good.gds: the same with a contacted diffusion of 4 um2 beside the
gate, joined on Metal1, as a diode cell joins a net: the check must pass.
antenna_climb.gds: the same diffusion joined to the plate only through
Metal3, as a driver whose route climbs above the plate's layer: the kit's own
deck counts it as a diode and passes, the strict check must fail.
antenna_layers.gds: a Metal2 plate of 100 um2 (206 on Metal2, which stands)
and, through Via2 at its far end, a Metal3 plate of 50.4 um2 (307 on Metal3):
the check must fail on Metal3.
antenna_via.gds: 25.5 um2 of Metal1 joined through 11 um2 of Via1 to a Metal2
plate of 80 um2 (211 on Metal2, which stands, and 22 on Via1 against 20): the
check must fail on Via1.

Usage: $PYTHON_EXE tests/cases/antenna_cases.py OUT_DIR
"""
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0)
VIA2, METAL3 = (29, 0), (30, 0)


def write(out, case):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    # transistor: Activ 2 x 1 um, GatPoly 0.5 um wide across it and out to a
    # contact pad on the field
    box(ACTIV, 0, 0, 2, 1)
    box(GATPOLY, 0.75, -0.5, 1.25, 3)
    box(CONT, 0.92, 2.4, 1.08, 2.56)
    box(METAL1, 0.8, 2.2, 1.2, 2.8)
    box(METAL1, 0.8, 2.2, 6, 2.8)

    # the plates
    if case == "via":
        # Metal1 of 25.5 um2 in all, under 11 um2 of Via1
        box(METAL1, 5.9, 0, 11.51, 4)
        box(VIA1, 6.0, 0.5, 11.5, 2.5)
        box(METAL2, 5.9, 0, 25.9, 4)
    elif case == "layers":
        box(VIA1, 5.5, 2.4, 5.69, 2.59)
        box(METAL2, 5.3, 2.0, 105.3, 3.0)
        box(VIA2, 104.905, 2.405, 105.095, 2.595)
        box(METAL3, 104.8, 2.0, 155.2, 3.0)
    else:
        box(VIA1, 5.5, 2.4, 5.69, 2.59)
        box(METAL2, 5.3, 2.0, 155.3, 3.0)

    # the diffusion and its join
    if case in ("good", "climb"):
        box(ACTIV, 3, 4, 5, 6)
        box(CONT, 3.92, 4.92, 4.08, 5.08)
    if case == "good":
        box(METAL1, 3.8, 2.2, 4.2, 5.2)
    if case == "climb":
        # diffusion, Metal1 and a Metal2 island, up to Metal3 and down onto
        # the plate
        box(METAL1, 3.8, 4.8, 4.2, 5.2)
        box(VIA1, 3.905, 4.905, 4.095, 5.095)
        box(METAL2, 3.8, 4.8, 4.2, 6.2)
        box(VIA2, 3.905, 5.905, 4.095, 6.095)
        box(METAL3, 3.8, 5.8, 10.2, 6.2)
        box(METAL3, 9.8, 2.2, 10.2, 6.2)
        box(VIA2, 9.905, 2.405, 10.095, 2.595)
    layout.write(os.path.join(out, f"antenna_{case}.gds"))


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
for case in ("bad", "good", "climb", "layers", "via"):
    write(out, case)
