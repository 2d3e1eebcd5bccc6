import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
routed = sys.argv[3:] == ["routed"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# technology and cell abstracts, then the placed design
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                     "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                     "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef"]]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"

config.produce_labels = False
config.produce_lef_labels = False
config.produce_pins = False
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (1/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(definition, options, True)
layout = view.cellview(index).layout()
view.max_hier()

# macros dark, cells light, keep-outs hatched, wires if routed, the M9 mesh on top
styles = [("OUTLINE", "#808080", 1), ("PLACEMENT_BLK", "#e8a040", 5), ("M9", "#9fb4e8", 1)]
if routed:
    # signal layers under the mesh, lower layers first
    styles[2:2] = [("M2", "#c8e6c9", 1), ("M3", "#a5d6a7", 1), ("M4", "#ffe0b2", 1), ("M5", "#ffcc80", 1),
                   ("M6", "#f8bbd0", 1), ("M7", "#ce93d8", 1)]
view.clear_layers()
for info in layout.layer_infos():
    for name, color, pattern in styles:
        if info.name == name and info.datatype in (0, 2):
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = int(color[1:], 16)
            node.frame_color = int(color[1:], 16)
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(image, 1600, 1000)
