# ============================================================================
# finish_gds.py : stream the final DEF to GDS with the cell layouts
# ============================================================================
# Run as: klayout -zz -r flow/finish_gds.py -rd def_file=IN.def -rd gds=OUT.gds
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + os.environ["ADDITIONAL_LEFS"].split()
cell_layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
for macro in (os.environ["SRAM_SP"], os.environ["SRAM_DP"]):
    cell_layouts.append(os.path.join(os.environ["SRAM_DIR"], "gds", macro + ".gds"))

# The SRAM views name bit-cell placeholders that hold no shapes
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# ============================================================================
# DEF with the platform's layer map
# ============================================================================

# LEF paths are given whole, since the technology file would count them from
# the DEF's folder and a missed LEF drops the vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name

# ============================================================================
# Cell layouts
# ============================================================================

for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(layout.cell(top_name))

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        print(f"finish_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"finish_gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(gds)
print(f"finish_gds: {top_name} written to {gds}, {final.cells()} cells")
