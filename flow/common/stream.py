# GDS of a routed DEF, merged with the kit's cell layouts
# klayout -zz -r flow/common/stream.py -rd design=TOP -rd def=IN.def -rd gds=OUT.gds -rd cells="A.gds B.gds"

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Layer map and LEF
# The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere would lose
# its vias with no more than a warning, so the LEFs are given here by their full paths.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_folder = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_folder, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")
]

layout = pya.Layout()
def_path = globals()["def"]
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: {def_path} has no cell {design}")

# Cell layouts
# The DEF reader makes an empty stand-in for each cell. Those are cleared and filled from the kit's GDS;
# the vias that the reader built from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Every cell must have a layout, and nothing may hang beside the top cell.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

# The GDS dates are written as zeros. With the time of writing in them, every new stream of the same DEF had
# other bytes than the GDS whose SHA-256 sum sign-off recorded.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(gds, save_options)
print(f"stream: wrote {gds} with {sum(1 for _ in merged.each_cell())} cells")
