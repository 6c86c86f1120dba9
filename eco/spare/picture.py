#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import zlib

import numpy

# Drawn from the DEF and the LEF sizes, as the retire ECO's picture is: cells in grey,
# macros in blue, placement blockages hatched, each cluster's spare cells in red with a
# ring at the reach around its centre. Fill is left out, so free room shows white.
BACKGROUND = (255, 255, 255)
CELL = (200, 200, 200)
MACRO = (120, 150, 200)
BLOCKAGE = (235, 190, 120)
RING = (240, 140, 140)
SPARE = (200, 0, 0)
REACH = 150.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units, die, cells, blockages = 1000.0, None, [], []
    section = None
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('DIEAREA'):
            die = [float(n) / units for n in re.findall(r'-?\d+', line)[:4]]
        elif line.startswith(('COMPONENTS', 'BLOCKAGES')):
            section = line.split()[0]
        elif line.startswith('END '):
            section = None
        elif section == 'COMPONENTS':
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', line)
            if match:
                cells.append((match.group(1), match.group(2), int(match.group(4)) / units,
                              int(match.group(5)) / units, match.group(6)))
        elif section == 'BLOCKAGES' and 'PLACEMENT' in line:
            numbers = [int(value) / units for pair in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', line) for value in pair]
            blockages.append(numbers[:4])
    return die, cells, blockages


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


parser = argparse.ArgumentParser(description='Layout picture with the spare clusters marked.')
parser.add_argument('def_file')
parser.add_argument('png')
parser.add_argument('--clusters', required=True, help='cluster table of spare_list.py')
parser.add_argument('--width', type=int, default=1400)
parser.add_argument('--lef', nargs='+', required=True)
arguments = parser.parse_args()

sizes = lef_sizes(arguments.lef)
die, cells, blockages = read_def(arguments.def_file)
rows = [row for row in csv.reader(line for line in open(arguments.clusters) if not line.startswith('#'))]
centres = [(float(row[1]), float(row[2])) for row in rows[1:]]

scale = arguments.width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
image = numpy.full((height, arguments.width, 3), BACKGROUND, dtype=numpy.uint8)


def paint(x, y, w, h, colour, least=0):
    left = int((x - die[0]) * scale)
    right = max(left + least, int((x + w - die[0]) * scale))
    top = height - max(int((y + h - die[1]) * scale), int((y - die[1]) * scale) + least)
    bottom = height - int((y - die[1]) * scale)
    image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = colour


# Blockages
for x0, y0, x1, y1 in blockages:
    paint(x0, y0, x1 - x0, y1 - y0, BLOCKAGE)

# Cells and macros
spares = 0
for name, master, x, y, orient in cells:
    if master.startswith(('sg13g2_fill', 'sg13g2_decap')) or name.startswith('spare_'):
        continue
    w, h = sizes.get(master, (0.0, 0.0))
    if orient in ('E', 'W', 'FE', 'FW'):
        w, h = h, w
    paint(x, y, w, h, MACRO if master.startswith('RM_') else CELL)

# Reach rings
rows_px, columns_px = numpy.mgrid[0:height, 0:arguments.width]
for cx, cy in centres:
    px, py = (cx - die[0]) * scale, height - (cy - die[1]) * scale
    distance = numpy.hypot(columns_px - px, rows_px - py)
    image[numpy.abs(distance - REACH * scale) < 0.6] = RING

# Spare cells
for name, master, x, y, orient in cells:
    if name.startswith('spare_'):
        w, h = sizes.get(master, (0.0, 0.0))
        paint(x, y, w, h, SPARE, least=2)
        spares += 1
for cx, cy in centres:
    paint(cx - 3 / scale, cy - 3 / scale, 6 / scale, 6 / scale, SPARE, least=6)

write_png(arguments.png, image)
print('picture: %d spare cells in %d clusters drawn, %dx%d' % (spares, len(centres), arguments.width, height))
