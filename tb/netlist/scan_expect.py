#!/usr/bin/env python3
"""Length, polarity and flop order of every scan chain of a layout netlist, for the shift
testbench.

The length is the flow's chain order record. The netlist is followed back from each
scan output to its scan input, and the cells that invert give the polarity. The flops
met on the way must stand in the recorded order, which the test program loads by. A
chain that passes through a slice takes that slice's chain, traced in the slice's own
netlist."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import cell_directions, connectivity, read_modules  # noqa: E402

SLICE_CHAINS = 4


def chain_orders(path):
    """Flop names of each chain from its scan input, as the netlist spells them."""
    orders = defaultdict(list)
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            orders[int(row["chain"])].append((int(row["position"]), row["name"].replace("\\", "")))
    return {chain: [name for _, name in sorted(rows)] for chain, rows in orders.items()}


def first_difference(traced, recorded):
    """First position at which the traced chain leaves the recorded order, or -1."""
    for position, (seen, expected) in enumerate(zip(traced, recorded)):
        if seen != expected:
            return position
    return -1 if len(traced) == len(recorded) else min(len(traced), len(recorded))


class Tracer:
    def __init__(self, module, directions, modules):
        self.module = module
        self.pins, self.driver = connectivity(module, directions, modules)

    def trace(self, chain, slice_traces):
        """The flops of one chain from scan_in to scan_out, its inversions and the slices it passes."""
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        slices = []
        seen = set()
        while True:
            net = self.module.assigns.get(net, net)
            if net == f"scan_in[{chain}]":
                return flops[::-1], inversions, slices[::-1]
            if self.module.ports.get(net.split("[")[0]) == "input":
                raise SystemExit(f"scan expect: chain {chain} reaches input {net}")
            if net in seen or net not in self.driver:
                raise SystemExit(f"scan expect: chain {chain} breaks at net {net}, "
                                 f"which {'loops' if net in seen else 'has no driver'}")
            seen.add(net)
            name, pin = self.driver[net]
            cell, pins = self.pins[name]
            if re.match(r"SDF[HL]", cell) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins.get("SI", "")
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = pins.get("A", "")
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                inversions += 1
                net = pins.get("A", "")
            elif cell in slice_traces and pin.startswith("scan_out["):
                inner = int(pin[9:-1])
                inversions += slice_traces[cell][inner][1]
                slices.append((name, inner))
                net = pins.get(f"scan_in[{inner}]", "")
            else:
                raise SystemExit(f"scan expect: chain {chain} passes through {name} ({cell}) pin {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's layout netlist")
    parser.add_argument("--chains", required=True, help="the level's chain order record")
    parser.add_argument("--slice-netlist", help="the slice's layout netlist, for a level that holds slices")
    parser.add_argument("--slice-chains", help="the slice's chain order record")
    parser.add_argument("--cells", required=True, help="list of the cell model files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = cell_directions(Path(args.cells).read_text().split())
    orders = chain_orders(args.chains)
    modules = read_modules(args.netlist)

    # Slice chains first, traced in the slice's own netlist
    slice_traces = {}
    if args.slice_netlist:
        slice_modules = read_modules(args.slice_netlist)
        slice_orders = chain_orders(args.slice_chains)
        for name, module in slice_modules.items():
            directions[name] = dict(module.ports)
            tracer = Tracer(module, directions, slice_modules)
            slice_traces[name] = {c: tracer.trace(c, {}) for c in range(SLICE_CHAINS)}
            modules[name] = module

    top = [module for name, module in modules.items() if name not in slice_traces]
    if len(top) != 1:
        raise SystemExit(f"scan expect: {args.netlist} holds {len(top)} top modules")
    top = top[0]
    width = top.widths.get("scan_out")
    if not width:
        raise SystemExit("scan expect: the netlist has no scan_out bus")
    tracer = Tracer(top, directions, modules)

    # The length comes from the record, and the order is compared with it. The
    # testbench judges both, so that a fault shows in the simulation's verdict.
    rows = []
    for chain in range(width[0], width[1] + 1):
        flops, inversions, slices = tracer.trace(chain, slice_traces)
        recorded = orders.get(chain, [])
        through = top.name
        if slices:
            expected = (f"u_slice{chain // SLICE_CHAINS}", chain % SLICE_CHAINS)
            if flops or slices != [expected]:
                raise SystemExit(f"scan expect: chain {chain} passes through {slices} and {len(flops)} top flops")
            flops = slice_traces[top.instances[expected[0]][0]][expected[1]][0]
            recorded = slice_orders.get(expected[1], [])
            through = f"{expected[0]} chain {expected[1]}"
        if not recorded:
            raise SystemExit(f"scan expect: no flops recorded for chain {chain}")
        inverted = inversions % 2
        difference = first_difference(flops, recorded)
        rows.append((chain, len(recorded), inverted, difference))
        print(f"scan expect: chain {chain} through {through}: {len(recorded)} flops recorded, "
              f"{len(flops)} traced, {'inverted' if inverted else 'true'}"
              + ("" if difference < 0 else f", order differs from position {difference}"))

    with open(args.out, "w") as handle:
        for row in rows:
            handle.write(" ".join(str(value) for value in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
