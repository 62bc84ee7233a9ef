#!/usr/bin/env python3
"""Congestion map: gcell edges over their adjusted capacity after global routing."""

import argparse
import re
import struct
import zlib

import numpy as np


def read_def(path, macro_size):
    """Die size and macro boxes of a placed DEF, in um."""
    units = 1000.0
    die = None
    macros = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (values[2] / units, values[3] / units)
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = re.search(r"sky130_sram_\S+ .*\+ (?:FIXED|PLACED|FIRM|COVER) \( (\d+) (\d+) \) (\S+)", line)
                if match:
                    x, y = int(match.group(1)) / units, int(match.group(2)) / units
                    width, height = macro_size
                    if match.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((x, y, x + width, y + height))
    return die, macros


def read_report(path):
    """Usage over capacity of every gcell edge in the report."""
    cells = []
    ratio = None
    with open(path) as report:
        for line in report:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
                ratio = usage / capacity if capacity else 2.0
                over = usage - capacity
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and ratio is not None:
                cells.append(tuple(float(value) for value in match.groups()) + (ratio, over))
                ratio = None
    return cells


def write_png(path, pixels):
    """Write an RGB array as a PNG file."""
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("image")
    parser.add_argument("--macro-size", nargs=2, type=float, default=(683.1, 416.54))
    parser.add_argument("--resolution", type=float, default=3.0, help="um per pixel")
    args = parser.parse_args()

    die, macros = read_def(args.def_file, args.macro_size)
    cells = read_report(args.report)
    width = int(die[0] / args.resolution) + 1
    height = int(die[1] / args.resolution) + 1

    # Draw the die dark, the macros grey and each full gcell edge from yellow to red
    pixels = np.full((height, width, 3), 40.0)

    def fill(box, color):
        x0, y0, x1, y1 = (int(value / args.resolution) for value in box)
        pixels[y0:max(y1, y0 + 1), x0:max(x1, x0 + 1)] = color

    for box in macros:
        fill(box, (120, 120, 120))
    for x0, y0, x1, y1, ratio, _ in sorted(cells, key=lambda cell: cell[4]):
        share = min(max((ratio - 1.0) / 0.5, 0.0), 1.0)
        fill((x0, y0, x1, y1), (255, 255 * (1.0 - share), 0))
    write_png(args.image, pixels[::-1])
    print(f"congestion map: {sum(1 for cell in cells if cell[5] > 0)} of the report's {len(cells)} gcell edges over capacity, {len(macros)} macros, "
          f"{width} x {height} pixels")

    # Edges over capacity and tracks over capacity in each horizontal band
    # that the macros' lower and upper edges cut the die into
    edges = sorted({0.0, die[1]} | {box[1] for box in macros} | {box[3] for box in macros})
    for low, high in zip(edges, edges[1:]):
        inside = [cell for cell in cells if low <= (cell[1] + cell[3]) / 2 < high and cell[5] > 0]
        within = sum(1 for box in macros if box[1] <= low and box[3] >= high)
        print(f"congestion band: y {low:.1f} to {high:.1f} um, {within} macros across it, "
              f"{len(inside)} gcell edges over capacity by {sum(cell[5] for cell in inside)} tracks")


if __name__ == "__main__":
    main()
