# ==============================================================================
# layout_image.py    Layout picture of the block from a DEF
# ==============================================================================

import re
import pya

# Cell sizes from the LEFs, placements from the DEF
sizes = {}
for path in open(lefs).read().strip().split(","):
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
corners = re.search(r"DIEAREA\s+(.*?);", text).group(1)
outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", corners)]
components = re.search(r"COMPONENTS\s+\d+\s*;(.*?)END\s+COMPONENTS", text, re.S).group(1)
placements = re.findall(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components)

# With a base DEF, the cells that it lacks are drawn apart and the picture
# shows the area around them.
added = set()
if "base_def" in globals():
    base = re.search(r"COMPONENTS\s+\d+\s*;(.*?)END\s+COMPONENTS", open(base_def).read(), re.S).group(1)
    known = set(re.findall(r"-\s+(\S+)\s+\S+", base))
    added = {name for name, master, *_ in placements if name not in known and not master.startswith("sg13g2_fill")}

picture = pya.Layout()
picture.dbu = 1.0 / units
block = picture.create_cell("block")
outline_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)
pin_layer = picture.layer(4, 0)
added_layer = picture.layer(5, 0)

block.shapes(outline_layer).insert(pya.Polygon([pya.Point(x, y) for x, y in outline]))
# Fill cells are left out, so that the routed block shows its logic
window = pya.Box()
for name, master, x, y, orientation in placements:
    if master.startswith("sg13g2_fill"):
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    layer = added_layer if name in added else macro_layer if master.startswith("RM_") else cell_layer
    block.shapes(layer).insert(box)
    if name in added:
        window += box

pins = re.search(r"PINS\s+\d+\s*;(.*?)END\s+PINS", text, re.S).group(1)
for x, y in re.findall(r"\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins):
    block.shapes(pin_layer).insert(pya.Box(int(x) - 2000, int(y) - 2000, int(x) + 2000, int(y) + 2000))

# Rendering
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
styles = [(1, 0x000000, 1), (2, 0x9fb8d6, 0), (3, 0xc85a28, 0), (4, 0x1a9641, 0), (5, 0xd7191c, 0)]
if not added:
    styles[1] = (2, 0x2f6db5, 0)
for layer, color, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
if added:
    margin = 60 * units
    view.zoom_box(window.enlarged(margin, margin).to_dtype(picture.dbu))
else:
    view.zoom_fit()
view.save_image(image, 1400, 1000)
