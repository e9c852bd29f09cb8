#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level (vrc_slice or vrc_top), read from its DEF and settings."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow" / "common"))
from defio import FormatError, read_def, read_lef  # noqa: E402
from settings import SettingsError, read_settings  # noqa: E402

SLICE_UTILIZATION_BAND = 0.03
SLICE_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
TOP_LAYERS = SLICE_LAYERS + ("M7",)
TOP_SUPPLY_LAYERS = TOP_LAYERS + ("M8", "M9")
TOP_CHANNEL_MAX = 12.0
KEEPOUT = 30.0
KEEPOUT_HALO = 5.0
SCAN_CHAIN_MAX = 2500
SCAN_ENABLE_FANOUT = 64

# Top pin sides
TOP_SIDES = [
    ("W", r"idx_.*"),
    ("E", r"prim_.*"),
    ("S", r"shreq_.*|fill_.*"),
    ("N", r"ahb_.*|hclk|hresetn|core_clk|core_rst_n|scan_.*"),
]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Report:
    def __init__(self):
        self.faults = []

    def fail(self, check, text):
        self.faults.append(f"{check}: {text}")
        print(f"FAIL {check}: {text}")

    def ok(self, check, text):
        print(f"ok   {check}: {text}")


def um(design, value):
    return value / design.units


def instance_box(design, component, macro):
    """Outline of a placed instance in database units."""
    width = round(macro.width * design.units)
    height = round(macro.height * design.units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(design, pin):
    """Die edge that a pin touches, from its shapes."""
    x1, y1, x2, y2 = design.die
    sides = set()
    for _, (px1, py1, px2, py2) in pin.shapes():
        if py2 >= y2:
            sides.add("N")
        if py1 <= y1:
            sides.add("S")
        if px1 <= x1:
            sides.add("W")
        if px2 >= x2:
            sides.add("E")
    return sides


def check_settings(settings, level, report):
    """The flow's own settings against the same targets."""
    faults = []
    if level == "vrc_slice":
        if abs(settings.get("utilization", 0) - 0.53) > 1e-6:
            faults.append(f"utilization {settings.get('utilization')}, the target is 0.53")
        if settings.get("max_routing_layer") not in SLICE_LAYERS:
            faults.append(f"max_routing_layer {settings.get('max_routing_layer')} is above M6")
        if settings.get("pin_side") != "N":
            faults.append(f"pin_side {settings.get('pin_side')}, the spine edge is N")
    else:
        if settings.get("channel_max", TOP_CHANNEL_MAX + 1) > TOP_CHANNEL_MAX:
            faults.append(f"channel_max {settings.get('channel_max')} over {TOP_CHANNEL_MAX:.0f}")
        if settings.get("keepout_size", 0) < KEEPOUT or settings.get("keepout_halo", 0) < KEEPOUT_HALO:
            faults.append("keep-out smaller than 30 um with a 5 um halo")
        if str(settings.get("routing_layers", "")).split("-")[-1] not in TOP_LAYERS:
            faults.append(f"routing_layers {settings.get('routing_layers')} reach above M7")
    if settings.get("scan_max_length", SCAN_CHAIN_MAX + 1) > SCAN_CHAIN_MAX:
        faults.append(f"scan_max_length over {SCAN_CHAIN_MAX}")
    for fault in faults:
        report.fail("settings", fault)
    if not faults:
        report.ok("settings", "utilization, layers, keep-out, channels and chain length as specified")


def check_utilization(design, lefs, settings, report, level):
    """Cells, taps and macros over the core, which is the span of the rows."""
    core = design.die
    if design.rows:
        heights = sorted({row["y"] for row in design.rows})
        height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
        core = (min(row["x"] for row in design.rows), min(row["y"] for row in design.rows),
                max(row["x"] + row["nx"] * row["step_x"] for row in design.rows),
                max(row["y"] for row in design.rows) + height)
    core_area = um(design, core[2] - core[0]) * um(design, core[3] - core[1])
    area = 0.0
    for component in design.components.values():
        macro = lefs.get(component.master)
        if macro is None:
            report.fail("utilization", f"no LEF for {component.master}")
            return
        if re.match(r"^(FILLER|DECAP)", component.master):
            continue
        area += macro.width * macro.height
    utilization = area / core_area
    if level == "vrc_slice":
        target = settings["utilization"]
        if abs(utilization - target) > SLICE_UTILIZATION_BAND:
            report.fail("utilization", f"{utilization:.1%} of the core, target {target:.0%}"
                        f" within {SLICE_UTILIZATION_BAND:.0%}")
            return
    report.ok("utilization", f"{utilization:.1%} of {core_area:.0f} um2")


def check_pins(design, report, level):
    faults = 0
    signal = 0
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        signal += 1
        if pin.status == "UNPLACED" or not pin.layers:
            report.fail("pin sides", f"{pin.name} is not placed")
            faults += 1
            continue
        sides = pin_side(design, pin)
        base = re.sub(r"\[\d+\]$", "", pin.name)
        if level == "vrc_slice":
            wanted = "N"
        else:
            wanted = next((side for side, pattern in TOP_SIDES if re.fullmatch(pattern, base)), None)
        if wanted is None or sides != {wanted}:
            report.fail("pin sides", f"{pin.name} is on {''.join(sorted(sides)) or 'no edge'}, "
                        f"wants {wanted or 'a rule'}")
            faults += 1
    if not faults:
        report.ok("pin sides", f"{signal} signal pins on their edges")


def check_keepout(design, lefs, report):
    """The PLL keep-out with its halo holds no instance, and the keep-out no pin."""
    x1, _, x2, y2 = design.die
    centre = (x1 + x2) / 2
    half = KEEPOUT / 2 * design.units
    halo = KEEPOUT_HALO * design.units
    keepout = (centre - half, y2 - KEEPOUT * design.units, centre + half, y2)
    zone = (keepout[0] - halo, keepout[1] - halo, keepout[2] + halo, y2)
    inside = [c.name for c in design.components.values()
              if c.status != "UNPLACED" and c.master in lefs
              and overlaps(instance_box(design, c, lefs[c.master]), zone)]
    pins = [p.name for p in design.pins.values()
            if any(overlaps(box, keepout) for _, box in p.shapes())]
    if inside or pins:
        report.fail("keep-out", f"{len(inside)} instances and {len(pins)} pins in the PLL keep-out "
                    f"({', '.join((inside + pins)[:4])})")
    else:
        report.ok("keep-out", f"PLL keep-out {KEEPOUT:.0f} um with {KEEPOUT_HALO:.0f} um halo is clear")


def check_slice_macros(design, lefs, settings, report):
    """Data macros against the west and east edges, tag macros in the middle, every pin edge facing the centre."""
    centre = (design.die[0] + design.die[2]) / 2
    faults = 0
    found = {settings["data_master"]: 0, settings["tag_master"]: 0}
    for component in design.components.values():
        if component.master not in found:
            continue
        found[component.master] += 1
        box = instance_box(design, component, lefs[component.master])
        west = (box[0] + box[2]) / 2 < centre
        # Macro pins are on the left edge, so a macro west of the centre must be mirrored
        wanted = "FN" if west else "N"
        if component.orient != wanted:
            report.fail("macro orientation", f"{component.name} is {component.orient}, wants {wanted}")
            faults += 1
        if component.master == settings["data_master"]:
            edge = box[0] == design.die[0] if west else design.die[2] - box[2] < 0.06 * design.units
            if not edge:
                report.fail("macro orientation", f"{component.name} is off its edge")
                faults += 1
        if component.status not in ("FIXED", "FIRM", "COVER"):
            report.fail("macro orientation", f"{component.name} is not fixed")
            faults += 1
    for master, count in found.items():
        if count != 4:
            report.fail("macro orientation", f"{count} {master} macros, wants 4")
            faults += 1
    if not faults:
        report.ok("macro orientation", "8 macros fixed with their pins facing the centre")


def check_top_slices(design, report):
    """Slices in two rows of four, south row R0 and north row MX, channels of at most 12 um."""
    slices = [c for c in design.components.values() if c.master == "vrc_slice"]
    if len(slices) != 8:
        report.fail("macro orientation", f"{len(slices)} slices, wants 8")
        return
    middle = (design.die[1] + design.die[3]) / 2
    rows = defaultdict(list)
    faults = 0
    for component in slices:
        row = "north" if component.y > middle else "south"
        rows[row].append(component)
        wanted = "FS" if row == "north" else "N"
        if component.orient != wanted:
            report.fail("macro orientation", f"{component.name} in the {row} row is {component.orient}")
            faults += 1
    if not faults:
        report.ok("macro orientation", "south row R0, north row MX")
    return rows


def check_channels(design, lefs, rows, report):
    widest = 0.0
    faults = 0
    for row, members in rows.items():
        members.sort(key=lambda c: c.x)
        for west, east in zip(members, members[1:]):
            gap = um(design, east.x - instance_box(design, west, lefs[west.master])[2])
            widest = max(widest, gap)
            if gap > TOP_CHANNEL_MAX or gap < 0:
                report.fail("channels", f"{west.name} to {east.name} is {gap:.2f} um")
                faults += 1
    if not faults:
        report.ok("channels", f"widest channel {widest:.2f} um, limit {TOP_CHANNEL_MAX:.0f}")


def check_layers(design, path, level, report):
    signal_layers = SLICE_LAYERS if level == "vrc_slice" else TOP_LAYERS
    supply_layers = SLICE_LAYERS if level == "vrc_slice" else TOP_SUPPLY_LAYERS
    faults = 0
    for pin in design.pins.values():
        allowed = supply_layers if pin.use in ("POWER", "GROUND") else signal_layers
        for layer, _ in pin.layers:
            if layer not in allowed:
                report.fail("routing layers", f"pin {pin.name} on {layer}")
                faults += 1
    # Supply wiring, from the DEF's special nets
    used = set()
    in_special = False
    with open(path, encoding="latin-1") as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                used.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", line))
    above = sorted(used - set(supply_layers))
    if above:
        report.fail("routing layers", f"supply wires on {', '.join(above)}")
        faults += 1
    if level == "vrc_slice" and "M6" not in {layer for p in design.pins.values()
                                              if p.use in ("POWER", "GROUND") for layer, _ in p.layers}:
        report.fail("routing layers", "no supply pin on M6")
        faults += 1
    if not faults:
        report.ok("routing layers", f"pins and supplies on {signal_layers[0]} to {supply_layers[-1]}")


class Netlist:
    """Connections of the DEF's signal nets, by instance pin."""

    def __init__(self, design, lefs):
        self.design = design
        self.lefs = lefs
        self.net_of = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design.pins.get(pin)
            return "OUTPUT" if port and port.direction == "INPUT" else "INPUT"
        master = self.lefs.get(self.design.components[inst].master)
        return master.pins.get(pin, {}).get("direction", "") if master else ""

    def master(self, inst):
        return self.design.components[inst].master if inst in self.design.components else ""

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_root(self, inst):
        """Port that clocks an instance, traced back through buffers, inverters and clock gates."""
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            driver, _ = source
            if driver == "PIN":
                return source[1]
            master = self.master(driver)
            if CLOCK_GATE.match(master):
                net = self.net_of.get((driver, "CLK"))
            elif PASS_THROUGH.match(master):
                net = self.net_of.get((driver, "A"))
            else:
                return None
        return None

    def scan_loads(self, net):
        """Scan inputs that a net reaches through buffers and inverters."""
        found = []
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                master = self.master(inst)
                if pin == "SI" or pin.startswith("scan_in["):
                    found.append((inst, pin))
                elif pin == "A" and PASS_THROUGH.match(master):
                    output = self.net_of.get((inst, "Y"))
                    if output:
                        todo.append(output)
        return found


def check_scan_enable(design, netlist, scan_flops, report):
    """scan_en reaches every scan flop through a buffer tree, no net of which drives too many pins."""
    port = design.pins.get("scan_en")
    if port is None:
        report.fail("scan enable", "no scan_en port")
        return
    reached = 0
    widest = 0
    depth = 0
    nets = [port.net]
    while nets and depth < 64:
        following = []
        for net in nets:
            loads = [(inst, pin) for inst, pin in design.nets.get(net, []) if inst != "PIN"]
            widest = max(widest, len(loads))
            for inst, pin in loads:
                if pin == "SE" and inst in scan_flops:
                    reached += 1
                elif pin == "A" and PASS_THROUGH.match(netlist.master(inst)):
                    following.append(netlist.net_of.get((inst, "Y")))
        nets = [net for net in following if net]
        depth += 1
    if reached != len(scan_flops) or widest > SCAN_ENABLE_FANOUT:
        report.fail("scan enable", f"reaches {reached} of {len(scan_flops)} scan flops, "
                    f"widest net {widest} pins, limit {SCAN_ENABLE_FANOUT}")
    else:
        report.ok("scan enable", f"a tree of {depth} levels reaches all {reached} scan flops, "
                  f"widest net {widest} pins")


def check_scan(design, lefs, settings, report):
    netlist = Netlist(design, lefs)
    scan_flops = {c.name for c in design.components.values() if c.master.startswith("SDF")}
    plain = [c.name for c in design.components.values() if re.match(r"^DFF", c.master)]
    if plain:
        report.fail("scan chains", f"{len(plain)} flops are not scan flops ({plain[0]})")
    if not scan_flops:
        report.fail("scan chains", "no scan flops")
        return
    check_scan_enable(design, netlist, scan_flops, report)
    sync_patterns = settings.get("scan_sync_first_stage", ["*stage1*"])
    longest = int(settings.get("scan_max_length", SCAN_CHAIN_MAX))
    inputs = sorted((p for p in design.pins if p.startswith("scan_in[")),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    covered = set()
    faults = 0
    for port in inputs:
        index = port[len("scan_in["):-1]
        net = design.pins[port].net
        chain = []
        blocks = []
        domains = set()
        end = None
        for _ in range(len(scan_flops) + 8):
            loads = netlist.scan_loads(net)
            if len(loads) != 1:
                break
            inst, pin = loads[0]
            if inst == "PIN":
                end = pin
                break
            if inst in scan_flops:
                if inst in covered:
                    break
                covered.add(inst)
                chain.append(inst)
                domains.add(netlist.clock_root(inst))
                net = netlist.net_of.get((inst, "QN"))
            else:
                # A hardened block: its own chain carries the scan data to its scan_out
                blocks.append(inst)
                net = netlist.net_of.get((inst, pin.replace("scan_in", "scan_out")))
        problems = []
        if end != f"scan_out[{index}]":
            problems.append(f"ends at {end or 'no single scan input'} after {len(chain)} flops")
        if len(chain) > longest:
            problems.append(f"holds {len(chain)} flops, over {longest}")
        if len(domains) > 1 or (chain and None in domains):
            problems.append(f"clocks {', '.join(sorted(str(d) for d in domains))}")
        if chain and any(fnmatch.fnmatchcase(chain[-1].replace("\\", ""), p) for p in sync_patterns):
            problems.append(f"ends on the synchronizer stage {chain[-1]}")
        if problems:
            report.fail("scan chains", f"{port}: {'; '.join(problems)}")
            faults += 1
        elif chain:
            report.ok("scan chains", f"{port} to scan_out[{index}]: {len(chain)} flops on {domains.pop()}"
                      + (f" and through {', '.join(blocks)}" if blocks else ""))
        else:
            report.ok("scan chains", f"{port} to scan_out[{index}] through {', '.join(blocks) or 'nothing'}")
    missed = len(scan_flops - covered)
    if missed:
        report.fail("scan chains", f"{missed} scan flops are on no chain")
    elif not faults and not plain:
        report.ok("scan chains", f"every one of {len(scan_flops)} scan flops is on a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        lefs = read_lef(args.lef)
        design = read_def(args.def_path)
    except (OSError, FormatError, SettingsError) as error:
        print(f"FAIL floorplan check: {error}")
        return 1
    level = design.name
    if level not in ("vrc_slice", "vrc_top"):
        print(f"FAIL floorplan check: unknown level {level}")
        return 1

    check_settings(settings, level, report)
    check_utilization(design, lefs, settings, report, level)
    check_pins(design, report, level)
    if level == "vrc_slice":
        check_slice_macros(design, lefs, settings, report)
    else:
        check_keepout(design, lefs, report)
        rows = check_top_slices(design, report)
        if rows:
            check_channels(design, lefs, rows, report)
    check_layers(design, args.def_path, level, report)
    check_scan(design, lefs, settings, report)

    print(f"floorplan check: {level}: {len(report.faults)} faults")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
