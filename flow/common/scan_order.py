#!/usr/bin/env python3
"""Order the scan flops of a level into its chains by location."""

import argparse
import csv
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from settings import read_settings  # noqa: E402


def serpentine(flops, downward):
    """Flops band by band, alternately east and west, from the north edge down or back up to it.
    Both levels have their scan ports on the north edge."""
    xs = [flop["x"] for flop in flops]
    ys = [flop["y"] for flop in flops]
    area = (max(xs) - min(xs) + 1) * (max(ys) - min(ys) + 1)
    # A band about sqrt(3 A / n) tall keeps the sum of the hops smallest
    band = max(1.0, math.sqrt(3 * area / len(flops)))

    def key(flop):
        row = int((max(ys) - flop["y"]) // band) if downward else int((flop["y"] - min(ys)) // band)
        return (row, flop["x"] if row % 2 == 0 else -flop["x"])
    return sorted(flops, key=key)


def order_chains(flops, count):
    """Each chain takes a strip of the flops by x, runs down its west half and back up its east
    half, so that both of its ends lie at the north edge, near its scan ports."""
    flops = sorted(flops, key=lambda flop: (flop["x"], flop["y"]))
    size = math.ceil(len(flops) / count)
    chains = []
    for i in range(count):
        strip = flops[i * size:(i + 1) * size]
        half = len(strip) // 2
        chains.append(serpentine(strip[:half], True) + serpentine(strip[half:], False))
    return chains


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
        for chain, part in zip(chains_of[domain], order_chains(members, len(chains_of[domain]))):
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
