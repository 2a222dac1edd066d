#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py  Global-route congestion over a placed level
# ------------------------------------------------------------------
"""Draw the router's congestion report over the cells and blocks of a DEF.

Usage: congestion_map.py DEF REPORT PNG LEF... [--units "U1 U2 ..."]
"""

import re
import struct
import sys
import zlib

import numpy

MICRONS_PER_PIXEL = 0.5

# Unit colours, in the order of --units
UNIT_COLOURS = [
    (70, 110, 200), (80, 170, 80), (170, 110, 190), (170, 170, 60),
    (60, 170, 180), (120, 120, 200), (140, 190, 140), (190, 150, 200),
]
CELL_COLOUR = (150, 150, 150)
BLOCK_COLOUR = (215, 225, 235)
BLOCK_EDGE = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def fail(message):
    sys.stderr.write("congestion_map: %s\n" % message)
    sys.exit(1)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Die box in microns and placed components as (name, master, box)."""
    units = None
    die = None
    components = []
    in_components = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)"
                        r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = placed.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    fail("no LEF size for %s" % master)
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0 = float(x) / units
                y0 = float(y) / units
                components.append((name, master, (x0, y0, x0 + width, y0 + height)))
    if units is None or die is None or not components:
        fail("%s has no units, die area or placed components" % path)
    return die, components


def read_report(path):
    """Congested gcell edges as (usage / capacity, box)."""
    entries = []
    ratio = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("comment:"):
                fields = dict(item.split(":") for item in line[len("comment:"):].split())
                capacity = float(fields["capacity"])
                usage = float(fields["usage"])
                ratio = usage / capacity if capacity > 0 else 2.0
            elif line.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
                if ratio is None or len(numbers) < 4:
                    fail("unparsed entry in %s: %s" % (path, line))
                entries.append((ratio, numbers[:4]))
                ratio = None
            elif line and not line.startswith(("violation type", "srcs")):
                fail("unparsed line in %s: %s" % (path, line))
    return entries


def to_pixels(box, height):
    x0, y0, x1, y1 = [value / MICRONS_PER_PIXEL for value in box]
    return (int(x0), int(height - y1), max(int(x0) + 1, int(x1)), max(int(height - y1) + 1, int(height - y0)))


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main(argv):
    units = []
    if "--units" in argv:
        index = argv.index("--units")
        units = argv[index + 1].replace(",", " ").split()
        argv = argv[:index] + argv[index + 2:]
    if len(argv) < 4:
        fail(__doc__.strip().splitlines()[-1])
    def_path, report_path, png_path = argv[:3]

    sizes = read_sizes(argv[3:])
    die, components = read_def(def_path, sizes)
    entries = read_report(report_path)

    width = int(die[2] / MICRONS_PER_PIXEL) + 1
    height = int(die[3] / MICRONS_PER_PIXEL) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    # Blocks, then cells by unit
    for name, master, box in components:
        if box[2] - box[0] > 5.0 and box[3] - box[1] > 5.0:
            x0, y0, x1, y1 = to_pixels(box, height)
            image[y0:y1, x0:x1] = BLOCK_COLOUR
            image[y0:y1, [x0, x1 - 1]] = BLOCK_EDGE
            image[[y0, y1 - 1], x0:x1] = BLOCK_EDGE
    for name, master, box in components:
        if box[2] - box[0] > 5.0 or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        colour = CELL_COLOUR
        for index, unit in enumerate(units):
            if name.startswith(unit + "."):
                colour = UNIT_COLOURS[index % len(UNIT_COLOURS)]
                break
        x0, y0, x1, y1 = to_pixels(box, height)
        image[y0:y1, x0:x1] = colour

    # Congested edges, red at capacity to black at twice it
    heat = numpy.zeros((height, width))
    for ratio, box in entries:
        x0, y0, x1, y1 = to_pixels(box, height)
        heat[y0:y1, x0:x1] = numpy.maximum(heat[y0:y1, x0:x1], ratio)
    hot = heat > 1.0
    level = numpy.clip(heat - 1.0, 0.0, 1.0)
    image[hot, 0] = (255 * (1.0 - level[hot])).astype(numpy.uint8)
    image[hot, 1] = 0
    image[hot, 2] = 0

    write_png(png_path, image)
    worst = max([ratio for ratio, box in entries], default=0.0)
    print("congestion_map: %d congested edges, worst %.0f%% of capacity, %s" %
          (len(entries), 100.0 * worst, png_path))


if __name__ == "__main__":
    main(sys.argv[1:])
