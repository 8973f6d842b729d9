import sys

import pya

# DEF AND LEF
# The LEF files are named here in full, since the technology file's own list counts from the
# folder of the DEF and loses the vias when the DEF lies elsewhere.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(routed, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"no cell {top} in {routed}")

# CELL LAYOUTS
# The cells read from LEF are emptied and take their shapes from the kit's GDS. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A library's cells take the place of those of the same name, so that a block's GDS, which holds
# the kit's cells too, adds no second copy of their shapes.
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for library in gds.split():
    layout.read(library, library_options)

# TOP CELL ALONE
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(design)
# Macros that the kit gives no layout, named in empty, stay empty cells.
allowed_empty = set(globals().get("empty", "").split())
faults = []
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name not in allowed_empty:
        faults.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is placed nowhere")
for fault in faults:
    print(f"stream: {fault}")
if faults:
    sys.exit(1)

# No time stamps, so that the same layout streams to the same file.
saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
streamed.write(out, saving)
print(f"stream: {out}, {sum(1 for _ in streamed.each_cell())} cells")
