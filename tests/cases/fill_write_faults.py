#!/usr/bin/env python3
"""Copies of the project with one fault each in the slice's fill writes, on which a testbench run must fail."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COPIED = ["Makefile", "mk", "tools", "rtl", "sim", "tb", "model", "tests/cases"]
DATA_STORE = "rtl/slice/data_store.sv"
MISS_TABLE = "rtl/slice/miss_table.sv"
CANDIDATE_TERM = "{ADDRESS_BITS{candidate_select[p][e]}});"

# name, file, text, replacement, make target, run, part of the failure
FAULTS = [
    ("written_16", DATA_STORE,
     "assign written = data_select & {MISS_ENTRIES{write_enable}};",
     "assign written = (data_select ^ (MISS_ENTRIES'(1) << 16)) & {MISS_ENTRIES{write_enable}};",
     "slice-bench", "+test=entries", "bcast_valid 0, expected 1"),
    ("candidate_address_bit_2", DATA_STORE, CANDIDATE_TERM,
     "{ADDRESS_BITS{candidate_select[p][e]}}) | ((p == 0) ? 8'b100 : 8'b0);",
     "slice-bench", "+test=entries", "read of set"),
    ("candidate_entry_28", DATA_STORE, CANDIDATE_TERM,
     "{ADDRESS_BITS{candidate_select[p][e] & !(p == 1 && e == 28)}});",
     "slice-bench", "+test=entries", "read of set"),
    ("candidate_again_31", DATA_STORE,
     "waiting[p][e] = entry_held[e] & ~written[e] &",
     "waiting[p][e] = entry_held[e] & ~(written[e] & (e != 31)) &",
     "slice-bench", "+test=entries", "bcast_valid 0, expected 1"),
    ("scan_write_macro_0", DATA_STORE,
     ".scan_mode  (scan_mode),",
     ".scan_mode  (scan_mode & (m != 0)),",
     "slice-bench", "+test=reset", "read of set"),
    ("candidate_pair_1", DATA_STORE,
     "data_select = candidate_select[write_pair];",
     "data_select = candidate_select[1'b1];",
     "slice-bench", "+test=entries", "slice_idle low with nothing in flight"),
    ("candidate_address_bit_0", DATA_STORE, CANDIDATE_TERM,
     "{ADDRESS_BITS{candidate_select[p][e]}}) & ((p == 0 && e == 6) ? 8'hFE : 8'hFF);",
     "slice-bench", "+test=entries", "read of set"),
    ("write_beside_read", DATA_STORE,
     "write_enable = candidate_valid[write_pair] & ~(read_from_macro & (read_pair == write_pair));",
     "write_enable = candidate_valid[write_pair];",
     "slice-bench", "+test=entries", "read of set"),
    ("no_match_filled", MISS_TABLE,
     "assign match_filled = |(match_select & filled);",
     "assign match_filled = 1'b0;",
     "slice-bench", "+test=entries", "on a hit, expected 1"),
    ("no_held_mark", MISS_TABLE,
     "filled <= (filled | fill_take) & ~written & ~stored;",
     "filled <= (filled | (fill_take & ~{MISS_ENTRIES{arrival_written}})) & ~written & ~stored;",
     "slice-bench", "+test=lookups +slice=2", "ready 0 on a hit, expected 1"),
    ("entry_read_select", DATA_STORE,
     "data_select = second_select;",
     "data_select = '0;",
     "slice-bench", "+test=entries", "read of set 10 way 0 gave 00000000"),
    ("no_write_on_arrival", DATA_STORE,
     "assign arrival_valid = |arrival_select;",
     "assign arrival_valid = 1'b0;",
     "slice-bench", "+test=entries", "slice_idle 0 after the fill of entry 0"),
    ("no_write_on_arrival_top", DATA_STORE,
     "assign arrival_valid = |arrival_select;",
     "assign arrival_valid = 1'b0;",
     "bench", "+test=misses", "shortest entry cycle 11 edges at a round trip of 256"),
]

# A copy whose text is left as it was. Every run passes on it, so the script must
# report it as not caught.
UNCHANGED = ("unchanged", DATA_STORE,
             "assign arrival_valid = |arrival_select;",
             "assign arrival_valid = |arrival_select;",
             "slice-bench", "+test=entries", "")


def run_log(target, run, build):
    """The log that the make target writes for one run."""
    if target == "slice-bench":
        return build / "bench" / "slice" / "runs" / (run.replace("+", "").replace(" ", ",") + ".log")
    return build / "bench" / "verilator-runs" / (run.lstrip("+").replace(" +", ",") + ".log")


def try_fault(out, fault):
    name, file, text, replacement, target, run, expected = fault
    copy = out / name
    if copy.exists():
        shutil.rmtree(copy)
    for part in COPIED:
        source = ROOT / part
        if source.is_dir():
            shutil.copytree(source, copy / part)
        else:
            (copy / part).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, copy / part)

    path = copy / file
    code = path.read_text()
    if code.count(text) != 1:
        return f"{name}: '{text}' is not in {file} exactly once"
    path.write_text(code.replace(text, replacement))

    build = copy / "build"
    with open(copy / "make.log", "w") as log:
        done = subprocess.run(["make", "-C", str(copy), target, "BUILD=build"], stdout=log, stderr=subprocess.STDOUT)
    if done.returncode == 0:
        return f"{name}: every run of {target} passed"
    run_path = run_log(target, run, build)
    if not run_path.exists():
        return f"{name}: no log of {run} (see {copy / 'make.log'})"
    lines = [line for line in run_path.read_text().splitlines() if "BENCH FAIL" in line]
    if not lines or expected not in lines[0]:
        return f"{name}: {run} did not fail with '{expected}' (see {run_path})"
    print(f"{name}: {lines[0]}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the copies, under the build folder")
    parser.add_argument("--only", nargs="*", help="names of the faults to try")
    parser.add_argument("--unchanged", action="store_true", help="try only a copy without a fault")
    arguments = parser.parse_args()

    problems = []
    for fault in [UNCHANGED] if arguments.unchanged else FAULTS:
        if arguments.only and fault[0] not in arguments.only:
            continue
        problem = try_fault(arguments.out.resolve(), fault)
        if problem:
            problems.append(problem)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print("every fault failed its run")


if __name__ == "__main__":
    main()
