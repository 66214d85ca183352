#!/usr/bin/env python3
# ============================================================================
# overflow_map.py
# PNG map of global-routing overflow from a congestion report
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\s*srcs:.*\n"
    r"\s*comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S*\n")


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=1.08)
    parser.add_argument("--scale", type=int, default=3)
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"overflow_map: {error}")
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        sys.exit(f"overflow_map: {args.report}: {text.count('violation type:')} entries, {len(entries)} parsed")

    columns = int(args.die[0] / args.bin) + 1
    rows = int(args.die[1] / args.bin) + 1
    grid = [[0] * columns for _ in range(rows)]
    total = {"Horizontal": 0, "Vertical": 0}
    for kind, _capacity, _usage, overflow, x0, y0, x1, y1 in entries:
        column = int((float(x0) + float(x1)) / 2 / args.bin)
        row = int((float(y0) + float(y1)) / 2 / args.bin)
        if not (0 <= column < columns and 0 <= row < rows):
            sys.exit(f"overflow_map: entry at ({x0}, {y0}) lies outside the die")
        grid[row][column] += int(overflow)
        total[kind] += int(overflow)

    # White is free, yellow one track over, red four or more
    raw = bytearray()
    for row in reversed(range(rows)):
        for _ in range(args.scale):
            raw.append(0)
            for column in range(columns):
                value = min(grid[row][column], 4) / 4.0
                pixel = (255, 255, 255) if value == 0 else (255, int(220 * (1 - value)), 0)
                raw.extend(bytes(pixel) * args.scale)
    width, height = columns * args.scale, rows * args.scale
    with open(args.png, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        file.write(chunk(b"IEND", b""))
    print(f"{args.png}: {len(entries)} congested cells, overflow {total['Horizontal']} horizontal, "
          f"{total['Vertical']} vertical")


if __name__ == "__main__":
    main()
