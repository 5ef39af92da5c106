# Unit placement picture

import argparse
import collections
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("intake and tracker", 0x1f77b4, ["u_req_intake", "u_wb_intake", "u_tracker"]),
    ("tag decoder", 0xff7f0e, ["u_tag_decoder"]),
    ("directory updater", 0xe377c2, ["u_dir_update"]),
    ("snoop issuer", 0xd62728, ["u_snoop_issuer"]),
    ("writeback merger", 0x2ca02c,
     ["u_completion", "u_line_merge", "u_wbuf", "u_vbuf", "u_rsp_queue", "u_channel_out"]),
    ("ring", 0x8c564b, ["u_ring"]),
    ("clocks and resets", 0x111111,
     ["u_mem_clock_mux", "u_ring_clock_mux", "u_mem_reset_sync", "u_ring_reset_sync"]),
    ("SRAM wrappers", 0x9467bd, ["u_rbuf"]),
]
ADDED_COLOUR = 0xb4b4b4
SRAM_FILL = 0xeef1f6
SRAM_FRAME = 0x4a5a78

PIN_GROUPS = [
    ("channel interface", 0xe6550d, ("ch_",)),
    ("mesh stop", 0x3182bd, ("msh_",)),
    ("ring", 0x8c564b, ("ring_",)),
    ("clocks and resets", 0x111111, ("clk_", "rst_")),
    ("scan", 0x7f7f7f, ("scan_",)),
]

# Clock, scan and asynchronous set and reset pins join every unit, so they
# are left out of the connections that carry a unit from cell to cell
QUIET_PINS = {"CLK", "clk", "SI", "SE", "RESETN", "SETN"}
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP")
SYNTHESIZED = re.compile(r"_\d+_(_\d+)?")

# Glyph width and line height in pixels of klayout's text font by size
FONTS = {1: (8.9, 18), 2: (10.9, 21)}

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("png_path")
parser.add_argument("--small", action="store_true")
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--top", default="lionfish_dcc")
parser.add_argument("--new-since", metavar="DEF",
                    help="an earlier DEF: the cells that it lacks are drawn on top, enlarged, in black")
arguments = parser.parse_args()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", "fakeram7_64x256.lef")]


def blend(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def drawn(name, master):
    return not master.startswith(LEFT_OUT) and not name.startswith("PHY_EDGE_ROW")


def coloured(name):
    return name in by_name or (name in unit_of and SYNTHESIZED.fullmatch(name) is not None)


# Map each top-level instance to its unit
instance_unit = {}
for unit, (label, colour, instances) in enumerate(UNITS):
    for instance in instances:
        instance_unit[instance] = unit

# Find the instance that drives each top-level net
top_path = os.path.join(arguments.rtl, arguments.top + ".sv")
print("unit_picture: reading", top_path)
with open(top_path) as handle:
    top_source = re.sub(r"//[^\n]*", "", handle.read())
instance_pattern = re.compile(r"\b(lf_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\((.*?)\);", re.S)
net_driver = {}
rtl_instances = []
for module, instance, body in instance_pattern.findall(top_source):
    rtl_instances.append(instance)
    with open(os.path.join(arguments.rtl, module + ".sv")) as handle:
        outputs = set(re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", handle.read()))
    for port, net in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", body):
        if port in outputs:
            net_driver[net] = instance
unmapped = [instance for instance in rtl_instances if instance not in instance_unit]
print("unit_picture: %d top-level instances, %d without a unit %s" %
      (len(rtl_instances), len(unmapped), " ".join(unmapped)))

# Read the output pins of every cell and macro
output_pins = collections.defaultdict(set)
for path in lef_files:
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro and pin:
                output_pins[macro].add(pin)

# Read components, signal pins and net connections from the DEF
print("unit_picture: reading", arguments.def_path)
masters = {}
pins = []
nets = {}
die = None
section = None
statement = []
with open(arguments.def_path) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DIEAREA":
                die = [int(value) for value in words if value.lstrip("-").isdigit()]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if words[0] == "-":
            statement = []
        statement.extend(words)
        if words[-1] != ";":
            continue
        name = statement[1].replace("\\", "")
        if section == "COMPONENTS":
            masters[name] = statement[2]
        elif section == "PINS" and "POWER" not in statement and "GROUND" not in statement:
            for keyword in ("PLACED", "FIXED"):
                if keyword in statement:
                    place = statement.index(keyword)
                    pins.append((name, int(statement[place + 2]), int(statement[place + 3])))
                    break
        elif section == "NETS":
            end = statement.index("+") if "+" in statement else len(statement)
            connections = []
            for index in range(2, end - 3):
                if statement[index] == "(" and statement[index + 3] == ")":
                    connections.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
            nets[name] = connections
        statement = []
print("unit_picture: %d components, %d signal pins, %d nets" % (len(masters), len(pins), len(nets)))

# Sort the components by name. A name with a dot begins with its top-level
# instance. A register that drives a port of its unit carries the name of the
# top-level net. Synthesized logic is numbered, and every other name was
# given by the flow.
unit_of = {}
by_name = set()
flow_cells = set()
added = collections.Counter()
unknown = collections.Counter()
for name, master in masters.items():
    if not drawn(name, master) or SYNTHESIZED.fullmatch(name):
        continue
    if "." in name:
        prefix = name.split(".")[0]
    elif "$" in name:
        prefix = re.match(r"\w+", name).group(0)
        prefix = net_driver.get(prefix, prefix)
    else:
        flow_cells.add(name)
        added[re.sub(r"[_\d]+$", "", name) or name] += 1
        continue
    if prefix in instance_unit:
        unit_of[name] = instance_unit[prefix]
        by_name.add(name)
    else:
        unknown[prefix] += 1

# Connect drivers to loads, and give synthesized logic that drives a named
# net the unit of that net
fanout = collections.defaultdict(set)
fanin = collections.defaultdict(set)
for net, connections in nets.items():
    drivers = []
    loads = []
    for instance, pin in connections:
        if instance not in masters:
            continue
        if pin in output_pins[masters[instance]]:
            drivers.append(instance)
        elif pin not in QUIET_PINS:
            loads.append(instance)
    for driver in drivers:
        fanout[driver].update(loads)
        for load in loads:
            fanin[load].add(driver)
    prefix = net.split(".")[0] if "." in net else net_driver.get(re.match(r"\w*", net).group(0))
    if prefix in instance_unit:
        for driver in drivers:
            if driver not in unit_of and SYNTHESIZED.fullmatch(driver):
                unit_of[driver] = instance_unit[prefix]
                by_name.add(driver)

# Give the remaining logic the unit of the nearest cells that it feeds, or
# else of those that feed it. Buffers of the flow pass a unit on but keep
# their grey.
free = {name for name, master in masters.items() if drawn(name, master) and name not in unit_of}
for direction, neighbours in (("fan-out", fanout), ("fan-in", fanin)):
    before = len(free)
    while True:
        found = {}
        for name in free:
            votes = collections.Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not found:
            break
        unit_of.update(found)
        free -= found.keys()
    print("unit_picture: %d cells traced by %s" % (before - len(free), direction))

# Count the cells of each unit
named_count = collections.Counter()
traced_count = collections.Counter()
untraced = 0
for name, master in masters.items():
    if not drawn(name, master) or name in flow_cells or master.startswith("fakeram"):
        continue
    if not coloured(name):
        untraced += 1
    elif name in by_name:
        named_count[unit_of[name]] += 1
    else:
        traced_count[unit_of[name]] += 1
left_out = sum(1 for name, master in masters.items() if not drawn(name, master))
print("unit_picture: %-20s %8s %8s %8s" % ("class", "by name", "traced", "cells"))
for unit, (label, colour, instances) in enumerate(UNITS):
    print("unit_picture: %-20s %8d %8d %8d" %
          (label, named_count[unit], traced_count[unit], named_count[unit] + traced_count[unit]))
print("unit_picture: %-20s %26d" % ("added by the flow", len(flow_cells)))
print("unit_picture: %-20s %26d" % ("of no unit", untraced))
print("unit_picture: %-20s %26d" % ("taps and fill", left_out))
print("unit_picture: flow prefixes:", ", ".join("%s %d" % item for item in sorted(added.items())))
print("unit_picture: names of no unit:", ", ".join("%s %d" % item for item in sorted(unknown.items())) or "none")

# Read the layout with the cell and SRAM LEFs
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.instance_property_name = "name"
lefdef.special_routing_suffix = ".GRID"
lefdef.special_routing_datatype = 5
options.lefdef_config = lefdef
view = lay.LayoutView()
view.load_layout(arguments.def_path, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
styles = []


def add_layer(number, colour, frame=None, dither=0, width=1):
    styles.append((number, colour, colour if frame is None else frame, dither, width))
    return layout.layer(db.LayerInfo(number, 0))


# Group the signal pins by interface, edge and run
runs = []
unplaced = collections.Counter()
if not arguments.small:
    places = collections.defaultdict(list)
    for name, x, y in pins:
        group = next((index for index, (label, colour, prefixes) in enumerate(PIN_GROUPS)
                      if name.startswith(prefixes)), None)
        if group is None:
            unplaced[name.split("[")[0]] += 1
            continue
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        places[(side, group)].append(y if side in ("west", "east") else x)
    gap = 40000
    for (side, group), positions in sorted(places.items()):
        positions.sort()
        start = 0
        for index in range(1, len(positions) + 1):
            if index == len(positions) or positions[index] - positions[index - 1] > gap:
                runs.append((side, group, positions[start:index]))
                start = index
    for side, group, positions in runs:
        print("unit_picture: %-18s %-5s edge %5d pins from %6.1f to %6.1f um" %
              (PIN_GROUPS[group][0], side, len(positions), positions[0] / 1000, positions[-1] / 1000))
    if unplaced:
        print("unit_picture: pins of no interface:", ", ".join("%s %d" % item for item in sorted(unplaced.items())))

# Size the picture. The die takes the width that the pin labels leave.
pixel_width = 720 if arguments.small else 1800
font = 1 if arguments.small else 2
glyph, line = FONTS[font]
run_labels = ["%s (%d)" % (PIN_GROUPS[group][0], len(positions)) for side, group, positions in runs]
west = max([glyph * len(text) for text, (side, group, positions) in zip(run_labels, runs) if side == "west"],
           default=0) + 20
east = max([glyph * len(text) for text, (side, group, positions) in zip(run_labels, runs) if side == "east"],
           default=0) + 20
scale = (pixel_width - west - east) / (die[2] - die[0])
pixel = 1 / scale
tick = int(8 * pixel)

# Find the cells that an earlier database lacks
new_cells = set()
if arguments.new_since:
    print("unit_picture: reading", arguments.new_since)
    earlier = set()
    with open(arguments.new_since) as handle:
        in_components = False
        for text in handle:
            if text.startswith("COMPONENTS"):
                in_components = True
            elif text.startswith("END COMPONENTS"):
                break
            elif in_components and text.lstrip().startswith("- "):
                earlier.add(text.split()[1].replace("\\", ""))
    new_cells = {name for name, master in masters.items() if name not in earlier and drawn(name, master)}
    print("unit_picture: %d cells are new since %s" % (len(new_cells), arguments.new_since))

# Draw every placed cell as a box on the layer of its unit, faintly when the
# new cells are shown over them
light_share = 0.0 if arguments.small else 0.55
if new_cells:
    light_share = 0.8
    UNITS = [(label, blend(colour, 0.6), instances) for label, colour, instances in UNITS]
    ADDED_COLOUR = blend(ADDED_COLOUR, 0.5)
added_layer = add_layer(300, ADDED_COLOUR)
unit_layers = [(add_layer(310 + 2 * unit, blend(colour, light_share)), add_layer(311 + 2 * unit, colour))
               for unit, (label, colour, instances) in enumerate(UNITS)]
light_layers = {dark: light for light, dark in unit_layers}
sram_layer = add_layer(330, SRAM_FILL, SRAM_FRAME, width=2)
srams = []
for instance in top.each_inst():
    name = instance.property("name")
    if name not in masters or not drawn(name, masters[name]):
        continue
    if masters[name].startswith("fakeram"):
        srams.append((name, instance.bbox()))
        top.shapes(sram_layer).insert(instance.bbox())
    elif not coloured(name):
        top.shapes(added_layer).insert(instance.bbox())
    else:
        top.shapes(unit_layers[unit_of[name]][name in by_name]).insert(instance.bbox())

# Draw each new cell 0.6 um larger on every side, so that one cell shows
new_layer = add_layer(345, 0x000000)
grow = int(0.6 / layout.dbu)
for instance in top.each_inst():
    if instance.property("name") in new_cells:
        top.shapes(new_layer).insert(instance.bbox().enlarged(grow, grow))

# Lay the top straps of the grid over the cells as thin pale lines
if arguments.small:
    for level in (8, 9):
        source = layout.find_layer(db.LayerInfo("M%d.GRID" % level))
        if source is None:
            continue
        strap_layer = add_layer(340 + level, 0xdcdcdc)
        half = max(1, int(pixel / 2))
        for shape in top.shapes(source).each():
            box = shape.bbox()
            centre = box.center()
            if box.width() > box.height():
                box = db.Box(box.left, centre.y - half, box.right, centre.y + half)
            else:
                box = db.Box(centre.x - half, box.bottom, centre.x + half, box.top)
            top.shapes(strap_layer).insert(box)
        print("unit_picture: M%d straps %d" % (level, top.shapes(source).size()))

# Outline the die
outline_layer = add_layer(350, 0xffffff, 0x333333, dither=1, width=2)
top.shapes(outline_layer).insert(db.Box(die[0], die[1], die[2], die[3]))
text_layer = add_layer(360, 0x222222)


def write(text, x, y, align=db.HAlign.HAlignLeft):
    shape = db.Text(text, db.Trans(db.Vector(int(x), int(y))))
    shape.halign = align
    shape.valign = db.VAlign.VAlignBottom
    top.shapes(text_layer).insert(shape)


# Name every SRAM in three lines
if not arguments.small:
    for name, box in srams:
        parts = name.split(".")
        lines = [part + "." for part in parts[:-1]] + parts[-1:]
        y = box.center().y + (len(lines) / 2 - 1) * line * pixel
        for text in lines:
            write(text, box.center().x, y, db.HAlign.HAlignCenter)
            y -= line * pixel

# Tick every signal pin outside its edge and label each run of an interface
pin_layers = [add_layer(370 + group, colour) for group, (label, colour, prefixes) in enumerate(PIN_GROUPS)]
width = 150
labels = collections.defaultdict(list)
for text, (side, group, positions) in zip(run_labels, runs):
    for position in positions:
        if side == "south":
            box = db.Box(position - width, die[1] - tick, position + width, die[1])
        elif side == "north":
            box = db.Box(position - width, die[3], position + width, die[3] + tick)
        elif side == "west":
            box = db.Box(die[0] - tick, position - width, die[0], position + width)
        else:
            box = db.Box(die[2], position - width, die[2] + tick, position + width)
        top.shapes(pin_layers[group]).insert(box)
    labels[side].append([(positions[0] + positions[-1]) / 2, text])
for side, entries in labels.items():
    entries.sort()
    if side in ("west", "east"):
        for index in range(1, len(entries)):
            entries[index][0] = max(entries[index][0], entries[index - 1][0] + line * pixel)
    for middle, text in entries:
        if side == "south":
            write(text, middle, die[1] - tick - 1.2 * line * pixel, db.HAlign.HAlignCenter)
        elif side == "north":
            write(text, middle, die[3] + tick + 2 * pixel, db.HAlign.HAlignCenter)
        elif side == "west":
            write(text, die[0] - tick - 4 * pixel, middle - line * pixel / 2, db.HAlign.HAlignRight)
        else:
            write(text, die[2] + tick + 4 * pixel, middle - line * pixel / 2)

# Write the legend under the die
entries = [(unit_layers[unit][1], label if arguments.small else
            "%s (%d)" % (label, named_count[unit] + traced_count[unit]))
           for unit, (label, colour, instances) in enumerate(UNITS)]
grey = "added by the flow" + (", or of no unit" if untraced else "")
entries.append((added_layer, grey if arguments.small else "%s (%d)" % (grey, len(flow_cells) + untraced)))
entries.append((sram_layer, "SRAM macro"))
if new_cells:
    entries.append((new_layer, "new since the earlier database (%d), drawn larger" % len(new_cells)))
columns = 3
left = die[0] - (west - 10) * pixel
column_width = (pixel_width - 20) * pixel / columns
y = die[1] - (tick + 2.8 * line * pixel if runs else 0.8 * line * pixel)
for index, (layer, text) in enumerate(entries):
    if index % columns == 0:
        y -= 1.15 * line * pixel
    x = left + (index % columns) * column_width
    split = layer in light_layers and light_share > 0
    swatch = int(x + (10 if split else 20) * pixel)
    top.shapes(layer).insert(db.Box(int(x), int(y + 3 * pixel), swatch, int(y + 13 * pixel)))
    if split:
        top.shapes(light_layers[layer]).insert(db.Box(swatch, int(y + 3 * pixel), int(x + 20 * pixel),
                                                      int(y + 13 * pixel)))
    write(text, x + 26 * pixel, y)
if not arguments.small:
    y -= 0.5 * line * pixel
    for text in ("Dark cells take their unit from their own name or the net they drive, light cells from the "
                 "nearest such cells that they feed, or else that feed them.",
                 "Taps and fill are not drawn. Ticks mark the signal pins on each edge."):
        y -= line * pixel
        write(text, left, y)
bottom = y - 8 * pixel
frame = db.DBox((die[0] - west * pixel) * layout.dbu, bottom * layout.dbu,
                (die[2] + east * pixel) * layout.dbu,
                (die[3] + (tick + 1.5 * line * pixel if runs else 8 * pixel)) * layout.dbu)

# Show only the layers drawn here
view.clear_layers()
for number, colour, frame_colour, dither, line_width in styles:
    properties = lay.LayerProperties()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.source_cellview = 0
    properties.fill_color = 0xFF000000 | colour
    properties.frame_color = 0xFF000000 | frame_colour
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-point-mode", "false")
view.set_config("default-font-size", str(font))
view.set_config("cell-box-visible", "false")

# Save the frame at the chosen width
pixel_height = int(round(pixel_width * frame.height() / frame.width()))
view.save_image_with_options(arguments.png_path, pixel_width, pixel_height, 1, 2, 0, frame, False)
print("unit_picture: wrote %s (%d x %d)" % (arguments.png_path, pixel_width, pixel_height))
