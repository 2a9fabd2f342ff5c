# klayout -zz -rd def_file=build/pnr/6_final.def -rd png=build/pnr/reports/6_final.png -r scripts/chip_image.py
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
view.load_layout(def_file, options, True)  # noqa: F821 (given with -rd)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")

# ROUTED LAYERS
# Signal wiring on Metal2 to Metal5, with the top metals of the supply grid
# drawn as frames only, so that the routing under them stays visible at 800
# pixels. Cell outlines are left out, because the outlines of about 170,000
# fill cells turn the whole core grey.
filled = {
    "Metal2": 0x4070c0,
    "Metal3": 0x40a060,
    "Metal4": 0xc08030,
    "Metal5": 0xb04080,
}
framed = {
    "TopMetal1": 0xd0a040,
    "TopMetal2": 0xc04040,
}
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    info = layout.get_info(properties.layer_index())
    name = info.name
    # Pin and label purposes of a layer are left out.
    plain = info.datatype == 0
    properties.visible = plain and (name in filled or name in framed)
    if name in filled:
        properties.fill_color = filled[name]
        properties.frame_color = filled[name]
        properties.dither_pattern = 0
    elif name in framed:
        properties.frame_color = framed[name]
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(png, 800, 800)  # noqa: F821 (given with -rd)
