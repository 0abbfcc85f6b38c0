#!/usr/bin/env python3
import csv
import struct
import sys
import zlib

CELL_UM = 1.0
SCALE = 3


def colour(fraction):
    # Blue for no drop through green and yellow to red at the largest drop.
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 80)), (0.66, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_map.py VOLTAGE_CSV SUPPLY_VOLTS GROUND|POWER OUT_PNG")
    table, supply, kind, out_png = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]

    worst = {}
    with open(table) as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = supply - volts if kind == "POWER" else volts
            key = (int(x / CELL_UM), int(y / CELL_UM))
            worst[key] = max(worst.get(key, 0.0), drop)
    if not worst:
        sys.exit(f"no voltages in {table}")

    columns = max(x for x, _ in worst) + 1
    rows = max(y for _, y in worst) + 1
    largest = max(worst.values())
    pixels = []
    for y in reversed(range(rows)):
        line = []
        for x in range(columns):
            rgb = colour(worst[(x, y)] / largest) if (x, y) in worst else (0, 0, 0)
            line.extend([rgb] * SCALE)
        pixels.extend([line] * SCALE)
    write_png(out_png, columns * SCALE, rows * SCALE, pixels)
    print(f"{out_png}: largest drop {1000 * largest:.1f} mV ({100 * largest / supply:.2f}% of {supply} V)")


if __name__ == "__main__":
    main()
