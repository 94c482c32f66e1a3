#!/usr/bin/env python3
# ============================================================================
# placement_units.py : placement picture coloured by unit
# ============================================================================
import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import units  # noqa: E402

BEL = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")
SLICE = re.compile(r"^SLICE([A-D])")

COLOURS = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (23, 190, 207), (127, 127, 127),
]
BACKGROUND = (255, 255, 255)
GRID = (236, 236, 236)
INK = (0, 0, 0)

# 3 x 5 digits for the legend
DIGITS = {
    "1": ["010", "110", "010", "010", "111"], "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"], "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"], "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"], "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
}


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Placement picture of a routed nextpnr JSON, one colour per unit.")
    parser.add_argument("routed", type=Path, help="JSON written by nextpnr --write")
    parser.add_argument("picture", type=Path, help="PNG to write")
    parser.add_argument("--top", default="pet_proto_top")
    parser.add_argument("--tile", type=int, default=6, help="pixels per tile, even")
    parser.add_argument("--json-out", type=Path)
    args = parser.parse_args()

    try:
        netlist = json.loads(args.routed.read_text())
        cells = units.top_cells(netlist, args.top)
    except (OSError, ValueError, units.UnitError) as error:
        print(f"placement_units: {error}", file=sys.stderr)
        return 1

    unit, _ = units.attribute(cells)
    names = [name for name, _ in units.UNITS] + [units.OTHER]
    index = {name: number for number, name in enumerate(names)}

    # unit votes per tile quarter, each slice in its own quarter
    votes = defaultdict(Counter)
    placed = unplaced = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel) if isinstance(bel, str) else None
        if not match:
            unplaced += 1
            continue
        placed += 1
        x, y, site = int(match.group(1)), int(match.group(2)), match.group(3)
        slice_match = SLICE.match(site)
        quarters = ["ABCD".index(slice_match.group(1))] if slice_match else [0, 1, 2, 3]
        for quarter in quarters:
            votes[(x, y, quarter)][unit[name]] += 1
    if not placed:
        print("placement_units: no cell carries a NEXTPNR_BEL attribute; is this a routed JSON?", file=sys.stderr)
        return 1

    columns = max(x for x, _, _ in votes) + 1
    rows = max(y for _, y, _ in votes) + 1
    tile, half = args.tile, args.tile // 2
    legend_width = 40
    width, height = columns * tile + legend_width, max(rows * tile, len(names) * 14 + 4)
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(left, top, size_x, size_y, colour):
        for py in range(top, min(top + size_y, height)):
            row = pixels[py]
            for px in range(left, min(left + size_x, width)):
                row[px] = colour

    for y in range(rows):
        for x in range(columns):
            fill(x * tile, y * tile, tile - 1, tile - 1, GRID)
    area = Counter()
    for (x, y, quarter), counter in votes.items():
        owner = counter.most_common(1)[0][0]
        area[owner] += 1
        fill(x * tile + (quarter % 2) * half, y * tile + (quarter // 2) * half, half, half,
             COLOURS[index[owner]])

    # legend swatches and unit numbers
    for number, name in enumerate(names):
        top = 4 + number * 14
        left = columns * tile + 6
        fill(left, top, 10, 10, COLOURS[number])
        for row_index, bits in enumerate(DIGITS[str(number + 1)]):
            for column_index, bit in enumerate(bits):
                if bit == "1":
                    fill(left + 16 + column_index * 2, top + row_index * 2, 2, 2, INK)

    write_png(args.picture, pixels)
    print(f"placement_units: {placed} cells placed, {unplaced} without a bel, picture {args.picture}")
    print(f"{'No.':>3s}  {'Colour':8s} {'Quarter tiles':>13s}  Unit")
    legend = []
    for number, name in enumerate(names):
        colour = "#%02x%02x%02x" % COLOURS[number]
        print(f"{number + 1:3d}  {colour:8s} {area[name]:13d}  {name}")
        legend.append({"number": number + 1, "colour": colour, "unit": name, "quarter_tiles": area[name]})
    if args.json_out:
        args.json_out.write_text(json.dumps({"picture": str(args.picture), "legend": legend}, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
