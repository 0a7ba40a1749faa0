import os

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
] + [kit + "/sg13g2_sram/lef/" + name + ".lef" for name in macros.split()]

# hardened blocks drawn from their own views
if "lefs" in globals():
    options.lefdef_config.lef_files += lefs.split()

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.max_hier()
view.zoom_fit()

# image follows the die's aspect, 1600 pixels wide
box = view.cellview(0).layout().top_cell().dbbox()
height = max(200, int(1600 * box.height() / box.width()) + 40)
view.save_image(image, 1600, height)
