#!/usr/bin/env python3
"""Lane cells of the top's GDS as drawn in the lane's GDS"""

import collections
import sys

import klayout.db as db

# The GDS merge reads the platform's cells and then the lane's GDS, which holds the same cells
# again, and adds the second copy's shapes to the first. A cell that both define alike keeps
# one copy. A via that the top and the lane define differently under one name is split: the
# top keeps its own shapes, and the lane's instances take a copy named after the lane.
top_path, lane_path = sys.argv[1], sys.argv[2]
top = db.Layout()
top.read(top_path)
lane = db.Layout()
lane.read(lane_path)
lane_top = top.cell(lane.top_cell().name)


def shape_keys(layout, cell):
    keys = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            keys[(info.layer, info.datatype, str(shape))] += 1
    return keys


restored = split = 0
for lane_cell in lane.each_cell():
    if lane_cell.name == lane_top.name or not top.has_cell(lane_cell.name):
        continue
    cell = top.cell(lane_cell.name)
    lane_keys = shape_keys(lane, lane_cell)

    # Take one copy of the lane's shapes out of the merged cell
    for layer in top.layer_indexes():
        info = top.get_info(layer)
        shapes = cell.shapes(layer)
        matched = []
        for shape in shapes.each():
            key = (info.layer, info.datatype, str(shape))
            if lane_keys[key] > 0:
                lane_keys[key] -= 1
                matched.append(shape)
        for shape in matched:
            shapes.erase(shape)
    own = shape_keys(top, cell)
    if not own or own == shape_keys(lane, lane_cell):
        cell.clear_shapes()
        cell.copy_shapes(lane_cell)
        restored += 1
        continue

    # Give the lane its own copy of a cell that the top draws differently
    copy = top.create_cell(f"{lane_top.name}_{lane_cell.name}")
    copy.copy_shapes(lane_cell)
    for instance in lane_top.each_inst():
        if instance.cell_index == cell.cell_index():
            instance.cell_index = copy.cell_index()
    split += 1

# Redraw the lane's own cell too
lane_top.clear_shapes()
lane_top.copy_shapes(lane.top_cell())
top.write(top_path)
print(f"gds cells: {restored} lane cells of {top_path} kept once, {split} split from the top's")
