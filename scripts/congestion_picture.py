# Congestion picture of a global route: klayout -zz -r THIS -rd map_file=TSV -rd def_file=DEF -rd lefs="LEF.." -rd out=PNG

import csv
import re

import pya

BINS = 10
SCALE = 1000
WIDTH = 1600
LEGEND_UM = 4.0


# Colour of a bin, from dark blue through green and yellow to red
def bin_colour(index):
    stops = [(0.0, (20, 30, 110)), (0.45, (40, 160, 90)), (0.75, (240, 210, 40)), (1.0, (220, 30, 30))]
    share = index / (BINS - 1)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            red, green, blue = (round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
            return (red << 16) | (green << 8) | blue
    return 0xDC1E1E


# Sizes of the macros from their LEFs
def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# Placed macros of a DEF, as boxes in microns
def macro_boxes(def_file, sizes):
    boxes = []
    units = 1000.0
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = placed.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                boxes.append((x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    return boxes



# Share of each gcell's tracks in use, over all signal layers
# The router counts supply straps and macro obstructions as used tracks.
cells = []
with open(map_file) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        usage = sum(float(value) for key, value in row.items() if key.endswith("_usage"))
        capacity = sum(float(value) for key, value in row.items() if key.endswith("_capacity"))
        box = tuple(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
        cells.append((box, usage / capacity if capacity > 0 else 1.0))
die = (min(box[0] for box, _ in cells), min(box[1] for box, _ in cells),
       max(box[2] for box, _ in cells), max(box[3] for box, _ in cells))

view = pya.LayoutView()
cellview = view.cellview(view.create_layout(True))
layout = cellview.layout()
layout.dbu = 1.0 / SCALE
top = layout.create_cell("congestion")
cellview.cell = top


def to_box(box):
    return pya.Box(*(round(value * SCALE) for value in box))


# Heat map, one layer a tenth of the capacity; the last one holds every full gcell
bin_layers = [layout.layer(index + 1, 0) for index in range(BINS)]
regions = [pya.Region() for _ in range(BINS)]
for box, share in cells:
    regions[min(int(share * BINS), BINS - 1)].insert(to_box(box))
for region, layer in zip(regions, bin_layers):
    top.shapes(layer).insert(region.merged())

# Die outline, and the macros in grey over the map
outline_layer = layout.layer(20, 0)
macro_layer = layout.layer(21, 0)
top.shapes(outline_layer).insert(to_box(die))
for box in macro_boxes(def_file, macro_sizes(lefs.split())):
    top.shapes(macro_layer).insert(to_box(box))

# Legend to the right of the die
text_layer = layout.layer(30, 0)
step = (die[3] - die[1]) / BINS
left = die[2] + LEGEND_UM
for index, layer in enumerate(bin_layers):
    bottom = die[1] + index * step
    top.shapes(layer).insert(to_box((left, bottom, left + LEGEND_UM, bottom + step)))
    label = "%d-%d%%" % (index * 100 // BINS, (index + 1) * 100 // BINS)
    if index == BINS - 1:
        label = "90% and over"
    text = pya.Text(label, pya.Trans(round((left + 1.5 * LEGEND_UM) * SCALE), round((bottom + step / 2) * SCALE)))
    text.size = round(step * 0.5 * SCALE)
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

for index, layer in enumerate(bin_layers):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (index + 1)
    node.fill_color = bin_colour(index)
    node.frame_color = bin_colour(index)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for source, fill, frame, pattern in (("21/0", 0xB4B4B4, 0x000000, 0), ("20/0", 0x000000, 0x000000, 1),
                                      ("30/0", 0x000000, 0x000000, 1)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 2
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.max_hier()
extent = (die[0] - 1.0, die[1] - 1.0, left + 11.0 * LEGEND_UM, die[3] + 1.0)
height = round(WIDTH * (extent[3] - extent[1]) / (extent[2] - extent[0]))
view.zoom_box(pya.DBox(*extent))
view.save_image(out, WIDTH, height)
