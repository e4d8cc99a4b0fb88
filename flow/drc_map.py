#!/usr/bin/env python3
"""Picture of the detailed router's violations: count per 5 um square in red,
macros in blue and unit regions in green.

drc_map.py DEF DRC_REPORT PNG [LAYER,LAYER...]

DEF is a placed database's DEF (die, regions, macro places); the macro sizes
are read from the SRAM LEF files under $PDK_ROOT. DRC_REPORT is a report
written by detailed_route -output_drc (or one of its per-iteration reports).
With a layer list, only violations on those layers are drawn. A report line
that cannot be read stops the script with an error.
"""
import glob
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion import write_png  # noqa: E402

BIN_UM = 5.0
SCALE = 2


def macro_sizes():
    sizes = {}
    pattern = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")
    for path in glob.glob(pattern):
        master = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    master = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and master:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        raise SystemExit(f"drc_map.py: no SRAM LEF under {pattern}")
    return sizes


def read_def(path, sizes):
    units, die, boxes = None, None, []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = re.match(r"\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", line)
            if match and match.group(1).endswith("_region"):
                boxes.append(("region", *(int(value) / units for value in match.groups()[1:])))
            match = re.match(r"\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+) ;", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                boxes.append(("macro", x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    if die is None:
        raise SystemExit(f"drc_map.py: no DIEAREA in {path}")
    return die, boxes


def read_report(path, layers):
    points = []
    pattern = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("bbox"):
                continue
            match = pattern.match(line)
            if not match:
                raise SystemExit(f"drc_map.py: unread line in {path}: {line}")
            if layers and match.group(5) not in layers:
                continue
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            points.append(((x0 + x1) / 2, (y0 + y1) / 2))
    return points


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    def_path, report, png = sys.argv[1:4]
    layers = sys.argv[4].split(",") if len(sys.argv) == 5 else None
    die, boxes = read_def(def_path, macro_sizes())
    points = read_report(report, layers)
    nx, ny = int(die[2] / BIN_UM) + 1, int(die[3] / BIN_UM) + 1
    grid = numpy.zeros((ny, nx))
    for x, y in points:
        grid[min(ny - 1, max(0, int(y / BIN_UM))), min(nx - 1, max(0, int(x / BIN_UM)))] += 1
    shade = numpy.kron(numpy.clip(grid / 4.0, 0, 1), numpy.ones((SCALE, SCALE)))
    rgb = numpy.full((ny * SCALE, nx * SCALE, 3), 255.0)
    rgb[..., 0] -= 80 * shade
    rgb[..., 1] -= 255 * shade
    rgb[..., 2] -= 255 * shade
    for kind, x0, y0, x1, y1 in boxes:
        colour = (0, 160, 0) if kind == "region" else (0, 0, 255)
        c0, c1 = int(x0 / BIN_UM * SCALE), min(nx * SCALE, int(x1 / BIN_UM * SCALE)) - 1
        r0, r1 = int(y0 / BIN_UM * SCALE), min(ny * SCALE, int(y1 / BIN_UM * SCALE)) - 1
        rgb[r0, c0:c1 + 1] = colour
        rgb[r1, c0:c1 + 1] = colour
        rgb[r0:r1 + 1, c0] = colour
        rgb[r0:r1 + 1, c1] = colour
    write_png(png, rgb[::-1])
    print(f"drc_map.py: {len(points)} violations drawn from {report}")


if __name__ == "__main__":
    main()
