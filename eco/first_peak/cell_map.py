# First-peak ECO cell map

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, picture_path = sys.argv[1], sys.argv[2]
print(f"cell map: reading {def_path}")
text = open(def_path).read()

# Die, memories and the ECO's cells from the DEF
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
memory_sizes = {"RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78), "RM_IHPSG13_1P_512x32_c2_bm_bist": (416.64, 191.34)}

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("maitland_gpe")
die_layer = layout.layer(1, 0)
memory_layer = layout.layer(2, 0)
eco_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(db.Box(0, 0, int(die.group(3)), int(die.group(4))))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
marked = 0
mark = 3 * units
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+[^;]*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if master in memory_sizes:
        width, height = (int(size * units) for size in memory_sizes[master])
        top.shapes(memory_layer).insert(db.Box(x, y, x + width, y + height))
    elif name.startswith("eco_"):
        top.shapes(eco_layer).insert(db.Box(x - mark, y - mark, x + mark, y + mark))
        marked += 1
if marked == 0:
    sys.exit("cell map: no cell of the ECO in the DEF")
print(f"cell map: {marked} cells of the ECO")

# Draw the outline, the memories in blue and the ECO's cells in red
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for layer, color, filled in ((die_layer, 0x808080, False), (memory_layer, 0x4060C0, True), (eco_layer, 0xE02020, True)):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture_path, 800, 400)
print(f"cell map: wrote {picture_path}")
