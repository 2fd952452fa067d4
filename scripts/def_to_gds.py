import sys

import klayout.db as db

def_file, gds_file, platform = sys.argv[1:4]
macros = sys.argv[4:]

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config

# the layer map comes from the kit's technology file; the cells' own layouts
# replace their abstracts, and the macros, which ship no layout, keep their
# LEF pins
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")
] + [f"{platform}/lef/{macro}.lef" for macro in macros]
lefdef.macro_layout_files = [f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("L", "SL", "R")]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)

top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"gds: {len(top_cells)} top cells in {def_file}")
top = top_cells[0]

# cells that are still empty after the merge have no layout
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if empty:
    print(f"gds: {len(empty)} cells without layout: {' '.join(sorted(empty)[:10])}")

layout.write(gds_file)
print(f"gds: {gds_file}, top {top.name}, {layout.cells()} cells")
