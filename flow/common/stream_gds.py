import os
import sys

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

# The platform's .lyt names its LEFs relative to the DEF's folder, and a
# DEF read from elsewhere loses its vias with only a warning. Every path is
# therefore given here in full.
technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
] + [kit + "/sg13g2_sram/lef/" + name + ".lef" for name in macros.split()]

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.cell(design)
if top is None:
    sys.exit("no cell " + design + " in " + layout_def)

# cells from the kit's GDS in place of their LEF outlines
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(kit + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
for name in macros.split():
    layout.read(kit + "/sg13g2_sram/gds/" + name + ".gds")

# Only the design's tree is written, and every cell placed in it must have
# come with a layout.
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
final_top = final.cell(design)
# hardened blocks from their own GDS, each into the cell of its name
for path in blocks.split() if "blocks" in globals() else []:
    block = pya.Layout()
    block.read(path)
    source = block.top_cell()
    target = final.cell(source.name)
    if target is None:
        sys.exit(path + ": no cell " + source.name + " in " + layout_def)
    target.copy_tree(source)
empty = sorted({final.cell(index).name for index in final_top.each_child_cell() if final.cell(index).is_empty()})
if empty:
    sys.exit("cells without a layout: " + " ".join(empty))

final.write(gds)
print("wrote " + gds)
