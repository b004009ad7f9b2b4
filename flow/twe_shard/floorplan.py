#!/usr/bin/env python3
"""Shard die and core from the synthesized netlist, written as make settings.

The core holds the cells and the ten macros at 54% utilization, in the
planned 175:80 shape. Flops count at the size of their scan twins, since they
are swapped right after the floorplan. The core is never narrower than the
macro row with its pin channels and a strip of rows at its east end that is
wide enough for taps.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from cell_counts import instances, lef_sizes  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# The core corner lies on both the row grid and the M4 track pitch (0.048 um),
# so that the pins of macros standing on the core edge fall on M4 tracks.
MARGIN = 40 * SITE_WIDTH
UTILIZATION = 0.54
ASPECT = 80.0 / 175.0
CHANNEL = 8.0
CHANNELS = 5
TAP_STRIP = 16.0
SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}
MACROS = {"fakeram_256x64": 4, "fakeram7_256x34": 4, "fakeram7_256x32": 1, "fakeram7_64x21": 1}


def lef_widths(paths):
    widths = {}
    macro = None
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    widths[macro] = (float(words[1]), float(words[3]))
    return widths


def snap(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="twe_shard")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="fixed core size in um, in place of the one derived from the netlist")
    options = parser.parse_args()

    sizes = lef_sizes(options.lefs)
    shapes = lef_widths(options.lefs)
    cell_area = 0.0
    macro_area = 0.0
    found = {}
    for master, _ in instances(options.netlist, options.top):
        if master in MACROS:
            found[master] = found.get(master, 0) + 1
            macro_area += sizes[master]
            continue
        for plain, twin in SCAN_TWINS.items():
            if master.startswith(plain):
                master = re.sub("^" + plain, twin, master)
        if master not in sizes:
            sys.exit(f"floorplan.py: no LEF size for {master}")
        cell_area += sizes[master]
    if found != MACROS:
        sys.exit(f"floorplan.py: expected macros {MACROS}, found {found}")

    row_width = sum(shapes[name][0] * count for name, count in MACROS.items()) + CHANNELS * CHANNEL
    macro_height = max(shapes[name][1] for name in MACROS)
    need = (cell_area + macro_area) / UTILIZATION
    if options.core:
        width, height = options.core
        origin = "fixed"
    else:
        width = max(math.sqrt(need / ASPECT), row_width + TAP_STRIP)
        height = need / width
        origin = "derived"
    width = snap(width, SITE_WIDTH)
    height = snap(height, ROW_HEIGHT)
    if width < row_width + TAP_STRIP or height < macro_height + 10.0:
        sys.exit(f"floorplan.py: core {width} x {height} um cannot hold the macro row ({row_width:.2f} um)")

    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    print(f"# Written by flow/twe_shard/floorplan.py from {options.netlist}")
    print(f"# cells {cell_area:.1f} um2 (flops as scan twins), macros {macro_area:.1f} um2")
    print(f"# core {width:.3f} x {height:.3f} um, {origin}, utilization {utilization:.1f}%")
    print(f"# macro row {row_width:.2f} um of {width:.2f} um")
    llx = MARGIN
    lly = MARGIN
    urx = round(MARGIN + width, 3)
    ury = round(MARGIN + height, 3)
    print(f"export DIE_AREA = 0 0 {round(urx + MARGIN, 3)} {round(ury + MARGIN, 3)}")
    print(f"export CORE_AREA = {llx} {lly} {urx} {ury}")
    print(f"export CORE_UTILIZATION_TARGET = {utilization:.1f}")


if __name__ == "__main__":
    main()
