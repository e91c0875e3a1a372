#!/usr/bin/env python3
"""Map of the ECO's cells on the channel: kept cells grey, added cells red, removed cells blue."""
import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the released layout")
parser.add_argument("--final", required=True, help="DEF of the ECO's layout")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--um-per-pixel", type=float, default=3.0)
args = parser.parse_args()

placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    cells = {}
    units = 1000
    die = None
    with open(path) as lines:
        in_components = False
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = placed.match(line)
                if match and not match.group(2).startswith("sg13g2_fill"):
                    cells[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return cells, units, die


start, units, die = read_def(args.start)
final, _, _ = read_def(args.final)
width = int(die[2] / units / args.um_per_pixel) + 1
height = int(die[3] / units / args.um_per_pixel) + 1
image = [[(0, 0, 0)] * width for _ in range(height)]


def dot(position, colour, size):
    column = int(position[0] / args.um_per_pixel)
    row = height - 1 - int(position[1] / args.um_per_pixel)
    for y in range(max(0, row - size), min(height, row + size + 1)):
        for x in range(max(0, column - size), min(width, column + size + 1)):
            image[y][x] = colour


# kept cells first, then the changes on top of them
for name, position in final.items():
    if name in start:
        dot(position, (90, 90, 90), 0)
for name, position in start.items():
    if name not in final:
        dot(position, (60, 120, 255), 1)
for name, position in final.items():
    if name not in start:
        dot(position, (255, 40, 40), 1)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"{args.out}: {len(final)} cells, {sum(1 for name in final if name not in start)} added, "
      f"{sum(1 for name in start if name not in final)} removed")
