#!/usr/bin/env python3
"""Summary of a detailed-router marker report (detailed_route -output_drc).

Counts the markers by type and layer, lists the densest tiles of a square
grid with the cells and nets that the markers name, and can draw the
markers over the die as a PNG. Every line of the report must parse; any
other line stops the script with an error.

    markers.py REPORT [--tile 100] [--top 15] [--png FILE --die W H [--bin 5]]
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SRCS = re.compile(r"^\s*srcs:\s*(.*?)\s*$")
BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")


def parse(path):
    markers = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                current = {"type": match.group(1), "srcs": []}
                continue
            match = SRCS.match(line)
            if match and current is not None:
                current["srcs"] = match.group(1).split()
                continue
            match = BBOX.match(line)
            if match and current is not None:
                x1, y1, x2, y2 = (float(v) for v in match.group(1, 2, 3, 4))
                current.update(x=(x1 + x2) / 2, y=(y1 + y2) / 2, layer=match.group(5))
                markers.append(current)
                current = None
                continue
            sys.exit(f"markers: unparsed line {number}: {line.rstrip()}")
    if current is not None:
        sys.exit("markers: the last marker has no bbox line")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--tile", type=float, default=100.0)
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--png")
    parser.add_argument("--die", type=float, nargs=2, metavar=("W", "H"))
    parser.add_argument("--bin", type=float, default=5.0, help="um per pixel")
    args = parser.parse_args()

    markers = parse(args.report)
    print(f"markers {len(markers)}")
    by_type = collections.Counter((m["type"], m["layer"]) for m in markers)
    for (kind, layer), count in by_type.most_common():
        print(f"  {count:7d}  {kind} on {layer}")

    tiles = collections.defaultdict(list)
    for m in markers:
        tiles[(int(m["x"] // args.tile), int(m["y"] // args.tile))].append(m)
    print(f"densest {args.tile:g} um tiles (x0 y0 um: markers, leading types, sources)")
    for (tx, ty), inside in sorted(tiles.items(), key=lambda item: -len(item[1]))[: args.top]:
        kinds = collections.Counter(m["type"] for m in inside).most_common(2)
        sources = collections.Counter(s for m in inside for s in m["srcs"]).most_common(4)
        print(f"  {tx * args.tile:7.0f} {ty * args.tile:7.0f}: {len(inside):6d}  "
              + ", ".join(f"{k} {c}" for k, c in kinds) + "  | "
              + " ".join(f"{s}({c})" for s, c in sources))

    if args.png:
        if not args.die:
            sys.exit("markers: --png needs --die W H")
        write_png(args.png, markers, args.die, args.bin)


def write_png(path, markers, die, bin_um):
    """Markers per bin of bin_um, one pixel a bin, white to dark red,
    north up, the die's edge in grey."""
    import struct
    import zlib
    width, height = int(die[0] // bin_um) + 1, int(die[1] // bin_um) + 1
    counts = [[0] * width for _ in range(height)]
    for m in markers:
        col, row = int(m["x"] // bin_um), int(m["y"] // bin_um)
        if 0 <= col < width and 0 <= row < height:
            counts[height - 1 - row][col] += 1
    peak = max((c for line in counts for c in line), default=0) or 1
    raw = bytearray()
    for row, line in enumerate(counts):
        raw.append(0)
        for col, c in enumerate(line):
            if c == 0 and (row in (0, height - 1) or col in (0, width - 1)):
                raw += bytes((128, 128, 128))
                continue
            level = 0.0 if c == 0 else 0.25 + 0.75 * min(1.0, c / (0.2 * peak))
            raw += bytes((255, int(255 * (1 - level)), int(255 * (1 - level))))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        png.write(chunk(b"IEND", b""))

if __name__ == "__main__":
    main()
