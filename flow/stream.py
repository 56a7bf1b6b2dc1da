# Merge a routed DEF with the cells' layouts into one GDS. KLayout runs it
# with the file names as -rd variables, from flow/flow.mk.

import re
import sys

import pya


def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


# The technology's LEF paths count from the DEF's folder, and a LEF that is not
# found costs the signal vias with only a warning. The reader gets every LEF
# with its full path instead.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    fail(f"{def_file} has no cell {top}")

# Cells from their GDS, replacing the LEF views of the same name
drawn = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(path, merge)

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.delete_cell_rec(cell.cell_index())

# Every placed cell must have a drawn layout except the SRAMs, which keep
# their LEF view because the kit ships none. Vias are drawn by the reader.
masters = set()
for path in lef_files.split():
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
abstract = re.compile(abstract_cells)
missing = sorted(
    name
    for name in (layout.cell(index).name for index in design.called_cells())
    if name in masters and name not in drawn and not abstract.fullmatch(name)
)
if missing:
    fail(f"{len(missing)} cells without a layout: {missing[:10]}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_file, save)
print(f"stream: wrote {gds_file} with {len(list(design.each_inst()))} instances in {top}")
