import os
import sys

import pya

definition = os.environ["DEF"]
output = os.environ["GDS"]
lefs = os.environ["LEFS"].split()
cell_layouts = os.environ["CELL_GDS"].split()

# layer map of the kit, with the fill purpose on each metal's fill datatype
metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
layer_map = os.path.join(os.path.dirname(output), "layers.map")
with open(os.environ["LAYER_MAP"]) as kit, open(layer_map, "w") as copy:
    copy.write(kit.read())
    for name, number in metals.items():
        copy.write(f"{name} FILL {number} 28\n")

# routed design from its DEF, with every LEF named by its full path so that no via is lost
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
config.map_file = os.path.abspath(layer_map)
config.dbu = 0.001
layout = pya.Layout()
layout.dbu = 0.001
layout.read(definition, options)
top = layout.top_cell()
design = top.name

# cell and SRAM layouts replace the LEF views under the same names
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)
for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.prune_cell()

# every placed master needs a layout of its own; via cells come from the LEF and DEF
masters = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in masters if name not in drawn and not name.startswith(config.via_cellname_prefix))
if missing:
    sys.exit(f"cells without a layout: {' '.join(missing[:20])}")

# pin shapes also on the drawing datatype, where wires of the level above can land on them
for name, number in metals.items():
    pins = pya.Region(top.shapes(layout.layer(number, 16)))
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(pins - pya.Region(top.shapes(drawing)))

# every via layer that the router used must hold cuts
cuts = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44)}
for name, (number, datatype) in cuts.items():
    index = layout.find_layer(number, datatype)
    count = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index))
    print(f"{name} cuts {count}")
    if count == 0:
        sys.exit(f"no {name} cuts in {output}: the vias were lost")

layout.write(output)
print(f"wrote {output}: {len(masters)} masters under {design}")
