import sys

import pya

# LEF files are given by full path, because those named in the technology file count from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

# DRAWN LAYOUTS
# Standard cells and the routed partitions take their drawn layout by the FOREIGN name of their LEF.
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
    print(f"gds: {len(layout.top_cells())} top cells")
    sys.exit(1)
top = layout.top_cell()

# The SRAMs have no drawn layout in the platform and stay empty cells, as the black boxes that sign-off takes
# them for. Any other empty cell is a missing layout.
black_boxes = set(black_box_cells.split())
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.bbox().empty() and cell.name not in black_boxes]
if empty:
    print(f"gds: no layout for {len(empty)} cells, first {empty[0]}")
    sys.exit(1)

layout.write(out_file)
print(f"gds: {top.name}, {layout.cells()} cells, black boxes {' '.join(sorted(black_boxes))}, written to {out_file}")
