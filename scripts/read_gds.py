# ==============================================================================
# read_gds.py    Top cell, extent and notch of the hand-off GDS
# ==============================================================================

import sys

import pya

# gds and notch ("x0 y0 x1 y1" in um) are set by -rd
layout = pya.Layout()
try:
    layout.read(gds)  # noqa: F821
except RuntimeError as error:
    print(f"error {error}")
    sys.exit(1)

tops = layout.top_cells()
print(f"top_cells {len(tops)} {' '.join(cell.name for cell in tops)}")
if len(tops) != 1:
    sys.exit(1)
top = tops[0]

box = top.dbbox()
print(f"top_cell {top.name}")
print(f"bbox {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
print(f"dbu {layout.dbu:g}")

# Shapes of any layer, at any depth, that reach inside the notch. Shapes
# that only touch its edges are not counted.
x0, y0, x1, y1 = (float(value) for value in notch.split())  # noqa: F821
inside = pya.Region(pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
polygons = 0
for index in layout.layer_indexes():
    found = pya.Region(top.begin_shapes_rec_overlapping(index, inside.bbox())) & inside
    polygons += found.count()
print(f"notch_polygons {polygons}")
