# ============================================================================
# dump_global_route.py : gcell usage, capacity and guides from an odb
# ============================================================================

import os
import sys

import numpy
import odb

database_path, out_dir = sys.argv[1], sys.argv[2]
window = [int(v) for v in os.environ.get("CONGESTION_WINDOW", "100000 40000 160000 100000").split()]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
tech = db.getTech()
grid = block.getGCellGrid()

# Usage and capacity per gcell
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
arrays = {"grid_x": numpy.array(grid_x), "grid_y": numpy.array(grid_y)}
for name in layers:
    layer = tech.findLayer(name)
    capacity = numpy.zeros((len(grid_y), len(grid_x)), dtype=numpy.float32)
    usage = numpy.zeros_like(capacity)
    for x in range(len(grid_x)):
        for y in range(len(grid_y)):
            capacity[y, x] = grid.getCapacity(layer, x, y)
            usage[y, x] = grid.getUsage(layer, x, y)
    arrays["capacity_" + name] = capacity
    arrays["usage_" + name] = usage
numpy.savez_compressed(os.path.join(out_dir, "gcells.npz"), **arrays)

# Guide length inside the window along each layer's direction
x0, y0, x1, y1 = window
with open(os.path.join(out_dir, "guides_window.tsv"), "w") as out:
    for net in block.getNets():
        lengths = {}
        for guide in net.getGuides():
            box = guide.getBox()
            layer = guide.getLayer()
            left, right = max(box.xMin(), x0), min(box.xMax(), x1)
            bottom, top = max(box.yMin(), y0), min(box.yMax(), y1)
            if left >= right or bottom >= top:
                continue
            if layer.getDirection() == "HORIZONTAL":
                span = right - left
            else:
                span = top - bottom
            lengths[layer.getName()] = lengths.get(layer.getName(), 0) + span
        for name, span in lengths.items():
            out.write(f"{net.getName()}\t{name}\t{span / 1000.0:.3f}\n")
