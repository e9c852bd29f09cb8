#!/usr/bin/env python3
"""Compares the top timed with the slices' Liberty models against flat timing."""

import argparse
import csv
import os
import sys

CHECKS = ("setup", "hold")
SLICE_PREFIX = "u_slice"


def read_paths(folder, check):
    path = os.path.join(folder, f"paths_{check}.tsv")
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["slack_ps", "start", "end"]:
            raise ValueError(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            rows.append((float(row["slack_ps"]), row["start"], row["end"]))
    if not rows:
        raise ValueError(f"{path}: no paths")
    return rows


def read_faults(folder):
    faults = []
    with open(os.path.join(folder, "faults.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if int(row["loads"]) != 0:
                faults.append(f"{row['kind']} {row['name']}")
    return faults


def in_slice(name):
    return name.startswith(SLICE_PREFIX)


def groups(rows, flat):
    """Worst slack at the top's own endpoints, and at the slices' inputs."""
    top = [row for row in rows if not in_slice(row[2])]
    if flat:
        into = [row for row in rows if in_slice(row[2]) and not in_slice(row[1])]
    else:
        into = [row for row in rows if in_slice(row[2])]
    return {"top endpoints": top, "into slices": into}


def compare(label, flat_folder, model_folder, tolerance, failures, lines):
    for folder in (flat_folder, model_folder):
        if not os.path.exists(os.path.join(folder, "done")):
            failures.append(f"FAIL {label}: {folder} has no finished run")
            return
    for kind, folder in (("flat", flat_folder), ("model", model_folder)):
        faults = read_faults(folder)
        for fault in faults[:5]:
            failures.append(f"FAIL {label} {kind}: {fault}")
    for check in CHECKS:
        flat_groups = groups(read_paths(flat_folder, check), flat=True)
        model_groups = groups(read_paths(model_folder, check), flat=False)
        for group, flat_rows in flat_groups.items():
            model_rows = model_groups[group]
            if not flat_rows or not model_rows:
                failures.append(f"FAIL {label} {check} {group}: no paths "
                                f"(flat {len(flat_rows)}, model {len(model_rows)})")
                continue
            flat_worst = min(flat_rows)
            model_worst = min(model_rows)
            difference = model_worst[0] - flat_worst[0]
            verdict = "FAIL" if abs(difference) > tolerance else "ok"
            lines.append(f"{label:9s} {check:5s} {group:13s} flat {flat_worst[0]:8.1f}  "
                         f"model {model_worst[0]:8.1f}  difference {difference:+7.1f} ps  {verdict}")
            if verdict == "FAIL":
                failures.append(f"FAIL {label} {check} {group}: model {model_worst[0]:.1f} ps against flat "
                                f"{flat_worst[0]:.1f} ps ({difference:+.1f}, limit {tolerance:.1f}); "
                                f"model end {model_worst[2]}, flat end {flat_worst[2]}")

        # Endpoint by endpoint where both list the same top endpoint. Only the worst
        # slack is held to the limit, and these spreads are reported.
        flat_ends = {row[2]: row[0] for row in flat_groups["top endpoints"]}
        model_ends = {row[2]: row[0] for row in model_groups["top endpoints"]}
        shared = set(flat_ends) & set(model_ends)
        if shared:
            optimistic = max(shared, key=lambda end: model_ends[end] - flat_ends[end])
            pessimistic = min(shared, key=lambda end: model_ends[end] - flat_ends[end])
            lines.append(f"{label:9s} {check:5s} {len(shared)} shared top endpoints, model minus flat from "
                         f"{model_ends[pessimistic] - flat_ends[pessimistic]:+.1f} ps at {pessimistic} to "
                         f"{model_ends[optimistic] - flat_ends[optimistic]:+.1f} ps at {optimistic}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("LABEL", "FLAT", "MODEL"), help="a mode and corner with its two report folders")
    args = parser.parse_args()

    failures = []
    lines = []
    for label, flat_folder, model_folder in args.pair:
        try:
            compare(label, flat_folder, model_folder, args.tolerance, failures, lines)
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"FAIL {label}: {error}")
    for line in lines + failures:
        print(line)
    verdict = "FAIL" if failures else "PASS"
    print(f"model against flat timing: {verdict} ({len(failures)} faults, limit {args.tolerance:.1f} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
