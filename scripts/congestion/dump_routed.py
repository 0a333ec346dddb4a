# ============================================================================
# dump_routed.py : cells, connectivity, wires and grid of a routed odb
# ============================================================================

import os
import sys

import odb

database_path, out_dir = sys.argv[1], sys.argv[2]
window = [int(v) for v in os.environ.get("CONGESTION_WINDOW", "100000 40000 160000 100000").split()]
x0, y0, x1, y1 = window

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
core = block.getCoreArea()
with open(os.path.join(out_dir, "core.tsv"), "w") as out:
    out.write(f"{core.xMin()}\t{core.yMin()}\t{core.xMax()}\t{core.yMax()}\n")


def clip_span(box, horizontal):
    left, right = max(box.xMin(), x0), min(box.xMax(), x1)
    bottom, top = max(box.yMin(), y0), min(box.yMax(), y1)
    if left > right or bottom > top:
        return None
    return (right - left) if horizontal else (top - bottom)


# Cells
with open(os.path.join(out_dir, "cells.tsv"), "w") as out:
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        pins = sum(1 for iterm in inst.getITerms()
                   if iterm.getSigType() not in ("POWER", "GROUND"))
        connected = sum(1 for iterm in inst.getITerms()
                        if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is not None)
        out.write(f"{inst.getName()}\t{master.getName()}\t{master.getType()}\t{int(master.isSequential())}\t"
                  f"{box.xMin()}\t{box.yMin()}\t{box.xMax()}\t{box.yMax()}\t{pins}\t{connected}\n")

# Connectivity, then routed length per layer inside the window and overall
path_iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
with open(os.path.join(out_dir, "nets.tsv"), "w") as nets_out, \
        open(os.path.join(out_dir, "wires.tsv"), "w") as wires_out:
    for net in block.getNets():
        if net.isSpecial():
            continue
        drivers, sinks = [], []
        for iterm in net.getITerms():
            term = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            (drivers if iterm.isOutputSignal() else sinks).append(term)
        for bterm in net.getBTerms():
            term = f"PIN/{bterm.getName()}"
            (sinks if bterm.getIoType() == "OUTPUT" else drivers).append(term)
        nets_out.write(f"{net.getName()}\t{net.getSigType()}\t{' '.join(drivers)}\t{' '.join(sinks)}\n")

        wire = net.getWire()
        if wire is None:
            continue
        inside, total, vias_inside = {}, {}, {}
        path_iterator.begin(wire)
        while path_iterator.getNextPath(path):
            while path_iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    if x0 <= path_shape.point.x() <= x1 and y0 <= path_shape.point.y() <= y1:
                        vias_inside[via.getName()] = vias_inside.get(via.getName(), 0) + 1
                    continue
                layer = shape.getTechLayer().getName()
                horizontal = shape.xMax() - shape.xMin() >= shape.yMax() - shape.yMin()
                length = max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
                total[layer] = total.get(layer, 0) + length
                span = clip_span(shape, horizontal)
                if span:
                    inside[layer] = inside.get(layer, 0) + span
        for layer in total:
            wires_out.write(f"{net.getName()}\t{layer}\t{inside.get(layer, 0) / 1000.0:.3f}\t{total[layer] / 1000.0:.3f}\n")
        for via, count in vias_inside.items():
            wires_out.write(f"{net.getName()}\tvia:{via}\t{count}\t0\n")

# Supply shapes inside the window, vias taken apart into their layers
with open(os.path.join(out_dir, "supply_window.tsv"), "w") as out:
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                boxes = []
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    origin_x, origin_y = sbox.getViaXY()
                    for part in via.getBoxes():
                        if part.getTechLayer() is None:
                            continue
                        moved = odb.Rect(part.xMin() + origin_x, part.yMin() + origin_y,
                                         part.xMax() + origin_x, part.yMax() + origin_y)
                        boxes.append((part.getTechLayer().getName(), moved, "via"))
                else:
                    boxes.append((sbox.getTechLayer().getName(), sbox, "strap"))
                for layer, box, kind in boxes:
                    if box.xMax() <= x0 or box.xMin() >= x1 or box.yMax() <= y0 or box.yMin() >= y1:
                        continue
                    out.write(f"{net.getName()}\t{layer}\t{kind}\t{max(box.xMin(), x0)}\t{max(box.yMin(), y0)}\t"
                              f"{min(box.xMax(), x1)}\t{min(box.yMax(), y1)}\n")
