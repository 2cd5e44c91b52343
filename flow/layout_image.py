#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_image.py
# PNG of the placed cells and macros from a DEF
# ------------------------------------------------------------------------------

import glob
import os
import re
import struct
import sys
import zlib

import numpy as np

COLORS = {
    "macro": (150, 150, 150),
    "tap": (70, 70, 70),
    "flop": (60, 200, 90),
    "gate": (230, 200, 60),
    "cell": (60, 120, 230),
}


def master_sizes():
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    master = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and master:
                    sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def kind(master):
    if master.startswith("fake"):
        return "macro"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("SDFH", "DFF")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    return "cell"


def read_def(path):
    units, die, components = 1000, None, []
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(value) / units for value in box.groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, section):
        components.append((master, int(x) / units, int(y) / units, orient))
    return die, components


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    sizes = master_sizes()
    die, components = read_def(def_path)
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.full((height, width, 3), 20, dtype=np.uint8)

    # Macros first, cells over them so that an overlap would show
    order = sorted(components, key=lambda item: kind(item[0]) != "macro")
    for master, x, y, orient in order:
        size_x, size_y = sizes.get(master, (0.0, 0.0))
        if orient in ("N", "S", "FN", "FS"):
            dx, dy = size_x, size_y
        else:
            dx, dy = size_y, size_x
        x0 = int((x - die[0]) * scale)
        x1 = max(x0 + 1, int((x + dx - die[0]) * scale))
        y1 = height - int((y - die[1]) * scale)
        y0 = min(y1 - 1, height - int((y + dy - die[1]) * scale))
        image[max(y0, 0):max(y1, 0), max(x0, 0):x1] = COLORS[kind(master)]

        # Pin edge of a macro: west for N, east for FN
        if kind(master) == "macro":
            edge = x0 if orient in ("N", "FS") else x1 - 2
            image[max(y0, 0):max(y1, 0), edge:edge + 2] = (240, 80, 60)

    write_png(png_path, image)


if __name__ == "__main__":
    main()
