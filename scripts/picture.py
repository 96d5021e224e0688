# ============================================================================
# picture.py : PNG of the placed block, drawn by KLayout
# ============================================================================
# klayout -zz -r scripts/picture.py -rd def=PLACED.def -rd png=OUT.png

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# Cell sizes from the LEF views, places from the DEF
sizes = {}
for lef in [os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
            os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
            os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

units = 1000
die = None
components = []
with open(globals()["def"]) as text:
    for line in text:
        words = line.replace("(", " ").replace(")", " ").split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = [int(value) / units for value in words[1:5]]
        elif words[:1] == ["-"] and len(words) > 2 and words[2] in sizes:
            status = [word for word in ("PLACED", "FIXED", "FIRM") if word in words]
            if not status:
                continue
            at = words.index(status[0]) + 1
            components.append((words[2], int(words[at]) / units, int(words[at + 1]) / units, words[at + 2]))

# Instances as plain boxes: macros, scan flops, other cells and the die
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placed")
kinds = [("die", 0), ("logic", 1), ("flops", 2), ("macros", 3)]
layers = {name: picture.layer(number, 0, name) for name, number in kinds}
canvas.shapes(layers["die"]).insert(pya.DBox(*die))
for master, x, y, orient in components:
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("RM_IHPSG13"):
        kind = "macros"
    elif master.startswith("sg13g2_sdf"):
        kind = "flops"
    else:
        kind = "logic"
    canvas.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "placed"
colors = {"die": 0x000000, "logic": 0x9a9a9a, "flops": 0x2050c0, "macros": 0xe07020}
for name, number in kinds:
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0@{index + 1}"
    layer.fill_color = colors[name]
    layer.frame_color = colors[name]
    layer.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_fit()
width = 960
view.save_image(png, width, int(width * (die[3] - die[1]) / (die[2] - die[0])) + 20)
