# =============================================================================
# placed_image.py : small PNG of a placed DEF, run by klayout -zz
# =============================================================================

import pya

lef_files = lefs.split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell and macro outlines, with the straps of the top grid layer
for layer in view.each_layer():
    name = layer.source
    layer.visible = name.startswith("OUTLINE") or name.startswith(grid + " ") or name.startswith(grid + "/")
    layer.dither_pattern = 1

view.save_image(png, int(width), int(height))
