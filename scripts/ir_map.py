#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ("VDD", "VSS")


def fail(text):
    print(f"FAIL  IR map: {text}")
    sys.exit(1)


def read_voltages(path, volts, rail):
    # Every row is one instance terminal, with its place in um and its voltage in V.
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path} has the header {header}, expected {HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                instance, _, _, x, y, voltage = row
                x, y, voltage = float(x), float(y), float(voltage)
            except ValueError:
                fail(f"{path} line {number} is not understood: {row}")
            if not -1e-6 <= voltage <= volts + 1e-6:
                fail(f"{path} line {number} has {voltage} V, outside 0 to {volts} V")
            drop = (volts - voltage) if rail == "VDD" else voltage
            rows.append((instance.replace("\\", ""), x, y, 100.0 * drop / volts))
    if not rows:
        fail(f"{path} holds no voltages")
    return rows


def read_placements(def_path, master):
    # The units' origins and orientations, from the cluster's COMPONENTS section.
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\b.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    placements = {}
    units = None
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name, x, y, orient = match.groups()
                    placements[name.replace("\\", "")] = (int(x), int(y), orient)
    if units is None:
        fail(f"{def_path} has no UNITS line")
    if not placements:
        fail(f"{def_path} places no {master}")
    return {name: (x / units, y / units, orient) for name, (x, y, orient) in placements.items()}


def die_size(def_path):
    with open(def_path) as stream:
        units = None
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) < 4:
                    break
                xs, ys = numbers[0::2], numbers[1::2]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
    fail(f"{def_path} has no readable DIEAREA")


def place(x, y, width, height, origin_x, origin_y, orient):
    if orient == "N":
        return origin_x + x, origin_y + y
    if orient == "FN":
        return origin_x + width - x, origin_y + y
    if orient == "FS":
        return origin_x + x, origin_y + height - y
    if orient == "S":
        return origin_x + width - x, origin_y + height - y
    fail(f"orientation {orient} is not handled")


def colour(fraction):
    # Blue through green and yellow to red up to the limit, white above it.
    if fraction > 1.0:
        return (255, 255, 255)
    fraction = max(0.0, fraction)
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 90)), (0.7, (240, 210, 40)), (1.0, (200, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the cluster with the unit's own drop in each copy, scaled to a load")
    parser.add_argument("--unit-ir", type=pathlib.Path, required=True, help="the unit's sign-off ir folder")
    parser.add_argument("--cluster-ir", type=pathlib.Path, required=True, help="the cluster's sign-off ir folder")
    parser.add_argument("--unit-def", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--unit-master", default="vector_unit")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True, help="load over the analysed load")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--png", type=pathlib.Path)
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    args = parser.parse_args()

    unit_width, unit_height = die_size(args.unit_def)
    die_width, die_height = die_size(args.cluster_def)
    placements = read_placements(args.cluster_def, args.unit_master)

    verdicts = []
    maps = []
    for rail in RAILS:
        unit_rows = read_voltages(args.unit_ir / f"{rail}.voltage.csv", args.volts, rail)
        cluster_rows = read_voltages(args.cluster_ir / f"{rail}.voltage.csv", args.volts, rail)

        # The top's drop under a unit is the worst at any terminal inside its outline, its
        # own supply pins included, so the sum is an upper bound at every point.
        under_unit = {}
        for name, (origin_x, origin_y, orient) in placements.items():
            width, height = (unit_width, unit_height)
            inside = [drop for instance, x, y, drop in cluster_rows
                      if instance == name or (origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height)]
            if not inside:
                fail(f"{rail}: no cluster voltage at or inside {name}")
            under_unit[name] = max(inside)

        unit_worst = max(drop for _, _, _, drop in unit_rows)
        top_worst = max(drop for instance, _, _, drop in cluster_rows if instance not in placements)
        total = args.scale * max([top_worst] + [under_unit[name] + unit_worst for name in placements])
        worst_unit = max(placements, key=lambda name: under_unit[name])
        verdicts.append((rail, total))
        print(f"  {rail} at {args.scale:g} x load: {total:.2f}% (top cells {args.scale * top_worst:.2f}%, "
              f"top under {worst_unit} {args.scale * under_unit[worst_unit]:.2f}% + unit {args.scale * unit_worst:.2f}%)")

        if args.png:
            columns = int(die_width / args.um_per_pixel) + 1
            rows = int(die_height / args.um_per_pixel) + 1
            grid = [[0.0] * columns for _ in range(rows)]

            def mark(x, y, drop):
                column = min(columns - 1, max(0, int(x / args.um_per_pixel)))
                row = min(rows - 1, max(0, int(y / args.um_per_pixel)))
                grid[row][column] = max(grid[row][column], args.scale * drop)

            for instance, x, y, drop in cluster_rows:
                if instance not in placements:
                    mark(x, y, drop)
            for name, (origin_x, origin_y, orient) in placements.items():
                for _, x, y, drop in unit_rows:
                    mark(*place(x, y, unit_width, unit_height, origin_x, origin_y, orient), drop + under_unit[name])
            maps.append([[colour(value / args.limit_pct) for value in row] for row in reversed(grid)])

    if args.png:
        gap = [(255, 255, 255)] * 8
        pixels = [left + gap + right for left, right in zip(maps[0], maps[1])]
        args.png.parent.mkdir(parents=True, exist_ok=True)
        write_png(args.png, pixels)
        print(f"map of VDD (left) and VSS (right) drop written to {args.png}, red at {args.limit_pct:g}%")

    passed = all(total <= args.limit_pct for _, total in verdicts)
    figures = ", ".join(f"{rail} {total:.2f}%" for rail, total in verdicts)
    print(f"{'PASS' if passed else 'FAIL'}  IR drop of both levels at {args.scale:g} x full load: {figures}, "
          f"at most {args.limit_pct:g}% a rail")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
