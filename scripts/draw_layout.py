#!/usr/bin/env python3
"""Layout picture with cells coloured by unit."""

import struct
import sys
import zlib

import numpy

# Unit colours, in the order of the groups in scripts/layout_picture.tcl
COLOURS = {
    "0": (230, 159, 0),     # cluster ports
    "1": (86, 180, 233),    # way banks
    "2": (0, 158, 115),     # pipeline
    "3": (240, 228, 66),    # ingress and tracker
    "4": (204, 121, 167),   # flit link
    "5": (213, 94, 0),      # configuration and scrub
    "6": (0, 114, 178),     # back-invalidation
    "other": (150, 150, 150),
    "macro": (55, 55, 65),
    "mark": (255, 255, 255),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    boxes_path, picture_path, width_text = sys.argv[1:4]
    width = int(width_text)
    with open(boxes_path) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if not rows or rows[0][0] != "die":
        sys.exit(f"draw_layout: {boxes_path} does not start with the die box")
    left, bottom, right, top = map(float, rows[0][1:5])
    scale = width / (right - left)
    height = int(round((top - bottom) * scale))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = (15, 15, 20)

    # Draw macros first, then cells, then marked cells two pixels larger so
    # that a single cell shows
    counts = {}
    for layer in ("macro", "cells", "mark"):
        for row in rows[1:]:
            kind = row[0]
            if kind != layer and not (layer == "cells" and kind not in ("macro", "mark")):
                continue
            if kind not in COLOURS:
                sys.exit(f"draw_layout: unknown unit {kind}")
            x0, y0, x1, y1 = map(float, row[1:5])
            column0 = int((x0 - left) * scale)
            column1 = max(column0 + 1, int((x1 - left) * scale))
            row0 = int((top - y1) * scale)
            row1 = max(row0 + 1, int((top - y0) * scale))
            if kind == "mark":
                column0, row0 = max(0, column0 - 2), max(0, row0 - 2)
                column1, row1 = min(width, column1 + 2), min(height, row1 + 2)
            image[row0:row1, column0:column1] = COLOURS[kind]
            counts[kind] = counts.get(kind, 0) + 1
    write_png(picture_path, image)
    print(f"draw_layout: {sum(counts.values())} boxes, {width} x {height} pixels, wrote {picture_path}")


if __name__ == "__main__":
    main()
