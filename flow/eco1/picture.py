# Picture of the ECO's changed area: the ECO's cells in red, the new flops in black, 1.0's cells in grey,
# SRAMs in yellow
# Usage: klayout -zz -r picture.py -rd def_=FILE -rd lefs="LEF ..." -rd out=FILE.png -rd margin=UM

import re

import pya

NEW_REGISTERS = ("u_streamer/lost_flag", "u_streamer/entry_lost", "u_streamer/header\\[22\\]", "u_sequencer/skipped_carrier")

sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1")
colors = {"base": "#c8d0da", "eco": "#e53935", "register": "#000000", "macro": "#f6c744"}
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colors)}
changed = pya.DBox()

for name, master, x, y, orient in pattern.findall(section):
    if master not in sizes or master.startswith("sg13g2_fill"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if master.startswith("RM_IHPSG13"):
        kind = "macro"
    elif name.startswith(NEW_REGISTERS):
        kind = "register"
    elif name.startswith("eco_lost_"):
        kind = "eco"
    else:
        kind = "base"
    if kind in ("eco", "register"):
        changed += box
    top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind in ("base", "macro", "eco", "register"):
    info = layout.get_info(layers[kind])
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colors[kind][1:], 16)
    properties.frame_color = int(colors[kind][1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(changed.enlarged(float(margin), float(margin)))
view.save_image(out, 1200, 900)
print(f"changed area {changed.left:.0f} {changed.bottom:.0f} {changed.right:.0f} {changed.top:.0f} um")
