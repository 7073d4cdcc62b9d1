# ----------------------------------------------------------------------------
# stream_gds.py   GDS of a routed block's DEF with the kit's cells
# ----------------------------------------------------------------------------
# Run by KLayout in batch mode, with the variables def, gds, platform and
# top (the block's cell, wpe when not given) given by -rd, and SRAM_MACRO in
# the environment.
import os
import sys

import pya

platform = globals()["platform"]
def_file = globals()["def"]
gds_file = globals()["gds"]
top_name = globals().get("top") or "wpe"

# Reader options from the platform's technology file, with its layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, which would
# lose the vias of a DEF read from elsewhere, so every LEF is given in full.
lef_folder = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_folder, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_folder, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_folder, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_folder, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_folder, os.environ["SRAM_MACRO"] + ".lef"),
]

# Placement blockages and regions are no layers of the mask.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

# KLayout's batch mode exits with status 0 on sys.exit with a message, so a
# failure prints its reason and exits with a number.
def fail(reason):
    print("stream_gds: " + reason, file=sys.stderr)
    sys.exit(1)


layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_file}")

# Cells keep their instances. Their LEF abstracts are emptied and filled from
# the kit's GDS. The SRAM has no GDS in the kit and stays an empty black box.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

gds_folder = os.path.join(platform, "gds")
for flavour in ("L", "R", "SL"):
    layout.read(os.path.join(gds_folder, f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# Only the cells under the block go into the stream.
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)

black_boxes = []
missing = []
for cell in stream.each_cell():
    if cell.is_empty():
        (black_boxes if cell.name.startswith("fakeram") else missing).append(cell.name)
if missing:
    fail("cells without layout: " + " ".join(sorted(missing)))

# The writer would stamp the library and every cell with the time of the
# write, so two writes of one layout would differ. Without the stamps the GDS
# rebuilds byte for byte, as the DEF does.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
stream.write(gds_file, save_options)
print(f"stream_gds: {gds_file}, {stream.cells()} cells, black boxes: {' '.join(black_boxes)}")
