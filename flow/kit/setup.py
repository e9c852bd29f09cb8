#!/usr/bin/env python3
"""Run-time copy of the ASAP7 platform without the withdrawn position macro."""

import argparse
import gzip
import hashlib
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"


def content_hash(platform: Path) -> str:
    digest = hashlib.sha256()
    digest.update(Path(__file__).read_bytes())
    for path in sorted(p for p in platform.rglob("*") if p.is_file()):
        digest.update(str(path.relative_to(platform)).encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    return digest.hexdigest()


def read_text(path: Path) -> str:
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data.decode("latin-1")


def names_withdrawn(path: Path) -> bool:
    return WITHDRAWN in path.name or WITHDRAWN in read_text(path)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build/kit/asap7"))
    args = parser.parse_args()

    if not args.platform.is_dir():
        print(f"kit: no platform at {args.platform}", file=sys.stderr)
        return 1

    stamp = args.out.with_name(args.out.name + ".stamp")
    expected = content_hash(args.platform)
    if stamp.is_file() and stamp.read_text().strip() == expected and args.out.is_dir():
        print(f"kit: {args.out} is up to date")
        return 0

    # Fresh copy
    if stamp.exists():
        stamp.unlink()
    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.platform, args.out, symlinks=False)

    # Views of the withdrawn macro go first, then every list that names it.
    # A list is cut line by line, so that the rest of the kit stays usable.
    removed = []
    for path in sorted(p for p in args.out.rglob("*") if p.is_file()):
        if WITHDRAWN in path.name:
            path.unlink()
            removed.append(path)
        elif path.suffix != ".gz" and WITHDRAWN in read_text(path):
            lines = read_text(path).splitlines(keepends=True)
            path.write_text("".join(line for line in lines if WITHDRAWN not in line), encoding="latin-1")
            removed.append(path)

    left = [p for p in args.out.rglob("*") if p.is_file() and names_withdrawn(p)]
    if left:
        for path in left:
            print(f"kit: {path} still names {WITHDRAWN}", file=sys.stderr)
        return 1
    if not removed:
        print(f"kit: the platform holds no view of {WITHDRAWN}; check the platform path", file=sys.stderr)
        return 1

    for path in removed:
        print(f"kit: removed {WITHDRAWN} from {path}")
    stamp.write_text(expected + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
