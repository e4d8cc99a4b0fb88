# Layout picture from a DEF (klayout -zz -r flow/picture.py -rd def=... -rd png=... -rd lefs=a,b,...)

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.add_missing_layers()

# Cell outlines green, macros grey, supply stripes blue
styles = {"OUTLINE": 0x2e8b57, "Metal4.OBS": 0xa0a0a0, "TopMetal1": 0x3050c0}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.source.split("@")[0].split(" ")[0]
    if name in styles:
        node.fill_color = styles[name]
        node.frame_color = styles[name]
        node.dither_pattern = 1 if name == "OUTLINE" else 0
        node.visible = True
    else:
        node.visible = False
    iterator.next()

view.max_hier_levels = 1
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.save_image(png, 1600, 1100)
