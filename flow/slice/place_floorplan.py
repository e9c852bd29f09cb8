#!/usr/bin/env python3
"""Macro and pin placement of the slice, written as a Tcl script for the floorplan stage."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from defio import read_def, read_lef  # noqa: E402
from settings import read_settings  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PIN_TRACK_PITCH = 0.048
PIN_TRACK_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_LENGTH = 0.24


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def tcl_name(name):
    """A DEF name braced for Tcl, its escapes kept, since the database holds them too."""
    return "{" + name + "}"


def macro_columns(design, settings, lefs):
    data = sorted((c.name for c in design.components.values() if c.master == settings["data_master"]),
                  key=natural_key)
    tags = sorted((c.name for c in design.components.values() if c.master == settings["tag_master"]),
                  key=natural_key)
    if len(data) != 4 or len(tags) != 4:
        raise SystemExit(f"place_floorplan: expected 4 data and 4 tag macros, found {len(data)} and {len(tags)}")

    width = settings["die_width"] - settings["core_margin"]
    left = settings["core_margin"]
    top = settings["die_height"] - settings["core_margin"]
    data_lef = lefs[settings["data_master"]]
    tag_lef = lefs[settings["tag_master"]]
    placements = []

    # Data columns: pair 0 (ways with w[0] ^ s[0] = 0) west, mirrored so its pins face east; pair 1 east
    data_x = {"west": left, "east": snap_down(width - data_lef.width, SITE_WIDTH)}
    data_top = top - settings["data_top_margin"]
    for column, names, orient in (("west", data[:2], "MY"), ("east", data[2:], "R0")):
        for row, name in enumerate(names):
            y = snap_down(data_top - (row + 1) * data_lef.height, ROW_HEIGHT)
            placements.append((name, data_x[column], y, orient))

    # Tag columns: ways 0 to 3 west, 4 to 7 east, pins facing across the compare gap
    centre = (left + width) / 2
    gap = settings["tag_gap"]
    tag_x = {"west": snap_down(centre - gap / 2 - tag_lef.width, SITE_WIDTH),
             "east": snap_down(centre + gap / 2, SITE_WIDTH)}
    tag_top = top - settings["tag_top_margin"]
    for column, names, orient in (("west", tags[:2], "MY"), ("east", tags[2:], "R0")):
        for row, name in enumerate(names):
            y = snap_down(tag_top - (row + 1) * tag_lef.height, ROW_HEIGHT)
            placements.append((name, tag_x[column], y, orient))
    return placements


def pin_order(design, settings):
    signal = [p for p in design.pins.values() if p.use not in ("POWER", "GROUND")]
    groups = [[re.compile(pattern) for pattern in group] for group in settings["pin_groups"]]
    ordered = []
    for group in groups:
        for pattern in group:
            members = [p.name for p in signal
                       if p.name not in ordered and pattern.fullmatch(re.sub(r"\[\d+\]$", "", p.name))]
            ordered.extend(sorted(members, key=natural_key))
    missing = sorted({p.name for p in signal} - set(ordered))
    if missing:
        raise SystemExit(f"place_floorplan: no pin group for {', '.join(missing[:8])}")
    return ordered


def pin_positions(names, settings):
    """Pins spread evenly over the edge on every n-th M5 track, centred."""
    margin = settings["pin_edge_margin"]
    span = settings["die_width"] - 2 * margin
    step = max(1, math.floor(span / len(names) / PIN_TRACK_PITCH)) * PIN_TRACK_PITCH
    if step < 4 * PIN_TRACK_PITCH:
        raise SystemExit(f"place_floorplan: {len(names)} pins leave {step:.3f} um a pin on the edge")
    first_track = math.ceil((settings["die_width"] / 2 - step * (len(names) - 1) / 2 - PIN_TRACK_OFFSET)
                            / PIN_TRACK_PITCH)
    first = PIN_TRACK_OFFSET + first_track * PIN_TRACK_PITCH
    return [(name, first + i * step) for i, name in enumerate(names)], step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_path, nets=False)
    lefs = read_lef(args.lef)

    lines = ["# Macro and pin placement of the slice, from place_floorplan.py", ""]
    lines.append("# Macros")
    for name, x, y, orient in macro_columns(design, settings, lefs):
        lines.append(f"place_macro -macro_name {tcl_name(name)} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orient}")

    names = pin_order(design, settings)
    positions, step = pin_positions(names, settings)
    lines += ["", f"# Pins on the north edge, {len(names)} at {step:.3f} um"]
    y = settings["die_height"] - PIN_LENGTH / 2
    for name, x in positions:
        lines.append(f"place_pin -pin_name {tcl_name(name)} -layer {settings['pin_layer']} "
                     f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{PIN_WIDTH} {PIN_LENGTH}}} "
                     "-force_to_die_boundary")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
