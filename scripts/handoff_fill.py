# Every row site of a DEF must lie under a cell outline in its GDS, filler
# cells among them. KLayout runs it with the names as -rd variables.

import re
import sys

import pya


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


layout = pya.Layout()
layout.read(gds_file)
design = layout.cell(top)
if design is None:
    fail(f"{gds_file} has no cell {top}")

fill_pattern = re.compile(fill_cells)
placed = {}
for instance in design.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + 1
fillers = {name: count for name, count in placed.items() if fill_pattern.fullmatch(name)}
if not fillers:
    fail(f"{gds_file} places no cell that matches {fill_cells}")
for name in fillers:
    if layout.cell(name).is_empty():
        fail(f"filler cell {name} has no layout in {gds_file}")

layer, datatype = (int(part) for part in outline_layer.split("/"))
outline_index = layout.find_layer(layer, datatype)
if outline_index is None:
    fail(f"{gds_file} has no layer {outline_layer}")
row_height = layout.cell(next(iter(fillers))).bbox_per_layer(outline_index).height()

# Rows from the DEF head, in the GDS's units
rows = pya.Region()
scale = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = layout.dbu * float(words[3])
        elif words[0] == "ROW":
            if scale is None:
                fail(f"{def_file} gives no units ahead of its rows")
            x, y = float(words[3]), float(words[4])
            sites, step = int(words[7]), float(words[11])
            left, bottom = round(x / scale), round(y / scale)
            rows.insert(pya.Box(left, bottom, left + round(sites * step / scale), bottom + row_height))
        elif words[0] == "COMPONENTS":
            break
if rows.is_empty():
    fail(f"{def_file} has no rows")
rows.merge()

outlines = pya.Region(design.begin_shapes_rec(outline_index))
outlines.merge()
uncovered = rows - outlines
um2 = layout.dbu * layout.dbu
fill_area = sum(count * layout.cell(name).bbox_per_layer(outline_index).area() for name, count in fillers.items())

for name, count in sorted(fillers.items()):
    print(f"fill: {count} {name}")
print(f"fill: {sum(fillers.values())} filler cells cover {100 * fill_area / rows.area():.1f}% "
      f"of {rows.area() * um2:.1f} um2 of rows")
print(f"fill: {uncovered.area() * um2:.3f} um2 of rows lie under no cell, in {uncovered.count()} places")
if not uncovered.is_empty():
    box = uncovered.bbox()
    fail(f"rows are not filled, first near ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um")
