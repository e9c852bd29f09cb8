#!/usr/bin/env python3
"""Layout netlists with one fault each, on which the netlist checks must fail."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tb" / "netlist"))
from netlist import cell_directions, connectivity, read_modules  # noqa: E402


def reconnect(text, instance, pin, expression):
    """The netlist text with one pin of one instance moved to another net."""
    spelled = re.escape("\\" + instance + " ") if re.search(r"[^A-Za-z0-9_]", instance) else re.escape(instance)
    found = re.search(rf"(?<=\s){spelled}\s*\(", text)
    if not found:
        raise SystemExit(f"netlist faults: no instance {instance}")
    end = text.index(";", found.end())
    statement = text[found.end():end]
    changed, count = re.subn(rf"\.{pin}\s*\((?:\\\S+\s|[^()])*\)", f".{pin}({expression})", statement)
    if count != 1:
        raise SystemExit(f"netlist faults: {instance} has no pin {pin}")
    return text[:found.end()] + changed + text[end:]


def top_module(path):
    modules = read_modules(path)
    if len(modules) != 1:
        raise SystemExit(f"netlist faults: {path} holds {len(modules)} modules")
    return next(iter(modules.values()))


def skip_flop(args, text):
    """The flop after the given position takes the chain from the flop before it, so the
    chain is one flop short."""
    with open(args.chains, newline="") as handle:
        names = {int(row["position"]): row["name"].replace("\\", "")
                 for row in csv.DictReader(handle, delimiter="\t") if int(row["chain"]) == args.chain}
    if args.position < 1 or args.position + 1 not in names:
        raise SystemExit(f"netlist faults: chain {args.chain} has no flop after position {args.position}")
    module = top_module(args.netlist)
    skipped = module.instances[names[args.position]][1]["SI"]
    print(f"netlist faults: {names[args.position + 1]} takes the scan input of {names[args.position]}")
    return reconnect(text, names[args.position + 1], "SI", skipped.strip())


def drop_reset(args, text):
    """The flop behind an output port feeds back its own output in place of its next
    state, so it keeps an unknown start value through any reset."""
    module = top_module(args.netlist)
    directions = cell_directions(Path(args.cells).read_text().split())
    pins, driver = connectivity(module, directions, {})
    net = args.port
    while True:
        if net not in driver:
            raise SystemExit(f"netlist faults: no flop found behind {args.port}")
        name = driver[net][0]
        cell, bits = pins[name]
        if re.match(r"SDF[HL]", cell):
            break
        if not re.match(r"(BUF|HB|INV|CKINV)", cell):
            raise SystemExit(f"netlist faults: {args.port} comes from {name} ({cell}), not a flop")
        net = bits["A"]
    connections = module.instances[name][1]
    print(f"netlist faults: {name} holds its own output, without reset")
    return reconnect(text, name, "D", connections["QN"].strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_subparsers(dest="fault", required=True)
    skip = faults.add_parser("skip-flop", help="one flop of a scan chain bypassed")
    skip.add_argument("--chains", required=True, help="the level's chain order record")
    skip.add_argument("--chain", type=int, required=True)
    skip.add_argument("--position", type=int, required=True)
    reset = faults.add_parser("drop-reset", help="the flop behind a control output loses its reset")
    reset.add_argument("--port", required=True)
    reset.add_argument("--cells", required=True, help="list of the cell model files")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    text = skip_flop(args, text) if args.fault == "skip-flop" else drop_reset(args, text)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
