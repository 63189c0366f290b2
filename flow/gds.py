# GDS stream-out

import os
import sys
import tkinter

import klayout.db as db

design = os.environ["DESIGN"]
build_dir = os.environ["BUILD_DIR"]
flow_dir = os.path.dirname(os.path.abspath(__file__))

# Take the kit's files from the flow's settings
settings = tkinter.Tcl()
settings.eval(f"source {flow_dir}/settings.tcl")


def tcl_list(command):
    return list(settings.splitlist(settings.eval(command)))


lefs = [settings.getvar("tech_lef"), *tcl_list("set cell_lefs"), *tcl_list(f"design_lefs {design}")]
cell_gds = tcl_list("set cell_gds")
block_gds = tcl_list(f"design_gds {design}")
empty_masters = tcl_list("set sram_masters")
for path in lefs + cell_gds + block_gds:
    if not os.path.exists(path):
        sys.exit(f"gds: {path} is missing")

# Read the routed design with the platform's layer map
# The LEF paths are absolute, since those of the technology file count from
# the DEF's folder and would lose the vias.
technology = db.Technology()
technology.load(settings.getvar("layer_map"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(f"{build_dir}/final.def", options)
top = layout.top_cell()
print(f"gds: {top.name} read from final.def, {len(lefs)} LEF files")

# Fill the cells from their layouts
# Every cell of the design is still an empty ghost cell. A block's layout
# holds the kit's cells too, which are taken once from the kit.
for path in cell_gds + block_gds:
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(path, merge)
    print(f"gds: merged {os.path.basename(path)}")

# Drop the kit's cells that the design does not use
for index in [index for index in layout.each_top_cell() if index != top.cell_index()]:
    layout.prune_cell(index, -1)

# Every cell but the SRAMs has a layout
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or cell.is_empty()]
print(f"gds: {sum(1 for cell in layout.each_cell())} cells under {top.name}")
missing = [name for name in missing if name not in empty_masters]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[0]}")
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        cell.ghost_cell = False

# Draw the pins as metal
# The DEF's pins come on the pin datatype alone, so a wire of the level
# above, which ends on the pin, would not meet this level's metal.
drawn = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251 and info.layer in (19, 20, 30, 40, 50, 60, 70, 80, 90):
        metal = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            if not shape.is_text():
                top.shapes(metal).insert(shape)
                drawn += 1
print(f"gds: {drawn} pin shapes drawn as metal")

layout.write(f"{build_dir}/final.gds")
print(f"gds: wrote {build_dir}/final.gds, {os.path.getsize(f'{build_dir}/final.gds')} bytes")
