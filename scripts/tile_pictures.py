#!/usr/bin/env python3
# =============================================================================
# tile_pictures.py : one picture above a row of pictures
# =============================================================================

import argparse
import struct
import sys

import klayout.lay as lay

GAP = 4
GAP_PIXEL = struct.pack("<I", 0xFF606060)
FILL_PIXEL = struct.pack("<I", 0xFF000000)


def read(path):
    # Returns (width, height, rows of ARGB32 bytes)
    data = lay.PixelBuffer.read_png(path).to_bytes()
    width, height = struct.unpack("<II", data[:8])
    if len(data) != 8 + 4 * width * height:
        raise ValueError("%s: %d bytes for %d x %d pixels" % (path, len(data), width, height))
    stride = 4 * width
    return width, height, [data[8 + row * stride:8 + (row + 1) * stride] for row in range(height)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("top")
    parser.add_argument("row", nargs="+")
    args = parser.parse_args()

    try:
        top = read(args.top)
        row = [read(path) for path in args.row]
    except (OSError, RuntimeError, ValueError) as error:
        sys.exit("tile_pictures: %s" % error)

    width = max(top[0], sum(picture[0] for picture in row) + GAP * (len(row) - 1))
    lines = []
    for line in top[2]:
        lines.append(line + FILL_PIXEL * (width - top[0]))
    lines.extend([GAP_PIXEL * width] * GAP)
    for number in range(max(picture[1] for picture in row)):
        pieces = []
        for picture in row:
            pieces.append(picture[2][number] if number < picture[1] else FILL_PIXEL * picture[0])
        line = (GAP_PIXEL * GAP).join(pieces)
        lines.append(line + FILL_PIXEL * (width - len(line) // 4))

    data = struct.pack("<II", width, len(lines)) + b"".join(lines)
    lay.PixelBuffer.from_bytes(data).write_png(args.out)
    print("tile_pictures: %s, %d x %d pixels from %d pictures" % (args.out, width, len(lines), 1 + len(row)))


if __name__ == "__main__":
    main()
