# Placement picture of a DEF, cells coloured by unit
# Usage: klayout -zz -r save_image.py -rd def_=FILE -rd lefs="LEF ..." -rd out=FILE.png

import re

import pya

UNITS = {
    "u_correlator": "#2e86de",
    "u_profile_unit": "#10ac84",
    "u_lms": "#ee5253",
    "u_lane0": "#8e44ad",
    "u_lane1": "#8e44ad",
    "u_streamer": "#ff9f43",
    "u_register_file": "#576574",
    "u_sequencer": "#576574",
    "u_control_port": "#576574",
}
OTHER = "#a5b1c2"
MACRO = "#f6c744"
SPARE = "#000000"

# Cell sizes from the LEF views
sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# Placed components of the DEF
text = open(def_).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}


def layer_of(color):
    if color not in layers:
        layers[color] = layout.layer(len(layers) + 1, 0)
    return layers[color]


for name, master, x, y, orient in pattern.findall(section):
    if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    if master.startswith("RM_IHPSG13"):
        color = MACRO
    elif name.startswith("spare_"):
        color = SPARE
    else:
        color = UNITS.get(name.replace("\\", "").split("/")[0], OTHER)
    top.shapes(layer_of(color)).insert(pya.DBox(x0, y0, x0 + width, y0 + height))

boundary = layer_of("#000000")
top.shapes(boundary).insert(pya.DPath([pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]), pya.DPoint(die[2], die[3]),
                                       pya.DPoint(die[0], die[3]), pya.DPoint(die[0], die[1])], 2.0))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for color, layer in layers.items():
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(pya.DBox(die[0], die[1], die[2], die[3]).enlarged(20.0, 20.0))
view.save_image(out, 1200, 760)
