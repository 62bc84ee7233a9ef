# GDS stream of the routed layout

import os
import sys

import pya

# metal layers (GDS layer numbers) and their fill layers; met5 belongs to
# the chip and carries no fill of the block
metal_layers = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
fill_layers = {"li1": 56, "met1": 36, "met2": 41, "met3": 34, "met4": 51}
drawing = 20
pin = 16
fill = 28

print(f"gds: reading {def_file}")

# Read the DEF with the technology's layer map and the LEFs named here, by
# absolute paths, because the reader counts paths from the DEF's folder
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Empty the LEF views of the cells, so that the GDS views replace them
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

for path in gds.split():
    print(f"gds: merging {path}")
    layout.read(path)

# Move fill shapes to the fill layers; the DEF reader gives them the
# routing layer's number with the fill datatype
moved = 0
stray_fill = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for name, number in metal_layers.items():
        if (info.name == f"{name}.FILL") or (info.layer == number and info.datatype == fill):
            if name not in fill_layers:
                shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
                stray_fill[name] = stray_fill.get(name, 0) + shapes
                continue
            target = layout.layer(fill_layers[name], fill)
            if target == index:
                continue
            for cell in layout.each_cell():
                moved += cell.shapes(index).size()
                cell.shapes(target).insert(cell.shapes(index))
                cell.shapes(index).clear()
print(f"gds: {moved} fill shapes moved to the fill layers")
for name, shapes in stray_fill.items():
    if shapes:
        print(f"gds: {shapes} fill shapes on {name}, which takes no fill of the block")

# Copy the macro pin shapes that have no drawn metal under them from the pin
# to the drawing datatype, or the top's wires can stop short of them
for path in gds.split():
    source = pya.Layout()
    source.read(path)
    for source_cell in source.top_cells():
        cell = layout.cell(source_cell.name)
        if cell is None or cell.name == top:
            continue
        if not source_cell.name.startswith("sky130_sram"):
            continue
        added = 0
        for name, number in metal_layers.items():
            pins = pya.Region(cell.shapes(layout.layer(number, pin)))
            drawn = pya.Region(cell.shapes(layout.layer(number, drawing)))
            missing = pins - drawn
            if not missing.is_empty():
                cell.shapes(layout.layer(number, drawing)).insert(missing)
                added += missing.count()
        print(f"gds: {cell.name}: {added} pin shapes copied to the drawing datatype")

# Copy the design's own pin shapes to the drawing datatype too, so that the
# wires of the chip's top level end on drawn metal
added = 0
for name, number in metal_layers.items():
    pins = pya.Region(top_cell.shapes(layout.layer(number, pin)))
    drawn = pya.Region(top_cell.shapes(layout.layer(number, drawing)))
    missing = pins - drawn
    if not missing.is_empty():
        top_cell.shapes(layout.layer(number, drawing)).insert(missing)
        added += missing.count()
print(f"gds: {top}: {added} pin shapes copied to the drawing datatype")

# Keep only the design's tree and report cells with no layout
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)
errors = sum(1 for shapes in stray_fill.values() if shapes)
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
for cell in result.top_cells():
    if cell.name != top:
        print(f"gds: stray top cell {cell.name}")
        errors += 1

# Write without the library and cell dates, so that the same layout always
# streams to the same bytes
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
result.write(out, options)
print(f"gds: wrote {out}, {errors} errors")
sys.exit(1 if errors else 0)
