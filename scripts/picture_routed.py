# ============================================================================
# picture_routed.py : PNG of the routed block, drawn by KLayout
# ============================================================================
# klayout -zz -r scripts/picture_routed.py -rd def=ROUTED.def -rd png=OUT.png

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
signal_layers = ["Metal2", "Metal3", "Metal4", "Metal5"]
bin_um = 10.0

# ----------------------------------------------------------------------------
# Cell sizes and routing pitches from the LEF views
# ----------------------------------------------------------------------------
sizes = {}
pitches = {}
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
             os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
             os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]
for lef in lef_files:
    macro = None
    layer = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["LAYER"] and macro is None:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer in signal_layers:
            pitches[layer] = float(words[1])
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------
# Signal wires are summed by layer into bins of 10 um. A segment is split at
# the bin edges, and patches (RECT) and vias add no length.
units = 1000
die = None
components = []
section = None
wire_length = {}
layer = None
last = None


def add_wire(layer, start, end):
    x0, y0 = start
    x1, y1 = end
    if x0 == x1 and y0 == y1:
        return
    if y0 == y1:
        low, high, fixed, horizontal = min(x0, x1), max(x0, x1), y0, True
    else:
        low, high, fixed, horizontal = min(y0, y1), max(y0, y1), x0, False
    fixed_bin = int(fixed // bin_um)
    position = low
    while position < high:
        edge = min(high, (int(position // bin_um) + 1) * bin_um)
        moving_bin = int(position // bin_um)
        key = (moving_bin, fixed_bin) if horizontal else (fixed_bin, moving_bin)
        per_layer = wire_length.setdefault(key, {})
        per_layer[layer] = per_layer.get(layer, 0.0) + edge - position
        position = edge


with open(globals()["def"]) as text:
    for line in text:
        words = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [word for word in words if word.lstrip("-").isdigit()]
            die = [int(value) / units for value in numbers[:4]]
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
            status = [word for word in ("PLACED", "FIXED", "FIRM") if word in words]
            if status:
                at = words.index(status[0]) + 2
                components.append((words[2], int(words[at]) / units, int(words[at + 1]) / units, words[at + 3]))
        elif section == "NETS":
            index = 0
            if words[0] in ("+", "NEW"):
                if words[0] == "+" and words[1] != "ROUTED":
                    continue
                layer = words[2] if words[0] == "+" else words[1]
                last = None
                index = 3 if words[0] == "+" else 2
            elif words[0] == "-":
                layer = None
                continue
            if layer not in signal_layers:
                continue
            while index < len(words):
                if words[index] == "RECT":
                    break
                if words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    x = last[0] if x == "*" else int(x) / units
                    y = last[1] if y == "*" else int(y) / units
                    if last is not None:
                        add_wire(layer, last, (x, y))
                    last = (x, y)
                    index += 3
                index += 1

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Two panels of the die side by side: placement on the left (macros, scan
# flops, other cells), routing density on the right. Density is the routed
# length of Metal2 to Metal5 in a bin over the length that all their tracks
# could hold, drawn in five bands of 20%.
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("routed")
shift = die[2] - die[0] + 60.0
bands = [0x2c7bb6, 0x7fcdbb, 0xffffbf, 0xfdae61, 0xd7191c]
kinds = [("die", 0x000000), ("logic", 0xa0a0a0), ("flops", 0x2050c0), ("macros", 0xe07020)]
kinds += [(f"band{number}", color) for number, color in enumerate(bands)]
kinds += [("outlines", 0x000000)]
layers = {name: picture.layer(number, 0, name) for number, (name, _) in enumerate(kinds)}

for offset in (0.0, shift):
    canvas.shapes(layers["die"]).insert(pya.DBox(die[0] + offset, die[1], die[2] + offset, die[3]))
for master, x, y, orient in components:
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("RM_IHPSG13"):
        kind = "macros"
        canvas.shapes(layers["outlines"]).insert(pya.DBox(x + shift, y, x + shift + width, y + height))
    elif master.startswith("sg13g2_sdf"):
        kind = "flops"
    elif master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    else:
        kind = "logic"
    canvas.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))

capacity = sum(bin_um * bin_um / pitches[name] for name in signal_layers)
counts = [0] * len(bands)
densest = (0.0, 0, 0)
for (column, row), per_layer in wire_length.items():
    used = sum(per_layer.values()) / capacity
    band = min(len(bands) - 1, int(used * len(bands)))
    counts[band] += 1
    densest = max(densest, (used, column, row))
    x = column * bin_um + shift
    y = row * bin_um
    canvas.shapes(layers[f"band{band}"]).insert(pya.DBox(x, y, x + bin_um, y + bin_um))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "routed"
for number, (name, color) in enumerate(kinds):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if name in ("die", "outlines") else 0
    node.width = 2 if name == "outlines" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width = 1400
height = int(width * (die[3] - die[1]) / (2 * (die[2] - die[0]) + 60.0)) + 20
view.save_image(globals()["png"], width, height)

total = sum(sum(per_layer.values()) for per_layer in wire_length.values())
print(f"picture_routed: {len(components)} instances, {total / 1e6:.2f} m of signal wire, wrote {globals()['png']}")
print("picture_routed: bins by band of 20%: " + ", ".join(str(count) for count in counts))
print(f"picture_routed: densest bin {densest[0]:.0%} at ({densest[1] * bin_um:.0f}, {densest[2] * bin_um:.0f}) um")
