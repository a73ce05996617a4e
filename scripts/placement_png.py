#!/usr/bin/env python3
# Placement picture of a routed design
import argparse
import ast
import json
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

import numpy as np

SCALE = 6
BEL = re.compile(r"X(\d+)/Y(\d+)/(\S+)")

# Colours of the top-level instances, in order of first use
PALETTE = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128),
    (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0),
    (0, 0, 128), (255, 215, 180), (128, 128, 128), (255, 250, 200), (100, 60, 0),
]
BACKGROUND = (24, 24, 24)
GRID = (40, 40, 40)
IO_COLOUR = (200, 200, 200)
CLOCK_COLOUR = (255, 255, 0)
OUTLINE = (255, 255, 255)
IO_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")
CLOCK_TYPES = ("DCCA", "EHXPLLL", "OSCG", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF")


def write_png(path, image):
    """Write an RGB uint8 array as a PNG file."""
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def regions_of(path):
    """Rectangles of the REGIONS table in a floorplan script."""
    tree = ast.parse(Path(path).read_text())
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(t, "id", "") == "REGIONS" for t in node.targets):
            return ast.literal_eval(node.value)
    raise ValueError(f"{path} has no REGIONS table")


def group_of(name):
    """Top-level instance that a flattened cell name belongs to."""
    name = name.lstrip("\\")
    if name.startswith("$"):
        return None
    return name.split(".", 1)[0] if "." in name else None


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a nextpnr --write JSON as a PNG.")
    parser.add_argument("placed", help="placed netlist from nextpnr --write")
    parser.add_argument("png", help="output picture")
    parser.add_argument("--regions", help="floorplan script whose region outlines are drawn")
    arguments = parser.parse_args()

    try:
        netlist = json.loads(Path(arguments.placed).read_text())
        modules = list(netlist["modules"].values())
        regions = regions_of(arguments.regions) if arguments.regions else {}
    except (OSError, ValueError, KeyError, SyntaxError) as error:
        print(f"placement_png: cannot run: {error}")
        return 2

    placed = []
    for module in modules:
        for name, cell in module.get("cells", {}).items():
            attributes = cell.get("attributes", {})
            match = BEL.match(attributes.get("NEXTPNR_BEL", ""))
            if match:
                group = attributes.get("floorplan_region") or group_of(name) or "(top)"
                placed.append((group, cell["type"], int(match[1]), int(match[2])))
    if not placed:
        print("placement_png: no placed cells found")
        return 1

    width = max(x for _, _, x, _ in placed) + 1
    height = max(y for _, _, _, y in placed) + 1
    image = np.zeros((height * SCALE, width * SCALE, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND
    image[::SCALE * 10, :] = GRID
    image[:, ::SCALE * 10] = GRID

    # Count cells per tile and group, then colour each tile by its most
    # frequent group. A group is the floorplan region of a cell, or its
    # top-level instance where it has none.
    groups = sorted({group for group, kind, _, _ in placed if kind not in IO_TYPES + CLOCK_TYPES})
    tiles = {}
    for name, kind, x, y in placed:
        if kind in IO_TYPES:
            colour = IO_COLOUR
        elif kind in CLOCK_TYPES:
            colour = CLOCK_COLOUR
        else:
            group = name
            if group not in groups:
                groups.append(group)
            colour = PALETTE[groups.index(group) % len(PALETTE)]
        tiles.setdefault((x, y), Counter())[colour] += 1

    for (x, y), colours in tiles.items():
        colour = colours.most_common(1)[0][0]
        image[y * SCALE + 1:(y + 1) * SCALE, x * SCALE + 1:(x + 1) * SCALE] = colour

    # Outline each region
    for x0, y0, x1, y1 in regions.values():
        top, bottom = y0 * SCALE, (y1 + 1) * SCALE - 1
        left, right = x0 * SCALE, (x1 + 1) * SCALE - 1
        image[top, left:right + 1] = OUTLINE
        image[bottom, left:right + 1] = OUTLINE
        image[top:bottom + 1, left] = OUTLINE
        image[top:bottom + 1, right] = OUTLINE

    write_png(arguments.png, image)

    # Legend beside the picture
    legend = Path(arguments.png).with_suffix(".txt")
    lines = [f"{width} x {height} tiles, {len(placed)} placed cells, {SCALE} pixels per tile"]
    lines.append(f"rgb{IO_COLOUR} I/O cells")
    lines.append(f"rgb{CLOCK_COLOUR} clock cells")
    if regions:
        lines.append(f"rgb{OUTLINE} region outlines")
    for index, group in enumerate(groups):
        lines.append(f"rgb{PALETTE[index % len(PALETTE)]} {group}")
    legend.write_text("\n".join(lines) + "\n")
    print(f"placement_png: {len(placed)} cells drawn to {arguments.png}, legend in {legend}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
