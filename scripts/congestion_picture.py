# Congestion picture from the global-route usage of each gcell

import csv
import sys

import klayout.lay as lay
import numpy

csv_path = sys.argv[1]
png_path = sys.argv[2]
width = 600

# Read the die, the SRAMs and the capacity and usage of each gcell and layer
print("congestion_picture: reading", csv_path)
die = None
macros = []
layers = []
with open(csv_path) as handle:
    for row in csv.DictReader(handle):
        box = tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1"))
        if row["kind"] == "die":
            die = box
        elif row["kind"] == "macro":
            macros.append((box, row["direction"].split()))
        else:
            layers.append((row["kind"], row["direction"], box, float(row["capacity"]), float(row["usage"])))
if die is None or not layers:
    sys.exit("congestion_picture: no die or no gcells in " + csv_path)

# Leave out each layer that an SRAM blocks over the SRAM, since the router
# counts the blockage as usage, then sum capacity and usage over the layers
# of each direction and take the busier one
sums = {}
for layer, direction, box, capacity, usage in layers:
    x = (box[0] + box[2]) // 2
    y = (box[1] + box[3]) // 2
    if any(left <= x < right and bottom <= y < top and layer in blocked
           for (left, bottom, right, top), blocked in macros):
        continue
    total_capacity, total_usage = sums.get((box, direction), (0.0, 0.0))
    sums[(box, direction)] = (total_capacity + capacity, total_usage + usage)
cells = {}
for (box, direction), (capacity, usage) in sums.items():
    if capacity > 0:
        cells[box] = max(cells.get(box, 0.0), usage / capacity)
die_width = die[2] - die[0]
die_height = die[3] - die[1]
height = int(round(width * die_height / die_width))
scale = width / die_width


def pixels(box):
    x0, y0, x1, y1 = box
    left = int((x0 - die[0]) * scale)
    right = max(left + 1, int((x1 - die[0]) * scale))
    top = max(0, height - int((y1 - die[1]) * scale))
    bottom = max(top + 1, height - int((y0 - die[1]) * scale))
    return left, min(right, width), top, min(bottom, height)


# Colour each gcell by the share of its tracks in use
image = numpy.zeros((height, width), dtype=float)
for box, share in cells.items():
    left, right, top, bottom = pixels(box)
    image[top:bottom, left:right] = share
worst = max(cells.values())
print("congestion_picture: %d gcells, the busiest at %.0f%% of its tracks" % (len(cells), 100 * worst))

# Map 0 to 100% in steps of 10% from dark blue through green and yellow to
# red; overflow is white
image = numpy.where(image > 1.0, image, numpy.floor(image * 10) / 10)
stops = numpy.array([0.0, 0.25, 0.5, 0.75, 1.0])
colours = numpy.array([[20, 20, 90], [30, 110, 200], [60, 180, 80], [240, 210, 40], [220, 40, 30]])
clipped = numpy.clip(image, 0.0, 1.0)
rgb = numpy.stack([numpy.interp(clipped, stops, colours[:, channel]) for channel in range(3)], axis=-1)
rgb[image > 1.0] = [255, 255, 255]

# Outline the SRAMs in grey
for box, blocked in macros:
    left, right, top, bottom = pixels(box)
    rgb[top:bottom, [left, right - 1]] = [160, 160, 160]
    rgb[[top, bottom - 1], left:right] = [160, 160, 160]

buffer = lay.PixelBuffer(width, height)
for row in range(height):
    for column in range(width):
        red, green, blue = (int(value) for value in rgb[row, column])
        buffer.set_pixel(column, row, 0xFF000000 | (red << 16) | (green << 8) | blue)
buffer.write_png(png_path)
print("congestion_picture: wrote", png_path)
