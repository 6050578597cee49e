#!/usr/bin/env python3
# ============================================================================
# layout_picture.py  PNG of a placed database's boxes
# ============================================================================

import struct
import sys
import zlib

COLOURS = {
    "tile":             (205, 205, 205),
    "tap":              (225, 225, 245),
    "cell":             (70, 90, 200),
    "flop":             (20, 30, 120),
    "cell_feed_south":  (0, 150, 0),
    "cell_feed_north":  (210, 120, 0),
    "cell_west_slices": (150, 0, 150),
    "pin":              (220, 0, 0),
}
ORDER = ["tile", "tap", "cell", "flop", "cell_feed_south", "cell_feed_north", "cell_west_slices", "pin"]


def main(boxes_path, png_path, width):
    rows = [line.split() for line in open(boxes_path)]

    # Every stage fence at the spine's west end shares one colour
    for row in rows[1:]:
        if row[0].startswith("cell_west_"):
            row[0] = "cell_west_slices"
    x0, y0, x1, y1 = (int(value) for value in rows[0][1:])
    scale = width / (x1 - x0)
    height = max(1, int((y1 - y0) * scale))
    image = bytearray([255] * (width * height * 3))

    def paint(box, colour, outline=False):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width - 1, int((box[2] - x0) * scale))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height - 1, int((y1 - box[1]) * scale))
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                if outline and y not in (top, bottom) and x not in (left, right):
                    continue
                image[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for kind in ORDER:
        for row in rows[1:]:
            if row[0] == kind:
                paint([int(value) for value in row[1:]], COLOURS[kind])
    for row in rows[1:]:
        if row[0] == "tile":
            paint([int(value) for value in row[1:]], (0, 0, 0), outline=True)

    raw = b"".join(b"\x00" + bytes(image[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 600)
