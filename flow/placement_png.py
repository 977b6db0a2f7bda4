#!/usr/bin/env python3
"""Small placement pictures from nextpnr: cell density from its SVG, or units from its JSON."""

import argparse
import json
import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)" '
                  r'stroke="([^"]+)" fill="([^"]+)"')
PLACED_FILL = "#FF8080"
BEL = re.compile(r"X(\d+)/Y(\d+)/")

# Unit colours by top-level instance name, first match wins
UNITS = [
    (r"^lane\.(units|macros)\[0\]", (200, 30, 30)),
    (r"^lane\.(units|macros)\[1\]", (230, 140, 20)),
    (r"^lane\.(units|macros)\[2\]", (40, 150, 40)),
    (r"^lane\.(units|macros)\[3\]", (30, 90, 200)),
    (r"^lane\.", (240, 120, 160)),
    (r"^ring", (0, 0, 0)),
    (r"^(receive|buffer)_a", (150, 40, 170)),
    (r"^(receive|buffer)_b", (220, 80, 200)),
    (r"^(arbiter|map|steer)", (0, 170, 170)),
    (r"^(formatter|transmit)", (120, 90, 40)),
    (r"^(registers|bridge|crossing)", (120, 120, 120)),
    (r"^trace", (200, 190, 0)),
]


def write_png(path, width, height, pixels):
    """Write 8-bit RGB rows as a PNG file."""
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def density(source, width):
    """Return pixel rows of placed-cell density from a placement SVG."""
    with open(source) as handle:
        text = handle.read()
    box = re.search(r'viewBox="0 0 ([\d.]+) ([\d.]+)"', text)
    if not box:
        raise ValueError("no viewBox in the SVG")

    # Average over blocks of four pixels, so single sites do not show as dots
    block = 4
    columns = width // block
    scale = columns / float(box.group(1))
    rows = int(float(box.group(2)) * scale) + 1
    placed = [[0.0] * columns for _ in range(rows)]
    sites = [[0.0] * columns for _ in range(rows)]
    count = 0
    for match in RECT.finditer(text):
        x, y, w, h = (float(value) for value in match.group(1, 2, 3, 4))
        # Skip the background and the tile outlines, keep the bels
        if w > 1000 or match.group(5) == "#808080":
            continue
        column = min(columns - 1, int((x + w / 2) * scale))
        row = min(rows - 1, int((y + h / 2) * scale))
        sites[row][column] += w * h
        if match.group(6) == PLACED_FILL:
            placed[row][column] += w * h
            count += 1
    if count == 0:
        raise ValueError("no placed cell found")

    # Shade each block from grey (empty sites) to red (full)
    pixels = []
    for row in range(rows):
        line = []
        for column in range(columns):
            if sites[row][column] == 0.0:
                colour = [255, 255, 255]
            else:
                share = min(1.0, placed[row][column] / sites[row][column] * 1.5)
                colour = [int(230 - 30 * share), int(230 - 210 * share), int(230 - 210 * share)]
            line += colour * block
        pixels += [line] * block
    return pixels, count


def units(source, width):
    """Return pixel rows with each tile coloured by the unit that uses it most."""
    with open(source) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))
    tiles = {}
    count = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if not match:
            continue
        for pattern, colour in UNITS:
            if re.search(pattern, name):
                key = (int(match.group(1)), int(match.group(2)))
                tiles.setdefault(key, {}).setdefault(colour, 0)
                tiles[key][colour] += 1
                count += 1
                break
    if count == 0:
        raise ValueError("no placed cell with a known unit found")
    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    block = max(1, width // columns)
    pixels = []
    for y in range(rows):
        line = []
        for x in range(columns):
            votes = tiles.get((x, y))
            colour = max(votes, key=votes.get) if votes else (245, 245, 245)
            line += list(colour) * block
        pixels += [line] * block
    return pixels, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="placement SVG, or design JSON written with --write")
    parser.add_argument("target", help="PNG to write")
    parser.add_argument("--width", type=int, default=400)
    args = parser.parse_args()
    try:
        if args.source.endswith(".json"):
            pixels, count = units(args.source, args.width)
        else:
            pixels, count = density(args.source, args.width)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"placement_png: {args.source}: {error}")
        return 1
    write_png(args.target, len(pixels[0]) // 3, len(pixels), pixels)
    print(f"placement_png: {count} placed cells, {len(pixels[0]) // 3} x {len(pixels)} "
          f"pixels in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
