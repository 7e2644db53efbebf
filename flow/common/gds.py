import os

import pya

# TECHNOLOGY
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
# The layer map is named relative to the technology file, not to the DEF.
config.map_file = os.path.join(os.path.dirname(tech), config.map_file)

# CELL LAYOUTS
# Cells and macros take their drawn layout in place of their LEF view.
cell_layouts = []
for path in gds.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise SystemExit(f"gds: {len(top)} top cells")

# CHECK
# A cell left with its LEF view alone would stream as pins and obstructions.
drawn = {cell.name for cell_layout in cell_layouts for cell in cell_layout.each_cell()}
missing = sorted({layout.cell(index).name for index in top[0].each_child_cell()} - drawn
                 - {name for name in (layout.cell(index).name for index in top[0].each_child_cell()) if name.startswith("VIA_")})
# A named black box (the ADC) keeps its LEF view, pins and obstructions, until
# its owners' layout replaces it.
missing = [name for name in missing if name not in black_boxes.split()]
if missing:
    raise SystemExit(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")

layout.write(out)
print(f"gds: wrote {out} with top cell {top[0].name}")
