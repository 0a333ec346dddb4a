# ============================================================================
# classify_demand.py : routing demand in a window by net group
# ============================================================================

import collections
import os
import re
import sys

import numpy

data_dir, drc_report, out_dir = sys.argv[1], sys.argv[2], sys.argv[3]
window = [int(v) for v in os.environ.get("CONGESTION_WINDOW", "100000 40000 160000 100000").split()]
x0, y0, x1, y1 = window
window_area = (x1 - x0) * (y1 - y0) / 1e6
route_layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
pitch = {"M1": 36, "M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
wire_width = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
spacing = wire_width


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

cells = {}
for line in open(os.path.join(data_dir, "cells.tsv")):
    name, master, kind, sequential, a, b, c, d, pins, connected = line.rstrip("\n").split("\t")
    cells[plain(name)] = (master, kind, int(sequential), int(a), int(b), int(c), int(d), int(connected))


def register_class(name):
    if name.startswith(("flit_data[", "flit_vc[", "flit_valid")):
        return "XDATA"
    if name.startswith("flit_select["):
        return "XSEL"
    if name.startswith(("output_ports[", "lnk")) and "rx_credit" not in name:
        return "OUTREG"
    if name.startswith("flit_count["):
        return "OUTREG"
    if name.startswith(("global_channels[0].egress", "global_channels[1].egress", "glb")) and "rx_credit" not in name:
        return "EGRESS"
    if name.startswith("allocation."):
        return "ALLOC"
    if name.startswith("global_channels["):
        return "INGRESS"
    if name.startswith("input_ports["):
        return "INPORT"
    return "OTHER"


def is_state(name):
    master, kind, sequential = cells[name][:3]
    return kind == "BLOCK" or sequential or master.startswith("ICG")


def is_buffer(name):
    return cells[name][0].startswith(("BUF", "INV", "HB"))


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

net_driver, net_sinks, net_type = {}, {}, {}
cell_inputs = collections.defaultdict(list)
cell_outputs = collections.defaultdict(list)
for line in open(os.path.join(data_dir, "nets.tsv")):
    name, sig_type, drivers, sinks = line.rstrip("\n").split("\t")
    name = plain(name)
    net_type[name] = sig_type
    drivers = [plain(t).rsplit("/", 1) for t in drivers.split()]
    sinks = [plain(t).rsplit("/", 1) for t in sinks.split()]
    net_driver[name] = drivers[0] if drivers else ["PIN", "?"]
    net_sinks[name] = sinks
    for inst, pin in drivers:
        if inst != "PIN":
            cell_outputs[inst].append(name)
    for inst, pin in sinks:
        if inst != "PIN":
            cell_inputs[inst].append((name, pin))

classes = ["XDATA", "XSEL", "OUTREG", "EGRESS", "ALLOC", "INGRESS", "INPORT", "OTHER"]
far = 99
depth_limit = 8


def functional_pin(pin):
    return pin not in ("SI", "SE", "CLK", "GCLK")


# Combinational levels from each class of register or macro output (forward)
source_level = {c: {} for c in classes}
for c in classes:
    levels = source_level[c]
    queue = collections.deque()
    for net, (inst, pin) in net_driver.items():
        if inst in cells and is_state(inst) and register_class(inst) == c:
            levels[net] = 0
            queue.append(net)
    while queue:
        net = queue.popleft()
        level = levels[net]
        for inst, pin in net_sinks[net]:
            if inst == "PIN" or is_state(inst) or not functional_pin(pin):
                continue
            step = 0 if is_buffer(inst) else 1
            if level + step > depth_limit:
                continue
            for out in cell_outputs[inst]:
                if levels.get(out, far) > level + step:
                    levels[out] = level + step
                    (queue.appendleft if step == 0 else queue.append)(out)

# Combinational levels to each class of register or macro input (backward)
sink_level = {c: {} for c in classes}
for c in classes:
    levels = sink_level[c]
    queue = collections.deque()
    for net, sinks in net_sinks.items():
        if any(inst != "PIN" and inst in cells and is_state(inst) and functional_pin(pin)
               and register_class(inst) == c for inst, pin in sinks):
            levels[net] = 0
            queue.append(net)
    while queue:
        net = queue.popleft()
        level = levels[net]
        inst = net_driver[net][0]
        if inst == "PIN" or inst not in cells or is_state(inst):
            continue
        step = 0 if is_buffer(inst) else 1
        if level + step > depth_limit:
            continue
        for source, pin in cell_inputs[inst]:
            if not functional_pin(pin):
                continue
            if levels.get(source, far) > level + step:
                levels[source] = level + step
                (queue.appendleft if step == 0 else queue.append)(source)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

groups = [
    ("queue", "Queue read data (macro to flit_data registers)"),
    ("input", "Crossbar input buses (flit_data and flit_vc registers)"),
    ("select", "Lane selects (flit_select registers)"),
    ("tree", "AND-OR tree inside the crossbar"),
    ("lane", "Lane outputs (into output-port registers)"),
    ("egress", "Egress path (global_channels[*].egress)"),
    ("allocator", "Allocator logic (allocation.*)"),
    ("inport", "Other input-port logic"),
    ("outport", "Other output-port logic"),
    ("ingress", "Global ingress logic"),
    ("clock", "Clock nets"),
    ("scan_en", "Scan enable (scan_en*)"),
    ("scan_chain", "Scan chain links (SI only)"),
    ("other", "Other"),
]


def level(table, c, net):
    return table[c].get(net, far)


def nearest(table, net):
    best = min(classes, key=lambda c: level(table, c, net))
    return best if level(table, best, net) < far else None


def classify(net):
    driver = net_driver[net][0]
    if net_type[net] == "CLOCK" or net.startswith("clknet") or any(p in ("CLK", "GCLK") for _, p in net_sinks[net]):
        return "clock"
    if net.startswith("scan_en"):
        return "scan_en"
    if net_sinks[net] and all(p == "SI" for _, p in net_sinks[net]):
        return "scan_chain"
    if driver in cells and cells[driver][1] == "BLOCK" and level(sink_level, "XDATA", net) < far:
        return "queue"
    if level(source_level, "XDATA", net) == 0:
        return "input"
    if level(source_level, "XSEL", net) == 0:
        return "select"
    if level(source_level, "XDATA", net) < far and (level(sink_level, "OUTREG", net) < far
                                                      or level(sink_level, "EGRESS", net) < far):
        if min(level(sink_level, "OUTREG", net), level(sink_level, "EGRESS", net)) == 0:
            return "lane"
        return "tree"
    if level(source_level, "XSEL", net) < far and level(sink_level, "OUTREG", net) < far:
        return "select"
    source, sink = nearest(source_level, net), nearest(sink_level, net)
    for c, group in (("EGRESS", "egress"), ("ALLOC", "allocator")):
        if level(source_level, c, net) == 0 or level(sink_level, c, net) == 0:
            return group
    near = source if source and (not sink or level(source_level, source, net) <= level(sink_level, sink, net)) else sink
    return {"EGRESS": "egress", "ALLOC": "allocator", "INPORT": "inport", "XDATA": "inport",
            "XSEL": "inport", "OUTREG": "outport", "INGRESS": "ingress"}.get(near, "other")


net_group = {net: classify(net) for net in net_driver}

# ----------------------------------------------------------------------------
# Routed wire in the window
# ----------------------------------------------------------------------------

inside = collections.defaultdict(lambda: collections.defaultdict(float))
overall = collections.defaultdict(lambda: collections.defaultdict(float))
vias = collections.defaultdict(lambda: collections.defaultdict(int))
nets_inside = collections.defaultdict(set)
for line in open(os.path.join(data_dir, "wires.tsv")):
    net, layer, a, b = line.rstrip("\n").split("\t")
    group = net_group.get(plain(net), "other")
    if layer.startswith("via:"):
        vias[group][layer[4:]] += int(a)
        continue
    inside[group][layer] += float(a)
    overall[group][layer] += float(b)
    if float(a) > 0:
        nets_inside[group].add(plain(net))

# Nets with no pin in the window only pass through it
def pin_inside(net):
    for inst, pin in [net_driver[net]] + net_sinks[net]:
        if inst in cells:
            a, b, c, d = cells[inst][3:7]
            if x0 <= (a + c) / 2 < x1 and y0 <= (b + d) / 2 < y1:
                return True
    return False


passing = collections.defaultdict(float)
for group, members in nets_inside.items():
    for net in members:
        if not pin_inside(net):
            passing[group] += 1
passing_length = collections.defaultdict(float)
for line in open(os.path.join(data_dir, "wires.tsv")):
    net, layer, a, b = line.rstrip("\n").split("\t")
    net = plain(net)
    if layer.startswith("via:") or float(a) == 0 or net not in net_driver:
        continue
    if not pin_inside(net):
        passing_length[net_group[net]] += float(a)

guides = collections.defaultdict(lambda: collections.defaultdict(float))
for line in open(os.path.join(data_dir, "guides_window.tsv")):
    net, layer, span = line.rstrip("\n").split("\t")
    guides[net_group.get(plain(net), "other")][layer] += float(span)

# ----------------------------------------------------------------------------
# Supply shapes in the window as blocked track length
# ----------------------------------------------------------------------------

# A shape blocks a track where a wire on it, at minimum spacing, would touch
# the shape. M2 carries six tracks a row plus one on the rail.
vertical = {"M1", "M3", "M5", "M7"}
offset = {"M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}


def track_positions(layer):
    low, high = (x0, x1) if layer in vertical else (y0, y1)
    if layer == "M2":
        rows = range(low // 270, high // 270 + 1)
        return [r * 270 + o for r in rows for o in (45, 81, 117, 153, 189, 225, 270) if low <= r * 270 + o < high]
    first = -(-(low - offset[layer]) // pitch[layer])
    return [offset[layer] + k * pitch[layer] for k in range(first, (high - offset[layer]) // pitch[layer] + 1)
            if low <= offset[layer] + k * pitch[layer] < high]


tracks = {layer: numpy.array(track_positions(layer)) for layer in ["M2", "M3", "M4", "M5", "M6", "M7"]}
blocked_spans = {layer: collections.defaultdict(list) for layer in tracks}
for line in open(os.path.join(data_dir, "supply_window.tsv")):
    net, layer, kind, a, b, c, d = line.rstrip("\n").split("\t")
    if layer not in tracks:
        continue
    a, b, c, d = int(a), int(b), int(c), int(d)
    across = (a, c) if layer in vertical else (b, d)
    along = (b, d) if layer in vertical else (a, c)
    reach = spacing[layer] + wire_width[layer] / 2
    hit = numpy.nonzero((tracks[layer] > across[0] - reach) & (tracks[layer] < across[1] + reach))[0]
    for index in hit:
        blocked_spans[layer][index].append((along[0] - spacing[layer], along[1] + spacing[layer]))
supply_blocked = {}
supply_tracks_hit = {}
for layer, spans in blocked_spans.items():
    total = 0
    for index, pieces in spans.items():
        pieces.sort()
        start, stop = pieces[0]
        for low, high in pieces[1:]:
            if low > stop:
                total += stop - start
                start, stop = low, high
            else:
                stop = max(stop, high)
        total += stop - start
    supply_blocked[layer] = total / 1000.0
    supply_tracks_hit[layer] = len(spans)
track_length = {layer: len(tracks[layer]) * ((y1 - y0) if layer in vertical else (x1 - x0)) / 1000.0 for layer in tracks}

# ----------------------------------------------------------------------------
# Cells and pins in the window against the die
# ----------------------------------------------------------------------------

core = [int(v) for v in open(os.path.join(data_dir, "core.tsv")).read().split()]
tile = 10000
columns = (core[2] - core[0]) // tile
rows = (core[3] - core[1]) // tile
tile_area = numpy.zeros((rows, columns))
tile_pins = numpy.zeros((rows, columns))
tile_macro = numpy.zeros((rows, columns))
window_cells = collections.Counter()
window_area_by = collections.Counter()
window_pins = 0
window_cell_area = 0.0
window_tap = 0.0
window_fill = 0.0
tree_masters = collections.Counter()
tree_pins = 0
tree_area = 0.0
for name, (master, kind, sequential, a, b, c, d, connected) in cells.items():
    area = (c - a) * (d - b) / 1e6
    cx, cy = (a + c) / 2, (b + d) / 2
    i, j = int((cy - core[1]) // tile), int((cx - core[0]) // tile)
    if kind == "BLOCK":
        for jj in range(max(0, (a - core[0]) // tile), min(columns, (c - core[0]) // tile + 1)):
            for ii in range(max(0, (b - core[1]) // tile), min(rows, (d - core[1]) // tile + 1)):
                tile_macro[ii, jj] = 1
        continue
    in_window = x0 <= cx < x1 and y0 <= cy < y1
    if kind == "CORE_SPACER":
        if in_window:
            window_fill += area
        continue
    if kind == "CORE_WELLTAP":
        if in_window:
            window_tap += area
        continue
    if 0 <= i < rows and 0 <= j < columns:
        tile_area[i, j] += area
        tile_pins[i, j] += connected
    if in_window:
        window_pins += connected
        window_cell_area += area
        outputs = cell_outputs.get(name, [])
        group = net_group.get(outputs[0], "other") if outputs else "other"
        if sequential:
            group = "register"
        window_cells[group] += 1
        window_area_by[group] += area
        if group in ("tree", "lane"):
            tree_masters[master] += 1
            tree_pins += connected
            tree_area += area

logic_tiles = (tile_macro == 0) & (tile_area > 0)
die_density = tile_area[logic_tiles].sum() / (logic_tiles.sum() * 100.0)
die_pins = tile_pins[logic_tiles].sum() / (logic_tiles.sum() * 100.0)
tile_density = tile_area / 100.0
tile_pin_density = tile_pins / 100.0

# ----------------------------------------------------------------------------
# Markers of the detailed route
# ----------------------------------------------------------------------------

markers = []
kind = None
sources = []
for line in open(drc_report):
    line = line.strip()
    if line.startswith("violation type:"):
        kind = line.split(":", 1)[1].strip()
    elif line.startswith("srcs:"):
        sources = [plain(s[4:]) for s in line.split()[1:] if s.startswith("net:")]
    elif line.startswith("bbox"):
        numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line.split("on Layer")[0])]
        layer = line.split("on Layer")[1].strip()
        markers.append((kind, layer, numbers, sources))
marker_groups = collections.Counter()
marker_types = collections.Counter()
markers_inside = 0
for kind, layer, (a, b, c, d), sources in markers:
    marker_types[(kind, layer)] += 1
    if x0 / 1000 <= (a + c) / 2 < x1 / 1000 and y0 / 1000 <= (b + d) / 2 < y1 / 1000:
        markers_inside += 1
    for net in sources:
        marker_groups[net_group.get(net, "other")] += 1
numpy.save(os.path.join(out_dir, "markers.npy"),
           numpy.array([[(a + c) / 2, (b + d) / 2] for _, _, (a, b, c, d), _ in markers]))
macro_boxes = [cells[name][3:7] for name in cells if cells[name][1] == "BLOCK"]
numpy.savez(os.path.join(out_dir, "tiles.npz"), density=tile_density, pins=tile_pin_density,
            macro=tile_macro, origin=numpy.array(core[:2]), macro_boxes=numpy.array(macro_boxes))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

out = open(os.path.join(out_dir, "demand.txt"), "w")
names = dict(groups)
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
print(f"window {x0/1000:g}-{x1/1000:g} x {y0/1000:g}-{y1/1000:g} um, {window_area:g} um2", file=out)
print("\nrouted length inside window (um) by group and layer", file=out)
print(f"{'group':58s}" + "".join(f"{l:>9s}" for l in ["M1"] + layers) + f"{'total':>10s}{'share':>7s}{'nets':>7s}", file=out)
grand = sum(sum(v.values()) for v in inside.values())
for key, title in groups:
    row = inside[key]
    total = sum(row.values())
    print(f"{title:58s}" + "".join(f"{row.get(l, 0):9.0f}" for l in ["M1"] + layers)
          + f"{total:10.0f}{100 * total / grand:6.1f}%{len(nets_inside[key]):7d}", file=out)
column = {l: sum(inside[k].get(l, 0) for k, _ in groups) for l in ["M1"] + layers}
print(f"{'all signal and clock nets':58s}" + "".join(f"{column[l]:9.0f}" for l in ["M1"] + layers) + f"{grand:10.0f}", file=out)
print(f"{'track length in window':58s}" + f"{'':9s}" + "".join(f"{track_length[l]:9.0f}" for l in layers), file=out)
print(f"{'wire / track length':58s}" + f"{'':9s}" + "".join(f"{column[l] / track_length[l]:9.2f}" for l in layers), file=out)
print(f"{'supply shapes, blocked track length':58s}" + f"{'':9s}" + "".join(f"{supply_blocked[l]:9.0f}" for l in layers), file=out)
print(f"{'supply blocked / track length':58s}" + f"{'':9s}" + "".join(f"{supply_blocked[l] / track_length[l]:9.2f}" for l in layers), file=out)
free = {l: track_length[l] - supply_blocked[l] for l in layers}
print(f"{'wire / track length left by the supply':58s}{'':9s}" + "".join(f"{column[l] / free[l]:9.2f}" for l in layers)
      + f"{sum(column[l] for l in layers) / sum(free.values()):10.2f}", file=out)
logic_area = logic_tiles.sum() * 100.0
die_column = {l: sum(overall[k].get(l, 0) for k, _ in groups) for l in layers}
die_tracks = {l: logic_area / (pitch[l] / 1000.0) for l in layers}
die_tracks["M2"] = logic_area * 7 / 0.27
print(f"{'die: wire / track length over the logic tiles':58s}{'':9s}" + "".join(f"{die_column[l] / die_tracks[l]:9.2f}" for l in layers)
      + f"{sum(die_column.values()) / sum(die_tracks.values()):10.2f}", file=out)
print(f"{'tracks touched by a supply shape':58s}{'':9s}" + "".join(f"{supply_tracks_hit[l]:9d}" for l in layers), file=out)
print(f"{'tracks in window':58s}{'':9s}" + "".join(f"{len(tracks[l]):9d}" for l in layers), file=out)

print("\nlength inside window of nets with no pin there (um), by group", file=out)
for key, title in groups:
    total = sum(inside[key].values())
    if total:
        print(f"  {title:58s}{passing_length[key]:9.0f}{100 * passing_length[key] / total:6.1f}%", file=out)
die_length = sum(sum(v.values()) for v in overall.values())
print(f"wire density: window {grand / window_area:.1f} um/um2, die {die_length / (logic_tiles.sum() * 100.0):.1f} um/um2 "
      f"over the {logic_tiles.sum()} logic tiles", file=out)
placed = collections.Counter()
placed_inside = collections.Counter()
for name, (master, kind, sequential, a, b, c, d, connected) in cells.items():
    if sequential:
        c_name = register_class(name)
        placed[c_name] += 1
        if x0 <= (a + c) / 2 < x1 and y0 <= (b + d) / 2 < y1:
            placed_inside[c_name] += 1
print("registers inside window by class: " + ", ".join(f"{c} {placed_inside[c]}/{placed[c]}" for c in classes), file=out)

print("\nglobal-route guide length inside window (um) by group and layer", file=out)
for key, title in groups:
    row = guides[key]
    print(f"{title:58s}" + "".join(f"{row.get(l, 0):9.0f}" for l in ["M1"] + layers), file=out)

print("\nvias inside window by group", file=out)
via_names = sorted({v for g in vias.values() for v in g})
print(f"{'group':58s}" + "".join(f"{v[:10]:>11s}" for v in via_names), file=out)
for key, title in groups:
    print(f"{title:58s}" + "".join(f"{vias[key].get(v, 0):11d}" for v in via_names), file=out)

print("\nwhole-die routed length (um) by group and layer", file=out)
for key, title in groups:
    row = overall[key]
    print(f"{title:58s}" + "".join(f"{row.get(l, 0):9.0f}" for l in ["M1"] + layers) + f"{sum(row.values()):10.0f}", file=out)

print("\ncells in window (by group of the first output net)", file=out)
for group, count in window_cells.most_common():
    print(f"  {group:12s}{count:7d}{window_area_by[group]:10.1f} um2", file=out)
print(f"window: cell area {window_cell_area:.1f} um2 ({100 * window_cell_area / window_area:.1f}%), taps {window_tap:.1f}, "
      f"fill and decap {window_fill:.1f}", file=out)
print(f"window: {window_pins} connected signal pins, {window_pins / window_area:.3f} per um2", file=out)
print(f"die (10 um tiles with logic, no macro: {logic_tiles.sum()}): density {100 * die_density:.1f}%, "
      f"{die_pins:.3f} pins per um2", file=out)
print(f"die tiles: density 90th percentile {100 * numpy.percentile(tile_density[logic_tiles], 90):.1f}%, "
      f"pins 90th percentile {numpy.percentile(tile_pin_density[logic_tiles], 90):.3f}, "
      f"max {tile_pin_density.max():.3f}", file=out)
print(f"AND-OR tree and lane cells in window: {sum(tree_masters.values())}, {tree_area:.1f} um2, {tree_pins} pins", file=out)
print("  " + ", ".join(f"{m} {n}" for m, n in tree_masters.most_common(8)), file=out)

print(f"\nmarkers: {len(markers)}, inside window {markers_inside}", file=out)
for (kind, layer), count in marker_types.most_common(12):
    print(f"  {kind:28s}{layer:6s}{count:6d}", file=out)
print("marker net references by group", file=out)
for group, count in marker_groups.most_common():
    print(f"  {group:12s}{count:6d}", file=out)

# Horizontal wires across vertical cut lines
crossings_path = os.path.join(data_dir, "crossings.tsv")
if os.path.exists(crossings_path):
    crossing = collections.defaultdict(lambda: collections.defaultdict(int))
    crossing_layer = collections.defaultdict(lambda: collections.defaultdict(int))
    for line in open(crossings_path):
        net, layer, cut, count = line.rstrip("\n").split("\t")
        crossing[net_group.get(plain(net), "other")][int(cut)] += int(count)
        crossing_layer[layer][int(cut)] += int(count)
    cuts = sorted({c for row in crossing.values() for c in row})
    print(f"\nhorizontal wires crossing x = cut, for y {y0/1000:g}-{y1/1000:g} um, by group", file=out)
    print(f"{'group':58s}" + "".join(f"{c / 1000:6.1f}" for c in cuts), file=out)
    for key, title in groups:
        if sum(crossing[key].values()):
            print(f"{title:58s}" + "".join(f"{crossing[key].get(c, 0):6d}" for c in cuts), file=out)
    for layer in ["M2", "M4", "M6"]:
        print(f"{'all groups on ' + layer:58s}" + "".join(f"{crossing_layer[layer].get(c, 0):6d}" for c in cuts), file=out)
    tracks_across = {"M2": len(tracks["M2"]), "M4": len(tracks["M4"]), "M6": len(tracks["M6"])}
    print(f"horizontal tracks across the window height: " + ", ".join(f"{k} {v}" for k, v in tracks_across.items()), file=out)

print("\nnets by group (die)", file=out)
count = collections.Counter(net_group.values())
for key, title in groups:
    print(f"  {title:58s}{count[key]:7d}", file=out)
out.close()
print(open(os.path.join(out_dir, "demand.txt")).read())
