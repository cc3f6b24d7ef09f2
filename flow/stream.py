# ==============================================================================
# stream.py    GDS of the block from its DEF and the kit's cells
# ==============================================================================

import os
import re
import sys

import pya

design = "batumira_jd"
final = os.path.abspath(os.path.join(build_root, "final"))  # noqa: F821, set by -rd
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

cell_gds = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x32_c2_bm_bist.gds"),
]

# The SRAM layouts hold empty placeholder cells of their bit kit.
allowed_empty = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_")

# ------------------------------------------------------------------------------
# DEF with the LEF views
# ------------------------------------------------------------------------------

# A .lyt names its LEF files relative to the DEF's folder, so they are given
# here in full, as is the layer map.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
with open(os.path.join(final, "lefs.txt")) as handle:
    options.lefdef_config.lef_files = [line.strip() for line in handle if line.strip()]
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(final, "final.def"), options)
top = layout.cell(design)

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# The LEF abstracts are emptied and the kit's layouts are read into the
# same cells. Vias made from the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cell_gds:
    layout.read(path)

# Only the cells that the block uses are kept.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {design}")
        errors += 1

output.write(os.path.join(final, "final.gds"))
print(f"wrote {os.path.join(final, 'final.gds')} with {output.cells()} cells")
sys.exit(1 if errors else 0)
