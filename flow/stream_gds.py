import os
import re
import sys

import pya

# tech_file, def_file, top_cell, cell_files and out_file come from klayout -rd

technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top = layout.cell(top_cell)

# The DEF reader leaves each cell as its LEF outline. Those are cleared so that the
# library layouts fill them, and only the vias that the DEF defines are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_files.split():
    layout.read(path)

# the design alone, cells kept as instances
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_cell).copy_tree(top)

allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", r"^$"))
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty())
missing = [name for name in empty if not allowed.match(name)]
orphans = sorted(cell.name for cell in stream.each_cell()
                 if cell.name != top_cell and cell.parent_cells() == 0)

failed = False
if missing:
    print(f"FAIL gds cells   {len(missing)} cells have no layout: {' '.join(missing[:8])}")
    failed = True
else:
    print(f"PASS gds cells   every cell has a layout, but {len(empty)} allowed empty: {' '.join(empty)}")
if orphans:
    print(f"FAIL gds orphans {' '.join(orphans[:8])}")
    failed = True

stream.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in stream.each_cell())} cells")
sys.exit(1 if failed else 0)
