#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

SIDES = ("west", "east", "north", "south")

# Shape corners relative to the placement point, per DEF orientation.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def tokens(text):
    return re.findall(r"[()]|[^\s()]+", text)


def points(words, start):
    """Coordinate pairs in parentheses from words[start], and the index after them."""
    found = []
    index = start
    while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
        found.append((int(words[index + 1]), int(words[index + 2])))
        index += 4
    return found, index


# PARSING
def parse_pins(text):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise SystemExit("FAIL: the DEF lacks UNITS, DIEAREA or a PINS section")
    scale = float(units.group(1))
    corners, _ = points(tokens(die.group(1)), 0)
    die_box = (min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners))

    pins = []
    for statement in section.group(1).split(";"):
        words = tokens(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": [{"shapes": [], "place": None}]}
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            keyword = words[index + 1] if index + 1 < len(words) else ""
            port = pin["ports"][-1]
            if keyword == "DIRECTION":
                pin["direction"] = words[index + 2].lower()
                index += 3
            elif keyword == "USE":
                pin["use"] = words[index + 2]
                index += 3
            elif keyword == "PORT":
                if port["shapes"] or port["place"]:
                    pin["ports"].append({"shapes": [], "place": None})
                index += 2
            elif keyword in ("LAYER", "POLYGON"):
                layer = words[index + 2]
                index += 3
                while index < len(words) and words[index] not in ("(", "+"):
                    index += 1
                corners, index = points(words, index)
                if corners:
                    port["shapes"].append((layer, corners))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                corners, index = points(words, index + 2)
                orientation = words[index] if index < len(words) else ""
                if corners and orientation in ORIENTATIONS:
                    port["place"] = (corners[0], orientation)
                index += 1
            else:
                index += 2
        pins.append(pin)
    return scale, die_box, pins


# TABLE
def pin_rows(scale, die_box, pins):
    rows = []
    errors = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        if pin["direction"] is None:
            errors.append(f"pin {name} has no DIRECTION")
        layers = set()
        xs, ys = [], []
        for port in pin["ports"]:
            if not port["shapes"]:
                errors.append(f"pin {name} has no LAYER")
                continue
            if port["place"] is None:
                errors.append(f"pin {name} is not placed")
                continue
            (origin_x, origin_y), orientation = port["place"]
            for layer, corners in port["shapes"]:
                layers.add(layer)
                for x, y in corners:
                    dx, dy = ORIENTATIONS[orientation](x, y)
                    xs.append(origin_x + dx)
                    ys.append(origin_y + dy)
        if not xs:
            continue
        touches = [side for side, hit in zip(SIDES, (
            min(xs) <= die_box[0], max(xs) >= die_box[2], max(ys) >= die_box[3], min(ys) <= die_box[1])) if hit]
        if len(touches) != 1:
            where = "does not reach the die edge" if not touches else "sits at a corner"
            errors.append(f"pin {name} {where}")
            continue
        rows.append({
            "name": name,
            "direction": pin["direction"],
            "side": touches[0],
            "layer": " ".join(sorted(layers)),
            "x": (min(xs) + max(xs)) / 2 / scale,
            "y": (min(ys) + max(ys)) / 2 / scale,
        })
    if not rows and not errors:
        errors.append("the DEF has no signal pins")
    return rows, errors


def along(row):
    return row["y"] if row["side"] in ("west", "east") else row["x"]


def ordered(rows):
    return sorted(rows, key=lambda row: (SIDES.index(row["side"]), along(row), row["name"]))


def write_csv(rows, handle):
    handle.write("name,direction,side,layer,x_um,y_um\n")
    for row in ordered(rows):
        handle.write(f"{row['name']},{row['direction']},{row['side']},{row['layer']},{row['x']:.3f},{row['y']:.3f}\n")


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    ranges = []
    high = low = bits[0]
    for bit in bits[1:]:
        if bit == low - 1:
            low = bit
            continue
        ranges.append((high, low))
        high = low = bit
    ranges.append((high, low))
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)


def span(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if high - low < 0.0005 else f"{low:.3f} to {high:.3f}"


def write_rst(rows, handle):
    groups = {}
    for row in ordered(rows):
        match = re.fullmatch(r"(.+)\[(\d+)\]", row["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (row["name"], None)
        groups.setdefault((base, row["side"]), []).append((bit, row))

    handle.write(".. list-table::\n   :header-rows: 1\n\n")
    header = ("port", "bits", "direction", "side", "layers", "x (um)", "y (um)")
    cells = [header]
    for (base, side), members in groups.items():
        bits = [bit for bit, _ in members if bit is not None]
        members_rows = [row for _, row in members]
        port = f"{base}[{bit_ranges(bits)}]" if bits else base
        directions = sorted({row["direction"] for row in members_rows})
        layers = sorted({layer for row in members_rows for layer in row["layer"].split()})
        cells.append((f"``{port}``", str(len(members_rows)), ", ".join(directions), side, ", ".join(layers),
                      span([row["x"] for row in members_rows]), span([row["y"] for row in members_rows])))
    for line in cells:
        handle.write(f"   * - {line[0]}\n")
        for cell in line[1:]:
            handle.write(f"     - {cell}\n")


def main():
    parser = argparse.ArgumentParser(description="Pin table of a block from its DEF.")
    parser.add_argument("def_file", help="DEF, optionally gzipped")
    parser.add_argument("--csv", help="per-bit table (default: standard output)")
    parser.add_argument("--rst", help="table with one row per port or bus, for the documents")
    args = parser.parse_args()

    rows, errors = pin_rows(*parse_pins(read_def(args.def_file)))
    for error in errors:
        print(f"FAIL: {error}", file=sys.stderr)
    if errors:
        return 1

    if args.csv or not args.rst:
        if args.csv:
            with open(args.csv, "w") as handle:
                write_csv(rows, handle)
        else:
            write_csv(rows, sys.stdout)
    if args.rst:
        with open(args.rst, "w") as handle:
            write_rst(rows, handle)
    print(f"{len(rows)} signal pins", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
