# GDS of the routed tile

import json
import os
import sys

import pya

result_dir = os.environ["RESULT_DIR"]
with open(os.path.join(result_dir, "stream.json")) as handle:
    inputs = json.load(handle)

# Take the layer map from the flow's technology file, with every LEF given by
# its full path. The technology file names its LEF relative to the DEF, and a
# DEF streamed from elsewhere loses its vias with only a warning.
technology = pya.Technology()
technology.load(inputs["technology"])
options = technology.load_layout_options
options.lefdef_config.lef_files = inputs["lefs"]
options.lefdef_config.read_lef_with_def = False

# Read the routed DEF
layout = pya.Layout()
layout.read(inputs["def"], options)
top = layout.top_cell()
print(f"stream: read {inputs['def']}, top cell {top.name}, dbu {layout.dbu}")

# Put the kit's cell layouts in place of the LEF abstracts
used = {layout.cell(index).name for index in top.called_cells()}
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in inputs["cells"]:
    layout.read(gds, cell_options)
    print(f"stream: read {gds}")

# Drop the kit cells that the tile does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# The memory macros have no layout in the kit, so they stay empty instances
empty = []
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        if any(name.startswith(prefix) for prefix in inputs["allow_empty"]):
            empty.append(name)
        else:
            missing.append(name)
for name in inputs["allow_empty"]:
    for cell in layout.each_cell():
        if cell.name.startswith(name):
            cell.clear()
print(f"stream: {len(used)} cells used, kept empty: {' '.join(empty) or 'none'}")
if missing:
    print(f"stream: error: no layout for {' '.join(missing)}")
    sys.exit(1)

# Write the GDS
layout.write(inputs["gds"])
print(f"stream: written to {inputs['gds']}")
