# ============================================================================
# dump_crossings.py : routed wires crossing vertical cut lines, per net
# ============================================================================

import os
import sys

import odb

database_path, out_dir = sys.argv[1], sys.argv[2]
window = [int(v) for v in os.environ.get("CONGESTION_WINDOW", "100000 40000 160000 100000").split()]
cuts = list(range(window[0] - 10000, window[2] + 10001, 2500))

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
path_iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
with open(os.path.join(out_dir, "crossings.tsv"), "w") as out:
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        counts = {}
        path_iterator.begin(wire)
        while path_iterator.getNextPath(path):
            while path_iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    continue
                if shape.xMax() - shape.xMin() <= shape.yMax() - shape.yMin():
                    continue
                middle = (shape.yMin() + shape.yMax()) // 2
                if not window[1] <= middle < window[3]:
                    continue
                layer = shape.getTechLayer().getName()
                for cut in cuts:
                    if shape.xMin() < cut < shape.xMax():
                        counts[(layer, cut)] = counts.get((layer, cut), 0) + 1
        for (layer, cut), count in counts.items():
            out.write(f"{net.getName()}\t{layer}\t{cut}\t{count}\n")
