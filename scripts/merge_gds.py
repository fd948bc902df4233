# ----------------------------------------------------------------------
# merge_gds.py  Routed DEF and cell layouts streamed to GDS
# ----------------------------------------------------------------------
# Run by KLayout: klayout -zz -r merge_gds.py -rd design=DEF -rd gds=GDS
#   -rd layer_map=PLATFORM.lyt -rd lefs="..." -rd cells="..." -rd empty=REGEX

import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# Read the DEF with the platform's layer map
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"merge_gds: {design} read, top cell {top.name}")

# Cell layouts replace the LEF views
library = pya.Layout()
for path in cells.split():
    library.read(path)
drawn = {cell.name for cell in library.each_cell()}

allowed_empty = re.compile(empty)
used = {layout.cell(index).name for index in top.each_child_cell()}
for cell in layout.each_cell():
    if cell.name in drawn or allowed_empty.fullmatch(cell.name):
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cells.split():
    layout.read(path, merge)

# Every placed cell has a layout, except the allowed empty ones, which
# stay as empty cells under their own name.
missing = sorted(name for name in used if name not in drawn and not allowed_empty.fullmatch(name)
                 and not name.startswith("VIA"))
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
empty_cells = sorted(name for name in used if allowed_empty.fullmatch(name))
print(f"merge_gds: {len(used)} cells placed, left empty: {' '.join(empty_cells) or 'none'}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
# No time stamps, so that equal layouts give equal files and sign-off
# runs that name the file by its digest stay valid.
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(gds, save)
print(f"merge_gds: wrote {gds}")
