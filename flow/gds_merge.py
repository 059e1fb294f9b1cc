import os
import sys

import pya

# Paths from the command line: -rd def=FINAL.def -rd gds=FINAL.gds
def_path = globals()["def"]
gds_path = globals()["gds"]

# LAYERS AND LEFS
# The technology file maps DEF layers to GDS numbers. Its LEF paths count from the DEF's folder, so the
# flow's own LEF list replaces them, or the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.environ["FLOW_LAYERS"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["FLOW_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each standard cell read from LEF holds only pins and obstructions. Its contents are replaced by the
# cell's own GDS, and the instances stay as they are.
library = pya.Layout()
for path in os.environ["FLOW_GDS"].split():
    library.read(path)
drawn = {cell.name: cell for cell in library.each_cell()}
macros = set()
for path in os.environ["FLOW_LEFS"].split():
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))

# Via cells that the reader makes are left alone.
replaced = 0
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name not in macros:
        continue
    source = drawn.get(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

# Only the SRAM macros may stay abstract: no GDS ships for them, so they stream as their LEF views.
unexpected = sorted(name for name in missing if not name.startswith("fakeram"))
print(f"gds_merge: {replaced} cells from their GDS, {len(missing) - len(unexpected)} macros as LEF views")
if unexpected:
    print(f"gds_merge: cells without a layout: {' '.join(unexpected[:10])}")
    sys.exit(1)

layout.write(gds_path)
print(f"gds_merge: wrote {gds_path} with top cell {top.name}")
