# ==============================================================================
# break_antenna.py    One inverter on a long Metal2 wire, no diode
# ==============================================================================

import os

import pya

# gds is set by -rd
cells = pya.Layout()
cells.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
top = cells.create_cell("antenna_case")
top.insert(pya.CellInstArray(cells.cell("sg13g2_inv_1").cell_index(), pya.Trans()))

# Via1 onto pin A, then 400 um of Metal2
top.shapes(cells.layer(19, 0)).insert(pya.DBox(0.40, 1.60, 0.59, 1.79))
top.shapes(cells.layer(10, 0)).insert(pya.DBox(0.35, 1.55, 0.64, 401.55))
cells.write(gds)  # noqa: F821
