# Merge a routed DEF with the layouts of its cells and partitions

import os
import sys
import pya

# Expect from klayout -rd: def_file, tech_file, lef_files, gds_files, top,
# out_file, and at a level with partitions also partition_gds, partition and
# sram_cells (macros without a layout, which keep their LEF pins)
lefs = lef_files.split()
cell_gds = gds_files.split()
partition_gds = globals().get("partition_gds", "")
partition = globals().get("partition", "") if partition_gds else ""
abstract_only = set(globals().get("sram_cells", "").split())
partitions = {partition} if partition else set()

# Read the DEF with the technology's layer map, and the LEFs given by their
# full paths: the technology file's own paths count from the DEF's folder, and
# a DEF read elsewhere would lose its vias. LEFs beside the DEF, such as the
# level's own abstract, are not read.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
print(f"gds: read {def_file} with {len(lefs)} LEF files")

# Find the cells that have a drawn layout in the kit
drawn = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
used = set(layout.cell(index).name for index in top_cell.each_child_cell())
macros = set()
for path in lefs:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))

# Prepare the partition's layout: its own cells (vias and the like) get the
# partition's name as a prefix, so that they cannot merge with the top's,
# and its kit cells are left empty, to be filled once from the kit
layouts = list(cell_gds)
if partition:
    part = pya.Layout()
    part.read(partition_gds)
    if part.cell(partition) is None:
        sys.exit(f"gds: FAIL no cell {partition} in {partition_gds}")
    for cell in part.each_cell():
        if cell.name in drawn:
            cell.clear()
        elif cell.name != partition:
            cell.name = f"{partition}_{cell.name}"
    prepared = os.path.join(os.path.dirname(out_file), f"{partition}_prepared.gds")
    part.write(prepared)
    layouts.append(prepared)

# Empty the abstracts of the kit cells and the partitions and read their
# layouts in their place. Via cells and the top keep what the DEF gave them.
for name in used & (drawn | partitions):
    layout.cell(name).clear()
for path in layouts:
    layout.read(path)
print(f"gds: {len(used & drawn)} kit cells, {len(partitions)} partitions and {len(used - macros)} via cells")

# Copy the partitions' pin shapes into the top cell as drawn metal, so that
# the top's wires and the partition's own meet on the same layer
if partition:
    pins = 0
    for info in [layout.get_info(index) for index in layout.layer_indexes()]:
        if info.datatype != 251:
            continue
        pin_layer = layout.layer(info)
        metal = layout.layer(info.layer, 0)
        for instance in top_cell.each_inst():
            if instance.cell.name != partition:
                continue
            for shape in instance.cell.shapes(pin_layer).each():
                top_cell.shapes(metal).insert(shape.polygon.transformed(instance.trans))
                pins += 1
    print(f"gds: {pins} partition pin shapes copied to drawn metal")

# Keep only the design and what it holds
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.delete_cell_rec(cell.cell_index())

# Refuse cells without a layout and a layout without vias
failures = []
missing = sorted((used & macros) - drawn - partitions - abstract_only)
if missing:
    failures.append(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
for name in used & (drawn | partitions):
    if layout.cell(name).is_empty():
        failures.append(f"cell {name} is empty")
vias = 0
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).layer in (21, 25, 35, 45, 55, 65, 75):
        shapes = top_cell.begin_shapes_rec(layer_index)
        while not shapes.at_end():
            vias += 1
            shapes.next()
print(f"gds: {vias} via shapes on V1 to V7")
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
if partition:
    os.remove(prepared)
print(f"gds: wrote {out_file}")
