import re
import sys

import pya

# variables from the command line: def_file, lef_files (separated by
# spaces), out_file and optionally width (pixels of the whole picture),
# bin (um), trunk_rule (the clock trunks' routing rule) and zoom
# (x0,y0,x1,y1 in um, by default 300 x 100 um at the keep-out's south-west
# corner)
width = int(globals().get("width", "1100"))
bin_size = float(globals().get("bin", "12"))
trunk_rule = globals().get("trunk_rule", "clock_trunk")
zoom = globals().get("zoom")


def fail(message):
    print("picture: %s" % message)
    sys.exit(1)


# clock trunk nets
# The layout reader keeps no routing rule, so the trunks are taken as the
# nets that the DEF gives the trunk rule.
trunk_nets = set()
with open(def_file, errors="replace") as text:
    inside = False
    net = None
    rule = re.compile(r"\+\s*NONDEFAULTRULE\s+%s\b" % re.escape(trunk_rule))
    for line in text:
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.lstrip()
        if stripped.startswith("- "):
            net = stripped.split()[1].replace("\\", "")
        if "NONDEFAULTRULE" in line and rule.search(line):
            trunk_nets.add(net)
if not trunk_nets:
    fail("no net with rule %s in %s" % (trunk_rule, def_file))

# layout
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_blockages = True
config.produce_via_geometry = False
config.produce_pins = True
config.produce_lef_pins = True
config.produce_obstructions = False
config.produce_labels = False
config.produce_lef_labels = False
config.instance_property_name = "instance"
config.net_property_name = "net"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.dbbox()
dbu = layout.dbu


def layer(name):
    index = layout.find_layer(pya.LayerInfo(name))
    if index is None:
        fail("no layer %s in %s" % (name, def_file))
    return index


# units by the first part of the instance name
units = [
    ("front end", ("u_front_end",), "#e69f00"),
    ("line-buffer control", ("u_line_buffer",), "#d16ba5"),
    ("column load", ("u_column_load",), "#1f9e89"),
    ("tile", ("u_tile",), "#a8d5a0"),
    ("output stage", ("u_output",), "#d55e00"),
    ("ring and registers", ("u_ring_node", "u_regs", "u_cfg_cdc"), "#7e57c2"),
    ("no unit", (), "#c8c8c8"),
]
unit_of = {prefix: index for index, unit in enumerate(units) for prefix in unit[1]}
other = len(units) - 1

# Cells are counted in square bins by their centres. A bin takes the
# colour of the unit with the most cell area in it, and the cells without
# a unit (buffers, clock tree, remapped logic) only colour bins that hold
# no unit's cell. The SRAMs are the only cells wider than 100 um.
outline = layer("OUTLINE")
macro_pins = layer("Metal2.PIN")
filler = re.compile(r"^sg13g2_fill_")
counts = [0] * len(units)
bins = {}
macros = []
outlines = {}
for instance in top.each_inst():
    child = instance.cell
    if child.name.startswith("VIA") or filler.match(child.name):
        continue
    if child.cell_index() not in outlines:
        outlines[child.cell_index()] = child.bbox_per_layer(outline)
    box = outlines[child.cell_index()].transformed(instance.cplx_trans).to_dtype(dbu)
    name = instance.property("instance") or ""
    if box.width() > 100:
        pins = child.bbox_per_layer(macro_pins).transformed(instance.cplx_trans).to_dtype(dbu)
        macros.append((name, box, pins))
        continue
    unit = unit_of.get(name.split(".", 1)[0] if "." in name else "", other)
    counts[unit] += 1
    centre = box.center()
    key = (int((centre.x - die.left) // bin_size), int((centre.y - die.bottom) // bin_size))
    areas = bins.setdefault(key, [0.0] * len(units))
    areas[unit] += box.area()
if not macros or sum(counts[:other]) == 0:
    fail("no macros or no cells of a unit in %s" % def_file)

trunks = []
wired = set()
for name in ("Metal4", "Metal5"):
    for shape in top.shapes(layer(name)).each():
        if shape.property("net") in trunk_nets:
            trunks.append(shape.dbbox())
            wired.add(shape.property("net"))
if not trunks:
    fail("no Metal4 or Metal5 wire on the %d trunk nets" % len(trunk_nets))

# The keep-out carries a Metal5 blockage of its own, which is no reserved
# group.
keepout_layer = layer("PLACEMENT_BLK")
keepout = top.dbbox_per_layer(keepout_layer)
if keepout.empty():
    fail("no placement blockage in %s" % def_file)
reserved_layer = layout.layer(pya.LayerInfo(1000, 0))
groups = []
for shape in top.shapes(layer("Metal5.BLK")).each():
    if not keepout.contains(shape.dbbox().center()):
        groups.append(shape.dbbox())
        top.shapes(reserved_layer).insert(shape)
if not groups:
    fail("no reserved Metal5 group in %s" % def_file)

# block pins, the supply straps on TopMetal1 left out
block_pins = []
for name in ("Metal3.PIN", "Metal4.PIN"):
    for shape in top.shapes(layer(name)).each():
        block_pins.append(shape.dbbox().center())

# sizes
legend_width = int(width * 0.26)
margin = 12
die_pixels = width - legend_width - 2 * margin
scale = die_pixels / die.width()
die_height = int(round(die.height() * scale))
text_size = max(int(width / 80), 10)
font = pya.QFont("DejaVu Sans")
font.setPixelSize(text_size)
small = pya.QFont("DejaVu Sans")
small.setPixelSize(max(int(width / 95), 9))
for face in (font, small):
    face.setStyleStrategy(pya.QFont.NoAntialias)
line = text_size + 6

# detail window at the keep-out's corner, drawn by the layout viewer
if zoom:
    window = pya.DBox(*[float(value) for value in zoom.split(",")])
else:
    corner = keepout.p1
    window = pya.DBox(corner.x - 150, corner.y - 75, corner.x + 150, corner.y + 25)
detail_layers = [
    ("Metal3", "#8e7cc3"),
    ("Metal4", "#6aa84f"),
    ("Metal5", "#d9534f"),
    ("TopMetal1", "#606060"),
    ("reserved Metal5 groups", "#f6e7a1"),
    ("keep-out", "#f4cccc"),
]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
view.select_cell(top.cell_index(), 0)
view.clear_layers()


def draw(index, color, frame=None, line_width=1):
    info = layout.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = int(color[1:], 16)
    node.frame_color = int((frame or color)[1:], 16)
    node.dither_pattern = 0
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


draw(layer("Metal3"), detail_layers[0][1])
draw(layer("Metal4"), detail_layers[1][1])
draw(reserved_layer, detail_layers[4][1])
draw(keepout_layer, detail_layers[5][1], "#a00000", 2)
draw(layer("Metal5"), detail_layers[2][1])
draw(layer("TopMetal1"), detail_layers[3][1])
view.max_hier()
detail_pixels = width - 2 * margin
detail = view.get_image_with_options(detail_pixels, int(round(detail_pixels * window.height() / window.width())),
                                     0, 1, 0, window, False)

# canvas
top_height = die_height + 2 * margin
caption = line + 4
picture = pya.QImage(width, top_height + caption + detail.height() + line + margin, pya.QImage.Format_RGB32)
picture.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(picture)


def color(value, alpha=255):
    result = pya.QColor(value)
    result.setAlpha(alpha)
    return result


def pen(value, line_width=1):
    stroke = pya.QPen(color(value))
    stroke.setWidth(line_width)
    return stroke


def px(x, y):
    return margin + (x - die.left) * scale, margin + (die.top - y) * scale


def fill(box, value, alpha=255, minimum=1):
    x0, y0 = [int(round(coordinate)) for coordinate in px(box.left, box.top)]
    x1, y1 = [int(round(coordinate)) for coordinate in px(box.right, box.bottom)]
    painter.fillRect(x0, y0, max(x1 - x0, minimum), max(y1 - y0, minimum), color(value, alpha))


# bins
for (i, j), areas in bins.items():
    unit = max(range(other), key=lambda index: areas[index])
    if areas[unit] == 0:
        unit = other
    x = die.left + i * bin_size
    y = die.bottom + j * bin_size
    fill(pya.DBox(x, y, x + bin_size, y + bin_size), units[unit][2])

# macros and the edges that hold their signal pins, 10 um deep
painter.setFont(font)
for name, box, pins in macros:
    fill(box, "#5b7fb0")
    if pins.empty():
        fail("macro %s has no pins on Metal2" % name)
    if abs(pins.top - box.top) < abs(pins.bottom - box.bottom):
        fill(pya.DBox(pins.left, box.top - 10, pins.right, box.top), "#ffd400")
    else:
        fill(pya.DBox(pins.left, box.bottom, pins.right, box.bottom + 10), "#ffd400")
    x0, y0 = px(box.left, box.top)
    painter.setPen(pen("#2c4a75"))
    painter.drawRect(int(x0), int(y0), int(box.width() * scale), int(box.height() * scale))
    number = re.search(r"\[(\d+)\]", name)
    x, y = px(box.center().x, box.center().y)
    painter.setPen(pen("#ffffff"))
    painter.drawText(int(x) - 4, int(y) + text_size // 2 - 1, number.group(1) if number else "?")

# keep-out, reserved groups and trunks
fill(keepout, "#f4cccc")
x0, y0 = px(keepout.left, keepout.top)
keepout_rect = pya.QRect(int(x0), int(y0), int(keepout.width() * scale), int(keepout.height() * scale))
painter.fillRect(keepout_rect, pya.QBrush(color("#a00000"), pya.Qt.BDiagPattern))
painter.setPen(pen("#a00000", 2))
painter.drawRect(keepout_rect)
for box in groups:
    fill(box, "#ffffff", 120)
for box in trunks:
    fill(box, "#202020", 150)

# die edge and block pins, each pin a tick outside the edge nearest it
painter.setPen(pen("#000000"))
painter.drawRect(margin - 1, margin - 1, die_pixels + 1, die_height + 1)
painter.setPen(pen("#303030"))
tick = margin - 4
for point in block_pins:
    x, y = [int(coordinate) for coordinate in px(point.x, point.y)]
    distances = [point.x - die.left, die.right - point.x, point.y - die.bottom, die.top - point.y]
    side = distances.index(min(distances))
    if side == 0:
        painter.drawLine(x - 2, y, x - 2 - tick, y)
    elif side == 1:
        painter.drawLine(x + 2, y, x + 2 + tick, y)
    elif side == 2:
        painter.drawLine(x, y + 2, x, y + 2 + tick)
    else:
        painter.drawLine(x, y - 2, x, y - 2 - tick)

# detail window frame and a scale bar of 500 um
painter.setPen(pen("#000000", 2))
x0, y0 = px(window.left, window.top)
painter.drawRect(int(x0), int(y0), max(int(window.width() * scale), 3), max(int(window.height() * scale), 3))
bar_y = margin + die_height - 10
painter.drawLine(margin + 10, bar_y, int(margin + 10 + 500 * scale), bar_y)
painter.setFont(small)
painter.drawText(margin + 10, bar_y - 5, "500 um")


def swatch(x, y, value, label, frame=None, hatch=False, stroke=False):
    if stroke:
        painter.setPen(pen(value, 2))
        painter.drawLine(x, y + line // 2 - 3, x + 22, y + line // 2 - 3)
    else:
        painter.fillRect(x, y, 22, line - 8, color(value))
        if hatch:
            painter.fillRect(x, y, 22, line - 8, pya.QBrush(color(frame), pya.Qt.BDiagPattern))
        painter.setPen(pen(frame or value))
        painter.drawRect(x, y, 22, line - 8)
    painter.setPen(pen("#000000"))
    painter.drawText(x + 30, y + line - 10, label)


# legend of the whole block
painter.setFont(font)
x = width - legend_width + 4
y = margin
painter.setPen(pen("#000000"))
painter.drawText(x, y + line - 8, "Cells by unit (count)")
y += line + 2
for index, (label, prefixes, value) in enumerate(units):
    swatch(x, y, value, "%s  %s" % (label, "{:,}".format(counts[index])))
    y += line
painter.setFont(small)
painter.drawText(x + 30, y + line - 12, "buffers, clock tree, remapped logic")
y += line
painter.drawText(x, y + line - 12, "Each %.0f um square takes the unit" % bin_size)
y += line - 4
painter.drawText(x, y + line - 12, "with the most cell area in it.")
y += line + 4
painter.setFont(font)
swatch(x, y, "#5b7fb0", "SRAM 0 to 9", frame="#2c4a75")
y += line
swatch(x, y, "#ffd400", "SRAM pin edge", frame="#5b7fb0")
y += line
swatch(x, y, "#202020", "clock trunks, %d nets" % len(trunk_nets), stroke=True)
y += line
swatch(x, y, "#f4cccc", "keep-out", frame="#a00000", hatch=True)
y += line
swatch(x, y, "#e6e6e6", "reserved Metal5 groups", frame="#b0b0b0")
y += line
painter.setPen(pen("#303030"))
for offset in (0, 5, 10, 15, 20):
    painter.drawLine(x + offset, y + 1, x + offset, y + line - 8)
painter.setPen(pen("#000000"))
painter.drawText(x + 30, y + line - 10, "block pins")
y += line
painter.setFont(small)
for label in ("west: input stream", "east: output stream", "north: ring, clocks, resets, scan"):
    painter.drawText(x + 30, y + line - 12, label)
    y += line - 4

# detail panel and its legend
painter.setFont(font)
y = top_height
painter.setPen(pen("#000000"))
painter.drawText(margin, y + line - 6, "Framed window, %.0f x %.0f um at the keep-out's south-west corner"
                 % (window.width(), window.height()))
y += caption
painter.drawImage(margin, y, detail)
y += detail.height() + 4
x = margin
for label, value in detail_layers:
    swatch(x, y, value, label, frame="#a00000" if label == "keep-out" else None)
    x += int(detail_pixels / 6) if "groups" not in label else int(detail_pixels / 4)
painter.end()

# The picture holds few colours, since its text is drawn without
# smoothing, so a palette keeps the file small. Should the colours ever
# outgrow the palette, the conversion would dither them, and the picture is
# then written in full colour instead.
palette = picture.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if palette.convertToFormat(picture.format()) != picture:
    print("picture: more colours than a palette holds, written in full colour")
    palette = picture
if not palette.save(out_file, "PNG"):
    fail("cannot write %s" % out_file)
print("picture: %s, %d x %d pixels, %d trunk nets (%d with Metal4 or Metal5 wire), %d reserved groups, window %s um"
      % (out_file, picture.width(), picture.height(), len(trunk_nets), len(wired), len(groups), window))
