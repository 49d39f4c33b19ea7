#!/usr/bin/env python3
"""Draws a placed database as a PNG, cells coloured by the unit they belong to.

usage: layout_picture.py DUMP PNG [WIDTH_PX]   (DUMP from scripts/layout_dump.tcl)
"""
import struct
import sys
import zlib

import numpy as np

# UNIT COLOURS
UNITS = [
    ("leaf_path", (230, 120, 40)),
    ("node_tester", (60, 140, 230)),
    ("slot", (70, 190, 90)),
    ("node_buffer", (150, 210, 240)),
    ("leaf_buffer", (250, 200, 120)),
    ("fetch", (200, 80, 200)),
    ("closest_hit", (240, 60, 60)),
    ("hit_output", (240, 60, 60)),
    ("u_setup", (230, 120, 40)),
    ("u_dispatch", (70, 190, 90)),
    ("u_fetch_arbiter", (200, 80, 200)),
    ("u_return", (60, 140, 230)),
    ("u_hit", (240, 60, 60)),
    ("u_pass", (160, 160, 160)),
    ("u_csr", (250, 220, 60)),
]
OTHER = (120, 120, 140)
PHYS = (45, 45, 55)
BLOCK = (90, 90, 110)
PIN = (255, 255, 255)


def colour(name):
    # Gates lose their hierarchy in synthesis, registers keep it.
    if "$" not in name and "." not in name:
        return OTHER
    for key, rgb in UNITS:
        if key in name:
            return rgb
    return OTHER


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
    dump, png = sys.argv[1], sys.argv[2]
    width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    rows = [line.split() for line in open(dump)]
    die = [float(value) for value in rows[0][1:5]]
    scale = width_px / (die[2] - die[0])
    height_px = max(1, int(round((die[3] - die[1]) * scale)))
    image = np.zeros((height_px, width_px, 3), dtype=np.uint8)
    image[:, :] = (20, 20, 28)

    def fill(box, rgb, outline=False):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = height_px - max(1, int((box[3] - die[1]) * scale))
        y1 = height_px - int((box[1] - die[1]) * scale)
        y0 = max(0, y0)
        if outline:
            image[y0:y1, x0:x0 + 1] = rgb
            image[y0:y1, x1 - 1:x1] = rgb
            image[y0:y0 + 1, x0:x1] = rgb
            image[y1 - 1:y1, x0:x1] = rgb
        else:
            image[y0:y1, x0:x1] = rgb

    for kind, name, *coords in rows[1:]:
        box = [float(value) for value in coords]
        if kind == "phys":
            fill(box, PHYS)
    for kind, name, *coords in rows[1:]:
        box = [float(value) for value in coords]
        if kind == "cell":
            fill(box, colour(name))
        elif kind == "block":
            fill(box, BLOCK)
            fill(box, (200, 200, 210), outline=True)
    for kind, name, *coords in rows[1:]:
        if kind == "pin":
            box = [float(value) for value in coords]
            fill([box[0] - 0.5 / scale, box[1] - 0.5 / scale, box[2] + 0.5 / scale, box[3] + 0.5 / scale], PIN)
    write_png(png, image)


if __name__ == "__main__":
    main()
