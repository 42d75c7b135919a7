#!/usr/bin/env python3
# ============================================================================
# placement_png.py : small placement picture from a routed netlist
# ============================================================================
"""Usage: placement_png.py ROUTED_JSON OUTPUT_PNG

Each placed logic, RAM or I/O cell is drawn at its tile, coloured by the unit it
belongs to. The picture is a few kilobytes, so it can be committed with a run record.
"""

import json
import re
import struct
import sys
import zlib

SCALE = 4
UNITS = (
    ("lane_receiver", r"u_lane_path\.g_lane\[\d+\]\.u_receiver", (230, 120, 40)),
    ("elastic_buffer", r"u_lane_path\.g_lane\[\d+\]\.u_buffer", (40, 120, 230)),
    ("deletion_controller", r"u_lane_path\.u_deletion", (220, 30, 30)),
    ("align_controller", r"u_lane_path\.u_align", (160, 40, 200)),
    ("deskew_lane", r"u_lane_path\.g_deskew", (40, 170, 80)),
    ("trace", r"u_core\.u_trace", (20, 20, 20)),
    ("registers and bridge", r"u_core\.u_register|u_bridge|u_core\.u_host", (200, 180, 40)),
    ("other", r".", (150, 150, 150)),
)
BACKGROUND = (255, 255, 255)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def png(width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width]
                                    for channel in pixel) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
            + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    cells = next(iter(design["modules"].values()))["cells"]
    tiles = {}
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        for rank, (_, pattern, colour) in enumerate(UNITS):
            if re.search(pattern, name):
                break
        tiles.setdefault((x, y), []).append(rank)
    if not tiles:
        sys.exit("placement_png: no placed cells in " + sys.argv[1])
    width = (max(x for x, _ in tiles) + 1) * SCALE
    height = (max(y for _, y in tiles) + 1) * SCALE
    pixels = [BACKGROUND] * (width * height)
    for (x, y), ranks in tiles.items():
        colour = UNITS[min(ranks)][2]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[(y * SCALE + dy) * width + x * SCALE + dx] = colour
    with open(sys.argv[2], "wb") as output:
        output.write(png(width, height, pixels))
    print("placement_png: %d tiles, legend: %s" % (
        len(tiles), ", ".join("%s rgb%s" % (unit, colour) for unit, _, colour in UNITS)))


if __name__ == "__main__":
    main()
