#!/usr/bin/env python3
"""Prove a level's netlist equal to its RTL with gatesyn's reference and eqcheck."""

import argparse
import glob
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def cell_libraries(kit: Path) -> list[str]:
    lib_dir = kit / "lib" / "NLDM"
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            matches = sorted(glob.glob(str(lib_dir / f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
            if not matches:
                sys.exit(f"prove: no {group} {vt} library in {lib_dir}")
            found.append(str(Path(matches[0]).resolve()))
    for macro in ("fakeram_256x64", "fakeregfile_64x64"):
        found.append(str((lib_dir / f"{macro}.lib").resolve()))
    return found


def without_scan_outputs(text: str) -> str:
    # The chains are stitched after placement, so scan_out is compared by the scan simulation instead
    text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\)\s*;",
                  lambda m: m.group(1) + re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", m.group(2)) + ");",
                  text, count=1, flags=re.S)
    return re.sub(r"^(\s*)output(\s+\[[^\]]+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)


def without_pinless_cells(text: str) -> str:
    # A placed netlist holds tap cells, which have no pins and no Liberty
    return re.sub(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("vrc_slice", "vrc_top"))
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    for path in (args.netlist, args.stages):
        if not path.exists():
            print(f"prove: {path} is missing")
            return 1

    # eqcheck refuses links and inputs in its working folder
    work = args.out.resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    shutil.copytree(args.stages.resolve(), inputs / "stages")
    (inputs / "net.v").write_text(without_pinless_cells(without_scan_outputs(args.netlist.read_text())))

    libraries = cell_libraries(args.kit)
    design = json.loads(Path(f"designs/{args.level}.json").read_text())
    reference = ["gatesyn", "ref", "--top", args.level, "-o", str(inputs / "ref.v"),
                 "--findings", str(work / "findings.txt"), "--remove-port", "scan_out",
                 "--threads", str(args.threads)]
    for library in libraries:
        reference += ["--lib", library]
    if args.level == "vrc_top":
        reference += ["--blackbox", "vrc_slice"]
    reference += design["files"]
    result = subprocess.run(reference, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "ref.log").write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(f"prove: the reference failed with {result.returncode}")
        return 1

    template = (HERE / f"{args.level}.yaml").read_text()
    job = template.format(libs=json.dumps(libraries), threads=args.threads)
    (work / "job.yaml").write_text(job)

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "run.log").write_text(result.stdout)
    print("\n".join(result.stdout.splitlines()[-15:]))
    verdicts = {0: "equivalent", 1: "not equivalent", 2: "no answer"}
    print(f"prove: {args.level} {verdicts.get(result.returncode, 'refused or could not run')} (exit {result.returncode})")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
