#!/usr/bin/env python3
"""Holds the testbench's FIGURE lines in run logs to the top's goals on them."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)\s*$")


def bench_goals(path):
    """Bounds of every goal on a bench figure, by the name that the bench prints."""
    goals = {}
    for goal in tomllib.loads(Path(path).read_text()).get("goal", []):
        name = goal.get("figure", "")
        if name.startswith("bench_"):
            goals[name.removeprefix("bench_")] = (goal.get("min"), goal.get("max"))
    return goals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True, help="limits file with the [[goal]] tables")
    parser.add_argument("--require", action="append", required=True, help="a figure that the logs must give")
    parser.add_argument("logs", nargs="+", type=Path)
    args = parser.parse_args()

    goals = bench_goals(args.limits)
    failed = False

    # Figures of every log, the first of each name
    figures = {}
    for log in args.logs:
        if not log.is_file():
            print(f"FAIL {log}: missing")
            failed = True
            continue
        for line in log.read_text(errors="replace").splitlines():
            found = FIGURE.match(line)
            if found and found.group(1) not in figures:
                figures[found.group(1)] = (found.group(2), log.name)

    for name in args.require:
        if name not in goals:
            print(f"FAIL {name}: no goal in {args.limits}")
            failed = True
            continue
        if name not in figures:
            print(f"FAIL {name}: printed by no run")
            failed = True
            continue
        text, log = figures[name]
        value = float(text)
        low, high = goals[name]
        bound = " and ".join(part for part in (low is not None and f"at least {low}",
                                               high is not None and f"at most {high}") if part)
        if (low is not None and value < low) or (high is not None and value > high):
            print(f"FAIL {name} {text}, goal {bound} ({log})")
            failed = True
        else:
            print(f"ok   {name} {text}, goal {bound} ({log})")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
