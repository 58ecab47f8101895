#!/usr/bin/env python3
# ===================================================================
# outline.py  Core partition outline from the synthesized area
# ===================================================================

import argparse
import math
import os
import re
import sys
from pathlib import Path

# ===================================================================
# Sizing rules
# ===================================================================

UTILIZATION  = 0.56    # cells, taps and macros over the core area
GROWTH       = 1.15    # scan flops, clock tree and repair after synthesis
COLUMN       = 168.0   # four abutted 256x64 banks, or two 256x128 banks
ROW_HEIGHT   = 0.27
WIDTH_STEP   = 0.432   # eight sites, a whole number of M5 tracks
ROW_MARGIN   = 19      # rows above and below the columns, 5.13 um each
TAP_PITCH    = 20.0    # tapcell distance in each row


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def netlist_masters(path):
    text = Path(path).read_text()
    return re.findall(r"^\s*([A-Za-z_][\w]*)\s+\\?\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="Core outline from the synthesized area")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [platform / "fakeram_256x64.lef", platform / "fakeram_256x128.lef"]
    sizes = lef_sizes(lefs)

    cell_area = 0.0
    macro_area = 0.0
    count = 0
    for master in netlist_masters(args.netlist):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
        else:
            cell_area += width * height
            count += 1
    if count == 0 or macro_area == 0.0:
        sys.exit(f"error: no cells or macros read from {args.netlist}")

    rows = math.ceil(COLUMN / ROW_HEIGHT) + 2 * ROW_MARGIN
    height = rows * ROW_HEIGHT
    tap_width, tap_height = sizes["TAPCELL_ASAP7_75t_L"]

    # Taps scale with the width, so solve for it in two passes
    width = 150.0
    for _ in range(3):
        tap_area = rows * (width / TAP_PITCH + 2) * tap_width * tap_height
        needed = (GROWTH * cell_area + tap_area + macro_area) / UTILIZATION
        width = math.ceil(needed / height / WIDTH_STEP) * WIDTH_STEP

    Path(args.out).write_text(
        f"# {count} cells of {cell_area:.1f} um2, macros {macro_area:.1f} um2, taps {tap_area:.1f} um2\n"
        f"# ({GROWTH} x cells + taps + macros) / {UTILIZATION} over a height of {rows} rows\n"
        f"CORE_WIDTH  = {width:.3f}\n"
        f"CORE_HEIGHT = {height:.3f}\n")
    print(f"outline {width:.3f} x {height:.3f} um from {count} cells of {cell_area:.1f} um2 and {macro_area:.1f} um2 of macros")


if __name__ == "__main__":
    main()
