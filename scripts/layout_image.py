import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    os.path.abspath(os.path.join("flow", "bondpad_70x70.lef")),
]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")

# OUTLINES AND SUPPLY GRID
# Cell and macro outlines, the halo blockages, the macro straps and the two
# top metals. Signal layers would hide the floorplan at this scale.
shown = {
    "OUTLINE": 0x707070,
    "PLACEMENT_BLK": 0x40a040,
    "Metal5": 0x3060c0,
    "TopMetal1": 0xd09030,
    "TopMetal2": 0xc04040,
}
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = layout.get_info(properties.layer_index()).name
    properties.visible = name in shown
    if name in shown:
        properties.fill_color = shown[name]
        properties.frame_color = shown[name]
        properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
size = int(globals().get("size", "800"))
view.save_image(png, size, size)
