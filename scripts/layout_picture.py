#!/usr/bin/env python3
# ===========================================================================
# layout_picture.py
# Small PNG of the floorplan from a placed or routed DEF
# ===========================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py DESIGN.def PICTURE.png")
def_path, png_path = sys.argv[1], sys.argv[2]

platform_dir = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_dir = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"


# ------------------------------------------------------------------ cell sizes
def lef_sizes(path):
    sizes = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
    return sizes


sizes = lef_sizes(platform_dir + "/lef/sg13g2_stdcell.lef")
for lef in sorted(os.listdir(sram_dir)):
    if lef.endswith(".lef"):
        sizes.update(lef_sizes(sram_dir + "/" + lef))

# ------------------------------------------------------------------ design
# Only what the floorplan shows is read: the die, placed cells other than
# fill, the SRAMs with their names, and the pins with their sides.
dbu = 1000.0
die = None
cells = []
macros = []
pins = []
section = None
pin_name = None
pin_layer = None
component = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")

for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        dbu = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
        die = [value / dbu for value in numbers[:4]]
    elif line.startswith("COMPONENTS"):
        section = "components"
    elif line.startswith("PINS"):
        section = "pins"
    elif line.startswith("END "):
        section = None
    elif section == "components":
        match = component.match(line.strip())
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
        if master.startswith("RM_IHPSG13"):
            macros.append((name, box))
        else:
            cells.append(box)
    elif section == "pins":
        words = line.split()
        if words[:1] == ["-"]:
            pin_name = words[1]
        if "LAYER" in words:
            pin_layer = words[words.index("LAYER") + 1]
        if "PLACED" in words or "FIXED" in words:
            at = words.index("(")
            pins.append((pin_name, pin_layer, float(words[at + 1]) / dbu, float(words[at + 2]) / dbu))

if die is None:
    sys.exit("layout_picture: no DIEAREA in " + def_path)

# ------------------------------------------------------------------ drawing
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("floorplan")
layer_die = layout.layer(1, 0)
layer_cells = layout.layer(2, 0)
layer_macros = layout.layer(3, 0)
layer_pins = layout.layer(4, 0)
layer_text = layout.layer(5, 0)
layer_supply = layout.layer(6, 0)


def box(values):
    return db.DBox(*values)


top.shapes(layer_die).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                       db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                       db.DPoint(die[0], die[1])], 4.0))

# Cells are merged into one region, which draws far faster than 60,000 boxes.
region = db.Region()
for values in cells:
    region.insert(db.Box(int(values[0] * 100), int(values[1] * 100), int(values[2] * 100), int(values[3] * 100)))
region.merge()
top.shapes(layer_cells).insert(region)

for name, values in macros:
    top.shapes(layer_macros).insert(box(values))
    label = name.replace("\\", "").split(".")[-2].upper().replace("U_", "")
    center = db.DPoint((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
    text = db.DText(label, db.DTrans(center))
    text.size = 50.0
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layer_text).insert(text)

# Pins are drawn as marks 30 um deep so that the sides read at this scale.
for name, layer_name, x, y in pins:
    target = layer_supply if name in ("VDD", "VSS") else layer_pins
    if name in ("VDD", "VSS"):
        continue
    if x <= die[0] + 1:
        mark = (x, y - 2, x + 30, y + 2)
    elif x >= die[2] - 1:
        mark = (x - 30, y - 2, x, y + 2)
    elif y <= die[1] + 1:
        mark = (x - 2, y, x + 2, y + 30)
    else:
        mark = (x - 2, y - 30, x + 2, y)
    top.shapes(target).insert(box(mark))

# ------------------------------------------------------------------ picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "floorplan"
view.max_hier()

colors = {1: 0x000000, 2: 0x7f9fbf, 3: 0xe0a030, 4: 0xd02020, 5: 0x000000, 6: 0x20a020}
for number, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    properties.fill_color = color
    properties.frame_color = 0x604000 if number == 3 else color
    properties.dither_pattern = 0
    properties.width = 2 if number == 3 else 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png_path, 900, 620)
print("layout_picture: %d cells, %d macros, %d pins" % (len(cells), len(macros), len(pins)))
