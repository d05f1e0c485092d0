#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static IR drop map and table per rail
# ============================================================================
# Usage: runs/ir_map.py IR_DIR POWER_TOML OUT_STEM
#   IR_DIR holds the sign-off's ir/VDD.voltage.csv and ir/VSS.voltage.csv.
#   Writes OUT_STEM_VDD.png and OUT_STEM_VSS.png and prints the tables.

import csv
import re
import struct
import sys
import zlib

SUPPLY_V = 0.7
FULL_SCALE_MV = 28.0
SCALE = 2
ROW_BANDS = [("south, y < 50", 0, 50), ("middle, 50 to 100", 50, 100), ("north, y >= 100", 100, 1e9)]
DISTANCE_BANDS = [0, 5, 10, 15, 20, 25, 30, 1e9]


def read_drop(path, rail):
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            volts = float(row[5])
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            points.append((float(row[3]), float(row[4]), drop * 1000, row[0]))
    return points


def read_sources(path):
    sources = {}
    for line in open(path):
        match = re.match(r"sources\.(\w+) = (.*)", line)
        if match:
            sources[match.group(1)] = [(float(x), float(y)) for x, y in
                                       re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', match.group(2))]
    return sources


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 120), (0, 160, 220), (0, 190, 0), (240, 220, 0), (220, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = min(int(fraction), len(stops) - 2)
    part = fraction - low
    return tuple(int(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(points, bumps, path):
    width = int(max(p[0] for p in points)) + 2
    height = int(max(p[1] for p in points)) + 2
    worst = {}
    for x, y, drop, _ in points:
        key = (int(x), int(y))
        worst[key] = max(worst.get(key, 0.0), drop)
    pixels = [[(255, 255, 255)] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), drop in worst.items():
        rgb = colour(drop / FULL_SCALE_MV)
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[(height - 1 - y) * SCALE + dy][x * SCALE + dx] = rgb
    # feed points in black
    for bx, by in bumps:
        for dy in range(-3, 4):
            for dx in range(-3, 4):
                row = (height - 1 - int(by)) * SCALE + dy
                column = int(bx) * SCALE + dx
                if 0 <= row < len(pixels) and 0 <= column < len(pixels[0]):
                    pixels[row][column] = (0, 0, 0)
    write_png(path, width * SCALE, height * SCALE, pixels)


def table(rail, points, bumps):
    columns = sorted({x for x, _ in bumps})
    worst = {}
    for x, y, drop, _ in points:
        distance = min(abs(x - c) for c in columns)
        band = next(i for i in range(len(DISTANCE_BANDS) - 1) if distance < DISTANCE_BANDS[i + 1])
        region = next(i for i, (_, low, high) in enumerate(ROW_BANDS) if low <= y < high)
        worst[(region, band)] = max(worst.get((region, band), 0.0), drop)
    top = max(points, key=lambda p: p[2])
    print(f"{rail}: worst {top[2]:.1f} mV ({top[2] / SUPPLY_V / 10:.2f}%) at {top[3]} ({top[0]:.3f}, {top[1]:.3f})")
    heads = [f"{DISTANCE_BANDS[i]:.0f}-{DISTANCE_BANDS[i + 1]:.0f}" if DISTANCE_BANDS[i + 1] < 1e9
             else f">{DISTANCE_BANDS[i]:.0f}" for i in range(len(DISTANCE_BANDS) - 1)]
    print(f"  {'worst drop (mV) by um from column':34s}" + "".join(f"{h:>7s}" for h in heads))
    for region, (name, _, _) in enumerate(ROW_BANDS):
        cells = [worst.get((region, band)) for band in range(len(heads))]
        print(f"  {name:34s}" + "".join(f"{c:7.1f}" if c is not None else f"{'-':>7s}" for c in cells))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ir_map.py IR_DIR POWER_TOML OUT_STEM")
    ir_dir, toml, stem = sys.argv[1:]
    sources = read_sources(toml)
    for rail in ("VDD", "VSS"):
        if rail not in sources:
            sys.exit(f"no sources.{rail} in {toml}")
        points = read_drop(f"{ir_dir}/{rail}.voltage.csv", rail)
        if not points:
            sys.exit(f"{ir_dir}/{rail}.voltage.csv holds no points")
        draw(points, sources[rail], f"{stem}_{rail}.png")
        table(rail, points, sources[rail])


main()
