# ------------------------------------------------------------------
# check_gds.py      Read-back of a hand-off GDS in KLayout
# ------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("design")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)

tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.design]:
    sys.exit(f"read-back FAIL gds {arguments.design}: top cells {tops}")

top = layout.cell(arguments.design)
drawn = [layer for layer in layout.layer_indexes() if not top.begin_shapes_rec(layer).at_end()]
box = top.dbbox()
if top.is_empty() or box.empty() or not drawn:
    sys.exit(f"read-back FAIL gds {arguments.design}: the top cell is empty")

# Cells without a shape of their own or below, such as the SRAMs, for
# which the kit has no layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())

print(f"read-back gds {arguments.design}: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, {len(drawn)} layers drawn, "
      f"{top.child_instances()} instances in the top cell, {len(empty)} empty cells"
      + (f" ({', '.join(empty[:4])})" if empty else ""))
