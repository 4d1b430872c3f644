#!/usr/bin/env python3
"""The spare map's picture: a PNG of the layout's placement from its DEF, with the macros in
blue, the function's cells in grey, the fill left out, the spare tile grid in dark lines
and every spare cell marked in red (its register in yellow). Written with the standard
library alone."""
import argparse
import re
import struct
import sys
import zlib

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_spare import CheckError, read_lef  # noqa: E402


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tiles", type=int, nargs=2, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        masters = read_lef(args.lef)
        text = open(args.def_file).read()
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        return 1
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if die is None or not rows or section is None:
        print("ERROR the DEF lacks DIEAREA, ROW or COMPONENTS")
        return 1
    dx0, dy0, dx1, dy1 = (int(v) for v in die.groups())
    scale = args.width / (dx1 - dx0)
    width = args.width
    height = int((dy1 - dy0) * scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        px0 = max(0, int((x0 - dx0) * scale))
        px1 = min(width - 1, max(px0, int((x1 - dx0) * scale)))
        py0 = max(0, int((dy1 - y1) * scale))
        py1 = min(height - 1, max(py0, int((dy1 - y0) * scale)))
        for py in range(py0, py1 + 1):
            for px in range(px0, px1 + 1):
                i = (py * width + px) * 3
                pixels[i:i + 3] = bytes(colour)

    spares = []
    for statement in section.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", statement, re.S)
        if match is None:
            continue
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if master not in masters:
            print(f"ERROR master {master} is in no LEF file")
            return 1
        w, h = masters[master]["size"]
        if name.startswith("spare_"):
            spares.append((x, y, w, h, master))
        elif masters[master]["class"] == "BLOCK":
            fill(x, y, x + w, y + h, (70, 90, 160))
        elif masters[master]["class"] == "CORE":
            fill(x, y, x + w, y + h, (110, 110, 110))
    # the tile grid over the rows
    cx0 = min(int(r[0]) for r in rows)
    cy0 = min(int(r[1]) for r in rows)
    cx1 = max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows)
    cy1 = max(int(r[1]) for r in rows) + 270
    columns, tile_rows = args.tiles
    for i in range(columns + 1):
        x = cx0 + (cx1 - cx0) * i // columns
        fill(x, cy0, x, cy1, (40, 90, 40))
    for j in range(tile_rows + 1):
        y = cy0 + (cy1 - cy0) * j // tile_rows
        fill(cx0, y, cx1, y, (40, 90, 40))
    # spares, each at least 3 pixels wide so that it shows
    pad = int(1.5 / scale)
    for x, y, w, h, master in spares:
        colour = (250, 220, 40) if master.startswith("SDF") else (230, 40, 40)
        fill(x - pad // 2, y - pad // 2, x + w + pad // 2, y + h + pad // 2, colour)
    write_png(args.out, width, height, pixels)
    print(f"spare picture: {len(spares)} spares marked, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
