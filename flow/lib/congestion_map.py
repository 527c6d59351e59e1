"""Congestion map of a global route"""

import re
import struct
import sys
import zlib

import numpy as np

SCALE = 4  # pixels per um


def read_entries(path):
    pattern = re.compile(
        r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
        r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)",
        re.S,
    )
    with open(path) as handle:
        text = handle.read()
    for match in pattern.finditer(text):
        direction, capacity, usage, overflow = match.group(1, 2, 3, 4)
        box = [float(value) for value in match.group(5, 6, 7, 8)]
        yield direction, int(capacity), int(usage), int(overflow), box


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    die = None
    units = 1000.0
    macros = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = [int(value) / units for value in match.groups()]
    for match in re.finditer(r"- (\S+) (\S+)\s*\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        master = match.group(2)
        if master in sizes:
            width, height = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            macros.append((x, y, x + width, y + height))
    return die, macros


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: congestion_map.py REPORT DEF PNG [LEF ...]")
    report, def_path, png_path = sys.argv[1:4]
    sizes = read_macro_sizes(sys.argv[4:])
    die, macros = read_def(def_path, sizes)
    if die is None:
        sys.exit(f"congestion map: no DIEAREA in {def_path}")
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    heat = np.zeros((height, width))

    # Sum the overflow of each gcell's edges in both directions
    totals = {"Horizontal": 0, "Vertical": 0}
    count = 0
    for direction, _, _, overflow, box in read_entries(report):
        totals[direction] = totals.get(direction, 0) + overflow
        count += 1
        x0, y0, x1, y1 = (int((value - origin) * SCALE) for value, origin in zip(box, die[:2] * 2))
        heat[max(0, y0):max(y0 + 1, y1), max(0, x0):max(x0 + 1, x1)] += overflow

    # Black for no overflow, through red to yellow and white at the worst
    peak = max(heat.max(), 1.0)
    level = np.clip(heat / peak, 0.0, 1.0)
    pixels = np.zeros((height, width, 3), dtype=np.uint8)
    pixels[..., 0] = np.where(heat > 0, 80 + 175 * np.clip(level * 2, 0, 1), 0)
    pixels[..., 1] = np.where(heat > 0, 255 * np.clip(level * 2 - 0.5, 0, 1), 0)
    pixels[..., 2] = np.where(heat > 0, 255 * np.clip(level * 2 - 1.5, 0, 1), 0)

    # Macro outlines in blue
    for x0, y0, x1, y1 in macros:
        left, right = int((x0 - die[0]) * SCALE), int((x1 - die[0]) * SCALE)
        bottom, top = int((y0 - die[1]) * SCALE), int((y1 - die[1]) * SCALE)
        for x in (left, right):
            pixels[max(0, bottom):min(height, top), min(width - 1, max(0, x))] = (60, 120, 255)
        for y in (bottom, top):
            pixels[min(height - 1, max(0, y)), max(0, left):min(width, right)] = (60, 120, 255)

    write_png(png_path, pixels[::-1].copy())
    print(
        f"congestion map: {count} gcell edges over capacity, overflow {totals['Horizontal']} horizontal "
        f"and {totals['Vertical']} vertical, worst {heat.max():.0f} in one gcell, into {png_path}"
    )


if __name__ == "__main__":
    main()
