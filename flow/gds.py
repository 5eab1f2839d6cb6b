import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_file, gds_file = sys.argv[1:3]
sram_kinds = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]


def view(platform_file, kit_file):
    path = os.path.join(platform, platform_file)
    return path if os.path.exists(path) else os.path.join(kit, kit_file)


lefs = [view("lef/sg13g2_tech.lef", "sg13g2_stdcell/lef/sg13g2_tech.lef"),
        view("lef/sg13g2_stdcell.lef", "sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
lefs += [view(f"lef/{kind}.lef", f"sg13g2_sram/lef/{kind}.lef") for kind in sram_kinds]
streams = [view("gds/sg13g2_stdcell.gds", "sg13g2_stdcell/gds/sg13g2_stdcell.gds")]
streams += [view(f"gds/{kind}.gds", f"sg13g2_sram/gds/{kind}.gds") for kind in sram_kinds]

# the technology's LEF paths would count from the DEF's folder, so every
# path is given absolute
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

# routed top from the DEF, with the cells' abstracts emptied
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# cell layouts from the kit
for stream in streams:
    layout.read(stream)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

# every master that the DEF places needs a layout; the SRAMs' own empty
# subcells are left as they are
problems = []
for index in merged_top.each_child_cell():
    cell = merged.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        problems.append(f"cell {cell.name} has no layout")
for cell in merged.top_cells():
    if cell.cell_index() != merged_top.cell_index():
        problems.append(f"cell {cell.name} is not placed")
for problem in problems:
    print("gds:", problem)
if problems:
    sys.exit(1)

merged.write(gds_file)
print(f"gds: {gds_file} with {merged.cells()} cells, top {merged_top.name}")
