#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or placed DEF, against the specification's limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow" / "common"))
from defio import FormatError, netlist_masters, read_def  # noqa: E402

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of(path):
    path = Path(path)
    if path.suffix == ".def" or path.name.endswith(".def.gz"):
        return Counter(component.master for component in read_def(path, nets=False).components.values())
    return netlist_masters(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="+", help="gate netlist (.v) or DEF of one level")
    parser.add_argument("--limit", type=float, default=0.32)
    args = parser.parse_args()

    failed = False
    for path in args.design:
        try:
            masters = masters_of(path)
        except (OSError, FormatError) as error:
            print(f"vt share: {path}: {error}")
            failed = True
            continue
        flavors = Counter()
        for master, count in masters.items():
            match = FLAVOR.search(master)
            if match and not PHYSICAL.match(master):
                flavors[match.group(1)] += count
        cells = sum(flavors.values())
        if not cells:
            print(f"vt share: {path}: no standard cells found")
            failed = True
            continue
        share = flavors["SL"] / cells
        verdict = "ok" if share <= args.limit else "FAIL"
        print(f"vt share: {path}: {cells} cells, SLVT {flavors['SL']} ({share:.1%}), "
              f"LVT {flavors['L']}, RVT {flavors['R']}, limit {args.limit:.0%}: {verdict}")
        failed |= share > args.limit
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
