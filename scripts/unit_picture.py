# Standard cells of a placed or routed database coloured by unit, drawn by KLayout
# klayout -zz -r scripts/unit_picture.py -rd odb=IN.odb -rd picture=OUT.png [-rd width=1000]

import itertools
import math
import os
import re
import subprocess
import sys
import tempfile

import numpy
import pya

# KLayout exits with 0 on sys.exit("text"), so failures give an explicit code.
def fail(message):
    print(f"FAIL: unit picture ({message})", file=sys.stderr)
    sys.exit(1)


for setting in ("odb", "picture"):
    if setting not in globals():
        fail(f"no -rd {setting}=FILE given")
database = os.path.abspath(odb)
picture_path = os.path.abspath(picture)
picture_width = int(globals().get("width", "1000"))
if not os.path.isfile(database):
    fail(f"no database at {database}")
if not os.path.isdir(os.path.dirname(picture_path)):
    fail(f"no folder for {picture_path}")

# Geometry from OpenROAD
with tempfile.TemporaryDirectory() as work:
    dump_path = os.path.join(work, "geometry.txt")
    environment = dict(os.environ, RDN_ODB=database, RDN_PICTURE_DUMP=dump_path)
    dump_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "unit_picture.tcl")
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", dump_script],
                         env=environment, capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(dump_path):
        print(run.stdout[-2000:], run.stderr[-2000:], sep="\n", file=sys.stderr)
        fail(f"OpenROAD could not dump {database}")
    with open(dump_path) as dump:
        records = [line.split() for line in dump if line.strip()]

die = None
macros = []
regions = []
pins = []
cells = []
for record in records:
    kind = record[0]
    if kind == "die":
        die = [float(value) for value in record[1:5]]
    elif kind == "macro":
        macros.append((record[1], [float(value) for value in record[2:6]]))
    elif kind == "region":
        regions.append((record[1], [float(value) for value in record[2:6]]))
    elif kind == "pin":
        pins.append((record[1], record[2], [float(value) for value in record[3:7]]))
    elif kind == "cell":
        cells.append((record[1], record[2] == "1", [float(value) for value in record[3:7]]))
    elif kind != "core":
        fail(f"unknown line in the dump: {' '.join(record)}")
if die is None:
    fail("no die area in the dump")
if not cells:
    fail("no logic cells in the database")

# Units
# The first name component is the unit. The line buffer and the detail path
# are split one level further, because their parts sit apart in the band.
# A unit that none of these patterns knows is drawn under its own name.
UNITS = [
    ("unpacker (u_unpack)", "#e25822", r"u_unpack/"),
    ("lifting level 1 (u_level1)", "#2b3d26", r"u_level1/"),
    ("lifting level 2 (u_level2)", "#008856", r"u_level2/"),
    ("lifting level 3 (u_level3)", "#8db600", r"u_level3/"),
    ("line packers (u_linebuf)", "#0067a5", r"u_linebuf/u_pack_"),
    ("bank crossbar (u_linebuf)", "#00a3a3", r"u_linebuf/u_xbar/"),
    ("bank logic (u_linebuf)", "#5fa8e0", r"u_linebuf/"),
    ("variance windows (u_detail)", "#f38400", r"u_detail/window"),
    ("threshold engines (u_detail)", "#be0032", r"u_detail/threshold_engine"),
    ("shrinkage (u_detail)", "#f3c300", r"u_detail/shrink"),
    ("noise model, control (u_detail)", "#882d17", r"u_detail/"),
    ("inverse transform (u_inverse)", "#e68fac", r"u_inverse/"),
    ("register file (u_regs)", "#875692", r"u_regs/"),
]
RESET_UNIT = ("reset synchronizers", "#000000")
CLOCK_UNIT = ("clock tree and gates", "#848482")
TOP_UNIT = ("top-level buffers, glue", "#c2b280")
SPARE_UNIT = ("spare cells", "#ff0000")
SPARE_COLOURS = ["#f99379", "#dcd300", "#654522", "#604e97", "#f6a600", "#b3446c"]

legend_units = [(label, colour) for label, colour, _ in UNITS] + [RESET_UNIT, CLOCK_UNIT, TOP_UNIT, SPARE_UNIT]
unit_index = {label: index for index, (label, _) in enumerate(legend_units)}
spare_colours = itertools.cycle(SPARE_COLOURS)


def unit_of(name, clock):
    if name.startswith("spare_"):
        return SPARE_UNIT[0]
    if clock or re.match(r"u_\w+_gate/", name):
        return CLOCK_UNIT[0]
    if re.search(r"(^|/)u_\w*reset_sync/", name):
        return RESET_UNIT[0]
    for label, _, pattern in UNITS:
        if re.match(pattern, name):
            return label
    if "/" not in name:
        return TOP_UNIT[0]
    return name.split("/")[0]


cell_units = []
for name, clock, _ in cells:
    label = unit_of(name, clock)
    if label not in unit_index:
        colour = next(spare_colours)
        print(f"unit picture: unit {label} has no entry of its own, drawn in {colour}")
        unit_index[label] = len(legend_units)
        legend_units.append((label, colour))
    cell_units.append(unit_index[label])

# Picture frame
# Margins take the pin marks and their labels, and the legend goes below.
# Sizes of marks and text are given in pixels of a picture 1000 pixels wide
# and grow with the width.
die_x0, die_y0, die_x1, die_y1 = die
die_width = die_x1 - die_x0
die_height = die_y1 - die_y0
margin = 56
scale = die_width / (picture_width - 2 * margin * picture_width / 1000)


def pixel(count):
    return count * scale * picture_width / 1000


columns = 3
legend_row = 22
unit_count = numpy.bincount(cell_units, minlength=len(legend_units))
legend_entries = [(label, colour) for index, (label, colour) in enumerate(legend_units) if unit_count[index]]
has_spares = any(name.startswith("spare_") for name, _, _ in cells)
legend_rows = math.ceil((len(legend_entries) + 4 + has_spares) / columns)
legend_height = pixel(legend_rows * legend_row - 8)
frame = pya.DBox(die_x0 - pixel(margin), die_y0 - pixel(margin) - legend_height,
                 die_x1 + pixel(margin), die_y1 + pixel(margin))
picture_height = round(frame.height() / scale)

# Cell density by unit
# Each cell's area goes to the pixel under its centre, and a box filter about
# 18 um wide evens out single cells. Each pixel takes the colour of the unit
# with most area there. The colour is paled in quarter steps where cells
# cover less than 45% of the filter, so sparse channels stay light.
columns_x = math.ceil(die_width / scale)
rows_y = math.ceil(die_height / scale)
area = numpy.zeros((len(legend_units), rows_y, columns_x), dtype=numpy.float32)
boxes = numpy.array([box for _, _, box in cells])
centre_x = numpy.clip(((boxes[:, 0] + boxes[:, 2]) / 2 - die_x0) / scale, 0, columns_x - 1).astype(int)
centre_y = numpy.clip(((boxes[:, 1] + boxes[:, 3]) / 2 - die_y0) / scale, 0, rows_y - 1).astype(int)
cell_area = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
numpy.add.at(area, (numpy.array(cell_units), centre_y, centre_x), cell_area)

radius = max(1, round(9.0 / scale))
for axis in (1, 2):
    padded = numpy.pad(area, [(0, 0) if index != axis else (radius + 1, radius) for index in range(3)])
    running = numpy.cumsum(padded, axis=axis)
    upper = numpy.take(running, numpy.arange(2 * radius + 1, padded.shape[axis]), axis=axis)
    lower = numpy.take(running, numpy.arange(0, padded.shape[axis] - 2 * radius - 1), axis=axis)
    area = upper - lower

cover = area.sum(axis=0) / ((2 * radius + 1) ** 2 * scale * scale)
dominant = area.argmax(axis=0)
palette = numpy.array([[int(colour[index:index + 2], 16) for index in (1, 3, 5)]
                       for _, colour in legend_units], dtype=float)
strength = numpy.clip(numpy.ceil(cover / 0.45 * 4) / 4, 0, 1)[..., None]
strength[cover < 0.02] = 0
rgb = 255 * (1 - strength) + palette[dominant] * strength

# View
view = pya.LayoutView()
layout = view.cellview(view.create_layout(True)).layout()
layout.dbu = 0.001
top = layout.create_cell("unit_picture")
view.select_cell(top.cell_index(), 0)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "2")

image = pya.Image(columns_x, rows_y, pya.DCplxTrans(scale, 0, False, pya.DVector(die_x0, die_y0)),
                  rgb[..., 0].ravel().tolist(), rgb[..., 1].ravel().tolist(), rgb[..., 2].ravel().tolist())
image.min_value = 0
image.max_value = 255
view.insert_image(image)

layers = {}


def layer(key, fill, frame_colour, line_width=1, solid=True):
    if key not in layers:
        index = layout.layer(len(layers) + 1, 0)
        properties = pya.LayerPropertiesNode()
        properties.source = f"{len(layers) + 1}/0@1"
        properties.fill_color = int(fill[1:], 16) if fill else 0
        properties.frame_color = int(frame_colour[1:], 16)
        properties.dither_pattern = 0 if solid else 1
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
        layers[key] = index
    return top.shapes(layers[key])


LEFT, CENTRE = pya.DText.HAlignLeft, pya.DText.HAlignCenter
TOP, MIDDLE, BOTTOM = pya.DText.VAlignTop, pya.DText.VAlignCenter, pya.DText.VAlignBottom


# Text height is given in pixels. The alignment applies before a quarter turn.
def text(shapes, string, x, y, height, align_x, align_y, turned=False):
    label = pya.DText(string, pya.DTrans(pya.DTrans.R90 if turned else pya.DTrans.R0, pya.DVector(x, y)))
    label.size = pixel(height)
    label.halign = align_x
    label.valign = align_y
    shapes.insert(label)


# Die and macros
die_shapes = layer("die", None, "#17202a", 2, solid=False)
die_shapes.insert(pya.DBox(die_x0, die_y0, die_x1, die_y1))

macro_shapes = layer("macro", "#d5d8dc", "#34495e", 2)
label_shapes = layer("label", "#17202a", "#17202a")
for name, (x0, y0, x1, y1) in macros:
    macro_shapes.insert(pya.DBox(x0, y0, x1, y1))
    numbers = re.findall(r"\d+", name.rsplit("/", 1)[0])
    title = f"bank {numbers[-1]}" if numbers else name
    text(label_shapes, title, (x0 + x1) / 2, (y0 + y1) / 2, 18, CENTRE, MIDDLE)

# Fences
fence_shapes = layer("fence", None, "#ff00ff", 2, solid=False)
for name, (x0, y0, x1, y1) in regions:
    fence_shapes.insert(pya.DBox(x0, y0, x1, y1))
fence_names = sorted({re.sub(r"\d+$", "N", name) for name, _ in regions})

# Spare groups, each framed a little wider than its cells so that it shows
spare_shapes = layer("spare", None, "#ff0000", 2, solid=False)
spare_boxes = {}
for name, _, (x0, y0, x1, y1) in cells:
    match = re.match(r"spare_(gate_)?([a-z]+\d+(_\d+|[sn])?|eco)", name)
    if not match:
        continue
    group = match.group(2)
    box = spare_boxes.get(group, (x0, y0, x1, y1))
    spare_boxes[group] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
for x0, y0, x1, y1 in spare_boxes.values():
    spare_shapes.insert(pya.DBox(x0 - pixel(3), y0 - pixel(3), x1 + pixel(3), y1 + pixel(3)))

# Pins
# Every pin gets a mark outside the die edge that it touches, and each edge
# lists its port groups (bus index and AXI signal name dropped).
input_shapes = layer("input", "#b03a2e", "#b03a2e")
output_shapes = layer("output", "#1f618d", "#1f618d")
tick = pixel(10)
thick = pixel(1.5)
edge_ports = {"north": [], "south": [], "west": [], "east": []}
for name, direction, (x0, y0, x1, y1) in pins:
    shapes = output_shapes if direction == "OUTPUT" else input_shapes
    middle_x = (x0 + x1) / 2
    middle_y = (y0 + y1) / 2
    if y1 >= die_y1:
        edge, mark = "north", pya.DBox(middle_x - thick, die_y1, middle_x + thick, die_y1 + tick)
    elif y0 <= die_y0:
        edge, mark = "south", pya.DBox(middle_x - thick, die_y0 - tick, middle_x + thick, die_y0)
    elif x0 <= die_x0:
        edge, mark = "west", pya.DBox(die_x0 - tick, middle_y - thick, die_x0, middle_y + thick)
    elif x1 >= die_x1:
        edge, mark = "east", pya.DBox(die_x1, middle_y - thick, die_x1 + tick, middle_y + thick)
    else:
        continue
    shapes.insert(mark)
    group = re.sub(r"\[\d+\]$", "", name)
    group = re.sub(r"^([sm]_axi[a-z]*)_.*", r"\1", group)
    edge_ports[edge].append((group, middle_x, middle_y))

gap = pixel(14)
for edge, ports in edge_ports.items():
    if not ports:
        continue
    groups = ", ".join(dict.fromkeys(group for group, _, _ in ports))
    along_x = sum(x for _, x, _ in ports) / len(ports)
    along_y = sum(y for _, _, y in ports) / len(ports)
    if edge == "north":
        text(label_shapes, groups, along_x, die_y1 + gap, 13, CENTRE, BOTTOM)
    elif edge == "south":
        text(label_shapes, groups, along_x, die_y0 - gap, 13, CENTRE, TOP)
    elif edge == "west":
        text(label_shapes, groups, die_x0 - gap, along_y, 13, CENTRE, BOTTOM, turned=True)
    else:
        text(label_shapes, groups, die_x1 + gap, along_y, 13, CENTRE, TOP, turned=True)

# Legend
column_width = (frame.width() - pixel(32)) / columns
legend_top = die_y0 - pixel(margin) + pixel(16)
swatch = pixel(14)
entries = [(label, layer(("unit", label), colour, colour)) for label, colour in legend_entries]
entries.append(("line-buffer macro", macro_shapes))
entries.append((f"fence ({', '.join(fence_names)})" if fence_names else "fence (none)", fence_shapes))
if spare_boxes:
    entries.append((f"spare cell group ({len(spare_boxes)})", spare_shapes))
entries.append(("input pin", input_shapes))
entries.append(("output pin", output_shapes))
for position, (label, shapes) in enumerate(entries):
    x = frame.left + pixel(16) + (position // legend_rows) * column_width
    y = legend_top - (position % legend_rows) * pixel(legend_row)
    shapes.insert(pya.DBox(x, y - swatch, x + swatch, y))
    text(label_shapes, label, x + swatch + pixel(8), y - swatch / 2, 11, LEFT, MIDDLE)

# Render
view.max_hier()
view.save_image_with_options(picture_path, picture_width, picture_height, 0, 2, 0, frame, False)
if not os.path.isfile(picture_path):
    fail(f"no picture written to {picture_path}")
for index, (label, _) in enumerate(legend_units):
    if unit_count[index]:
        print(f"{label:48s} {unit_count[index]:6d} cells")
print(f"unit picture {picture_path}: {len(cells)} cells, {len(macros)} macros, {len(regions)} fence boxes, "
      f"{len(pins)} pin shapes, {picture_width} x {picture_height} pixels")
