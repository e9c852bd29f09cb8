#!/usr/bin/env python3
"""Drop map of one supply net as a PNG, from the voltage table of sign-off's IR run."""

import argparse
import csv
import struct
import sys
import zlib

# Colour ramp from no drop (dark blue) through green and yellow to the full scale (red)
RAMP = [(0.0, (20, 30, 110)), (0.35, (30, 160, 90)), (0.65, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the IR run")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--scale-mv", type=float, default=15.0, help="drop shown in red")
    parser.add_argument("--bin", type=float, default=2.0, help="pixel size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = int(args.width / args.bin) + 1
    lines = int(args.height / args.bin) + 1
    worst = [[None] * columns for _ in range(lines)]
    count = 0
    with open(args.voltages, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {args.voltages} has no voltage table header")
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ir_map: unparsed line {reader.line_num} in {args.voltages}")
            drop = args.supply - volts if args.net == "VDD" else volts
            column = min(max(int(x / args.bin), 0), columns - 1)
            line = min(max(int(y / args.bin), 0), lines - 1)
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            count += 1
    if count == 0:
        sys.exit(f"ir_map: {args.voltages} holds no nodes")

    rows = []
    peak = 0.0
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            drop = worst[line][column]
            if drop is None:
                row += [235, 235, 235]
            else:
                peak = max(peak, drop)
                row += colour(drop * 1000 / args.scale_mv)
        rows.append(row)
    write_png(args.out, columns, lines, rows)
    print(f"{args.out}: {count} nodes, worst {peak * 1000:.1f} mV, full scale {args.scale_mv} mV")


if __name__ == "__main__":
    main()
