# ----------------------------------------------------------------------
# merge_gds.py  Top-level GDS with partition and cell layouts
# ----------------------------------------------------------------------
# klayout -zz -r merge_gds.py -rd design=DEF -rd gds=GDS -rd layer_map=LYT
#   -rd lefs="..." -rd cells="..." -rd partitions="..." -rd empty=REGEX

import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Routed top from its DEF
# ----------------------------------------------------------------------

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.each_child_cell()}
print(f"merge_gds: {design} read, top cell {top.name}")

# ----------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------
# Cell layouts replace the LEF views under the same names.

library = pya.Layout()
for path in cells.split():
    library.read(path)
drawn = {cell.name for cell in library.each_cell()}

allowed_empty = re.compile(empty)
for cell in layout.each_cell():
    if cell.name in drawn or allowed_empty.fullmatch(cell.name):
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cells.split():
    layout.read(path, merge)

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
# The abstract cell is renamed, and the partition's own GDS is read with
# every cell that already exists skipped, so that the partition uses
# the standard cells above and is not drawn twice. Its instances are
# then moved onto the partition's own cell.

skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in partitions.split():
    source = pya.Layout()
    source.read(path)
    name = source.top_cell().name
    if name not in used:
        fail(f"{path}: cell {name} is not placed in {top.name}")
    abstract = layout.cell(name)
    abstract.name = f"{name}_abstract"
    layout.read(path, skip)
    drawn_partition = layout.cell(name)
    if drawn_partition is None or drawn_partition.cell_index() == abstract.cell_index():
        fail(f"{path}: no layout read for {name}")
    moved = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = drawn_partition.cell_index()
            moved += 1
    abstract.delete()
    drawn.add(name)
    print(f"merge_gds: {path} placed {moved} times as {name}")

# ----------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------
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
