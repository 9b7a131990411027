# Placement picture of a DEF, drawn with the kit's LEF views
# Usage: klayout -zz -r save_image.py -rd def=FILE -rd lefs="LEF ..." -rd out=FILE.png

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (236/0)"
config.produce_regions = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_via_geometry = False
config.produce_lef_pins = False

view = pya.LayoutView()
view.load_layout(def_, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Outlines of cells and SRAMs and the halos; wiring and pins hidden
layout = view.cellview(0).layout()
top = view.cellview(0).cell
outline = layout.find_layer(235, 0)
die = top.dbbox()
if outline is not None:
    die = top.dbbox_per_layer(outline)
    top.shapes(outline).clear()
for cell in layout.each_cell():
    for layer_index in layout.layer_indexes():
        cell.shapes(layer_index).clear(pya.Shapes.STexts)
shown = {(235, 0): "#1f3a93", (236, 0): "#f39c12"}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    key = (info.layer, info.datatype)
    if key in shown:
        properties.fill_color = int(shown[key][1:], 16)
        properties.frame_color = int(shown[key][1:], 16)
        properties.dither_pattern = 5 if key == (235, 0) else 2
    else:
        properties.visible = False
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(die.enlarged(20.0, 20.0))
view.save_image(out, 1600, 1000)
