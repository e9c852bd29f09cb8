#!/usr/bin/env python3
"""Fail if a netlist or DEF names the withdrawn position macro."""

import argparse
import gzip
import re
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="netlists (.v) or layouts (.def), gzip allowed")
    args = parser.parse_args()

    pattern = re.compile(rf"\b{WITHDRAWN}\b")
    failed = False
    for path in args.files:
        if not path.is_file():
            print(f"FAIL {path}: missing")
            failed = True
            continue
        data = path.read_bytes()
        if path.suffix == ".gz":
            data = gzip.decompress(data)
        text = data.decode("latin-1")
        if not text.strip():
            print(f"FAIL {path}: empty")
            failed = True
            continue
        hits = [number for number, line in enumerate(text.splitlines(), 1) if pattern.search(line)]
        if hits:
            shown = ", ".join(str(number) for number in hits[:5])
            print(f"FAIL {path}: names {WITHDRAWN} on {len(hits)} lines (first at {shown})")
            failed = True
        else:
            print(f"ok   {path}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
