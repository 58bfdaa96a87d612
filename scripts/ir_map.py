#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class MapError(Exception):
    pass


def read_voltages(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    points = []
    with stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise MapError(f"{path}: header {header} is not {','.join(HEADER)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise MapError(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise MapError(f"{path}:{number}: unparsed line {','.join(row)}")
            points.append((x, y, volts, f"{row[0]}/{row[1]}"))
    if not points:
        raise MapError(f"{path}: no voltages")
    return points


# PNG
def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# Dark blue at no drop through green and yellow to red at the limit, and magenta beyond it
def colour(fraction):
    if fraction > 1.0:
        return (230, 0, 230)
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 200)), (0.6, (60, 190, 60)), (0.8, (240, 220, 40)),
             (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", nargs=2, action="append", default=[], metavar=("NET", "CSV"))
    parser.add_argument("--ground", nargs=2, action="append", default=[], metavar=("NET", "CSV"))
    parser.add_argument("--supply", type=float, required=True, help="volts at the sources")
    parser.add_argument("--scale", type=float, default=1.25, help="of the analysed power")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=10.0, help="um a pixel")
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rails = [(net, path, True) for net, path in args.power] + [(net, path, False) for net, path in args.ground]
    if not rails:
        print("FAIL ir-map: no rail given")
        return 1

    width = int(args.die[0] / args.bin) + 1
    height = int(args.die[1] / args.bin) + 1
    gap = 10
    legend = 24
    image_width = len(rails) * width + (len(rails) - 1) * gap
    image_height = height + legend
    pixels = bytearray([235] * (image_width * image_height * 3))
    limit_volts = args.supply * args.limit / 100.0
    lines = [f"IR drop at {args.scale} times the analysed power, limit {args.limit}% of {args.supply} V "
             f"({limit_volts * 1000:.1f} mV)"]
    failures = 0

    for index, (net, path, is_power) in enumerate(rails):
        try:
            points = read_voltages(path)
        except MapError as error:
            print(f"FAIL ir-map: {error}")
            return 1
        worst = {}
        top = (0.0, None)
        for x, y, volts, pin in points:
            drop = (args.supply - volts if is_power else volts) * args.scale
            if not (0 <= x <= args.die[0] and 0 <= y <= args.die[1]):
                print(f"FAIL ir-map: {net} pin {pin} at ({x}, {y}) lies outside the die")
                return 1
            cell = (int(x / args.bin), int(y / args.bin))
            worst[cell] = max(worst.get(cell, drop), drop)
            if top[1] is None or drop > top[0]:
                top = (drop, (x, y, pin))
        left = index * (width + gap)
        for (column, row), drop in worst.items():
            rgb = colour(max(drop, 0.0) / limit_volts)
            offset = ((height - 1 - row) * image_width + left + column) * 3
            pixels[offset:offset + 3] = bytes(rgb)
        for column in range(width):
            rgb = colour(column / (width - 1))
            for row in range(height + 6, image_height - 4):
                offset = (row * image_width + left + column) * 3
                pixels[offset:offset + 3] = bytes(rgb)
        drop, (x, y, pin) = top
        percent = 100.0 * drop / args.supply
        verdict = "PASS" if percent <= args.limit else "FAIL"
        failures += verdict == "FAIL"
        lines.append(f"{verdict} {net}: {percent:.3f}% ({drop * 1000:.2f} mV) at {pin} ({x:.2f}, {y:.2f}), "
                     f"{len(points)} pins")

    write_png(args.png, image_width, image_height, pixels)
    lines.append(f"map {args.png}: rails left to right {' '.join(net for net, _, _ in rails)}, {args.bin} um a pixel, "
                 f"grey without pins, blue for no drop, red at the limit, magenta beyond it, and the bar below from no drop to the limit")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"FAIL ir-map: {failures} rail(s) over {args.limit}%")
        return 1
    print("PASS ir-map")
    return 0


if __name__ == "__main__":
    sys.exit(main())
