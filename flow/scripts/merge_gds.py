# ============================================================================
# merge_gds.py : final DEF streamed to GDS with the cells' layouts
# ============================================================================

import os
import sys

import klayout.db as db

def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
cell_gds = [os.path.abspath(path) for path in os.environ["CELL_GDS"].split()]

# ----------------------------------------------------------------------------
# Reader options
# ----------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, so the
# LEF files are given here by absolute path. A LEF that is not found only
# warns, and the stream then lacks the vias it defines.
technology = db.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Blockages and regions steer placement alone and have no mask layer
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

for path in lef_files + cell_gds:
    if not os.path.isfile(path):
        sys.exit(f"missing input {path}")

# Cells whose layout is in a cell GDS come from it; the SRAMs have none and
# keep their LEF pins and outline
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Pins on the drawing layers
# ----------------------------------------------------------------------------
# The DEF's port shapes land on the pin purpose alone. The next level's
# wires stop at the port's LEF shape, so the same shape is drawn as metal
# too, or its trace would stop short of the partition's own wire.
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawing = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
print(f"port shapes drawn as metal: {copied}")

# ----------------------------------------------------------------------------
# Cells without a layout
# ----------------------------------------------------------------------------
known = set()
for library in libraries:
    for cell in library.each_cell():
        known.add(cell.name)
children = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in children - known if not name.startswith("VIA_"))
print(f"cells without a layout: {' '.join(missing) if missing else 'none'}")

# ----------------------------------------------------------------------------
# Cells that a hardened block brings again
# ----------------------------------------------------------------------------
# A block's GDS holds its own copy of every cell that it uses, which the
# reader keeps under the name and a suffix ($1). Its instances are moved to
# the cell of the plain name, which comes from the same cell GDS, so that
# each cell is defined once.
duplicates = {}
for cell in layout.each_cell():
    base, _, suffix = cell.name.rpartition("$")
    if base and suffix.isdigit() and layout.has_cell(base):
        duplicates[cell.cell_index()] = layout.cell(base).cell_index()
for cell in layout.each_cell():
    for instance in cell.each_inst():
        if instance.cell_index in duplicates:
            instance.cell_index = duplicates[instance.cell_index]
for index in duplicates:
    layout.delete_cell(index)
print(f"cells defined again by a block: {len(duplicates)}")

layout.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for cell in layout.each_cell())} cells")
