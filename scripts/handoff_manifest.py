#!/usr/bin/env python3
"""Writes the hand-off folder's manifest: every file with its size, hash, level, corner, run and commit."""

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

LEVELS = ("vrc_slice", "vrc_top")
# The run that wrote a level's final database is its last routed run.
FINAL_STAGES = {"vrc_slice": "routed", "vrc_top": "routed repair"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def last_run(runs, level):
    found = [row for row in runs if row["level"] == level and row["stage"] == FINAL_STAGES[level]]
    if not found:
        sys.exit(f"handoff manifest: no {FINAL_STAGES[level]} run of {level} in the run table")
    return found[-1]


def checkout_commit():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.strip()
    return commit + ("+changes" if changes else "")


def level_of(relative):
    for level in LEVELS:
        if relative.startswith(level + "/") or level in os.path.basename(relative):
            return level
    return "both"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--source", required=True, help="build folder of the final databases")
    parser.add_argument("--sources", required=True, help="sha256sum list of the databases read")
    parser.add_argument("--runs", default="runs/runs.csv")
    parser.add_argument("--slice-run", default="")
    parser.add_argument("--top-run", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.runs) as handle:
        runs = list(csv.DictReader(handle))
    chosen = {}
    for level, name in (("vrc_slice", args.slice_run), ("vrc_top", args.top_run)):
        if name:
            matches = [row for row in runs if row["run"] == name and row["level"] == level]
            if not matches:
                sys.exit(f"handoff manifest: run {name} of {level} is not in the run table")
            chosen[level] = matches[-1]
        else:
            chosen[level] = last_run(runs, level)
    commit = checkout_commit()

    rows = []
    for root, _, files in os.walk(args.folder):
        for name in files:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.folder)
            if relative == os.path.relpath(args.out, args.folder):
                continue
            level = level_of(relative)
            corner = re.search(r"_(SS|TT|FF)\.", name)
            # Constraints and check results come from this checkout, the rest from a level's database
            if relative.startswith(("constraints/", "checks/")):
                run, run_commit = "handoff", commit
            else:
                run, run_commit = chosen[level]["run"], chosen[level]["commit"]
            rows.append([relative, str(os.path.getsize(path)), sha256(path), level,
                         corner.group(1) if corner else "all", run, run_commit])
    rows.sort()
    if not rows:
        sys.exit(f"handoff manifest: {args.folder} holds no files")

    with open(args.sources) as handle:
        sources = [line.split() for line in handle if line.strip()]
    with open(args.out, "w") as handle:
        handle.write(f"# source {os.path.abspath(args.source)}\n")
        handle.write(f"# written at commit {commit}\n")
        for digest, path in sources:
            handle.write(f"# read {path} sha256={digest}\n")
        handle.write("file\tbytes\tsha256\tlevel\tcorner\trun\tcommit\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"{args.out}: {len(rows)} files, slice from {chosen['vrc_slice']['run']} "
          f"({chosen['vrc_slice']['commit']}), top from {chosen['vrc_top']['run']} ({chosen['vrc_top']['commit']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
