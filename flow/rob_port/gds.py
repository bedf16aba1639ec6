import sys

import pya

# The LEF files are given by full path, because those of the technology file count from the DEF's folder and
# vias go missing without a warning when the DEF lies elsewhere.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

# CELL LAYOUTS
# Every cell LEF names its GDS cell as FOREIGN, so the reader takes the drawn cell in place of the abstract.
libraries = []
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
options.lefdef_config.macro_resolution_mode = 0
options.lefdef_config.macro_layouts = libraries

# MERGE
layout = pya.Layout()
layout.read(def_file, options)
if len(layout.top_cells()) != 1:
    sys.exit(f"gds: {len(layout.top_cells())} top cells")
top = layout.top_cell()

empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.bbox().empty()]
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, first {empty[0]}")

layout.write(out_file)
print(f"gds: {top.name}, {layout.cells()} cells, written to {out_file}")
