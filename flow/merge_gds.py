# Final GDS: the routed DEF with the layouts of its cells
#
# Run as: klayout -zz -r flow/merge_gds.py -rd def_file=... -rd lef_files="..."
#         -rd cell_files="..." -rd tech_file=... -rd top_cell=... -rd allow_empty=REGEX -rd gds_file=...
import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# Layer map of the platform's technology
technology = pya.Technology()
technology.load(tech_file)
reader = technology.load_layout_options.dup()

# Routed design
# Cells and macros come in as empty placeholders, never as their LEF
# abstracts, so that only the kit's own layouts end up in the GDS.
lefdef = reader.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, reader)
design = layout.cell(top_cell)
if design is None:
    fail(f"the DEF holds no cell {top_cell}")

# Cell layouts
for path in cell_files.split():
    layout.read(path)

# Every placed cell must have a layout, but for the memories that have none.
allowed = re.compile(allow_empty)
used = set(design.called_cells())
missing = []
for index in used:
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_leaf() and cell.is_empty()):
        if allowed.fullmatch(cell.name):
            continue
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

# Library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
# No dates in the headers, so that a rebuild of the same layout gives the same file
writer.gds2_write_timestamps = False
layout.write(gds_file, writer)
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
print(f"merge_gds: wrote {gds_file}, {len(used)} cells, empty: {', '.join(empty) or 'none'}")
