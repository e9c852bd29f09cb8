#!/usr/bin/env python3
"""Holds a block's LEF abstract and Liberty models to its routed layout."""

import argparse
import gzip
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
SUPPLY_USES = {"POWER", "GROUND"}


class Failures:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def layer_range(text):
    first, _, last = text.partition("-")
    low = int(first.lstrip("M"))
    high = int((last or first).lstrip("M"))
    return {f"M{index}" for index in range(low, high + 1)}


# Layout pins

def read_def(path, failures):
    die = None
    units = None
    pins = {}
    statement = []
    section = None
    with open_text(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = numbers
                elif re.match(r"PINS \d+ ;", text):
                    section = "pins"
                continue
            if text == "END PINS":
                break
            statement.append(text)
            if text.endswith(";"):
                parse_def_pin(" ".join(statement), pins, failures)
                statement = []
    if units is None or die is None or len(die) != 4:
        failures.add(f"FAIL layout {path}: no UNITS or rectangular DIEAREA")
        return None, {}
    if section is None:
        failures.add(f"FAIL layout {path}: no PINS section")
    scale = 1.0 / units
    outline = (die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(value * scale for value in box)) for layer, box in pin["shapes"]]
    return outline, pins


def parse_def_pin(text, pins, failures):
    match = re.match(r"- (\S+) \+ NET (\S+)", text)
    if not match:
        failures.add(f"FAIL layout: unparsed pin statement '{text[:80]}'")
        return
    name = match.group(1)
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    pin = pins.setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": []})
    pin["direction"] = direction.group(1) if direction else None
    if use:
        pin["use"] = use.group(1)
    for port in re.split(r"\+ PORT", text)[1:] or [text]:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        layers = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not place or not layers:
            failures.add(f"FAIL layout: pin {name} has a port without a placed shape")
            continue
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS.get(orientation)
        if turn is None:
            failures.add(f"FAIL layout: pin {name} has orientation {orientation}")
            continue
        for layer, *corners in layers:
            x1, y1, x2, y2 = (int(value) for value in corners)
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            box = (origin_x + min(ax, bx), origin_y + min(ay, by), origin_x + max(ax, bx), origin_y + max(ay, by))
            pin["shapes"].append((layer, box))


# LEF abstract

def read_lef(path, design, failures):
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    with open_text(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if words[1] == design:
                    macro = {"size": None}
                continue
            if macro is None:
                continue
            if keyword == "END" and len(words) > 1 and words[1] == design:
                break
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "OBS":
                in_obstruction = True
                pin = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[-4:])
                if in_obstruction:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
            elif keyword == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
    if macro is None or macro["size"] is None:
        failures.add(f"FAIL lef {path}: no MACRO {design} with a SIZE")
        return None, {}, {}
    return macro["size"], pins, obstructions


# Liberty model

def read_liberty(path, design, failures):
    with open_text(path) as handle:
        text = handle.read()
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(design), text)
    if not start:
        failures.add(f"FAIL lib {path}: no cell {design}")
        return None, {}
    area = re.search(r"\barea\s*:\s*([\d.]+)", text[start.end():])
    bus_widths = {}
    for name, low, high in re.findall(
            r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)', text):
        bus_widths[name] = (int(low), int(high))
    pins = {}
    depth = 0
    stack = []
    position = start.end()
    depth = 1
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|\bdirection\s*:\s*(\w+)|\bbus_type\s*:\s*"?(\w+)"?')
    while depth and position < len(text):
        match = token.search(text, position)
        if not match:
            break
        position = match.end()
        if match.group(1):
            stack.append((match.group(1), match.group(2)))
            depth += 1
        elif match.group(0) == "}":
            depth -= 1
            if stack:
                stack.pop()
        elif match.group(3) and stack and stack[-1][0] in ("pin", "bus"):
            kind, name = stack[-1]
            pins.setdefault(name, {})["direction"] = match.group(3)
            pins[name]["kind"] = kind
        elif match.group(4) and stack and stack[-1][0] == "bus":
            pins.setdefault(stack[-1][1], {})["bus_type"] = match.group(4)
    expanded = {}
    for name, pin in pins.items():
        if pin.get("kind") == "bus" or "bus_type" in pin:
            if pin.get("bus_type") not in bus_widths:
                failures.add(f"FAIL lib {path}: bus {name} has no type with its width")
                continue
            low, high = bus_widths[pin["bus_type"]]
            for bit in range(min(low, high), max(low, high) + 1):
                expanded[f"{name}[{bit}]"] = pin.get("direction")
        elif "[" in name and name.split("[")[0] in expanded:
            continue
        else:
            expanded[name] = pin.get("direction")
    return (float(area.group(1)) if area else None), expanded


# Comparisons

def is_edge_stub(box, size, width):
    """The end of a rail or strap where it meets the outline."""
    across_west_east = box[2] - box[0] <= width and (box[0] <= 0 or box[2] >= size[0])
    across_south_north = box[3] - box[1] <= width and (box[1] <= 0 or box[3] >= size[1])
    return across_west_east or across_south_north


def compare(args):
    failures = Failures()
    outline, layout_pins = read_def(args.def_file, failures)
    size, lef_pins, obstructions = read_lef(args.lef, args.design, failures)
    if outline is None or size is None:
        return failures, []
    width = outline[2] - outline[0]
    height = outline[3] - outline[1]
    tolerance = args.tolerance
    lines = [f"outline {width:.3f} x {height:.3f} um, {len(layout_pins)} pins in the layout"]

    if abs(size[0] - width) > tolerance or abs(size[1] - height) > tolerance:
        failures.add(f"FAIL lef size {size[0]} x {size[1]} against the layout's {width:.3f} x {height:.3f}")

    # Pins and their directions
    layout_names = set(layout_pins)
    lef_names = set(lef_pins)
    for name in sorted(layout_names - lef_names)[:20]:
        failures.add(f"FAIL lef missing pin {name}")
    for name in sorted(lef_names - layout_names)[:20]:
        failures.add(f"FAIL lef extra pin {name}")
    for name in sorted(layout_names & lef_names):
        layout_pin = layout_pins[name]
        lef_pin = lef_pins[name]
        if layout_pin["direction"] != lef_pin["direction"]:
            failures.add(f"FAIL lef direction {name}: {lef_pin['direction']} against {layout_pin['direction']}")
        if (layout_pin["use"] in SUPPLY_USES) != (lef_pin["use"] in SUPPLY_USES):
            failures.add(f"FAIL lef use {name}: {lef_pin['use']} against {layout_pin['use']}")
        if layout_pin["use"] in SUPPLY_USES:
            continue
        shifted = {(layer, tuple(round(value - origin, 3) for value, origin in zip(box, outline[:2] * 2)))
                   for layer, box in layout_pin["shapes"]}
        drawn = {(layer, tuple(round(value, 3) for value in box)) for layer, box in lef_pin["shapes"]}
        if shifted != drawn:
            failures.add(f"FAIL lef shape {name}: {sorted(drawn)[:2]} against the layout's {sorted(shifted)[:2]}")
    lines.append(f"lef: {size[0]} x {size[1]} um, {len(lef_pins)} pins, "
                 f"{len(layout_names & lef_names)} matched by name")

    # Pin edge, supply layer and obstructions of a partition
    if args.pin_edge:
        edges = {"N": (3, size[1]), "S": (1, 0.0), "E": (2, size[0]), "W": (0, 0.0)}
        index, coordinate = edges[args.pin_edge]
        off_edge = [name for name, pin in lef_pins.items() if pin["use"] not in SUPPLY_USES
                    and not all(abs(box[index] - coordinate) <= tolerance for _, box in pin["shapes"])]
        for name in sorted(off_edge)[:20]:
            failures.add(f"FAIL pin {name} is off the {args.pin_edge} edge")
        lines.append(f"signal pins on the {args.pin_edge} edge: "
                     f"{sum(1 for pin in lef_pins.values() if pin['use'] not in SUPPLY_USES) - len(off_edge)}"
                     f" of {sum(1 for pin in lef_pins.values() if pin['use'] not in SUPPLY_USES)}")
    if args.supply_layer:
        supplies = [name for name, pin in lef_pins.items() if pin["use"] in SUPPLY_USES]
        if not supplies:
            failures.add("FAIL lef has no supply pin")
        for name in supplies:
            straps = 0
            stubs = {}
            strays = []
            for layer, box in lef_pins[name]["shapes"]:
                if layer == args.supply_layer:
                    straps += 1
                elif is_edge_stub(box, size, args.stub_width):
                    stubs[layer] = stubs.get(layer, 0) + 1
                else:
                    strays.append((layer, box))
            for layer, box in strays[:5]:
                failures.add(f"FAIL supply {name} has a {layer} shape off {args.supply_layer}: {box}")
            if len(strays) > 5:
                failures.add(f"FAIL supply {name} has {len(strays) - 5} more shapes off {args.supply_layer}")
            if not straps:
                failures.add(f"FAIL supply {name} has no shape on {args.supply_layer}")
            stub_text = ", ".join(f"{count} on {layer}" for layer, count in sorted(stubs.items()))
            lines.append(f"supply {name}: {straps} shapes on {args.supply_layer}"
                         + (f", rail ends at the edge {stub_text}" if stubs else ""))
    outside = [(name, layer, box) for name, pin in lef_pins.items() for layer, box in pin["shapes"]
               if box[0] < -tolerance or box[1] < -tolerance
               or box[2] > size[0] + tolerance or box[3] > size[1] + tolerance]
    if outside:
        reach = max(max(-box[0], -box[1], box[2] - size[0], box[3] - size[1]) for _, _, box in outside)
        names = sorted({name for name, _, _ in outside})
        lines.append(f"note: {len(outside)} pin shapes of {' '.join(names[:4])} reach up to "
                     f"{reach:.3f} um outside the outline")
    if args.obstructions:
        wanted = layer_range(args.obstructions)
        metals = {layer for layer in obstructions if re.fullmatch(r"M\d+", layer)}
        for layer in sorted(wanted - metals):
            failures.add(f"FAIL no obstruction on {layer}")
        for layer in sorted(metals - wanted):
            failures.add(f"FAIL obstruction on {layer}, outside {args.obstructions}")
        for layer in sorted(wanted & metals):
            covered = any(box[0] <= tolerance and box[1] <= tolerance and box[2] >= size[0] - tolerance
                          and box[3] >= size[1] - tolerance for box in obstructions[layer])
            if not covered:
                failures.add(f"FAIL obstruction on {layer} leaves part of the outline open")
        lines.append(f"obstructions on {' '.join(sorted(metals, key=lambda layer: int(layer[1:])))}")

    # Liberty of each corner
    signal_pins = {name: pin for name, pin in layout_pins.items() if pin["use"] not in SUPPLY_USES}
    for path in args.lib:
        area, lib_pins = read_liberty(path, args.design, failures)
        if area is None:
            failures.add(f"FAIL lib {path}: no area")
        elif abs(area - width * height) > args.area_tolerance:
            failures.add(f"FAIL lib {path}: area {area} against the outline's {width * height:.3f}")
        for name in sorted(set(signal_pins) - set(lib_pins))[:20]:
            failures.add(f"FAIL lib {path}: missing pin {name}")
        for name in sorted(set(lib_pins) - set(signal_pins))[:20]:
            failures.add(f"FAIL lib {path}: extra pin {name}")
        mismatched = [name for name in set(signal_pins) & set(lib_pins)
                      if (lib_pins[name] or "").upper() != (signal_pins[name]["direction"] or "")]
        for name in sorted(mismatched)[:20]:
            failures.add(f"FAIL lib {path}: direction {name} {lib_pins[name]} against "
                         f"{signal_pins[name]['direction']}")
        lines.append(f"lib {path.rsplit('/', 1)[-1]}: area {area}, {len(lib_pins)} pins, "
                     f"{len(mismatched)} directions differ")
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--pin-edge", choices=["N", "S", "E", "W"])
    parser.add_argument("--supply-layer")
    parser.add_argument("--stub-width", type=float, default=0.05,
                        help="um; narrower supply shapes at the edge count as rail ends")
    parser.add_argument("--obstructions", help="metal range, such as M1-M6")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    parser.add_argument("--area-tolerance", type=float, default=0.01, help="um2")
    args = parser.parse_args()

    try:
        failures, lines = compare(args)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL views of {args.design}: {error}")
        return 1
    for line in lines:
        print(line)
    for line in failures.lines:
        print(line)
    verdict = "FAIL" if failures.lines else "PASS"
    print(f"views of {args.design}: {verdict} ({len(failures.lines)} faults)")
    return 1 if failures.lines else 0


if __name__ == "__main__":
    sys.exit(main())
