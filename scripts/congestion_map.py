#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy as np

GCELL_UM = 6.9
SRAM_UM = (683.1, 416.54)
SCALE = 2
VIOLATION = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)", re.S)


def write_png(image, path):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(
        description="PNG map of the global router's overflow, red for horizontal edges and green for vertical ones, "
        "with the RAMs in blue and north up")
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--floorplan", required=True, help="the floorplan stage's report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    floorplan = open(args.floorplan).read()
    die = re.search(r"^die_um ([\d.]+) x ([\d.]+)$", floorplan, re.M)
    if not die:
        print(f"congestion map: no die size in {args.floorplan}")
        return 1
    columns = int(float(die.group(1)) / GCELL_UM) + 1
    rows = int(float(die.group(2)) / GCELL_UM) + 1
    horizontal = np.zeros((rows, columns))
    vertical = np.zeros((rows, columns))

    text = open(args.congestion).read()
    entries = text.count("violation type:")
    found = 0
    for match in VIOLATION.finditer(text):
        direction, overflow, x, y = match.group(1), int(match.group(2)), float(match.group(3)), float(match.group(4))
        grid = horizontal if direction == "Horizontal" else vertical
        grid[min(int(y / GCELL_UM), rows - 1), min(int(x / GCELL_UM), columns - 1)] += overflow
        found += 1
    if found != entries:
        print(f"congestion map: read {found} of {entries} entries of {args.congestion}")
        return 1

    image = np.zeros((rows, columns, 3), dtype=np.uint8)
    image[..., 0] = np.clip(horizontal * 25, 0, 255)
    image[..., 1] = np.clip(vertical * 25, 0, 255)
    for line in floorplan.splitlines():
        if line.startswith("macro "):
            _, _, x, y, _ = line.split()
            x0, y0 = int(float(x) / GCELL_UM), int(float(y) / GCELL_UM)
            x1, y1 = int((float(x) + SRAM_UM[0]) / GCELL_UM), int((float(y) + SRAM_UM[1]) / GCELL_UM)
            image[y0:y1, x0:x1, 2] = np.maximum(image[y0:y1, x0:x1, 2], 60)
    image = np.repeat(np.repeat(image[::-1], SCALE, 0), SCALE, 1)
    write_png(image, args.out)
    print(f"congestion map: {entries} edges over capacity, horizontal overflow {horizontal.sum():.0f}, "
          f"vertical {vertical.sum():.0f}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
