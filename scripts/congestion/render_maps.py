# ============================================================================
# render_maps.py : congestion, marker and density maps as PNG
# ============================================================================

import os
import struct
import sys
import zlib

import numpy

data_dir, out_dir = sys.argv[1], sys.argv[2]
window = [int(v) for v in os.environ.get("CONGESTION_WINDOW", "100000 40000 160000 100000").split()]

# ----------------------------------------------------------------------------
# Palette image and 5x7 lettering
# ----------------------------------------------------------------------------

palette = [
    (255, 255, 255), (0, 0, 0), (200, 200, 200), (120, 120, 120),
    (48, 64, 150), (60, 120, 200), (90, 180, 210), (140, 210, 140),
    (230, 220, 90), (245, 160, 50), (220, 60, 40), (130, 0, 30),
    (70, 90, 200), (255, 0, 0),
]
WHITE, BLACK, LIGHT, GREY = 0, 1, 2, 3
SCALE = [4, 5, 6, 7, 8, 9, 10, 11]
RED = 13

glyphs = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111", "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100", "/": "00001 00010 00010 00100 01000 01000 10000",
    "-": "00000 00000 00000 11111 00000 00000 00000", "<": "00010 00100 01000 10000 01000 00100 00010",
    ">": "01000 00100 00010 00001 00010 00100 01000", "%": "11001 11010 00010 00100 01000 01011 10011",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    ",": "00000 00000 00000 00000 01100 00100 01000", " ": "00000 00000 00000 00000 00000 00000 00000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "=": "00000 00000 11111 00000 11111 00000 00000", "+": "00000 00100 00100 11111 00100 00100 00000",
}


def text(image, x, y, words, colour=BLACK, size=2):
    for character in words.upper():
        rows = glyphs.get(character, glyphs[" "]).split()
        for r, row in enumerate(rows):
            for c, bit in enumerate(row):
                if bit == "1":
                    image[y + r * size:y + (r + 1) * size, x + c * size:x + (c + 1) * size] = colour
        x += 6 * size


def frame(image, x, y, width, height, colour=BLACK):
    image[y, x:x + width] = colour
    image[y + height - 1, x:x + width] = colour
    image[y:y + height, x] = colour
    image[y:y + height, x + width - 1] = colour


def write_png(path, image):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, payload):
        body = kind + payload
        return struct.pack(">I", len(payload)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", b"".join(bytes(c) for c in palette)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def legend(image, x, y, edges, columns, spacing):
    labels = [f"<{edges[0]:g}"] + [f"{a:g}-{b:g}" for a, b in zip(edges[:-1], edges[1:])] + [f">{edges[-1]:g}"]
    for index, label in enumerate(labels):
        left = x + (index % columns) * spacing
        top = y + (index // columns) * 22
        image[top:top + 14, left:left + 20] = SCALE[index]
        text(image, left + 26, top, label)


def window_box(image, left, top, to_pixel):
    a, b = to_pixel(window[0], window[3])
    c, d = to_pixel(window[2], window[1])
    frame(image, left + a, top + b, c - a + 1, d - b + 1, BLACK)


# ----------------------------------------------------------------------------
# Global-route usage over capacity, one panel a layer
# ----------------------------------------------------------------------------

gcells = numpy.load(os.path.join(data_dir, "gcells.npz"))
grid_x, grid_y = gcells["grid_x"], gcells["grid_y"]
step = int(grid_x[1] - grid_x[0])
edges = [0.5, 0.7, 0.8, 0.9, 0.95, 1.0, 1.05]
# Two by two gcells are averaged to keep the picture small
columns, rows = len(grid_x) // 2, len(grid_y) // 2
panel_width, panel_height = columns, rows
margin, caption = 16, 24
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
width = 3 * (panel_width + margin) + margin
height = 2 * (panel_height + caption + margin) + 84
image = numpy.zeros((height, width), dtype=numpy.uint8)
for index, layer in enumerate(layers):
    capacity = gcells["capacity_" + layer]
    usage = gcells["usage_" + layer]
    ratio = numpy.where(capacity > 0, usage / numpy.maximum(capacity, 1), 0)
    hot = ratio[(grid_y >= window[1]) & (grid_y < window[3])][:, (grid_x >= window[0]) & (grid_x < window[2])]
    ratio = ratio[:2 * rows, :2 * columns].reshape(rows, 2, columns, 2).mean(axis=(1, 3))
    bins = numpy.digitize(ratio, edges)
    left = margin + (index % 3) * (panel_width + margin)
    top = margin + (index // 3) * (panel_height + caption + margin) + caption
    panel = numpy.array(SCALE, dtype=numpy.uint8)[bins][::-1, :]
    image[top:top + panel_height, left:left + panel_width] = panel
    frame(image, left - 1, top - 1, panel_width + 2, panel_height + 2)
    text(image, left, top - caption + 4, f"{layer}  {usage.sum() / capacity.sum():.2f} / {hot.mean():.2f}")
    window_box(image, left, top, lambda x, y: (x // (2 * step), rows - 1 - y // (2 * step)))
text(image, margin, height - 70, "GLOBAL ROUTE USAGE / CAPACITY OF D4 ON 1.14 UM SQUARES, DIE / WINDOW")
legend(image, margin, height - 44, edges, 4, 170)
write_png(os.path.join(out_dir, "congestion_layers.png"), image)

# ----------------------------------------------------------------------------
# Detailed-route markers over the die
# ----------------------------------------------------------------------------

markers = numpy.load(os.path.join(data_dir, "markers.npy"))
tiles = numpy.load(os.path.join(data_dir, "tiles.npz"))
die_width, die_height = grid_x[-1] + step, grid_y[-1] + step
zoom = 3
map_width, map_height = int(die_width / 1000 * zoom), int(die_height / 1000 * zoom)
image = numpy.zeros((map_height + 90, map_width + 40), dtype=numpy.uint8)
left, top = 20, 40
macro = tiles["macro"]
origin = tiles["origin"]
for a, b, c, d in tiles["macro_boxes"]:
    image[top + map_height - int(d / 1000 * zoom):top + map_height - int(b / 1000 * zoom),
          left + int(a / 1000 * zoom):left + int(c / 1000 * zoom)] = LIGHT
for x, y in markers:
    a, b = left + int(x * zoom), top + map_height - 1 - int(y * zoom)
    image[max(b - 1, 0):b + 1, max(a - 1, 0):a + 1] = RED
frame(image, left - 1, top - 1, map_width + 2, map_height + 2)
window_box(image, left, top, lambda x, y: (int(x / 1000 * zoom), map_height - 1 - int(y / 1000 * zoom)))
text(image, left, 12, f"DETAILED ROUTE MARKERS OF D4 ({len(markers)}), MACROS GREY")
write_png(os.path.join(out_dir, "route_markers.png"), image)

# ----------------------------------------------------------------------------
# Cell and pin density per 10 um tile
# ----------------------------------------------------------------------------

density, pins = tiles["density"], tiles["pins"]
zoom = 16
tile_rows, tile_columns = density.shape
panel_width, panel_height = tile_columns * zoom, tile_rows * zoom
image = numpy.zeros((panel_height + 110, 2 * panel_width + 60), dtype=numpy.uint8)
for index, (values, scale, title) in enumerate([
        (density, [0.30, 0.40, 0.45, 0.50, 0.55, 0.60, 0.65], "CELL DENSITY, 10 UM TILES, D4"),
        (pins, [6, 9, 11, 13, 15, 17, 19], "SIGNAL PINS PER UM2, 10 UM TILES, D4")]):
    top = 30
    left = 20 + index * (panel_width + 20)
    bins = numpy.digitize(values, scale)
    panel = numpy.array(SCALE, dtype=numpy.uint8)[bins]
    panel[macro > 0] = LIGHT
    panel = numpy.kron(panel[::-1, :], numpy.ones((zoom, zoom), dtype=numpy.uint8))
    image[top:top + panel_height, left:left + panel_width] = panel
    frame(image, left - 1, top - 1, panel_width + 2, panel_height + 2)
    window_box(image, left, top, lambda x, y: (int((x - origin[0]) / 10000 * zoom),
                                               panel_height - 1 - int((y - origin[1]) / 10000 * zoom)))
    text(image, left, 8, title)
    legend(image, left, top + panel_height + 10, scale, 3, 150)
write_png(os.path.join(out_dir, "tile_density.png"), image)
