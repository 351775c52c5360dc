#!/usr/bin/env python3
# ============================================================================
# spare_picture.py : placed picture with the used spares marked
# ============================================================================

# python3 eco/spare_picture.py LAYOUT.def USED_SPARES.txt TAPS.tcl OUT.png
# Placed cells are grey by density, SRAMs dark, the spare groups blue, the
# used spares red and the drivers of the tapped nets yellow.

import re
import struct
import sys
import zlib

UM_PER_PIXEL = 1.5

def_path, used_path, taps_path, out_path = sys.argv[1:5]
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
used = set(open(used_path).read().split())
drivers = set(re.findall(r"\{\S+ (\S+) [01][ }]", open(taps_path).read()))
drivers = {name.strip("{}") for name in drivers}

width = int(die[2] / UM_PER_PIXEL) + 1
height = int(die[3] / UM_PER_PIXEL) + 1
density = [[0] * width for _ in range(height)]
marks = []

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
for match in placed.finditer(section):
    name = match.group(1).replace("\\", "")
    master = match.group(2)
    x = int(match.group(3)) / units / UM_PER_PIXEL
    y = int(match.group(4)) / units / UM_PER_PIXEL
    if master.startswith("RM_IHPSG13"):
        marks.append(("macro", x, y))
    elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    elif name in used:
        marks.append(("used", x, y))
    elif name in drivers:
        marks.append(("driver", x, y))
    elif name.startswith("spare_"):
        marks.append(("spare", x, y))
    else:
        density[min(int(y), height - 1)][min(int(x), width - 1)] += 1

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

pixels = [[(0, 0, 0)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        count = density[row][column]
        if count:
            level = min(60 + 40 * count, 200)
            pixels[row][column] = (level, level, level)


def square(x, y, half, colour):
    for row in range(int(y) - half, int(y) + half + 1):
        for column in range(int(x) - half, int(x) + half + 1):
            if 0 <= row < height and 0 <= column < width:
                pixels[row][column] = colour


# SRAM outlines from the macro's LEF size, the same in every orientation used
macro_size = (416.64 / UM_PER_PIXEL, 118.78 / UM_PER_PIXEL)
for kind, x, y in marks:
    if kind == "macro":
        for row in range(int(y), int(y + macro_size[1])):
            for column in range(int(x), int(x + macro_size[0])):
                if 0 <= row < height and 0 <= column < width:
                    pixels[row][column] = (70, 70, 110)
for kind, x, y in marks:
    if kind == "spare":
        square(x, y, 1, (60, 120, 255))
for kind, x, y in marks:
    if kind == "driver":
        square(x, y, 3, (255, 230, 0))
    elif kind == "used":
        square(x, y, 4, (255, 40, 40))

# Die edge
for column in range(width):
    pixels[0][column] = pixels[height - 1][column] = (255, 255, 255)
for row in range(height):
    pixels[row][0] = pixels[row][width - 1] = (255, 255, 255)

# PNG rows run from the top, the layout's y from the bottom
raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row] for v in pixel) for row in reversed(range(height)))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(out_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
