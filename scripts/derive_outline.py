"""Derives the rajang_pcon outline for 54% utilization from the area of a layout after the clock tree
and hold repair: a die of 1.6:1, long side east-west, with the core 2.16 um inside it on every side and
a whole number of sites and rows.

Usage: derive_outline.py STAGE.def

Prints DIE_AREA and CORE_AREA for flow/config/floorplan.mk. The area is that of every cell, tap and
macro (fill excluded), as the utilization target counts it.
"""
import math
import re
import sys

UTILIZATION = 0.54
ASPECT = 1.6
MARGIN_UM = 2.16
SITE_UM = 0.054
ROW_UM = 0.27


def read_area(path, lef_sizes):
    area = 0.0
    cells = 0
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                break
        for line in text:
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if not fields or fields[0] != "-":
                continue
            master = fields[2]
            if master.startswith(("FILLER", "DECAP")):
                continue
            if master not in lef_sizes:
                sys.exit(f"no LEF size for {master}")
            width, height = lef_sizes[master]
            area += width * height
            cells += 1
    return area, cells


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__ + "\n(the LEF files follow the DEF)")
    area, cells = read_area(sys.argv[1], lef_sizes(sys.argv[2:]))
    if not cells:
        sys.exit(f"no cells read from {sys.argv[1]}")
    core_area = area / UTILIZATION

    # Rows first: the die height h gives a core of (1.6 h - 2m) x (h - 2m)
    margin = 2 * MARGIN_UM
    height = (margin * (ASPECT + 1) + math.sqrt((margin * (ASPECT + 1)) ** 2 - 4 * ASPECT * (margin ** 2 - core_area))) / (2 * ASPECT)
    rows = round((height - margin) / ROW_UM)
    core_height = rows * ROW_UM
    die_height = core_height + margin
    sites = round((ASPECT * die_height - margin) / SITE_UM)
    core_width = sites * SITE_UM
    die_width = core_width + margin
    print(f"# {cells} cells, taps and macros: {area:.0f} um2; core {core_width:.3f} x {core_height:.2f} um "
          f"({sites} sites x {rows} rows) = {core_width * core_height:.0f} um2, {100 * area / (core_width * core_height):.1f}%; "
          f"die {die_width:.3f} x {die_height:.2f} um = {die_width * die_height:.0f} um2, {die_width / die_height:.4f}:1")
    print(f"export DIE_AREA := 0 0 {die_width:.3f} {die_height:.2f}")
    print(f"export CORE_AREA := {MARGIN_UM} {MARGIN_UM} {die_width - MARGIN_UM:.3f} {die_height - MARGIN_UM:.2f}")


main()
