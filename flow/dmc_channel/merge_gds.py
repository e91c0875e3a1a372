# GDS of the routed channel: the DEF's wires and pins, with the kit's own
# layouts of the standard cells and SRAMs in place of their LEF views.
# Run as: klayout -zz -r merge_gds.py -rd def=FINAL.def -rd gds=OUT.gds
import os
import sys

import pya

pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
layer_map = os.path.join(flow_home, "platforms", "ihp-sg13g2", "sg13g2.map")
srams = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]

lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]
cell_gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cell_gds += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in srams]

def_file = globals().get("def")
out_file = globals().get("gds")
if not def_file or not out_file:
    sys.exit("merge_gds: give -rd def=FILE -rd gds=FILE")

# LEF paths are given whole: a technology file's own paths count from the
# DEF's folder, and a missed LEF loses the vias with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = layer_map
config.macro_resolution_mode = 1
config.dbu = 0.001
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells from the kit's GDS take the place of the LEF placeholders
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_gds:
    layout.read(path, merge)

used = set()
for inst in top.each_inst():
    used.add(inst.cell.name)
empty = [name for name in sorted(used) if layout.cell(name).is_empty()]
if empty:
    sys.exit("merge_gds: cells without a layout: " + " ".join(empty))

# Pin shapes on the pin datatype are copied to the drawing datatype, so
# that the top's wires join the channel's pins by metal
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    drawing = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    region = pya.Region(shapes) - pya.Region(top.shapes(drawing))
    if not region.is_empty():
        top.shapes(drawing).insert(region)
        copied += region.count()

# Drop cells that nothing references (the GDS libraries hold every cell)
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        layout.delete_cell_rec(cell.cell_index())

layout.write(out_file)
print("merge_gds: %s, %d cells, %d pin shapes copied to drawing" % (out_file, layout.cells(), copied))
