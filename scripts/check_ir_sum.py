#!/usr/bin/env python3
"""Static IR drop of a slice and the top added per rail, against the whole block's limit."""
import argparse
import json
import re
import sys

DROP_TEXT = re.compile(r"^([0-9.]+) %")


def rail_drops(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{report_path}: no ir check in the report")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{report_path}: unparsed ir item {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{report_path}: the ir check gives no drop per rail")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--limit", type=float, default=2.5, help="percent of the supply per rail")
    args = parser.parse_args()

    try:
        slice_drops = rail_drops(args.slice)
        top_drops = rail_drops(args.top)
    except (OSError, ValueError) as error:
        print(f"ir sum: FAIL: {error}")
        return 1

    failed = False
    for rail in sorted(set(slice_drops) | set(top_drops)):
        if rail not in slice_drops or rail not in top_drops:
            print(f"ir sum: FAIL: rail {rail} is missing from one level")
            failed = True
            continue
        total = slice_drops[rail] + top_drops[rail]
        verdict = "pass" if total <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir sum: {rail} slice {slice_drops[rail]:.3f} % + top {top_drops[rail]:.3f} % "
              f"= {total:.3f} % (at most {args.limit}) {verdict}")
    print("ir sum: FAIL" if failed else "ir sum: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
