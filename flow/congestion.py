#!/usr/bin/env python3
"""Picture of global routing demand: guides per routing cell, overflow in red.

congestion.py DEF GUIDES CONGESTION_REPORT PNG
"""
import os
import re
import struct
import sys
import zlib

import numpy

GCELL_UM = 7.2
SCALE = 4


def die_of(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return units, (x1 - x0) / units, (y1 - y0) / units
    raise SystemExit(f"congestion.py: no DIEAREA in {def_path}")


def write_png(path, rgb):
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    def_path, guide_path, report_path, png_path = sys.argv[1:]
    units, width_um, height_um = die_of(def_path)
    columns = int(width_um / GCELL_UM) + 1
    rows = int(height_um / GCELL_UM) + 1
    demand = numpy.zeros((rows, columns))

    # Each guide box adds one wire to every routing cell it covers
    guides = 0
    with open(guide_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                continue
            x0, y0, x1, y1 = (int(value) / units for value in fields[:4])
            c0, c1 = int(x0 / GCELL_UM), max(int(x0 / GCELL_UM), int((x1 - 0.001) / GCELL_UM))
            r0, r1 = int(y0 / GCELL_UM), max(int(y0 / GCELL_UM), int((y1 - 0.001) / GCELL_UM))
            demand[r0:r1 + 1, c0:c1 + 1] += 1
            guides += 1
    if guides == 0:
        raise SystemExit(f"congestion.py: no guides in {guide_path}")

    # The global router writes its report only when some overflow is left
    overflow = numpy.zeros((rows, columns), dtype=bool)
    report = open(report_path).readlines() if os.path.exists(report_path) else []
    for line in report:
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            overflow[int(y0 / GCELL_UM):int(y1 / GCELL_UM) + 1, int(x0 / GCELL_UM):int(x1 / GCELL_UM) + 1] = True

    # Demand runs from white through yellow to dark orange; overflow is red
    level = numpy.clip(demand / numpy.percentile(demand[demand > 0], 99), 0, 1)
    rgb = numpy.empty((rows, columns, 3))
    rgb[..., 0] = 255 - 40 * level
    rgb[..., 1] = 255 - 175 * level
    rgb[..., 2] = 255 - 255 * numpy.clip(level * 2, 0, 1)
    rgb[overflow] = (220, 0, 0)
    rgb = numpy.flipud(rgb)
    rgb = numpy.repeat(numpy.repeat(rgb, SCALE, axis=0), SCALE, axis=1)
    write_png(png_path, rgb)
    print(f"congestion.py: {guides} guides, {columns} x {rows} cells of {GCELL_UM} um, "
          f"{int(overflow.sum())} cells with overflow")


if __name__ == "__main__":
    main()
