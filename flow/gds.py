import sys

import pya

# variables from the command line: def_file, out_file, tech_file, map_file,
# lef_files and gds_files (lists separated by spaces)
lef_list = lef_files.split()
gds_list = gds_files.split()

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config

# The technology names its LEF files relative to the DEF's folder, so the
# cells would lose their vias when the DEF is read from elsewhere. Every
# path is given in full here instead.
config.lef_files = lef_list
config.map_file = map_file
config.macro_layout_files = gds_list

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every cell but the vias must come from a GDS file, never from its LEF
drawn = set()
for path in gds_list:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
missing = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if not name.startswith("VIA_") and name not in drawn:
        missing.add(name)
if missing:
    print("gds: %d cells without a layout, first %s" % (len(missing), sorted(missing)[:5]))
    sys.exit(1)

# nothing of the block may lie on TopMetal2 (GDS layer 134)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == 134 and not top.bbox_per_layer(index).empty():
        print("gds: shapes on TopMetal2 %s at %s" % (info, top.dbbox_per_layer(index)))
        sys.exit(1)

# Without the build time in its headers the file is the same on every
# build, so its checksum in the release notes can be checked.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print("gds: %s with %d cells, top %s, %s" % (out_file, layout.cells(), top.name, top.dbbox()))
