#!/usr/bin/env python3
"""Feed points of the top's supplies on the M9 straps under each bump, as the sign-off power table."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import read_settings  # noqa: E402

TABLE = "[power]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration whose power table is replaced")
    parser.add_argument("--points", type=int, default=5, help="feed points along the strap under one pad")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    width = settings["m9_strap_width"]
    spacing = settings["m9_strap_spacing"]
    pad = settings["bump_pad"]

    # The grid script's M9 offset places the first strap's centre at the bump
    # less a strap and half a gap, and the grid draws VSS there and VDD one
    # strap and gap east of it, so a pad covers both straps over its own height
    strap_offset = {"VSS": -width - spacing / 2, "VDD": spacing / 2}
    reach = pad / 2 - width
    steps = [reach * (2 * i / (args.points - 1) - 1) for i in range(args.points)]
    sources = {"VDD": [], "VSS": []}
    with open(args.bumps, newline="") as handle:
        for bump in csv.DictReader(handle):
            x = float(bump["x_um"]) + strap_offset[bump["net"]]
            y = float(bump["y_um"])
            sources[bump["net"]] += [(x, y + step) for step in steps]

    lines = [TABLE, 'mode = "func"']
    for net, points in sources.items():
        if not points:
            sys.exit(f"power sources: no bump on {net}")
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")

    config = Path(args.config).read_text()
    head = re.split(r"^\[power\]$", config, flags=re.M)[0].rstrip("\n")
    Path(args.config).write_text(head + "\n" + "\n".join(lines) + "\n")
    print(f"power sources: {len(sources['VDD'])} on VDD and {len(sources['VSS'])} on VSS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
