# Layout picture from an outline dump
#
# usage: python3 layout_picture.py DUMP OUT.png [PIXELS_PER_UM]
# Blocks and macros are blue, hard blockages red (soft ones orange), rows
# grey, signal pins green, and standard cells orange to red by local density.

import struct
import sys
import zlib

import numpy as np

if len(sys.argv) < 3:
    sys.exit("layout_picture: usage: DUMP OUT.png [PIXELS_PER_UM]")
dump, out = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0

records = [line.split() for line in open(dump)]
if not records or records[0][0] != "die":
    sys.exit(f"layout_picture: {dump} does not start with the die")
die = [int(v) for v in records[0][1:5]]
dbu = 1000.0
width = int(die[2] / dbu * scale) + 1
height = int(die[3] / dbu * scale) + 1
image = np.full((height, width, 3), 255, np.uint8)
density = np.zeros((height, width))


def pixels(record):
    x0, y0, x1, y1 = [int(v) / dbu * scale for v in record[1:5]]
    return int(x0), int(height - y1), max(int(x1), int(x0) + 1), max(int(height - y0), int(height - y1) + 1)


# draw rows first, then blocks and blockages, then cells and pins
for record in records[1:]:
    if record[0] == "row":
        x0, y0, x1, y1 = pixels(record)
        image[y0:y1, x0:x1] = (235, 235, 235)
for record in records[1:]:
    x0, y0, x1, y1 = pixels(record)
    if record[0] == "block":
        image[y0:y1, x0:x1] = (170, 190, 230)
        image[y0:y1, x0] = image[y0:y1, x1 - 1] = (90, 110, 160)
        image[y0, x0:x1] = image[y1 - 1, x0:x1] = (90, 110, 160)
    elif record[0] == "blockage":
        image[y0:y1, x0:x1] = (255, 200, 200) if record[5] == "0" else (255, 235, 200)
for record in records[1:]:
    if record[0] == "cell":
        x0, y0, x1, y1 = [int(v) / dbu * scale for v in record[1:5]]
        cx = min(width - 1, max(0, int((x0 + x1) / 2)))
        cy = min(height - 1, max(0, int(height - (y0 + y1) / 2)))
        density[cy, cx] += (x1 - x0) * (y1 - y0)
    elif record[0] == "pin":
        x0, y0, x1, y1 = pixels(record)
        image[max(0, y0 - 1):y1 + 1, max(0, x0 - 1):x1 + 1] = (0, 150, 0)
filled = density > 0
level = np.clip(density[filled], 0, 2) / 2
image[filled] = np.stack([np.full(level.size, 255), 200 * (1 - level), np.zeros(level.size)], 1).astype(np.uint8)


# write an RGB PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(out, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
cells = sum(1 for record in records if record[0] == "cell")
print(f"layout_picture: wrote {out}, {width} x {height} pixels, {cells} cells")
