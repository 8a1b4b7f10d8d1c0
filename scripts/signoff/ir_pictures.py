import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy

parser = argparse.ArgumentParser(description="drop maps of each rail from the voltage files of an ir run")
parser.add_argument("ir", type=Path)
parser.add_argument("--voltage", type=float, required=True)
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--worst", type=int, default=5)
args = parser.parse_args()

# glyphs of five columns and seven rows
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11001 11010 00010 00100 01000 01011 10011",
    "_": "00000 00000 00000 00000 00000 00000 11111", "-": "00000 00000 00000 11111 00000 00000 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000", ",": "00000 00000 00000 00000 01100 00100 01000",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111", "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
}


def text(image, row, column, words, size=2, colour=(255, 255, 255)):
    for character in words.upper():
        glyph = GLYPHS.get(character, GLYPHS[" "]).split()
        for y, line in enumerate(glyph):
            for x, bit in enumerate(line):
                if bit == "1":
                    image[row + y * size:row + (y + 1) * size, column + x * size:column + (x + 1) * size] = colour
        column += 6 * size


def colours(values):
    stops = numpy.array([0.0, 0.25, 0.5, 0.75, 1.0])
    table = numpy.array([(20, 30, 120), (0, 140, 220), (60, 200, 90), (250, 210, 40), (220, 30, 30)])
    return numpy.stack([numpy.interp(values, stops, table[:, channel]) for channel in range(3)], axis=-1)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def load(table, net):
    if not table.exists():
        sys.exit(f"FAIL no voltage file {table}")
    points = []
    with table.open() as handle:
        for row in csv.DictReader(handle):
            if row["Terminal"] != net:
                continue
            voltage = float(row["Voltage"])
            drop = args.voltage - voltage if net == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]),
                           100.0 * args.scale * drop / args.voltage, row["Instance"]))
    if not points:
        sys.exit(f"FAIL no {net} nodes in {table}")
    return points


def picture(level, net, pixels_per_um):
    points = load(args.ir / f"{level}_{net}.csv", net)
    xs = numpy.array([point[0] for point in points])
    ys = numpy.array([point[1] for point in points])
    drops = numpy.array([point[2] for point in points])
    worst = drops.max()

    # map, the worst nodes drawn last so that they stay visible
    margin, bar, title = 20, 90, 40
    width = int(numpy.ceil(xs.max() * pixels_per_um)) + 1
    height = int(numpy.ceil(ys.max() * pixels_per_um)) + 1
    image = numpy.zeros((height + 2 * margin + title, width + 2 * margin + bar, 3))
    image[:] = (12, 12, 16)
    order = numpy.argsort(drops)
    shades = colours(drops[order] / worst)
    dot = max(1, int(round(pixels_per_um)))
    for x, y, shade in zip(xs[order], ys[order], shades):
        column = margin + int(x * pixels_per_um)
        row = title + margin + height - 1 - int(y * pixels_per_um)
        image[max(row - dot // 2, 0):row + dot // 2 + 1, max(column - dot // 2, 0):column + dot // 2 + 1] = shade

    # each lane stands as one terminal at the top, marked with its drop
    for x, y, drop, instance in points:
        if not instance.startswith("u_lane"):
            continue
        column = margin + int(x * pixels_per_um)
        row = title + margin + height - 1 - int(y * pixels_per_um)
        image[row - 7:row + 8, column - 7:column + 8] = (255, 255, 255)
        image[row - 5:row + 6, column - 5:column + 6] = colours(numpy.array([drop / worst]))[0]
        text(image, row + 14, column - 24, instance, 1)
        text(image, row + 26, column - 24, f"{drop:.3f}%", 1)

    # scale from no drop to the worst, in % of the supply at the scaled power
    left = margin + width + 25
    top, bottom = title + margin, title + margin + height
    ramp = colours(numpy.linspace(1.0, 0.0, bottom - top))
    image[top:bottom, left:left + 16] = ramp[:, None, :]
    text(image, top, left + 20, f"{worst:.2f}", 1)
    text(image, bottom - 7, left + 20, "0", 1)
    text(image, 10, margin, f"{'TFS_' + level.upper()} {net} DROP AT {args.scale} X, WORST {worst:.3f}%", 2)

    path = args.out / f"tfs_{level}_ir_{net}.png"
    write_png(path, image)
    print(f"PICTURE {path} {len(points)} nodes, worst {worst:.3f}%")
    lanes = [point for point in points if point[3].startswith("u_lane")]
    cells = [point for point in points if not point[3].startswith("u_lane")]
    for kind, group in (("lane pins", lanes), ("cells", cells)):
        for x, y, drop, instance in sorted(group, key=lambda point: -point[2])[:args.worst]:
            print(f"WORST {level} {net} {kind} {instance} ({x:.2f}, {y:.2f}) um {drop:.3f}%")


args.out.mkdir(parents=True, exist_ok=True)
for net in ("VDD", "VSS"):
    picture("top", net, 1.0)
    picture("lane", net, 3.0)
