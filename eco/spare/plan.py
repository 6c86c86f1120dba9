#!/usr/bin/env python3
import argparse
import math
import re

import numpy

# CLUSTER MIX
# Function, master and count of one cluster, in the order in which they are packed.
MIX = [
    ('flop', 'sg13g2_sdfrbpq_1', 1),
    ('clockgate', 'sg13g2_slgcp_1', 1),
    ('mux2', 'sg13g2_mux2_1', 1),
    ('xor2', 'sg13g2_xor2_1', 3),
    ('aoi21', 'sg13g2_a21oi_1', 3),
    ('oai21', 'sg13g2_o21ai_1', 1),
    ('nand2', 'sg13g2_nand2_1', 3),
    ('nor2', 'sg13g2_nor2_1', 1),
    ('buf', 'sg13g2_buf_4', 1),
    ('buf', 'sg13g2_buf_2', 3),
    ('inv', 'sg13g2_inv_4', 1),
    ('inv', 'sg13g2_inv_2', 4),
]
TIE = 'sg13g2_tielo'
TIE_FANOUT = 6

# SPACING
REACH = 150.0               # um, from any standard cell to the nearest cluster centre
FOCUS_REACH = 130.0         # um, from any register or clock gate of the units below
FOCUS = re.compile(r'^(u_xlookup|u_rob)\.')
PLAN_MARGIN = 6.0           # um, taken off both reaches while centres are chosen
PIN_CLEARANCE = 30.0        # um around each block pin
BIN = 10.0                  # um, raster of the centre search
WINDOW = 60.0               # um, square that must hold 1.5 times a cluster's area in free sites
WIRE_PENALTY = 20.0         # um of distance that one start wire over a spare's footprint costs
SPREAD = 40.0               # um from the centre, beyond which a site is taken only if no other is free
SEARCH_SITES = 250          # sites to each side of a cell's target that packing looks at


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        name, kind = None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'SITE' and len(words) == 2:
                name, kind = words[1], 'site'
            elif words[0] == 'MACRO':
                name, kind = words[1], 'macro'
                masters[name] = {'size': (0.0, 0.0), 'class': '', 'inputs': [], 'outputs': []}
            elif words[0] == 'SIZE' and name:
                size = (float(words[1]), float(words[3]))
                if kind == 'site':
                    sites[name] = size
                else:
                    masters[name]['size'] = size
            elif words[0] == 'CLASS' and kind == 'macro':
                masters[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif words[0] == 'PIN' and kind == 'macro':
                pin = words[1]
            elif words[0] == 'DIRECTION' and kind == 'macro':
                if words[1] == 'INPUT':
                    masters[name]['inputs'].append(pin)
                elif words[1] == 'OUTPUT':
                    masters[name]['outputs'].append(pin)
            elif words[0] == 'END' and len(words) == 2 and words[1] == name:
                name, kind = None, None
    return masters, sites


def read_def(path):
    design = {'rows': [], 'cells': [], 'pins': [], 'blockages': [], 'wires': [], 'units': 1000.0}
    section = None
    supply = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            design['units'] = float(line.split()[3])
        elif line.startswith('DIEAREA'):
            design['die'] = [int(n) for n in re.findall(r'-?\d+', line)[:4]]
        elif line.startswith('ROW '):
            words = line.split()
            design['rows'].append({'site': words[2], 'x': int(words[3]), 'y': int(words[4]), 'orient': words[5],
                                   'count': int(words[7]), 'step': int(words[11])})
        elif line.startswith(('COMPONENTS', 'PINS', 'BLOCKAGES', 'NETS')):
            section = line.split()[0]
        elif line.startswith('END '):
            section = None
        elif section == 'COMPONENTS':
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?(PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
                             line)
            if match:
                halo = re.search(r'\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)', line)
                design['cells'].append((match.group(1).replace('\\', ''), match.group(2), int(match.group(4)),
                                        int(match.group(5)), match.group(6),
                                        tuple(int(n) for n in halo.groups()) if halo else None))
        elif section == 'PINS':
            if line.lstrip().startswith('- '):
                supply = 'SPECIAL' in line or 'USE POWER' in line or 'USE GROUND' in line
            match = re.search(r'(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match and not supply:
                design['pins'].append((int(match.group(2)), int(match.group(3))))
        elif section == 'NETS' and ' Metal' in line:
            # Metal2 segments, and the Metal2 landings of the vias from Metal1 and to Metal3
            match = re.search(r'(?:ROUTED|NEW)\s+(Metal1|Metal2)\s+(.*)', line)
            if match:
                layer, text = match.groups()
                patch = re.search(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', text)
                points, x, y = [], None, None
                for word_x, word_y in re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)', re.sub(r'RECT\s*\([^)]*\)', '', text)):
                    x = x if word_x == '*' else int(word_x)
                    y = y if word_y == '*' else int(word_y)
                    points.append((x, y))
                if not points:
                    continue
                if patch and layer == 'Metal2':
                    left, bottom, right, top = (int(value) for value in patch.groups())
                    design['wires'].append((x + left, y + bottom, x + right, y + top))
                elif layer == 'Metal2' and len(points) == 2:
                    design['wires'].append(points[0] + points[1])
                elif re.search(r'\)\s+Via', text):
                    design['wires'].append(points[-1] + points[-1])
        elif section == 'BLOCKAGES' and 'PLACEMENT' in line:
            numbers = [int(value) for pair in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', line) for value in pair]
            design['blockages'].append(numbers[:4])
    return design


def disc(radius):
    span = int(math.ceil(radius / BIN))
    offsets = numpy.arange(-span, span + 1)
    return (offsets[None, :] ** 2 + offsets[:, None] ** 2) * BIN * BIN <= radius * radius


def kernel_sum(raster, kernel):
    # Sum of the raster over the kernel around every bin, by FFT.
    ny, nx = raster.shape
    ky, kx = kernel.shape
    shape = (ny + ky, nx + kx)
    total = numpy.fft.irfft2(numpy.fft.rfft2(raster, shape) * numpy.fft.rfft2(kernel.astype(float), shape), shape)
    return total[ky // 2:ky // 2 + ny, kx // 2:kx // 2 + nx]


parser = argparse.ArgumentParser(description='Cluster centres and sites of the spare cells.')
parser.add_argument('--def', dest='def_file', required=True, help='routed start DEF')
parser.add_argument('--lef', nargs='+', required=True)
parser.add_argument('--banned', required=True)
parser.add_argument('--out', required=True, help='plan file')
arguments = parser.parse_args()

masters, sites = read_lef(arguments.lef)
design = read_def(arguments.def_file)
units = design['units']
banned = set(open(arguments.banned).read().split())
for function, master, count in MIX + [('tie', TIE, 1)]:
    if master in banned or master not in masters:
        raise SystemExit('plan: %s is banned or has no LEF view' % master)


def dbu(microns):
    return int(round(microns * units))


def is_fill(master):
    return masters.get(master, {}).get('class') == 'CORE SPACER'


def is_macro(master):
    return masters.get(master, {}).get('class', '').startswith('BLOCK')


# FREE SITES
# Each row is cut where a cell other than fill stands, and where a placement blockage,
# a macro with its halo or the clearance of a block pin reaches into it.
forbidden = [tuple(box) for box in design['blockages']]
for name, master, x, y, orient, halo in design['cells']:
    if is_macro(master):
        width, height = masters[master]['size']
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        left, bottom, right, top = halo if halo else (0, 0, 0, 0)
        forbidden.append((x - left, y - bottom, x + dbu(width) + right, y + dbu(height) + top))
clearance = dbu(PIN_CLEARANCE)
for x, y in design['pins']:
    forbidden.append((x - clearance, y - clearance, x + clearance, y + clearance))

occupied = {}
for name, master, x, y, orient, halo in design['cells']:
    if is_fill(master) or is_macro(master):
        continue
    occupied.setdefault(y, []).append((x, x + dbu(masters[master]['size'][0])))

site_width, site_height = sites[design['rows'][0]['site']]
row_height = dbu(site_height)
segments = []
for row in design['rows']:
    x0, y0, step = row['x'], row['y'], row['step']
    x1 = x0 + row['count'] * step
    cuts = [(a, b) for a, b in occupied.get(y0, []) if b > x0 and a < x1]
    for box in forbidden:
        if box[1] < y0 + row_height and box[3] > y0 and box[2] > x0 and box[0] < x1:
            cuts.append((box[0], box[2]))
    start = x0
    for a, b in sorted(cuts):
        a = x0 + (a - x0) // step * step
        b = x0 - (x0 - b) // step * step
        if a > start:
            segments.append([y0, start, a, row['orient'], step])
        start = max(start, b)
    if x1 > start:
        segments.append([y0, start, x1, row['orient'], step])
rows_by_y = {}
for segment in segments:
    rows_by_y.setdefault(segment[0], []).append(segment)

# START WIRES
# The Metal2 tracks that a start wire or via crosses in each row. Tracks lie on the site
# edges, and a spare's pins reach up on the tracks of its own footprint.
row_ys = sorted(set(row['y'] for row in design['rows']))
row_index = {y: index for index, y in enumerate(row_ys)}
grid_x = min(row['x'] for row in design['rows'])
grid_step = design['rows'][0]['step']
tracks = int((design['die'][2] - grid_x) // grid_step) + 2
wired = numpy.zeros((len(row_ys), tracks), dtype=numpy.int32)
ys = numpy.array(row_ys)
for x0, y0, x1, y1 in design['wires']:
    first = int(numpy.searchsorted(ys, min(y0, y1) - row_height, side='right'))
    last = int(numpy.searchsorted(ys, max(y0, y1), side='right'))
    left = max(0, (min(x0, x1) - grid_x + grid_step // 2) // grid_step)
    right = min(tracks - 1, (max(x0, x1) - grid_x + grid_step // 2) // grid_step)
    wired[first:last, left:right + 1] = 1
wired_sums = numpy.concatenate([numpy.zeros((len(row_ys), 1), dtype=numpy.int32), numpy.cumsum(wired, axis=1)], axis=1)

# RASTERS
die = design['die']
nx = int(math.ceil((die[2] - die[0]) / units / BIN))
ny = int(math.ceil((die[3] - die[1]) / units / BIN))
cells = numpy.zeros((ny, nx))
focus = numpy.zeros((ny, nx))
free = numpy.zeros((ny, nx))
points, focus_points = [], []
for name, master, x, y, orient, halo in design['cells']:
    if is_fill(master) or is_macro(master):
        continue
    width, height = masters[master]['size']
    point = (x / units + width / 2, y / units + height / 2)
    points.append(point)
    column, row = min(int(point[0] / BIN), nx - 1), min(int(point[1] / BIN), ny - 1)
    cells[row, column] += 1
    if FOCUS.match(name) and masters[master]['outputs'] and 'CLK' in masters[master]['inputs']:
        focus_points.append(point)
        focus[row, column] += 1
wide = numpy.zeros((ny, nx))
widest = max(dbu(masters[master]['size'][0]) for _, master, _ in MIX)
for y0, a, b, orient, step in segments:
    row = min(int(y0 / units / BIN), ny - 1)
    for start in range(a, b, dbu(BIN)):
        end = min(b, start + dbu(BIN))
        free[row, min(int(start / units / BIN), nx - 1)] += (end - start) / units * site_height
        if b - a >= widest:
            wide[row, min(int(start / units / BIN), nx - 1)] = 1
points = numpy.array(points)
focus_points = numpy.array(focus_points)

cluster_area = sum(count * masters[master]['size'][0] * masters[master]['size'][1] for _, master, count in MIX)
inputs = sum(count * len(masters[master]['inputs']) for _, master, count in MIX)
ties = int(math.ceil(inputs / TIE_FANOUT))
cluster_area += ties * masters[TIE]['size'][0] * masters[TIE]['size'][1]
window = int(WINDOW / BIN)
roomy = kernel_sum(free, numpy.ones((window + 1, window + 1), dtype=bool)) >= 1.5 * cluster_area
# The flop needs a free run of its width within 30 um.
roomy &= kernel_sum(wide, disc(0.75 * SPREAD)) > 0.5

# CENTRES
# The raster bins that hold cells, and those that hold unit registers, are the points to
# reach, each with its own reach less the margin by which packing may move a centre.
# Points that no roomy place reaches, such as cells deep in the column channel between
# the strips, are left to the nearest cluster, and the reach report shows them.
bin_y, bin_x = numpy.mgrid[0:ny, 0:nx]
roomy_bins = numpy.argwhere(roomy)
roomy_points = (roomy_bins[:, ::-1] + 0.5) * BIN
targets = numpy.vstack([(numpy.argwhere(cells > 0)[:, ::-1] + 0.5) * BIN,
                        (numpy.argwhere(focus > 0)[:, ::-1] + 0.5) * BIN])
reaches = numpy.concatenate([numpy.full(int((cells > 0).sum()), REACH - PLAN_MARGIN),
                             numpy.full(int((focus > 0).sum()), FOCUS_REACH - PLAN_MARGIN)])


def nearest_roomy(point):
    return roomy_points[numpy.argmin(((roomy_points - point) ** 2).sum(axis=1))]


def reach_share(centres, points, limits):
    # Distance of each point to its nearest centre, as a share of its own reach.
    share = numpy.full(len(points), numpy.inf)
    owner = numpy.zeros(len(points), dtype=int)
    for index, centre in enumerate(centres):
        distance = numpy.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1]) / limits
        closer = distance < share
        share[closer] = distance[closer]
        owner[closer] = index
    return share, owner


reachable = numpy.zeros(len(targets), dtype=bool)
for start in range(0, len(targets), 1000):
    chunk = targets[start:start + 1000]
    distance = numpy.sqrt(((chunk[:, None, :] - roomy_points[None, ::4, :]) ** 2).sum(axis=2)).min(axis=1)
    reachable[start:start + 1000] = distance <= reaches[start:start + 1000] - BIN
targets, reaches = targets[reachable], reaches[reachable]

# A first set is taken greedily, each centre where it reaches the most points that no
# centre reaches yet.
open_cells = cells.copy()
open_focus = focus.copy()
reach_kernel = disc(REACH - PLAN_MARGIN)
focus_kernel = disc(FOCUS_REACH - PLAN_MARGIN)
focus_weight = reach_kernel.sum() / focus_kernel.sum()
centres = []
while True:
    score = kernel_sum(open_cells, reach_kernel) + focus_weight * kernel_sum(open_focus, focus_kernel)
    score[~roomy] = -1.0
    row, column = numpy.unravel_index(numpy.argmax(score), score.shape)
    if score[row, column] <= 0.5:
        break
    centres.append(((column + 0.5) * BIN, (row + 0.5) * BIN))
    distance = numpy.hypot(bin_x - column, bin_y - row) * BIN
    open_cells[distance <= REACH - PLAN_MARGIN] = 0
    open_focus[distance <= FOCUS_REACH - PLAN_MARGIN] = 0
centres = numpy.array(centres)
greedy_count = len(centres)


# Each centre then moves towards the point that it reaches worst, by steps that shrink,
# and a round is kept only if no point falls out of reach. A centre is dropped where
# the others, so moved, still reach every point.
def settle(centres, rounds):
    centres = centres.copy()
    for number in range(rounds):
        share, owner = reach_share(centres, targets, reaches)
        before = centres.copy()
        for index in range(len(centres)):
            mine = owner == index
            if mine.any():
                worst = numpy.argmax(numpy.where(mine, share, -1.0))
                centres[index] = nearest_roomy(centres[index] + (targets[worst] - centres[index]) * 0.5 / (number + 2))
        if reach_share(centres, targets, reaches)[0].max() > 1.0:
            centres = before
    return centres


centres = settle(centres, 30)
dropping = True
while dropping:
    dropping = False
    share, owner = reach_share(centres, targets, reaches)
    for index in numpy.argsort(numpy.bincount(owner, minlength=len(centres)))[:10]:
        trial = settle(numpy.delete(centres, index, axis=0), 10)
        if reach_share(trial, targets, reaches)[0].max() <= 1.0:
            centres = trial
            dropping = True
            break


# PACKING
# Each cell of a cluster takes the free site nearest the centre, largest cells first, in
# the row's orientation. Each start wire over the footprint counts as a longer way, since
# the router must move that wire for the spare's pins. A tie cell then goes beside each
# group of inputs.
def take(point, width):
    best = None
    for y0 in sorted(rows_by_y, key=lambda y: abs(y / units + site_height / 2 - point[1])):
        dy = abs(y0 / units + site_height / 2 - point[1])
        if best and dy >= best[0] or dy > SPREAD and best and best[0] < 1e6:
            break
        sums = wired_sums[row_index[y0]]
        for segment in rows_by_y[y0]:
            _, a, b, orient, step = segment
            if b - a < width:
                continue
            sites = width // step
            target = (dbu(point[0]) - width // 2 - a) // step
            first = max(0, target - SEARCH_SITES)
            last = min((b - a - width) // step, target + SEARCH_SITES)
            if last < first:
                continue
            offsets = numpy.arange(first, last + 1)
            left = (a - grid_x) // step + offsets
            crossed = sums[left + sites + 1] - sums[left]
            distance = numpy.hypot(((a + offsets * step + width / 2) / units - point[0]), dy)
            cost = distance + WIRE_PENALTY * crossed + numpy.where(distance > SPREAD, 1e6, 0.0)
            pick = int(numpy.argmin(cost))
            if best is None or cost[pick] < best[0]:
                best = (cost[pick], segment, a + int(offsets[pick]) * step, int(crossed[pick]))
    if best is None:
        raise SystemExit('plan: no free site of %.2f um near (%.1f, %.1f)' % (width / units, point[0], point[1]))
    cost, segment, x, crossed = best
    y0, a, b, orient, step = segment
    rows_by_y[y0].remove(segment)
    if x > a:
        rows_by_y[y0].append([y0, a, x, orient, step])
    if b > x + width:
        rows_by_y[y0].append([y0, x + width, b, orient, step])
    crossings.append(crossed)
    return x, y0, orient


crossings = []


def cell_width(master):
    return dbu(masters[master]['size'][0])


def pack(cluster, centre):
    placed = []
    counters = {}
    for function, master, count in MIX:
        for _ in range(count):
            number = counters.get(function, 0)
            counters[function] = number + 1
            x, y, orient = take(centre, cell_width(master))
            placed.append(['spare_%s_%s_%d' % (cluster, function, number), master, x, y, orient])
    groups, group, fanout = [], [], 0
    for name, master, x, y, orient in sorted(placed, key=lambda cell: (cell[3], cell[2])):
        inputs = len(masters[master]['inputs'])
        if fanout + inputs > TIE_FANOUT:
            groups.append(group)
            group, fanout = [], 0
        group.append((name, master, x, y))
        fanout += inputs
    groups.append(group)
    pins = []
    for number, group in enumerate(groups):
        point = (sum(x + cell_width(master) / 2 for _, master, x, y in group) / len(group) / units,
                 sum(y for _, master, x, y in group) / len(group) / units + site_height / 2)
        x, y, orient = take(point, cell_width(TIE))
        tie = 'spare_%s_tielo_%d' % (cluster, number)
        placed.append([tie, TIE, x, y, orient])
        for name, master, _, _ in group:
            for pin in masters[master]['inputs']:
                pins.append((name, pin, tie))
    cx = sum(x + cell_width(master) / 2 for _, master, x, y, orient in placed) / len(placed) / units
    cy = sum(y for _, master, x, y, orient in placed) / len(placed) / units + site_height / 2
    return (cluster, (cx, cy), centre, placed, pins)


plan = [pack('c%03d' % index, centre) for index, centre in enumerate(centres)]

# REACH
# Packing moves a centre to the mean of its cells. A cell that this leaves beyond its
# reach, where a roomy place could reach it, gets a cluster at the roomy place nearest to it.
reachable_bins = {(int(x // BIN), int(y // BIN), limit) for (x, y), limit in zip(targets, reaches)}


def misses():
    actual = numpy.array([entry[1] for entry in plan])
    far = []
    for group, limit in ((points, REACH), (focus_points, FOCUS_REACH)):
        nearest = numpy.sqrt(((group[:, None, :] - actual[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        for index in numpy.nonzero(nearest > limit)[0]:
            x, y = group[index]
            if (int(x // BIN), int(y // BIN), limit - PLAN_MARGIN) in reachable_bins:
                far.append((nearest[index] - limit, (x, y)))
    return sorted(far, reverse=True)


# A second cluster at the roomy place of an earlier one would only spread over the sites
# around it, so a miss whose place already holds one is left to the nearest cluster.
added = 0
reach_places = set()
left_out = set()
while True:
    far = [miss for miss in misses() if miss[1] not in left_out]
    if not far:
        break
    place = nearest_roomy(numpy.array(far[0][1]))
    if tuple(place) in reach_places:
        left_out.add(far[0][1])
        continue
    reach_places.add(tuple(place))
    plan.append(pack('c%03d' % len(plan), place))
    added += 1

# PLAN FILE
actual = numpy.array([entry[1] for entry in plan])
nearest = numpy.sqrt(((points[:, None, :] - actual[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
focus_nearest = numpy.sqrt(((focus_points[:, None, :] - actual[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
worst = int(numpy.argmax(nearest))

with open(arguments.out, 'w') as handle:
    handle.write('# generated by eco/spare/plan.py from %s\n' % arguments.def_file)
    handle.write('clearance\t%.1f\n' % PIN_CLEARANCE)
    handle.write('reach\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%d\n' % (
        nearest.max(), focus_nearest.max(), points[worst][0], points[worst][1], len(points), len(focus_points)))
    for cluster, (cx, cy), centre, placed, pins in plan:
        handle.write('cluster\t%s\t%.2f\t%.2f\t%d\n' % (cluster, cx, cy, len(placed)))
        for name, master, x, y, orient in placed:
            handle.write('cell\t%s\t%s\t%s\t%d\t%d\t%s\n' % (cluster, name, master, x, y, orient))
        for name, pin, tie in pins:
            handle.write('pin\t%s\t%s\t%s\n' % (name, pin, tie))

area = sum(masters[master]['size'][0] * masters[master]['size'][1]
           for entry in plan for _, master, _, _, _ in entry[3])
tie_count = sum(1 for entry in plan for _, master, _, _, _ in entry[3] if master == TIE)
spread_most = max(math.hypot((x + cell_width(master) / 2) / units - entry[1][0], y / units + site_height / 2 - entry[1][1])
                  for entry in plan for _, master, x, y, _ in entry[3])
print('plan: %d clusters of %d cells, %d tie cells, %.0f um2, cells up to %.1f um from their centre'
      % (len(plan), sum(count for _, _, count in MIX), tie_count, area, spread_most))
print('plan: centres %d greedy, %d settled, %d added for reach, %d spares under start wires (%d wire crossings)'
      % (greedy_count, len(plan) - added, added, sum(1 for crossed in crossings if crossed), sum(crossings)))
print('plan: reach %.1f um, %.1f um from the unit registers, %d cells beyond %.0f um, worst at (%.1f, %.1f)'
      % (nearest.max(), focus_nearest.max(), (nearest > REACH).sum(), REACH, points[worst][0], points[worst][1]))
