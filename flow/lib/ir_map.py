# Static IR drop map from a sign-off voltage CSV

import argparse
import csv
import struct
import sys
import zlib

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="NET.voltage.csv as sign-off writes it")
parser.add_argument("supply", type=float, help="rail voltage in V, 0 for a ground net")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=880, help="map width in pixels")
parser.add_argument("--bin", type=float, default=2.0, help="map cell in um")
parser.add_argument("--title", default="", help="net name drawn above the scale")
arguments = parser.parse_args()

# Pins and drops
xs, ys, drops, names = [], [], [], []
with open(arguments.voltages, newline="") as table:
    rows = csv.reader(table)
    header = next(rows, None)
    if header != HEADER:
        sys.exit(f"{arguments.voltages}: header is {header}, expected {','.join(HEADER)}")
    for number, row in enumerate(rows, 2):
        if len(row) != len(HEADER):
            sys.exit(f"{arguments.voltages}:{number}: {len(row)} fields, expected {len(HEADER)}")
        try:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
        except ValueError:
            sys.exit(f"{arguments.voltages}:{number}: location or voltage is not a number")
        xs.append(x)
        ys.append(y)
        drops.append(abs(arguments.supply - volts) * 1e3)
        names.append(row[0])
if not drops:
    sys.exit(f"{arguments.voltages}: no pins")
xs, ys, drops = np.array(xs), np.array(ys), np.array(drops)
worst = int(np.argmax(drops))

# Worst drop in each cell of the map
left, bottom = xs.min(), ys.min()
columns = int((xs.max() - left) / arguments.bin) + 1
rows_count = int((ys.max() - bottom) / arguments.bin) + 1
cells = np.full((rows_count, columns), np.nan)
column_of = ((xs - left) / arguments.bin).astype(int)
row_of = ((ys - bottom) / arguments.bin).astype(int)
flat = np.full(rows_count * columns, -np.inf)
np.maximum.at(flat, row_of * columns + column_of, drops)
cells = np.where(np.isfinite(flat), flat, np.nan).reshape(rows_count, columns)

# Cells without a pin, mostly under macros, where psm reports one point for the
# whole instance, take the worst of their neighbours for three steps.
for _ in range(3):
    padded = np.pad(cells, 1, constant_values=np.nan)
    around = np.stack([padded[1 + dy:1 + dy + rows_count, 1 + dx:1 + dx + columns]
                       for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
    with np.errstate(all="ignore"):
        grown = np.nanmax(np.where(np.isnan(around), -np.inf, around), axis=0)
    cells = np.where(np.isnan(cells) & np.isfinite(grown), grown, cells)

# Colour ramp, blue at no drop to red at the worst
anchors = np.array([[49, 54, 149], [69, 117, 180], [116, 173, 209], [171, 217, 233], [255, 255, 191],
                    [253, 174, 97], [244, 109, 67], [215, 48, 39], [165, 0, 38]], dtype=float)
top = float(np.ceil(drops.max()))


def colours(values):
    position = np.clip(values / top, 0, 1) * (len(anchors) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(anchors) - 1)
    weight = (position - low)[..., None]
    return (anchors[low] * (1 - weight) + anchors[high] * weight).astype(np.uint8)


# Map image, north up
scale = arguments.width / columns
height = int(round(rows_count * scale))
pick_row = np.minimum((np.arange(height) / scale).astype(int), rows_count - 1)[::-1]
pick_column = np.minimum((np.arange(arguments.width) / scale).astype(int), columns - 1)
picked = cells[pick_row][:, pick_column]
margin, bar_width, label_room = 32, 18, 90
image = np.full((height + 2 * margin, arguments.width + 2 * margin + bar_width + label_room, 3), 255, np.uint8)
area = image[margin:margin + height, margin:margin + arguments.width]
area[:] = np.where(np.isnan(picked)[..., None], np.uint8(220), colours(np.nan_to_num(picked)))

# Glyphs for the labels, 5 x 7
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
}


def text(x, y, string, size=2, colour=(0, 0, 0)):
    for character in string:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row_index, bits in enumerate(glyph.split()):
            for column_index, bit in enumerate(bits):
                if bit == "1":
                    top_row, left_column = y + row_index * size, x + column_index * size
                    image[top_row:top_row + size, left_column:left_column + size] = colour
        x += 6 * size


# Worst point: a ring and its figure
centre_x = margin + int((xs[worst] - left) / arguments.bin * scale)
centre_y = margin + height - 1 - int((ys[worst] - bottom) / arguments.bin * scale)
grid_y, grid_x = np.ogrid[:image.shape[0], :image.shape[1]]
distance = np.hypot(grid_x - centre_x, grid_y - centre_y)
image[(distance >= 7) & (distance <= 9.5)] = (0, 0, 0)
label = f"{drops[worst]:.1f} mV"
label_x = centre_x + 14
if label_x + 12 * len(label) > margin + arguments.width:
    label_x = centre_x - 14 - 12 * len(label)
label_y = centre_y - 7
text(label_x, label_y, label)

# Scale in mV
bar_left = margin + arguments.width + 12
ramp = np.linspace(top, 0, height)[:, None].repeat(bar_width, axis=1)
image[margin:margin + height, bar_left:bar_left + bar_width] = colours(ramp)
for step in range(6):
    value = top * step / 5
    row_position = margin + int((1 - step / 5) * (height - 1))
    image[row_position, bar_left + bar_width:bar_left + bar_width + 4] = (0, 0, 0)
    text(bar_left + bar_width + 6, max(row_position - 7, 0), f"{value:.1f}")
text(bar_left, margin - 28, arguments.title + " mV" if arguments.title else "mV", size=2)


# PNG, RGB, 8 bits, no filter
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + line.tobytes() for line in image)
with open(arguments.png, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"worst {drops[worst]:.2f} mV at {names[worst]} ({xs[worst]:.2f}, {ys[worst]:.2f}), {len(drops)} pins")
