# ============================================================================
# merge_gds.py : routed DEF streamed to GDS with the cells' layouts
# ============================================================================
# klayout -zz -r scripts/merge_gds.py -rd def=ROUTED.def -rd gds=OUT.gds

import os
import sys
import pya

design = os.environ.get("DESIGN", "balkhash_tmu")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram, "lef", macro + ".lef") for macro in macros]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram, "gds", macro + ".gds") for macro in macros]

# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------
# The LEF paths are absolute, because the technology's own are taken from the
# DEF's folder, and a DEF read from elsewhere then loses its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"merge_gds: no cell {design} in the DEF")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Every cell but the top and the vias is emptied and filled from the GDS.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        placed.add(cell.name)
for path in gds_files:
    layout.read(path)

missing = sorted(name for name in placed
                 if layout.cell(name) is None or layout.cell(name).is_empty())
if missing:
    sys.exit(f"merge_gds: {len(missing)} cells have no layout, such as {missing[:5]}")

# ----------------------------------------------------------------------------
# Top cell alone
# ----------------------------------------------------------------------------
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
merged.write(globals()["gds"])

labels = 0
for layer in merged.layer_indexes():
    if merged.get_info(layer).datatype == 25:
        labels += merged.cell(design).shapes(layer).size()
print(f"merge_gds: {len(placed)} cell masters, {labels} pin labels, wrote {globals()['gds']}")
