#!/usr/bin/env python3
"""Copies a block's Liberty model with the cell's area set to the outline in its LEF."""

import argparse
import re
import sys


def outline_area(lef_path, design):
    inside = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:2] == ["MACRO", design]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]) * float(words[3])
    raise SystemExit(f"set_liberty_area: no SIZE of {design} in {lef_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    area = outline_area(args.lef, args.design)
    with open(args.lib) as handle:
        text = handle.read()

    # The timing model carries the area of the cells inside, and a block that
    # is placed whole takes its outline.
    cell = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(args.design), text)
    if not cell:
        sys.exit(f"set_liberty_area: no cell {args.design} in {args.lib}")
    pattern = re.compile(r"(\barea\s*:\s*)([\d.]+)(\s*;)")
    match = pattern.search(text, cell.end())
    if not match:
        sys.exit(f"set_liberty_area: cell {args.design} has no area in {args.lib}")
    text = text[:match.start(2)] + f"{area:.3f}" + text[match.end(2):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: area {match.group(2)} set to the outline's {area:.3f}")


if __name__ == "__main__":
    main()
