# GDS inputs for the layer check

import sys

import klayout.db as db

cells_gds, good_gds, bad_gds = sys.argv[1:4]

# place a row of the kit's own cells
layout = db.Layout()
layout.read(cells_gds)
top = layout.create_cell("gds_layers_case")
x = 0
for name in ("INVx1_ASAP7_75t_L", "NAND2xp5_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_L", "BUFx4_ASAP7_75t_L"):
    cell = layout.cell(name)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
    x += cell.bbox().width()
print(f"case: {x * layout.dbu:.3f} um of kit cells")

# add an M7 strap, which is allowed
top.shapes(layout.layer(70, 0)).insert(db.Box(0, 0, 544, 10000))
for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    other.prune_cell()
layout.write(good_gds)
print(f"case: wrote {good_gds}")

# add a shape on M8 and a cut on V7 over the strap
top.shapes(layout.layer(80, 0)).insert(db.Box(0, 2000, 10000, 2800))
top.shapes(layout.layer(75, 0)).insert(db.Box(100, 2100, 400, 2400))
layout.write(bad_gds)
print(f"case: wrote {bad_gds}")
