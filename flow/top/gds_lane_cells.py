#!/usr/bin/env python3
"""Lane cells of the top's GDS as drawn in the lane's GDS"""

import sys

import klayout.db as db

# The GDS merge reads the platform's cells and then the lane's GDS, which holds the same cells
# again, and adds the second copy's shapes to the first. Give every cell that the lane's GDS
# holds exactly the lane's shapes again.
top_path, lane_path = sys.argv[1], sys.argv[2]
top = db.Layout()
top.read(top_path)
lane = db.Layout()
lane.read(lane_path)
restored = 0
for lane_cell in lane.each_cell():
    if not top.has_cell(lane_cell.name):
        continue
    cell = top.cell(lane_cell.name)
    cell.clear_shapes()
    cell.copy_shapes(lane_cell)
    restored += 1
top.write(top_path)
print(f"gds cells: {restored} cells of {top_path} redrawn from {lane_path}")
