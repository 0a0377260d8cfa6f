#!/usr/bin/env python3
# Congestion map picture

import csv
import struct
import sys
import zlib

GENERATOR = "scripts/congestion_picture.py"
TILE_PX = 6


def fail(message):
    print(f"congestion_picture: error: {message}", file=sys.stderr)
    sys.exit(1)


def colour(usage):
    # Blue at no demand, through green and yellow, to red at full use of the tracks
    stops = [(0.0, (20, 30, 120)), (0.25, (30, 140, 200)), (0.5, (60, 180, 75)), (0.75, (240, 200, 40)), (1.0, (220, 30, 30))]
    usage = min(max(usage, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels, text):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)
    raw = b"".join(b"\0" + bytes(value for rgb in row for value in rgb) for row in pixels)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    data += chunk(b"tEXt", b"Software\0" + text.encode("latin-1"))
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(data)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_picture.py MAP.csv OUT.png")
    source, picture = sys.argv[1], sys.argv[2]
    tiles = {}
    with open(source) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        try:
            tiles[int(row["column"]), int(row["row"])] = float(row["usage"])
        except (KeyError, ValueError):
            fail(f"unreadable row in {source}: {row}")
    if not tiles:
        fail(f"no tiles in {source}")
    columns = max(column for column, _ in tiles) + 1
    rows = max(row for _, row in tiles) + 1
    busiest = max(tiles.values())
    print(f"congestion_picture: {columns} x {rows} tiles, busiest {100 * busiest:.1f} % of the tracks")

    # Draw north up, one block of pixels a tile, with a scale bar under the map
    width = columns * TILE_PX
    map_height = rows * TILE_PX
    bar_height = 3 * TILE_PX
    pixels = [[(255, 255, 255)] * width for _ in range(map_height + TILE_PX + bar_height)]
    for (column, row), usage in tiles.items():
        rgb = colour(usage)
        top = (rows - 1 - row) * TILE_PX
        for y in range(top, top + TILE_PX):
            pixels[y][column * TILE_PX:(column + 1) * TILE_PX] = [rgb] * TILE_PX
    for x in range(width):
        rgb = colour(x / (width - 1))
        for y in range(map_height + TILE_PX, map_height + TILE_PX + bar_height):
            pixels[y][x] = rgb
    write_png(picture, width, len(pixels), pixels, f"{GENERATOR} from {source}; scale 0 to 100 % of M2-M7 tracks")
    print(f"congestion_picture: wrote {picture}")


if __name__ == "__main__":
    main()
