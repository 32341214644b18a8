#!/usr/bin/env python3
"""Picture of a rail's static IR drop over the die, from a sign-off voltage file.

Usage: ir_map.py LEVEL IR_DIR OUT_DIR [--rail VDD --rail VSS] [--width 800] [--scale-mv MV]

Writes OUT_DIR/LEVEL_RAIL_ir.png for each rail: the worst drop in each bin of
the die, from dark (none) to yellow (the top of the scale), grey where the file
has no point, and a cross at the worst point. The colour bar on the right is
labelled in mV. The scale runs from 0 to the rail's worst drop unless
--scale-mv fixes it, so that pictures can be compared.
"""
import argparse
import csv
import re
import struct
import sys
import zlib

RAMP = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
EMPTY = (150, 150, 150)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
BIN_UM = 1.08

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    " ": ["00000"] * 7,
}


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(fraction), len(RAMP) - 2)
    part = fraction - index
    low, high = RAMP[index], RAMP[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def read_points(path, nominal):
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 6 or header[5].strip() != "Voltage":
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row[3]), float(row[4]), abs(float(row[5]) - nominal)))
            except (ValueError, IndexError):
                raise ValueError(f"{path}:{number}: cannot parse {row}")
    if not points:
        raise ValueError(f"{path} holds no voltage")
    return points


def supply_volts(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^set ::so::volts "([\d.eE+-]+)"', line)
            if match:
                return float(match.group(1))
    raise ValueError(f"no supply voltage (set ::so::volts) in {path}")


def text(canvas, left, top, string, scale=2):
    for glyph in string:
        rows = GLYPHS.get(glyph, GLYPHS[" "])
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            canvas[top + row * scale + dy][left + column * scale + dx] = INK
        left += 6 * scale
    return left


def write_png(path, canvas):
    height, width = len(canvas), len(canvas[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in canvas)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(points, rail, width, scale_mv):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    span_x, span_y = max(right - left, BIN_UM), max(top - bottom, BIN_UM)

    # map area, then a colour bar with its labels to the right
    legend = 110
    title = 30
    map_width = width - legend - 10
    map_height = max(int(map_width * span_y / span_x), 20)
    bins_x = max(1, min(map_width, int(span_x / BIN_UM)))
    bins_y = max(1, min(map_height, int(span_y / BIN_UM)))

    worst = [[None] * bins_x for _ in range(bins_y)]
    peak = max(points, key=lambda point: point[2])
    for x, y, drop in points:
        column = min(int((x - left) / span_x * bins_x), bins_x - 1)
        row = min(int((top - y) / span_y * bins_y), bins_y - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    top_mv = scale_mv if scale_mv else 1000 * peak[2]
    top_mv = top_mv or 1e-3
    height = title + map_height + 10
    canvas = [[BACKGROUND] * width for _ in range(height)]
    for py in range(map_height):
        row = py * bins_y // map_height
        line = canvas[title + py]
        for px in range(map_width):
            value = worst[row][px * bins_x // map_width]
            line[5 + px] = EMPTY if value is None else colour(1000 * value / top_mv)

    # worst point
    cx = 5 + min(int((peak[0] - left) / span_x * map_width), map_width - 1)
    cy = title + min(int((top - peak[1]) / span_y * map_height), map_height - 1)
    for offset in range(-6, 7):
        for x, y in ((cx + offset, cy), (cx, cy + offset)):
            if 5 <= x < 5 + map_width and title <= y < title + map_height:
                canvas[y][x] = (255, 0, 0) if abs(offset) > 1 else (255, 255, 255)

    # colour bar, top of scale at the top
    bar_left = map_width + 15
    for py in range(map_height):
        shade = colour(1 - py / max(map_height - 1, 1))
        for px in range(bar_left, bar_left + 16):
            canvas[title + py][px] = shade
    label = f"{top_mv:.2f}"
    text(canvas, bar_left + 20, title, label)
    text(canvas, bar_left + 20, title + map_height - 14, "0")
    text(canvas, bar_left + 20, title + map_height // 2 - 7, "mV")
    text(canvas, 5, 6, f"{rail} 0-{top_mv:.2f} mV")
    return canvas, (left, right, bottom, top), peak, top_mv


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("ir_dir")
    parser.add_argument("out_dir")
    parser.add_argument("--rail", action="append")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--scale-mv", type=float)
    parser.add_argument("--volts", type=float, help="supply voltage, where IR_DIR holds no sign-off script")
    parser.add_argument("--suffix", default="", help="added to each picture's name")
    args = parser.parse_args()

    status = 0
    for rail in args.rail or ["VDD", "VSS"]:
        try:
            volts = args.volts if args.volts else supply_volts(f"{args.ir_dir}/{rail}.tcl")
            points = read_points(f"{args.ir_dir}/{rail}.voltage.csv", volts if rail == "VDD" else 0.0)
        except (OSError, ValueError) as error:
            print(f"FAIL {args.level} {rail}: {error}")
            status = 1
            continue
        canvas, (left, right, bottom, top), peak, top_mv = draw(points, rail, args.width, args.scale_mv)
        path = f"{args.out_dir}/{args.level}_{rail}_ir{args.suffix}.png"
        write_png(path, canvas)
        print(f"{path}: {args.level} {rail} static drop over ({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f}) um, "
              f"scale 0 to {top_mv:.2f} mV ({100 * top_mv / 1000 / volts:.3f}% of {volts:g} V), "
              f"worst {1000 * peak[2]:.2f} mV at ({peak[0]:.2f}, {peak[1]:.2f}), {len(canvas[0])}x{len(canvas)} px")
    return status


if __name__ == "__main__":
    sys.exit(main())
