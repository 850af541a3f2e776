# Merge a routed DEF with the layouts of its cells

import sys
import pya

# Expect from klayout -rd: def_file, tech_file, lef_files, gds_files, top, out_file
lefs = lef_files.split()
cell_gds = gds_files.split()

# Read the DEF with the technology's layer map, and the LEFs given by their
# full paths: the technology file's own paths count from the DEF's folder, and
# a DEF read elsewhere would lose its vias
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file} with {len(lefs)} LEF files")

# Find the cells that have a drawn layout
drawn = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

# Empty the abstracts of those cells and read their layouts in their place.
# Via cells and the top keep what the DEF gave them.
top_cell = layout.cell(top)
used = set()
for index in top_cell.each_child_cell():
    used.add(layout.cell(index).name)
macros = set()
for path in lefs:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
missing = sorted((used & macros) - drawn)
for name in used & drawn:
    layout.cell(name).clear()
for path in cell_gds:
    layout.read(path)
print(f"gds: {len(used & drawn)} cells from {len(cell_gds)} libraries, {len(used - macros)} via cells")

# Keep only the design and what it holds
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.delete_cell_rec(cell.cell_index())

# Refuse cells without a layout and a layout without vias
failures = []
if missing:
    failures.append(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
for name in used & drawn:
    if layout.cell(name).is_empty():
        failures.append(f"cell {name} is empty")
vias = 0
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).layer in (21, 25, 35, 45, 55):
        shapes = top_cell.begin_shapes_rec(layer_index)
        while not shapes.at_end():
            vias += 1
            shapes.next()
print(f"gds: {vias} via shapes on V1 to V5")
if vias == 0:
    failures.append("no via shapes under the top cell")
if failures:
    for failure in failures:
        print(f"gds: FAIL {failure}")
    sys.exit(1)

# Write without timestamps, so that the same DEF gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"gds: wrote {out_file}")
