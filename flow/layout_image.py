# Layout picture from a DEF, rendered headless by KLayout (klayout -zz)
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
# Only the LEF files given, since the DEF's folder also holds abstracts of the block itself
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# Cell outlines, blockages, the region, pins and the M7 straps, unless the caller names the layers
try:
    shown = set(layers.split())
except NameError:
    shown = {"OUTLINE", "PLACEMENT_BLK", "M1.BLK", "REGIONS", "M4.PIN", "M5.PIN", "M7"}
layout = view.cellview(0).layout()
nodes = view.begin_layers()
while not nodes.at_end():
    node = nodes.current()
    index = node.layer_index()
    node.visible = index >= 0 and layout.get_info(index).name in shown
    nodes.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image_with_options(png_file, int(width), int(int(width) * 0.85), 0, 0, 0, pya.DBox(), False)
