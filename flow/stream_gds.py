# Clover-PVA GDS from the final DEF
#
# klayout -zz -r flow/stream_gds.py -rd def=DEF -rd gds=OUT -rd lefs="LEF ..." -rd cells="GDS ..." -rd map=MAP

import sys

import klayout.db as db

def_path = globals()["def"]
lef_paths = lefs.split()
cell_paths = cells.split()

# Read the cells' own layouts
print("gds: reading the cell layouts", flush=True)
libraries = []
for path in cell_paths:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

# Read the DEF with the kit's layer map, placing each LEF macro's layout from the cell libraries
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lef_paths
config.read_lef_with_def = False
config.macro_layouts = libraries
config.macro_resolution_mode = 0
config.produce_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_fills = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_cell_outlines = False
config.produce_lef_pins = False
config.produce_lef_labels = False
options.lefdef_config = config
layout = db.Layout()
print(f"gds: reading {def_path}", flush=True)
layout.read(def_path, options)
top = layout.top_cell()

# Stop on a placed macro that no cell layout holds: its LEF abstract would stand in for it unseen
macros = set()
for path in lef_paths:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
drawn = {cell.name for library in libraries for cell in library.each_cell()}
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted((placed & macros) - drawn)
if missing:
    print(f"gds: {len(missing)} placed cells have no layout, such as {missing[:5]}", flush=True)
    sys.exit(1)
print(f"gds: {len(placed & macros)} kinds of cells placed, each from its layout", flush=True)

# Draw each pin shape on its metal's drawing layer too, so that wires that end on a pin meet metal
copied = 0
for info in layout.layer_infos():
    if info.datatype != 2 or info.layer not in (8, 10, 30, 50, 67, 126, 134):
        continue
    pins = layout.layer(info)
    drawing = layout.layer(info.layer, 0)
    region = db.Region(top.shapes(pins))
    if region.is_empty():
        continue
    missing_metal = region - db.Region(top.shapes(drawing))
    top.shapes(drawing).insert(missing_metal)
    copied += missing_metal.count()
print(f"gds: {copied} pin shapes copied to drawing layers", flush=True)

# Write fixed time stamps, so that two builds of one layout give the same file
save_options = db.SaveLayoutOptions()
save_options.set_format_from_filename(gds)
save_options.gds2_write_timestamps = False
layout.write(gds, save_options)
print(f"gds: wrote {gds} with top cell {top.name}", flush=True)
