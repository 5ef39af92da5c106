# GDS of the final DEF, merged with the kit's cell layouts

import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("gds_path")
parser.add_argument("--top", required=True)
parser.add_argument("--macro-lef", action="append", default=[])
parser.add_argument("--abstract", action="append", default=[],
                    help="macro with no layout in the kit, streamed as its LEF pins")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
if not cell_lefs or not cell_gds:
    sys.exit("write_gds: no cell LEF or GDS under " + platform)

# Take the reader options and layer map from the kit's technology file, but
# give every LEF by its full path, because the file's own LEF path counts from
# the DEF's folder and a wrong one loses the vias with only a warning
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + \
    arguments.macro_lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

# Read the DEF, then empty every cell but the top and the vias, so that the kit's GDS fills them
layout = db.Layout()
print("write_gds: reading", arguments.def_path)
layout.read(arguments.def_path, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit("write_gds: no cell %s in %s" % (arguments.top, arguments.def_path))
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name in arguments.abstract:
        print("write_gds: %s has no layout in the kit, streamed as its LEF pins" % cell.name)
        continue
    cell.clear()

# Merge the kit's cell layouts, then any macro layout that the kit holds by the macro's name
for path in cell_gds:
    print("write_gds: merging", path)
    layout.read(path)
for cell in list(layout.each_cell()):
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        for path in sorted(glob.glob(os.path.join(platform, "**", cell.name + ".gds*"), recursive=True)):
            print("write_gds: merging", path)
            layout.read(path)

# Copy the top cell's tree alone into the output
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(arguments.top)
output_top.copy_tree(layout.cell(arguments.top))

# Fail on any cell that is still empty, and on any orphan
errors = 0
for cell in output.each_cell():
    if cell.cell_index() != output_top.cell_index() and cell.is_empty():
        print("write_gds: error: %s has no layout" % cell.name)
        errors += 1
    if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
        print("write_gds: error: %s is an orphan" % cell.name)
        errors += 1

# Check that every via of the technology LEF that the routed nets use came
# through as a cell of its own
tech_vias = set()
with open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")) as handle:
    for line in handle:
        words = line.split()
        if len(words) > 1 and words[0] == "VIA":
            tech_vias.add(words[1])
used_vias = set()
with open(arguments.def_path) as handle:
    in_nets = False
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            used_vias.update(tech_vias.intersection(line.split()))
for name in sorted(used_vias):
    cell = output.cell("VIA_" + name)
    if cell is None or cell.is_empty():
        print("write_gds: error: via %s of the routed nets is missing" % name)
        errors += 1
print("write_gds: routed nets use the LEF vias %s" % " ".join(sorted(used_vias)))

if errors:
    sys.exit("write_gds: %d errors, no GDS written" % errors)
output.write(arguments.gds_path, technology.save_layout_options)
print("write_gds: %d cells, wrote %s" % (output.cells(), arguments.gds_path))
