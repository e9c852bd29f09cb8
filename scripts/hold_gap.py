#!/usr/bin/env python3
"""Hold slack of a level's worst sign-off ends, as the flow reads them and as sign-off does.

Writes the table of runs/top_hold_gap.rst. Run from the repository's root.
"""

import argparse
import concurrent.futures
import os
import statistics
import subprocess
import sys
from pathlib import Path

CORNERS = "SS FF"


def signoff_hold(run, mode, corner):
    """Hold slack in ps of every end that a sign-off run timed, with its startpoint."""
    facts = Path(run) / "timing" / mode / corner / "sta.tsv"
    if not facts.is_file():
        sys.exit(f"hold_gap: {facts} is missing")
    ends = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "min", "hold"]:
            ends[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    if not ends:
        sys.exit(f"hold_gap: {facts} lists no hold end")
    return ends


def session_environment(args, corners, spef):
    build = Path(args.build)
    environment = dict(os.environ)
    environment.update(
        KIT=str(build / "kit" / "asap7"),
        CORNERS=corners,
        CORNER=corners.split()[-1],
        HOLD_GAP_LEVEL=args.level,
        HOLD_GAP_STAGE=args.stage,
        HOLD_GAP_CORNER=args.corner,
        HOLD_GAP_SLACK_LIMIT=str(args.slack_limit),
        PNR_HOOKS=str(Path("tools/hooks").resolve()),
    )
    if args.level == "top":
        environment.update(
            TOP_BUILD=str(build / "vrc_top"),
            TOP_SDC=f"constraints/vrc_top_{args.mode}.sdc",
            SLICE_LEF=str(build / "vrc_slice" / "views" / "vrc_slice.lef"),
            SLICE_VIEWS=str(build / "vrc_slice" / "views"),
        )
    else:
        environment.update(
            SETTINGS="flow/slice/settings.tcl",
            FLOW_COMMON="flow/common",
            SDC=f"constraints/vrc_slice_{args.mode}.sdc",
            RESULTS=str(build / "vrc_slice"),
        )
    if spef:
        environment["HOLD_GAP_SPEF"] = spef
    else:
        environment.pop("HOLD_GAP_SPEF", None)
    return environment


def run_session(args, name, corners, spef, ends_file):
    """One session of the place-and-route tool; returns {end: slack in ps}."""
    work = Path(args.work)
    environment = session_environment(args, corners, spef)
    environment["HOLD_GAP_ENDS"] = str(ends_file)
    environment["HOLD_GAP_OUT"] = str(work / f"{name}.tsv")
    log = work / f"{name}.log"
    with log.open("w") as output:
        status = subprocess.run(args.pnr.split() + ["scripts/hold_gap.tcl"], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    table = work / f"{name}.tsv"
    if status != 0 or not table.is_file():
        sys.exit(f"hold_gap: session {name} failed (exit {status}), see {log}")
    slacks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 2 or fields[1] in ("missing", "untimed"):
            sys.exit(f"hold_gap: session {name} could not time {fields[0]} ({fields[-1]})")
        slacks[fields[0]] = float(fields[1])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the release")
    parser.add_argument("--signoff-run", required=True, help="folder of the level's sign-off run")
    parser.add_argument("--level", choices=["top", "slice"], default="top")
    parser.add_argument("--mode", choices=["func", "shift"], default="func")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--slack-limit", type=float, default=30.0, help="ps, for the list of every end")
    parser.add_argument("--pnr", default=os.environ.get("PNR"), help="place-and-route command, as make's PNR")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", required=True, help="scratch folder for the sessions' logs")
    parser.add_argument("--out", required=True, help="table in reStructuredText")
    args = parser.parse_args()
    if not args.pnr:
        sys.exit("hold_gap: name the place-and-route command with --pnr or PNR")

    signoff = signoff_hold(args.signoff_run, args.mode, args.corner)
    worst = sorted(signoff, key=lambda end: signoff[end][0])[:args.count]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    prefix = f"{args.level}_{args.mode}_{args.corner}"
    ends_file = work / f"{prefix}_ends.txt"
    ends_file.write_text("\n".join(worst) + "\n")

    # The flow's own reading, the same with one corner loaded, and sign-off's SPEF with one corner
    spef = str(Path(args.signoff_run) / "parasitics" / f"{args.corner}.spef")
    sessions = {
        "flow": (CORNERS, None),
        "one_corner": (args.corner, None),
        "signoff_spef": (args.corner, spef),
    }
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run_session, args, f"{prefix}_{name}", corners, parasitics, ends_file)
                   for name, (corners, parasitics) in sessions.items()}
        slacks = {name: future.result() for name, future in futures.items()}

    rows = []
    for end in worst:
        flow = slacks["flow"][end]
        final = signoff[end][0]
        rows.append([end, signoff[end][1], f"{flow:.2f}", f"{slacks['one_corner'][end]:.2f}",
                     f"{slacks['signoff_spef'][end]:.2f}", f"{final:.2f}", f"{flow - final:.2f}"])
    differences = [slacks["flow"][end] - signoff[end][0] for end in worst]

    header = ["End", "Start", "Flow", "One corner", "Sign-off SPEF", "Sign-off", "Difference"]
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    lines.append("")
    lines.append(f"Mean difference {statistics.mean(differences):.2f} ps, worst {max(differences):.2f} ps, "
                 f"over the {len(worst)} worst hold ends of sign-off at {args.mode} {args.corner}.")

    # Every end that the flow's reading puts under the slack limit
    flow_all = {}
    for line in (work / f"{prefix}_flow.tsv.all").read_text().splitlines():
        end, slack = line.split("\t")
        flow_all[end] = float(slack)
    common = [flow_all[end] - signoff[end][0] for end in flow_all if end in signoff]
    if common:
        lines.append(f"Over all {len(common)} ends under {args.slack_limit:g} ps in the flow: mean difference "
                     f"{statistics.mean(common):.2f} ps, worst {max(common):.2f} ps, least {min(common):.2f} ps.")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
