#!/usr/bin/env python3
"""Writes vrc_expect_pkg.sv, the model's expectations for the testbench's streams."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.vrc_model import PipelineModel, cold_stream, mesh, stream_checksum  # noqa: E402

SHADER_LATENCY = 8

# name: (stream, sequence number of its first triangle, first and last request of the window from the end)
SEGMENTS = {
    "COLD_START": (lambda: mesh(40, 12, 0x10000), 0, 50, 50),
    "GRID": (lambda: mesh(512, 9, 0x100000), 858 % 256, 300, 50),
    "DRAW_LATE": (lambda: mesh(40, 12, 0x400000), 230, 50, 50),
}

CHECKSUMS = {
    "WORKLOAD": lambda: mesh(64, 16, 0),
    "MISS_SPREAD": lambda: cold_stream(600, 0x200000),
    "MISS_SINGLE": lambda: cold_stream(390, 0x300000, single_slice=0),
}


def expectations():
    lines = ["// Written by tests/cases/make_cases.py from the pipeline model; do not edit",
             "package vrc_expect_pkg;", ""]
    lines.append(f"  localparam int EXPECT_SHADER_LATENCY = {SHADER_LATENCY};")
    for name, (build, start_seq, head, tail) in SEGMENTS.items():
        triangles = build()
        model = PipelineModel(triangles, shader_latency=lambda number, rng: SHADER_LATENCY,
                              start_seq=start_seq).run()
        requests = len(model.requests_sent)
        rate = model.request_rate(head, requests - tail)
        lines += [
            f"  localparam int {name}_TRIANGLES = {len(triangles)};",
            f"  localparam int {name}_REQUESTS = {requests};",
            f"  localparam int {name}_WINDOW_FIRST = {head};",
            f"  localparam int {name}_WINDOW_LAST = {requests - tail};",
            f"  localparam real {name}_MISS_RATE = {rate:.4f};",
            f"  localparam int {name}_STALLS = {model.stall_cycles};",
            f"  localparam logic [31:0] {name}_CHECKSUM = 32'h{stream_checksum(triangles):08x};",
        ]
    for name, build in CHECKSUMS.items():
        lines.append(f"  localparam logic [31:0] {name}_CHECKSUM = 32'h{stream_checksum(build()):08x};")
    lines += ["", "endpackage"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=str(pathlib.Path(__file__).with_name("vrc_expect_pkg.sv")))
    parser.add_argument("--check", action="store_true", help="fail if the file differs")
    args = parser.parse_args()
    text = expectations()
    path = pathlib.Path(args.output)
    if args.check:
        if not path.exists() or path.read_text() != text:
            sys.exit(f"{path} is out of date: run {__file__}")
        return
    path.write_text(text)


if __name__ == "__main__":
    main()
