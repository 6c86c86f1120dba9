#!/usr/bin/env python3
import argparse
import glob
import os
import re
import struct
import zlib

import numpy

# The layout view of the drawing tools cannot mark cells without a display, so the
# picture is drawn here from the DEF and the LEF sizes: rows of cells in grey, macros
# in blue and the marked cells in red.
BACKGROUND = (255, 255, 255)
CELL = (205, 205, 205)
MACRO = (120, 150, 200)
MARK = (220, 20, 20)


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
    units, die, cells = 1000.0, None, []
    inside = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('DIEAREA'):
            numbers = [float(n) for n in re.findall(r'-?\d+', line)]
            die = [n / units for n in numbers[:4]]
        elif line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', line)
            if match:
                x, y = float(match.group(4)) / units, float(match.group(5)) / units
                cells.append((match.group(1).replace('\\', ''), match.group(2), x, y, match.group(6)))
    return die, cells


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


parser = argparse.ArgumentParser(description='Layout picture with marked cells.')
parser.add_argument('def_file')
parser.add_argument('png')
parser.add_argument('--mark', help='file of instance names to mark, one a line')
parser.add_argument('--width', type=int, default=1200)
parser.add_argument('--lef', nargs='+', required=True)
arguments = parser.parse_args()

sizes = lef_sizes(arguments.lef)
die, cells = read_def(arguments.def_file)
marked = set()
if arguments.mark:
    marked = {line.strip().replace('\\', '') for line in open(arguments.mark) if line.strip()}

scale = arguments.width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
image = numpy.full((height, arguments.width, 3), BACKGROUND, dtype=numpy.uint8)


def paint(x, y, w, h, colour, least=0):
    left = int((x - die[0]) * scale)
    right = max(left + least, int((x + w - die[0]) * scale))
    top = height - max(int((y + h - die[1]) * scale), int((y - die[1]) * scale) + least)
    bottom = height - int((y - die[1]) * scale)
    image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = colour


found = 0
for name, master, x, y, orient in cells:
    w, h = sizes.get(master, (0.0, 0.0))
    if orient in ('E', 'W', 'FE', 'FW'):
        w, h = h, w
    paint(x, y, w, h, MACRO if master.startswith('RM_') else CELL)
for name, master, x, y, orient in cells:
    if name in marked:
        w, h = sizes.get(master, (0.0, 0.0))
        paint(x - 1.5 / scale, y - 1.5 / scale, w + 3 / scale, h + 3 / scale, MARK, least=3)
        found += 1

write_png(arguments.png, image)
print('picture: %d cells, %d of %d marked cells drawn, %dx%d' % (len(cells), found, len(marked), arguments.width, height))
