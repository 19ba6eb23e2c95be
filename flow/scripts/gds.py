import os
import sys

import pya

# The kit's technology file gives the layer map. Its LEF paths count from the DEF's folder, so they are given here
# in full, or the stream loses its vias with only a warning.
platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef")]

# hardened blocks, each as LEF=GDS
blocks = [entry.split("=") for entry in globals().get("blocks", "").split()]
options.lefdef_config.lef_files += [os.path.abspath(lef) for lef, _ in blocks]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cell views from the kit's streams
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L"):
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

# A block's stream holds its own copies of the kit's cells, which replace the equal ones read above.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for _, stream in blocks:
    layout.read(stream, block_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != design]
orphans = [cell.name for cell in merged.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    print("cells without a stream: %s, cells outside the top: %s" % (empty[:5], orphans[:5]))
    sys.exit(1)
merged.write(gds_file)
print("wrote %s with %d cells" % (gds_file, merged.cells()))
