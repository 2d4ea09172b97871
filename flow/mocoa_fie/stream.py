# GDS of the routed top, merged with the kit's cell layouts and the tile's GDS
# klayout -zz -r flow/mocoa_fie/stream.py -rd def=final.def -rd gds=OUT.gds -rd tile_lef=TILE.lef -rd tile_gds=TILE.gds

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "mocoa_fie"

# Layer map and LEFs
# The technology file names its LEFs relative to the DEF's folder. A DEF read from elsewhere would lose its
# vias with no more than a warning, so every LEF is given here by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_folder = os.path.join(platform, "lef")
options.lefdef_config.lef_files = (
    [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_folder, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
    + [os.path.join(lef_folder, f"{sram}.lef") for sram in ("fakeram_256x64", "fakeram7_64x256")]
    + [tile_lef]
)

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: the DEF has no cell {design}")

# Cell layouts
# The DEF reader makes a stand-in for each cell and macro from its LEF. Those are cleared and filled from
# the kit's GDS, and then from the tile's, which brings the tile and again the kit cells it holds, alike.
# The vias that the reader built stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))
tile_options = pya.LoadLayoutOptions()
tile_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(tile_gds, tile_options)

# Kit cells that the design does not use are dropped.
for index in [cell.cell_index() for cell in layout.top_cells()]:
    if index != top.cell_index():
        layout.prune_cell(index, -1)

# The SRAMs have no layout in the kit and stay empty, as black boxes. Any other empty cell, or one that
# hangs beside the top, is a fault.
errors = 0
black_boxes = []
for cell in layout.each_cell():
    if cell.is_empty():
        if cell.name.startswith("fakeram"):
            black_boxes.append(cell.name)
        else:
            print(f"stream: cell {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

# The GDS dates are written as zeros. With the time of writing in them, every new stream of the same DEF had
# other bytes than the GDS whose SHA-256 sum sign-off recorded.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds, save_options)
print(f"stream: wrote {gds} with {layout.cells()} cells, empty SRAMs {', '.join(sorted(black_boxes))}")
