# GDS of the routed design

import os
import sys

sys.path.insert(0, "flow")
import flowconfig
import klayout.db as db

config = flowconfig.Config()
design = config["design"]
build_dir = config["build_dir"]
kit = config["tech(kit)"]
klayout_tech = f"{kit}/libs.tech/klayout/tech"
print(f"gds: streaming {build_dir}/final.def")

# Read the DEF with every LEF given by absolute path
# KLayout resolves a relative LEF path from the DEF's folder, and a DEF
# read without its LEF loses the vias with only a warning.
technology = db.Technology()
technology.load(f"{klayout_tech}/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = f"{klayout_tech}/sg13g2.map"
lefdef.read_lef_with_def = False
lef_files = [config["tech(lef)"], config["tech(cell_lef)"]] + config.list("tech(macro_lef)")
blocks = config.list("blocks")
lef_files += [os.path.abspath(f"build/{block}/abstract/{block}.lef") for block in blocks]
for path in lef_files:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing LEF {path}")
lefdef.lef_files = lef_files
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(f"{build_dir}/final.def", options)
top = layout.cell(design)

# Find the layout of every cell
# Standard cells and SRAMs come from the kit, blocks from their own level.
sources = [f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
sources += [f"{kit}/libs.ref/sg13g2_sram/gds/{macro}.gds" for macro in config.list("macros")]
sources += [f"build/{block}/final.gds" for block in blocks]
libraries = []
for path in sources:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing layout {path}")
    library = db.Layout()
    library.read(path)
    mapping = db.LayerMapping()
    mapping.create_full(layout, library)
    libraries.append((library, mapping.table()))

# Put each cell's layout in place of its abstract
# A cell with its own hierarchy brings copies of its children, so that a
# block's vias and cells never merge with the top's cells of the same name.
missing = []
abstract_cells = [cell for cell in layout.each_cell()
                  if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
for cell in abstract_cells:
    cell.clear()
    for library, layers in libraries:
        if library.has_cell(cell.name):
            source = library.cell(cell.name)
            if source.child_cells() == 0:
                for source_layer, target_layer in layers.items():
                    cell.shapes(target_layer).insert(source.shapes(source_layer))
            else:
                cell.copy_tree(source)
            break
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[0]}")

# Write the design's cell and what it holds
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
path = f"{build_dir}/final.gds"
output.write(path)
print(f"gds: wrote {path} with {output.cells()} cells")
