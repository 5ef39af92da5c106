# Layout picture of a placed or routed DEF

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path = sys.argv[1]
png_path = sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the DEF with the technology, cell and SRAM LEFs
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", "fakeram7_64x256.lef")]
lefdef.produce_cell_outlines = True
options.lefdef_config = lefdef
print("layout_picture: reading", def_path)

# Draw it at 1200 pixels wide
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1200, 800)
print("layout_picture: wrote", png_path)
