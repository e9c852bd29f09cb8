#!/usr/bin/env python3
"""Judge the flat timing reports of every mode and corner."""

import argparse
import csv
import re
import sys
from pathlib import Path


def level(pin):
    match = re.match(r"(u_slice\d)/", pin)
    return match.group(1) if match else "top"


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def judge(folder, show):
    name = folder.name
    faults = []
    if not (folder / "done").exists():
        return [f"{name}: FAIL the timing run did not finish"], None

    slack = {}
    for line in (folder / "slack.rpt").read_text().split("\n"):
        if line.strip():
            key, value = line.split("\t")
            slack[key] = float(value)
    for check in ("setup", "hold"):
        if slack[f"{check}_ps"] < 0:
            faults.append(f"{name}: FAIL {check} slack {slack[check + '_ps']:.1f} ps")

    floating = 0
    for row in read_table(folder / "faults.tsv"):
        if row["loads"] == "0":
            floating += 1
        else:
            faults.append(f"{name}: FAIL {row['kind']} {row['name']}")
    setup_text = (folder / "check_setup.rpt").read_text()
    for line in setup_text.split("\n"):
        if line.startswith("Warning") and "unconstrained endpoints" not in line:
            faults.append(f"{name}: FAIL {line.strip()}")

    crossing = {}
    inside = {}
    counted = {}
    reach = {}
    for check in ("setup", "hold"):
        rows = read_table(folder / f"paths_{check}.tsv")
        if not rows:
            faults.append(f"{name}: FAIL no {check} paths were timed")
        counted[check] = len(rows)
        reach[check] = float(rows[-1]["slack_ps"]) if rows else 0.0
        crossing[check] = [row for row in rows if level(row["start"]) != level(row["end"])]
        inside[check] = {"slice": None, "top": None}
        for row in rows:
            where = level(row["end"])
            if where == level(row["start"]):
                where = "top" if where == "top" else "slice"
                if inside[check][where] is None:
                    inside[check][where] = float(row["slack_ps"])

    print(f"{name}: setup {slack['setup_ps']:.1f} ps (TNS {slack['tns_ps']:.1f}), "
          f"hold {slack['hold_ps']:.1f} ps (TNS {slack['hold_tns_ps']:.1f}), "
          f"{floating} floating pins or ports without loads")
    for check in ("setup", "hold"):
        rows = crossing[check]
        failing = sum(1 for row in rows if float(row["slack_ps"]) < 0)
        print(f"  {check}: {counted[check]} worst endpoints listed, up to {reach[check]:.1f} ps")
        print(f"  {check} across a slice boundary: {len(rows)} endpoints, {failing} failing; "
              f"worst inside a slice {inside[check]['slice']} ps, inside the top {inside[check]['top']} ps")
        for row in rows[:show]:
            print(f"    {float(row['slack_ps']):8.1f}  {row['start']} -> {row['end']}")
    return faults, slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="report folder of one mode and corner")
    parser.add_argument("--show", type=int, default=5, help="cross-boundary paths listed per check")
    args = parser.parse_args()

    faults = []
    for folder in args.folders:
        try:
            found, _ = judge(folder, args.show)
        except (OSError, KeyError, ValueError) as error:
            found = [f"{folder.name}: FAIL unreadable reports ({error})"]
        faults += found

    kinds = {}
    for fault in faults:
        kind = fault.split(" FAIL ")[-1].split(" ")[0]
        kinds.setdefault(kind, []).append(fault)
    for kind, listed in kinds.items():
        for fault in listed[:10]:
            print(fault)
        if len(listed) > 10:
            print(f"... {len(listed)} faults of kind {kind} in all")
    print("flat timing:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
