#!/usr/bin/env python3
"""Fail if a netlist or DEF names the withdrawn position macro."""

import argparse
import gzip
import mmap
import re
import sys
from pathlib import Path

WITHDRAWN = b"fakeram_256x128"
SUFFIXES = (".v", ".v.gz", ".def", ".def.gz")


def found_files(folders):
    """Every netlist and DEF below the folders."""
    files = []
    for folder in folders:
        files += [path for path in folder.rglob("*") if path.is_file() and path.name.endswith(SUFFIXES)]
    return files


def check(path, pattern):
    """None if the file is clean, else the reason it fails."""
    if not path.is_file():
        return "missing"
    if path.stat().st_size == 0:
        return "empty"

    # Top DEFs run to hundreds of megabytes, so plain files are searched in place
    with open(path, "rb") as handle:
        if path.suffix == ".gz":
            data = gzip.decompress(handle.read())
        else:
            data = mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ)
        if not re.search(rb"\S", data):
            return "empty"
        starts = [match.start() for match in pattern.finditer(data)]
        if not starts:
            return None
        lines = sorted({data[:start].count(b"\n") + 1 for start in starts[:5]})
        shown = ", ".join(str(number) for number in lines)
        return f"names {WITHDRAWN.decode()} at line {shown} ({len(starts)} in all)"


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", type=Path,
                        help="netlists (.v) or layouts (.def) that must exist, gzip allowed")
    parser.add_argument("--search", nargs="+", type=Path, default=[], metavar="FOLDER",
                        help="folders whose every netlist and DEF is checked too")
    args = parser.parse_args()

    for folder in args.search:
        if not folder.is_dir():
            print(f"FAIL {folder}: no such folder")
            return 1
    files = list(dict.fromkeys(args.files + sorted(found_files(args.search))))
    if not files:
        print("FAIL no netlist or DEF given or found")
        return 1

    pattern = re.compile(rb"\b" + WITHDRAWN + rb"\b")
    failed = 0
    for path in files:
        reason = check(path, pattern)
        if reason:
            print(f"FAIL {path}: {reason}")
            failed += 1
        else:
            print(f"ok   {path}")
    print(f"{len(files)} files, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
