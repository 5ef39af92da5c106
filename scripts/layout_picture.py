# Layout picture of a placed or routed DEF

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path = sys.argv[1]
png_path = sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the DEF with the technology, cell and SRAM LEFs. Supply wires and the
# metal of vias go to layers of their own, so that the grid can be drawn
# faintly under the signal wires.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", "fakeram7_64x256.lef")]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.special_routing_suffix = ".GRID"
lefdef.special_routing_datatype = 5
lefdef.via_geometry_suffix = ".VIA"
lefdef.via_geometry_datatype = 6
options.lefdef_config = lefdef
print("layout_picture: reading", def_path)

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Mark each SRAM by a box on a layer that nothing else uses
layout = view.cellview(0).layout()
top = view.cellview(0).cell
sram_layer = layout.layer(db.LayerInfo(200, 0, "SRAM"))
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        top.shapes(sram_layer).insert(instance.bbox())

# Draw cell outlines faintly, then the grid in pale grey, the SRAMs in steel
# blue and the signal wires in a colour a layer. Later layers are drawn on
# top, so the long wires of M7 go first and pale, and M2 last.
styles = [("OUTLINE", 0, 0xe8e2cc, 1)] + \
    [("M%d.GRID" % level, 5, 0xe0e0e0, 0) for level in range(1, 10)] + \
    [("SRAM", 0, 0xb0c4de, 0)] + \
    [("M%d" % level, 0, colour, 0) for level, colour in reversed(list(enumerate(
        [0x9e9e9e, 0x6fa8dc, 0x2ca02c, 0xd62728, 0xc5b0d5, 0xffd8a8, 0xb8e6ee], 1)))]
found = {(layout.get_info(index).name, layout.get_info(index).datatype): layout.get_info(index)
         for index in layout.layer_indexes()}
view.clear_layers()
drawn = []
for name, datatype, colour, dither in styles:
    if (name, datatype) not in found:
        continue
    info = found[(name, datatype)]
    properties = lay.LayerProperties()
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    properties.source_cellview = 0
    properties.fill_color = 0xFF000000 | colour
    properties.frame_color = 0xFF000000 | colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
    drawn.append(name)
print("layout_picture: layers", ", ".join(drawn))

view.zoom_fit()
view.save_image(png_path, 900, 600)
print("layout_picture: wrote", png_path)
