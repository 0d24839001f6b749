"""Draw the global-route congestion report over the macro outlines as a PNG.

Usage: congestion_map.py DEF REPORT PNG
"""
import re
import struct
import sys
import zlib

WIDTH = 800


def read_def(path):
    units = 1000
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif "sky130_sram_" in line and line.lstrip().startswith("-"):
                fields = line.split()
                master = fields[2]
                place = re.search(r"\(\s*(\d+)\s+(\d+)\s*\)\s*(\w+)", line)
                if place is None:
                    place = re.search(r"\(\s*(\d+)\s+(\d+)\s*\)\s*(\w+)", next(handle))
                size = (683.1, 416.54) if "32x512" in master else (479.78, 397.5)
                x = int(place.group(1)) / units
                y = int(place.group(2)) / units
                macros.append((x, y, x + size[0], y + size[1]))
    return die, macros


def read_report(path):
    boxes = []
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as handle:
        for line in handle:
            found = pattern.search(line)
            if found:
                boxes.append(tuple(float(v) for v in found.groups()))
    return boxes


def main(def_path, report_path, png_path):
    die, macros = read_def(def_path)
    if die is None:
        sys.exit("congestion map: no DIEAREA in " + def_path)
    boxes = read_report(report_path)
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[(24, 24, 24)] * WIDTH for _ in range(height)]

    def fill(box, colour, grow=0):
        x0 = max(int((box[0] - die[0]) * scale) - grow, 0)
        x1 = min(int((box[2] - die[0]) * scale) + grow, WIDTH - 1)
        y0 = max(int((box[1] - die[1]) * scale) - grow, 0)
        y1 = min(int((box[3] - die[1]) * scale) + grow, height - 1)
        for y in range(y0, y1 + 1):
            row = pixels[height - 1 - y]
            for x in range(x0, x1 + 1):
                row[x] = colour

    for box in macros:
        fill(box, (110, 140, 170))
    # Each over-capacity edge is a few microns wide, so it is drawn enlarged.
    for box in boxes:
        fill(box, (230, 40, 40), grow=2)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(png_path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"congestion map: {len(macros)} macros, {len(boxes)} edges over the adjusted capacity")
    if len(macros) != 8:
        sys.exit("congestion map: expected 8 macros")


if __name__ == "__main__":
    main(*sys.argv[1:4])
