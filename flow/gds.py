import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_macros = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]

# TECHNOLOGY AND VIEWS
# The LEF files are named with absolute paths, because the .lyt would look for them beside the DEF and
# drop every via without an error when they are not there.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit_dir, "sg13g2_sram", "lef", macro + ".lef") for macro in sram_macros]

# The SRAM layouts ship these bit-cell frame cells empty
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

cell_gds = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")]
cell_gds += [os.path.join(kit_dir, "sg13g2_sram", "gds", macro + ".gds") for macro in sram_macros]

# HARDENED PARTITIONS
# At the top, the partition's abstract and its own GDS come from its build
block_views = [pair.split(":") for pair in globals().get("blocks", "").split(",") if pair]
options.lefdef_config.lef_files = options.lefdef_config.lef_files + [lef for lef, _ in block_views]

# DEF AND CELL LAYOUTS
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(design).cell_index()  # noqa: F821
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# A partition's GDS holds its own copies of the cells and SRAMs, so each cell is taken from the first file
# that has it: the partitions first, then the kit
if block_views:
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.ghost_cell = True
    read_options = pya.LoadLayoutOptions()
    read_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in [gds for _, gds in block_views] + cell_gds:
        layout.read(path, read_options)
else:
    for path in cell_gds:
        layout.read(path)

# TOP CELL ONLY
final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)  # noqa: F821
top.copy_tree(layout.cell(design))  # noqa: F821

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_") and not empty_allowed.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
print(f"gds: {sum(1 for _ in final.each_cell())} cells, {errors} errors")
final.write(out_file)  # noqa: F821
sys.exit(1 if errors else 0)
