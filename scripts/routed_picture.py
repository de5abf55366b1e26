import sys

import pya

# variables from the command line: def_file, lef_files (separated by
# spaces), out_file and optionally width (pixels) and zoom (x0,y0,x1,y1 in
# um, by default 300 x 100 um at the keep-out's south-west corner)
width = int(globals().get("width", "600"))
zoom = globals().get("zoom")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_blockages = True
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_net_names = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()


def layer(name):
    index = layout.find_layer(pya.LayerInfo(name))
    if index is None:
        print("picture: no layer %s in %s" % (name, def_file))
        sys.exit(1)
    return layout.get_info(index)


# The cells come in from their LEF views with an outline only. The outlines
# are copied into the top cell as macro and cell layers, and the instances
# are dropped, so the picture needs no hierarchy. The SRAMs are the only
# cells wider than 100 um.
outline = layout.layer(layer("OUTLINE"))
macro_info = pya.LayerInfo(1001, 0)
cell_info = pya.LayerInfo(1000, 0)
macros = top.shapes(layout.layer(macro_info))
cells = top.shapes(layout.layer(cell_info))
for instance in top.each_inst():
    child = instance.cell
    if child.name.startswith("VIA"):
        continue
    box = child.bbox_per_layer(outline).transformed(instance.cplx_trans)
    if box.width() * layout.dbu > 100:
        macros.insert(box)
    else:
        cells.insert(box)
top.clear_insts()
if macros.is_empty() or cells.is_empty():
    print("picture: no macros or no cells in %s" % def_file)
    sys.exit(1)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
view.select_cell(top.cell_index(), 0)


def draw(info, color, frame=None, dither=0, line_width=1):
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = color
    node.frame_color = color if frame is None else frame
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


def image(box, pixels):
    view.max_hier()
    return view.get_image_with_options(pixels, int(round(pixels * box.height() / box.width())),
                                       0, 1, 0, box, False)


# Colours: cells grey, macros blue, Metal2 to Metal5 grey, violet, green
# and red, TopMetal1 dark grey, reserved Metal5 groups pale yellow and the
# keep-out pink with a dark red edge.
keepout = layer("PLACEMENT_BLK")
reserved = layer("Metal5.BLK")

# whole block, with Metal5 as its routing
die = top.dbbox()
draw(cell_info, 0xd4d4d4)
draw(macro_info, 0x5b7fb0, 0x2c4a75)
draw(layer("Metal5"), 0xd9534f)
draw(keepout, 0xf4cccc, 0xa00000, line_width=2)
whole = image(die, width)

# a window at the keep-out's corner, with every routing layer
view.clear_layers()
if zoom:
    window = pya.DBox(*[float(value) for value in zoom.split(",")])
else:
    area = top.dbbox_per_layer(layout.layer(keepout))
    if area.empty():
        print("picture: no placement blockage in %s, so give the window" % def_file)
        sys.exit(1)
    corner = area.p1
    window = pya.DBox(corner.x - 150, corner.y - 75, corner.x + 150, corner.y + 25)
draw(cell_info, 0xd4d4d4)
draw(macro_info, 0x5b7fb0, 0x2c4a75)
draw(layer("Metal2"), 0xa8a8a8)
draw(layer("Metal3"), 0x8e7cc3)
draw(layer("Metal4"), 0x6aa84f)
draw(reserved, 0xf6e7a1)
draw(keepout, 0xf4cccc, 0xa00000, line_width=2)
draw(layer("Metal5"), 0xd9534f)
draw(layer("TopMetal1"), 0x606060)
detail = image(window, width)

# The window's frame is drawn onto the whole block's picture, and the
# window goes below it.
gap = 6
picture = pya.QImage(width, whole.height() + gap + detail.height(), pya.QImage.Format_RGB32)
picture.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(picture)
painter.drawImage(0, 0, whole)
painter.drawImage(0, whole.height() + gap, detail)
scale = width / die.width()
pen = pya.QPen(pya.QColor(0, 0, 0))
pen.setWidth(2)
painter.setPen(pen)
painter.drawRect(int(window.left * scale), int((die.top - window.top) * scale),
                 max(int(window.width() * scale), 3), max(int(window.height() * scale), 3))
painter.end()
if not picture.save(out_file, "PNG"):
    print("picture: cannot write %s" % out_file)
    sys.exit(1)
print("picture: %s, %d x %d pixels, window %s um" % (out_file, picture.width(), picture.height(), window))
