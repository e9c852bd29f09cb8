#!/usr/bin/env python3
"""Slice outline from the synthesized netlist: prints the die width and height for the settings."""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from defio import netlist_masters, read_lef  # noqa: E402
from settings import read_settings  # noqa: E402

# Die of the top: four slices and three channels wide, two slices, the spine and the strip tall
CHANNELS = 3 * 12.0
SPINE = 40.0
STRIP = 35.0
ASPECT = 1.5
WIDTH_GRID = 0.432
HEIGHT_GRID = 0.54


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = read_lef(args.lef)
    counts = netlist_masters(args.netlist)
    unknown = sorted(m for m in counts if m not in lefs)
    if unknown:
        raise SystemExit(f"outline: no LEF for {', '.join(unknown[:5])}")

    macros = {m: n for m, n in counts.items() if lefs[m].kind.startswith("BLOCK")}
    cells = {m: n for m, n in counts.items() if m not in macros}
    flops = sum(n for m, n in cells.items() if m.startswith("DFF"))
    cell_area = sum(lefs[m].width * lefs[m].height * n for m, n in cells.items())
    macro_area = sum(lefs[m].width * lefs[m].height * n for m, n in macros.items())
    scanned = cell_area + flops * settings["scan_area_per_flop"]
    placed = scanned * (1 + settings["repair_growth"])
    core = (placed + macro_area) / settings["utilization"]

    # 4 W + 36 = 1.5 (2 H + 75) and W H = core, so 4 W^2 - 76.5 W - 3 core = 0
    fixed = ASPECT * (SPINE + STRIP) - CHANNELS
    width = (fixed + math.sqrt(fixed ** 2 + 48 * core)) / 8
    width = math.ceil(width / WIDTH_GRID) * WIDTH_GRID
    height = math.ceil(core / width / HEIGHT_GRID) * HEIGHT_GRID

    print(f"cells {sum(cells.values())}, flops {flops}, cell area {cell_area:.0f} um2")
    print(f"with scan {scanned:.0f} um2, after tree and repair {placed:.0f} um2")
    print(f"macros {sum(macros.values())}, {macro_area:.0f} um2")
    print(f"core at {settings['utilization']:.0%}: {core:.0f} um2")
    print(f"set die_width {width:.3f}")
    print(f"set die_height {height:.2f}")
    print(f"top die {4 * width + CHANNELS:.1f} x {2 * height + SPINE + STRIP:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
