"""GDS of a routed DEF, with the cells' and blocks' own layouts merged in."""

import os
import sys

import klayout.db as db

design = os.environ["GDS_DESIGN"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
technology = os.environ["GDS_TECH"]
lef_files = os.environ["GDS_LEFS"].split()
cell_layouts = os.environ["GDS_CELLS"].split()

# Layer map and reader settings from the platform's technology, with every
# path made absolute, since the technology's own paths count from the DEF
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(technology), lefdef.map_file)
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False

# Only drawn layers: no outlines, regions, blockages or obstructions
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# Cells from the DEF stand as LEF abstracts until their own layout replaces them
needed = {layout.cell(index).name for index in top.called_cells()}
drawn = set()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_layouts:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, merge)

missing = sorted(name for name in needed - drawn if not name.startswith("VIA_"))
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.prune_cell()

# No timestamps, so that the same layout always gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"gds: {out_file}, {len(needed)} cells merged from {len(cell_layouts)} files")
