#!/usr/bin/env python3
# ============================================================================
# placement_png.py : draw the placed cells by protection region
# ============================================================================

import json
import re
import struct
import sys
import zlib

SCALE = 4
COLOURS = {
    "copy_a": (220, 50, 50),
    "copy_b": (40, 160, 60),
    "copy_c": (50, 90, 220),
    None: (150, 150, 150),
}
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def region_of(name):
    for part in re.split(r"[.$/]", name):
        if part in ("copy_a", "copy_b", "copy_c"):
            return part
    return None


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    netlist, output = sys.argv[1], sys.argv[2]
    placed = []
    if netlist.endswith(".tsv"):
        # written by the pre-route step, so a run that does not finish routing
        # still has its placement
        for line in open(netlist):
            name, _, bel = line.rstrip("\n").partition("\t")
            placed.append((name, bel))
    else:
        design = json.load(open(netlist))
        top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
        placed = [(name, cell.get("attributes", {}).get("NEXTPNR_BEL", "")) for name, cell in top["cells"].items()]
    cells = []
    for name, bel in placed:
        match = BEL.match(bel)
        if match:
            cells.append((int(match.group(1)), int(match.group(2)), region_of(name)))
    if not cells:
        sys.exit("no placed cells in " + netlist)
    width = (max(c[0] for c in cells) + 1) * SCALE
    height = (max(c[1] for c in cells) + 1) * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    # datapath first, so the copies stay visible on top
    for x, y, region in sorted(cells, key=lambda c: c[2] is not None):
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = COLOURS[region]
    write_png(output, width, height, pixels)
    counts = {r: sum(1 for c in cells if c[2] == r) for r in COLOURS}
    print(" ".join(f"{r or 'datapath'}={n}" for r, n in counts.items()))


if __name__ == "__main__":
    main()
