#!/usr/bin/env python3
"""Die, slice, keep-out, pin and bump positions of vrc_top, written as Tcl data."""

import argparse
import math
import re
import sys
from pathlib import Path

EPS = 1e-6


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
            continue
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def read_macro_size(lef, macro):
    text = Path(lef).read_text()
    body = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (macro, macro), text, re.S)
    if not body:
        sys.exit(f"floorplan: {lef} has no macro {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    return float(size.group(1)), float(size.group(2))


def read_pin_x(lef, macro, prefix):
    """Mean x of a macro's pins whose names start with the prefix."""
    text = Path(lef).read_text()
    body = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (macro, macro), text, re.S).group(1)
    centres = []
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
        if pin.group(1).startswith(prefix):
            rect = re.search(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", pin.group(2))
            centres.append((float(rect.group(1)) + float(rect.group(2))) / 2)
    if not centres:
        sys.exit(f"floorplan: {lef} has no pin {prefix}*")
    return sum(centres) / len(centres)


def read_site(lef):
    size = re.search(r"SITE\s+\S+.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(), re.S)
    return float(size.group(1)), float(size.group(2))


def read_tracks(path):
    """Offset and pitch of each layer's preferred tracks, from the kit's track script."""
    tracks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        tracks.setdefault(words[1], {
            "x": (float(options["-x_offset"]), float(options["-x_pitch"])),
            "y": (float(options["-y_offset"]), float(options["-y_pitch"])),
        })
    return tracks


def read_ports(netlist, top):
    """Ports of the top module, bit by bit, in the order written."""
    text = Path(netlist).read_text()
    module = re.search(r"module\s+\\?%s\b(.*?)endmodule" % top, text, re.S)
    if not module:
        sys.exit(f"floorplan: {netlist} has no module {top}")
    bits = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    for match in declaration.finditer(module.group(1)):
        direction, _, high, low, names = match.groups()
        for name in (n.strip() for n in names.split(",")):
            if high is None:
                bits.append((name, direction))
                continue
            high, low = int(high), int(low)
            step = 1 if high >= low else -1
            for index in range(low, high + step, step):
                bits.append((f"{name}[{index}]", direction))
    if not bits:
        sys.exit(f"floorplan: no ports found for {top} in {netlist}")
    return bits


def read_slice_scan_pins(netlist, master):
    """Top scan ports wired straight to a slice, with the slice's number."""
    owner = {}
    text = Path(netlist).read_text()
    for match in re.finditer(r"^\s*\\?%s\s+(\S+)\s*\((.*?)\);" % master, text, re.S | re.M):
        number = re.search(r"(\d+)$", match.group(1))
        if not number:
            continue
        for pin in re.findall(r"\bscan_(?:in|out)\[\d+\]", match.group(2)):
            owner[pin] = int(number.group(1))
    return owner


def snap_down(value, grid):
    return math.floor(value / grid + EPS) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - EPS) * grid


def strap_intervals(settings, layer, extent, clearance):
    """Spans of one layer's supply straps across the die, widened by a clearance."""
    width = settings[f"{layer}_strap_width"]
    pitch = settings[f"{layer}_strap_pitch"]
    spacing = settings[f"{layer}_strap_spacing"]
    offset = settings[f"{layer}_strap_offset"]
    spans = []
    # The grid's offset places the first strap's centre line
    start = offset
    while start - width / 2 < extent:
        for centre in (start, start + width + spacing):
            spans.append((centre - width / 2 - clearance, centre + width / 2 + clearance))
        start += pitch
    return spans


def edge_slots(layers, tracks, axis, low, high, step, blocked):
    slots = []
    for layer in layers:
        offset, pitch = tracks[layer][axis]
        every = pitch * step
        position = offset + math.ceil((low - offset) / every - EPS) * every
        while position <= high + EPS:
            if not any(a <= position <= b for a, b in blocked.get(layer, [])):
                slots.append((position, layer))
            position += every
    return sorted(slots)


def spread(pins, slots, edge):
    if len(slots) < len(pins):
        sys.exit(f"floorplan: {len(pins)} pins on the {edge} edge, room for {len(slots)}")
    chosen = [slots[(i * len(slots)) // len(pins)] for i in range(len(pins))]
    return [(pin, layer, position) for pin, (position, layer) in zip(pins, chosen)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="vrc_top")
    parser.add_argument("--slice", default="vrc_slice")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bumps", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    slice_width, slice_height = read_macro_size(args.slice_lef, args.slice)
    site_width, row_height = read_site(args.cell_lef)
    tracks = read_tracks(args.tracks)
    grid = settings["slice_grid"]

    # Columns: slice pitch snapped down, so that no channel grows past its limit
    column_pitch = snap_down(slice_width + settings["channel_max"], grid)
    channel = column_pitch - slice_width
    if channel <= 0:
        sys.exit("floorplan: the slice grid leaves no channel")

    # Rows from south to north: the south pins' buffers, slices, spine,
    # slices, strip
    south_y = snap_up(settings["south_strip_height"], row_height)
    spine_low = snap_up(south_y + slice_height, row_height)
    north_y = snap_up(spine_low + settings["spine_height"], row_height)
    strip_low = north_y + slice_height
    die_height = snap_up(strip_low + settings["strip_height"], row_height)

    # The outline is 3:2, so the height sets the width, and the rows of
    # slices stand centred with equal margins at the west and east edges
    row_width = 3 * column_pitch + slice_width
    edge_margin = max(0.0, snap_down((1.5 * die_height - row_width) / 2, grid))
    die_width = snap_up(row_width + 2 * edge_margin, site_width)

    slices = {}
    for column in range(4):
        x = edge_margin + column * column_pitch
        slices[column] = (x, south_y, "R0")
        slices[column + 4] = (x, north_y, "MX")

    # Keep-out centred on the north edge, its halo reaching down into the strip
    size = settings["keepout_size"]
    halo = settings["keepout_halo"]
    centre = die_width / 2
    keepout = (centre - size / 2, die_height - size, centre + size / 2, die_height)
    keepout_halo = (keepout[0] - halo, keepout[1] - halo, keepout[2] + halo, die_height)
    if keepout_halo[1] < strip_low - EPS:
        sys.exit("floorplan: the keep-out halo reaches the north slices")

    # Pins
    ports = read_ports(args.netlist, args.top)
    names = [name for name, _ in ports]

    def with_prefix(*prefixes):
        return [n for n in names if n.split("[")[0].startswith(prefixes) or n.split("[")[0] in prefixes]

    west = with_prefix("idx_")
    east = with_prefix("prim_")
    south = with_prefix("shreq_", "fill_")
    clock_entry = with_prefix("core_clk", "core_rst_n")
    ahb = with_prefix("hclk", "hresetn", "ahb_")
    scan = with_prefix("scan_")
    placed = set(west + east + south + clock_entry + ahb + scan)
    left_over = [n for n in names if n not in placed]
    if left_over:
        sys.exit(f"floorplan: no edge for ports {left_over[:5]}")

    margin = settings["pin_edge_margin"]
    step = int(settings["pin_track_step"])
    depth = settings["pin_depth"]
    # A pin on M7 keeps a track from the straps, and one on M5 keeps clear of
    # the via stacks that join the rails under the straps
    m7_spans = strap_intervals(settings, "m7", die_width, 0.1)
    stack_spans = strap_intervals(settings, "m7", die_width, 0.5)
    pins = []

    side_layers = settings["pin_layers_west_east"]
    spine_span = (spine_low + margin, north_y - margin)
    for edge, group in (("west", west), ("east", east)):
        slots = edge_slots(side_layers, tracks, "y", *spine_span, step, {})
        pins += [(edge,) + p for p in spread(group, slots, edge)]

    # South pins grow outwards from the middle channel until they fit
    middle = edge_margin + column_pitch + slice_width + channel / 2
    half = channel / 2
    while True:
        slots = edge_slots(settings["pin_layers_south"], tracks, "x", middle - half, middle + half,
                           int(settings["pin_track_step_south"]), {"M7": m7_spans})
        if len(slots) >= len(south) or half > die_width / 2:
            break
        half += 1.0
    # The handshake pins take the slots nearest the channel, since shreq_ready
    # fans out to every slice's request buffer and has the least time left
    handshake = [pin for pin in south if pin in ("shreq_valid", "shreq_ready", "fill_valid", "fill_ready")]
    buses = [pin for pin in south if pin not in handshake]
    places = [(position, layer) for _, layer, position in spread(south, slots, "south")]
    nearest = sorted(places, key=lambda place: abs(place[0] - middle))[:len(handshake)]
    pins += [("south", pin, layer, position) for pin, (position, layer) in zip(handshake, sorted(nearest))]
    rest = [place for place in places if place not in nearest]
    pins += [("south", pin, layer, position) for pin, (position, layer) in zip(buses, rest)]

    # North pins, each group on the free slots nearest its target: the clock
    # entry and the AHB slave west of the keep-out, the top's own scan east of
    # it, and each slice's chains over the slice
    north_layers = settings["pin_layers_north"]
    blocked_north = {layer: stack_spans for layer in north_layers}
    slots = edge_slots(north_layers, tracks, "x", margin, die_width - margin, step, blocked_north)
    slots = [s for s in slots if not keepout_halo[0] - margin < s[0] < keepout_halo[2] + margin]
    free = set(range(len(slots)))

    def place_near(group, target, low=0.0, high=die_width):
        usable = [i for i in free if low <= slots[i][0] <= high]
        if len(group) > len(usable):
            sys.exit("floorplan: no room on the north edge")
        chosen = sorted(sorted(usable, key=lambda i: (abs(slots[i][0] - target), slots[i][0]))[:len(group)])
        free.difference_update(chosen)
        return [("north", pin, slots[i][1], slots[i][0]) for pin, i in zip(group, chosen)]

    chain_owner = read_slice_scan_pins(args.netlist, args.slice)
    slice_scan = {}
    for pin in scan:
        number = chain_owner.get(pin)
        if number is not None:
            slice_scan.setdefault(number % 4, []).append(pin)
    top_scan = [pin for pin in scan if pin not in chain_owner]
    hclk_chain = [pin for pin in top_scan if pin in settings["hclk_scan_pins"]]
    core_scan = [pin for pin in top_scan if pin not in hclk_chain]

    pins += place_near(clock_entry, keepout_halo[0], high=keepout_halo[0])
    pins += place_near(ahb + hclk_chain, keepout_halo[0], high=keepout_halo[0])
    pins += place_near(core_scan, keepout_halo[2], low=keepout_halo[2])
    # A slice's chains run straight down over the slices on M7, from pins
    # above the slice's own scan pins
    scan_x = read_pin_x(args.slice_lef, args.slice, "scan_")
    for column, group in sorted(slice_scan.items()):
        pins += place_near(group, slices[column][0] + scan_x)

    # Bumps on their grid, none under the keep-out or its halo
    pitch = settings["bump_pitch"]
    pad = settings["bump_pad"]
    bumps = []
    column = 0
    x = settings["bump_offset_x"]
    while x + pad / 2 <= die_width + EPS:
        row = 0
        y = settings["bump_offset_y"]
        while y + pad / 2 <= die_height + EPS:
            covers = (x + pad / 2 > keepout_halo[0] and x - pad / 2 < keepout_halo[2]
                      and y + pad / 2 > keepout_halo[1])
            if not covers:
                bumps.append(("VDD" if (row + column) % 2 == 0 else "VSS", x, y))
            y += pitch
            row += 1
        x += pitch
        column += 1

    # Tcl data for the stages
    lines = [
        f"# Written by {Path(__file__).name}",
        f"set die_width {die_width:.3f}",
        f"set die_height {die_height:.3f}",
        f"set channel_width {channel:.3f}",
        f"set spine_box {{0 {spine_low:.3f} {die_width:.3f} {north_y:.3f}}}",
        f"set strip_box {{0 {strip_low:.3f} {die_width:.3f} {die_height:.3f}}}",
        f"set keepout_box {{{keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}}}",
        f"set keepout_halo_box {{{keepout_halo[0]:.3f} {keepout_halo[1]:.3f} {keepout_halo[2]:.3f} {keepout_halo[3]:.3f}}}",
    ]
    # A north channel that ends under the keep-out leads nowhere
    channels = {"open": [], "closed": []}
    for column in range(3):
        left = edge_margin + column * column_pitch + slice_width
        for y in (south_y, north_y):
            box = (left, y, left + channel, y + slice_height)
            closed = y == north_y and left < keepout_halo[2] and left + channel > keepout_halo[0]
            channels["closed" if closed else "open"].append(box)
    for kind, name in (("open", "channel_boxes"), ("closed", "closed_channel_boxes")):
        lines.append(f"set {name} {{")
        for box in channels[kind]:
            lines.append("  {%.3f %.3f %.3f %.3f}" % box)
        lines.append("}")
    lines.append("set slice_places {")
    for number in sorted(slices):
        x, y, orientation = slices[number]
        lines.append(f"  {number} {{{x:.3f} {y:.3f} {orientation}}}")
    lines.append("}")
    lines.append("set pin_places {")
    layer_width = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
    for edge, pin, layer, position in pins:
        width = layer_width[layer]
        if edge in ("west", "east"):
            x = depth / 2 if edge == "west" else die_width - depth / 2
            lines.append(f"  {{{pin}}} {layer} {x:.3f} {position:.3f} {depth:.3f} {width:.3f}")
        else:
            y = depth / 2 if edge == "south" else die_height - depth / 2
            lines.append(f"  {{{pin}}} {layer} {position:.3f} {y:.3f} {width:.3f} {depth:.3f}")
    lines.append("}")
    lines.append("set bump_places {")
    for net, x, y in bumps:
        lines.append(f"  {net} {x:.3f} {y:.3f}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    with open(args.bumps, "w") as table:
        table.write("net,x_um,y_um,pad_um\n")
        for net, x, y in bumps:
            table.write(f"{net},{x:.3f},{y:.3f},{pad:.1f}\n")

    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, edge margins {edge_margin:.3f} um, "
          f"south strip {south_y:.3f} um, "
          f"channels {channel:.3f} um, "
          f"spine {north_y - spine_low:.3f} um, strip {die_height - strip_low:.3f} um, "
          f"{len(pins)} pins, {len(bumps)} bumps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
