# ----------------------------------------------------------------------
# layout_png.py    Picture of a placed or routed DEF
# ----------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_png.py -rd def=X.def -rd lefs="A.lef B.lef" -rd png=X.png
# Optional: -rd layers="M4 M5" adds routing layers to the cell and macro outlines.

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
shown = ["OUTLINE"] + (layers.split() if "layers" in globals() else [])

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")

# Outlines and the chosen layers only
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source.split("@")[0].split(".")[0].split(" ")[0]
    keep = any(properties.source.upper().startswith(layer.upper()) for layer in shown)
    properties.visible = keep
    if properties.source.upper().startswith("OUTLINE"):
        # Frames only, so that each cell and block shows as a box
        properties.dither_pattern = 1
        properties.frame_color = 0x204060
    iterator.next()

view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
view.save_image(png, 800, int(800 * box.height() / box.width()))
