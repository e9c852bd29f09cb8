#!/usr/bin/env python3
"""Order the scan flops of a level into its chains by location."""

import argparse
import csv
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from settings import read_settings  # noqa: E402


def serpentine(flops, band):
    """Sort flops band by band from the south, alternately east and west."""
    def key(flop):
        row = int(flop["y"] // band)
        return (row, flop["x"] if row % 2 == 0 else -flop["x"])
    return sorted(flops, key=key)


def split(flops, count):
    size = math.ceil(len(flops) / count)
    return [flops[i * size:(i + 1) * size] for i in range(count)]


def finish(chain):
    """Rising-edge flops first, and a chain never ends on a synchronizer's first stage."""
    chain.sort(key=lambda flop: flop["edge"] == "fall")
    for i in range(len(chain) - 1, -1, -1):
        if not chain[i]["sync_first"] and not chain[i]["drives_port"]:
            chain.append(chain.pop(i))
            return chain
    raise SystemExit("scan order: no flop can end a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    spec = settings["scan_chains"]
    chains_of = {spec[i]: [int(c) for c in spec[i + 1]] for i in range(0, len(spec), 2)}
    longest = int(settings["scan_max_length"])

    with open(args.flops, newline="") as handle:
        flops = list(csv.DictReader(handle, delimiter="\t"))
    if not flops:
        raise SystemExit("scan order: no scan flops")
    for flop in flops:
        flop["x"] = int(flop["x"])
        flop["y"] = int(flop["y"])
        flop["sync_first"] = flop["sync_first"] == "1"
        flop["drives_port"] = flop["drives_port"] == "1"

    domains = sorted({flop["domain"] for flop in flops})
    unknown = [d for d in domains if d not in chains_of]
    if unknown:
        raise SystemExit(f"scan order: no chains for clock {', '.join(unknown)}")

    rows = []
    for domain in domains:
        members = [flop for flop in flops if flop["domain"] == domain]
        # Bands about as tall as the spread of the flops divided by the chain length's square root
        height = max(flop["y"] for flop in members) - min(flop["y"] for flop in members) + 1
        band = max(1, height / max(1, math.sqrt(len(members) / len(chains_of[domain]))))
        for chain, part in zip(chains_of[domain], split(serpentine(members, band), len(chains_of[domain]))):
            part = finish(part)
            if len(part) > longest:
                raise SystemExit(f"scan order: chain {chain} holds {len(part)} flops, over {longest}")
            rows += [(chain, position, flop["name"]) for position, flop in enumerate(part)]
            print(f"scan order: chain {chain} ({domain}) holds {len(part)} flops")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["chain", "position", "name"])
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
