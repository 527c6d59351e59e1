"""Routing usage map of a global route

Reads the route guides and the layout's DEF and draws, for each gcell, the
share of the tracks of its fuller direction that the guides take, over the
die with the macro outlines. Usage: route_usage.py GUIDES DEF PNG PITCHES [LEF ...]
where PITCHES lists layer=pitch:direction, such as M2=0.0386:H.
"""

import re
import struct
import sys
import zlib

import numpy as np

COLOURS = [
    (0.0, (0, 0, 0)),
    (0.5, (0, 60, 160)),
    (0.75, (0, 170, 90)),
    (0.9, (230, 210, 0)),
    (1.0, (255, 60, 0)),
    (1.2, (255, 255, 255)),
]


def read_guides(path, pitches):
    """Yield (layer, x0, y0, x1, y1) in DBU for the guides on routing layers"""
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match and match.group(5) in pitches:
                x0, y0, x1, y1 = (int(value) for value in match.group(1, 2, 3, 4))
                yield match.group(5), x0, y0, x1, y1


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
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for match in re.finditer(r"- (\S+) (\S+)\s*\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        if match.group(2) in sizes:
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)), int(match.group(4))
            macros.append((x, y, x + int(width * units), y + int(height * units)))
    return units, die, macros


def colour(level):
    pixels = np.zeros(level.shape + (3,))
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        share = np.clip((level - low) / (high - low), 0.0, 1.0)
        inside = (level >= low) & (level < high)
        for channel in range(3):
            pixels[..., channel] = np.where(
                inside, low_colour[channel] + share * (high_colour[channel] - low_colour[channel]), pixels[..., channel]
            )
    pixels[level >= COLOURS[-1][0]] = COLOURS[-1][1]
    return pixels.astype(np.uint8)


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
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    guides, def_path, png_path, pitch_text = sys.argv[1:5]
    pitches = {}
    for item in pitch_text.split():
        layer, value = item.split("=")
        pitch, direction = value.split(":")
        pitches[layer] = (float(pitch), direction)
    units, die, macros = read_def(def_path, read_macro_sizes(sys.argv[5:]))

    # The gcell is the smallest guide side
    gcell = None
    entries = list(read_guides(guides, pitches))
    for _, x0, y0, x1, y1 in entries:
        side = min(x1 - x0, y1 - y0)
        if side > 0 and (gcell is None or side < gcell):
            gcell = side
    if gcell is None:
        sys.exit(f"route usage: no guides on {', '.join(pitches)} in {guides}")
    columns = (die[2] - die[0]) // gcell + 1
    rows = (die[3] - die[1]) // gcell + 1

    # Count the guides that cross each gcell, layer by layer, as used tracks
    demand = {"H": np.zeros((rows, columns)), "V": np.zeros((rows, columns))}
    capacity = {"H": 0.0, "V": 0.0}
    for layer, (pitch, direction) in pitches.items():
        capacity[direction] += gcell / units / pitch
    for layer, x0, y0, x1, y1 in entries:
        direction = pitches[layer][1]
        column0, row0 = (x0 - die[0]) // gcell, (y0 - die[1]) // gcell
        column1, row1 = max(column0 + 1, (x1 - die[0]) // gcell), max(row0 + 1, (y1 - die[1]) // gcell)
        demand[direction][row0:row1, column0:column1] += 1

    usage = np.maximum(demand["H"] / capacity["H"], demand["V"] / capacity["V"])
    full = {direction: float((demand[direction] / capacity[direction] > 0.9).mean() * 100) for direction in ("H", "V")}
    pixels = colour(usage)

    # Macro outlines in grey
    for x0, y0, x1, y1 in macros:
        left, right = (x0 - die[0]) // gcell, min(columns - 1, (x1 - die[0]) // gcell)
        bottom, top = (y0 - die[1]) // gcell, min(rows - 1, (y1 - die[1]) // gcell)
        pixels[bottom:top + 1, [left, right]] = (128, 128, 128)
        pixels[[bottom, top], left:right + 1] = (128, 128, 128)

    write_png(png_path, pixels[::-1].copy())
    print(
        f"route usage: gcells of {gcell / units:.2f} um, peak {usage.max() * 100:.0f}% of the tracks, "
        f"{full['H']:.2f}% of gcells over 90% horizontally and {full['V']:.2f}% vertically, into {png_path}"
    )


if __name__ == "__main__":
    main()
