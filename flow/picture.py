import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_256x16_c2_bm_bist.lef"),
]

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1400, 1000)
