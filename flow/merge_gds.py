import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ["L", "R", "SL"]
srams = ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"]

# TECHNOLOGY
# The platform's technology names its LEF relative to the flow's folder, so every LEF is given in full here
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
    + [os.path.join(platform, "lef", f"{sram}.lef") for sram in srams]
)

# CELL LAYOUTS
# Every cell is first read from its LEF; the standard cells then take the kit's layout in place of it. The SRAMs
# ship without a layout, so their cells are left empty as black boxes, to be filled from the memory's own GDS.
# Drawn from the LEF, the abstract would read as metal, and its supply rails end 24 nm short of the signal pins,
# where M4 needs 40 nm.
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors]
kit_cells = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())

lefdef.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for cell in layout.each_cell():
    if cell.name in kit_cells or cell.name in srams:
        cell.clear()

cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
for path in cell_gds:
    layout.read(path, cell_options)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# CHECKS
missing = []
for cell in layout.each_cell():
    if cell.name in srams or cell.name.startswith("VIA") or cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"cells without a layout: {' '.join(sorted(missing)[:20])}")

# Fill, and the SRAMs as empty cells whose placements carry their instance names for the memories' own layouts
fillers = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("FILLER"))
if fillers == 0:
    sys.exit("no filler cells: the DEF holds no fill")
sram_instances = [instance for instance in top.each_inst() if instance.cell.name in srams]
for instance in sram_instances:
    if not instance.cell.is_empty():
        sys.exit(f"SRAM cell {instance.cell.name} is not empty")
    if not instance.property(1):
        sys.exit(f"an instance of {instance.cell.name} carries no instance name")

# Each via layer of the signal routing, by its number in the platform's layer map
for name, number in [("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65)]:
    index = layout.find_layer(number, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        sys.exit(f"no shapes on {name}: the routing was not read")

layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top.name}, {layout.cells()} cells, {fillers} fillers, "
      f"{len(sram_instances)} empty SRAM instances")
