# Placement picture

import pya

lefs = [path for path in lefs_list.split() if path]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

# Load the placed design
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# Keep the cell and macro outlines and the pins, without the grid and wires
for layer in view.each_layer():
    name = layer.source
    layer.visible = name.startswith("OUTLINE") or (".PIN" in name and not name.startswith(("M8", "M9")))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Write the picture at 1600 pixels across
view.save_image(image_file, 1600, 800)
print("save_layout: wrote " + image_file)
