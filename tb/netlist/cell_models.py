#!/usr/bin/env python3
"""Cell models of every threshold flavour for netlist simulation, from the kit's RVT models."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit copy's folder")
    parser.add_argument("--out", required=True, help="folder for the models and their file list")
    args = parser.parse_args()

    source = Path(args.kit) / "verilog" / "stdcell"
    files = [next(iter(sorted(source.glob(f"asap7sc7p5t_{group}_RVT_*.v"))), None) for group in GROUPS]
    if None in files:
        raise SystemExit(f"cell models: a group is missing from {source}")
    files.append(source / "empty.v")
    texts = [path.read_text() for path in files]

    # The kit ships RVT models only. The LVT and SLVT cells behave the same,
    # so each module is copied under the other flavours' names. The
    # primitives are shared and stay in the RVT files alone.
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    listed = [str(path.resolve()) for path in files]
    for flavour in FLAVOURS:
        copies = []
        for text in texts:
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            copies.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        path = out / f"asap7_{flavour}.v"
        path.write_text("".join(copies))
        listed.append(str(path.resolve()))
    (out / "cells.f").write_text("\n".join(listed) + "\n")
    print(f"cell models: {len(listed)} files listed in {out / 'cells.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
