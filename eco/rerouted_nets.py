#!/usr/bin/env python3
import argparse
import collections
import re

ROUTING = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD', 'SHIELD'}
PATH_OPTIONS = {'SHAPE', 'STYLE', 'MASK'}
ORIENTS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}
STATEMENT = re.compile(r'(?:^|\s)-\s(.*?)\s;(?=\s|$)', re.S)

Net = collections.namedtuple('Net', 'pins shapes special')


# DEF READING
def section(text, keyword):
    match = re.search(r'^%s \d+ ;$(.*?)^END %s$' % (keyword, keyword), text, re.M | re.S)
    return match.group(1) if match else ''


def via_layers(text):
    layers = {}
    for body in STATEMENT.findall(section(text, 'VIAS')):
        match = re.search(r'\+ LAYERS (\S+) \S+ (\S+)', body)
        if match:
            layers[body.split()[0]] = (match.group(1), match.group(2))
    return layers


def point(tokens, index, last):
    x, y = tokens[index + 1], tokens[index + 2]
    x = last[0] if x == '*' else int(x)
    y = last[1] if y == '*' else int(y)
    extension = tokens[index + 3] if tokens[index + 3] != ')' else None
    return (x, y), index + (5 if extension else 4), extension


def read_path(tokens, index, special, rule, vias, shapes):
    # Layer, then the width of a special wire, then options and points
    layer = tokens[index]
    index += 1
    width = ''
    style = rule
    if special and index < len(tokens) and tokens[index].isdigit():
        width = tokens[index]
        index += 1
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == '+' and tokens[index + 1] in PATH_OPTIONS:
            if tokens[index + 1] == 'SHAPE':
                style = tokens[index + 2] + (' ' + rule if rule else '')
            index += 3
        elif token == 'TAPER':
            style = ''
            index += 1
        elif token == 'TAPERRULE':
            style = tokens[index + 1]
            index += 2
        elif token == 'MASK':
            index += 2
        elif token == '(':
            here, index, extension = point(tokens, index, last)
            if last is not None:
                shapes.add(('wire', layer, width, style, extension or '', *min(last, here), *max(last, here)))
            last = here
        elif token == 'VIRTUAL':
            last, index, _ = point(tokens, index + 1, last)
        elif token == 'RECT':
            box = [int(value) for value in tokens[index + 2:index + 6]]
            shapes.add(('patch', layer, '', '', '', last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
            index += 7
        elif token == 'NEW' or token == '+':
            break
        else:
            # Via, with an orientation or an array
            name = token
            index += 1
            extra = []
            if index < len(tokens) and tokens[index] in ORIENTS:
                extra.append(tokens[index])
                index += 1
            if index < len(tokens) and tokens[index] == 'DO':
                extra.extend(tokens[index + 1:index + 7])
                index += 7
            shapes.add(('via', name, ' '.join(extra), '', '', last[0], last[1], last[0], last[1]))
            bottom, top = vias.get(name, (None, None))
            layer = top if layer == bottom else bottom if layer == top else layer + '/' + name
    return index


def read_net(body, special, vias):
    tokens = body.split()
    name = tokens[0].replace('\\', '')
    pins = set()
    index = 1
    while index < len(tokens) and tokens[index] == '(':
        end = tokens.index(')', index)
        pins.add((tokens[index + 1].replace('\\', ''), tokens[index + 2]))
        index = end + 1
    rule = ''
    match = re.search(r'\+ NONDEFAULTRULE (\S+)', body)
    if match:
        rule = match.group(1)
    shapes = set()
    routing = False
    while index < len(tokens):
        token = tokens[index]
        if token == '+' and tokens[index + 1] in ROUTING:
            index += 3 if tokens[index + 1] == 'SHIELD' else 2
            routing = True
            index = read_path(tokens, index, special, rule, vias, shapes)
        elif token == '+' and tokens[index + 1] in ('RECT', 'POLYGON', 'VIA'):
            # Shapes of special wiring outside a path
            end = index + 3
            while end < len(tokens) and tokens[end] not in ('+', 'NEW'):
                end += 1
            shapes.add((tokens[index + 1].lower(), tokens[index + 2], ' '.join(tokens[index + 3:end]), '', '', 0, 0, 0, 0))
            routing = False
            index = end
        elif token == 'NEW' and routing:
            index = read_path(tokens, index + 1, special, rule, vias, shapes)
        else:
            routing = routing and token != '+'
            index += 1
    return name, Net(frozenset(pins), joined(shapes), special)


def joined(shapes):
    # Collinear pieces of one track that touch or overlap become one wire, so that a
    # wire written in two pieces matches the same wire written whole.
    tracks = collections.defaultdict(list)
    whole = set()
    for shape in shapes:
        kind, layer, width, style, extension, x1, y1, x2, y2 = shape
        if kind != 'wire' or (x1 != x2 and y1 != y2):
            whole.add(shape)
        elif y1 == y2 and x1 != x2:
            tracks[(layer, width, style, extension, 'y', y1)].append((x1, x2))
        else:
            tracks[(layer, width, style, extension, 'x', x1)].append((y1, y2))
    for (layer, width, style, extension, axis, at), spans in tracks.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:] + [(None, None)]:
            if start is not None and start <= high:
                high = max(high, end)
                continue
            if axis == 'y':
                whole.add(('wire', layer, width, style, extension, low, at, high, at))
            else:
                whole.add(('wire', layer, width, style, extension, at, low, at, high))
            low, high = start, end
    return frozenset(whole)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    vias = via_layers(text)
    nets = {}
    for keyword, special in (('SPECIALNETS', True), ('NETS', False)):
        for body in STATEMENT.findall(section(text, keyword)):
            name, net = read_net(body, special, vias)
            nets[name] = net
    fill = set()
    for layer, boxes in re.findall(r'^\s*- LAYER (\S+)(.*?);', section(text, 'FILLS'), re.M | re.S):
        for box in re.findall(r'RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)', boxes):
            fill.add(('fill', layer, '', '', '', *map(int, box)))
    if fill:
        nets['(metal fill)'] = Net(frozenset(), frozenset(fill), True)
    return nets


def read_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            names.update(word.replace('\\', '') for word in line.split('#')[0].split())
    return names


def wiring_change(old, new):
    gone = collections.Counter(shape[0] for shape in old - new)
    added = collections.Counter(shape[0] for shape in new - old)
    words = []
    for kind, plural in (('wire', 'wires'), ('via', 'vias'), ('patch', 'patches'), ('rect', 'rectangles'),
                         ('polygon', 'polygons'), ('fill', 'fill')):
        if gone[kind] or added[kind]:
            words.append('%s -%d +%d' % (plural, gone[kind], added[kind]))
    return ', '.join(words)


# ARGUMENTS
parser = argparse.ArgumentParser(description='Nets whose routed wiring differs between two DEFs.')
parser.add_argument('start', help='DEF before the change')
parser.add_argument('result', help='DEF after the change')
parser.add_argument('--stage-nets', help='file of the nets that the stage itself routed again, one a line')
parser.add_argument('--list', help='file for the differing nets, one a line with class and change')
arguments = parser.parse_args()

start = read_def(arguments.start)
result = read_def(arguments.result)
listed = read_names(arguments.stage_nets) if arguments.stage_nets else set()
empty = Net(frozenset(), frozenset(), False)

# DIFFERING NETS
differing = sorted(name for name in start.keys() | result.keys()
                   if start.get(name, empty).shapes != result.get(name, empty).shapes)

# Renamed nets keep their pins under a new name.
removed = {start[name].pins: name for name in differing if name not in result and start[name].pins}
renamed = {}
for name in differing:
    if name not in start and result[name].pins in removed:
        renamed[name] = removed[result[name].pins]
        renamed[removed[result[name].pins]] = name

# CLASSES
TITLES = {
    'a': 'connectivity changed',
    'b': 'in the stage list',
    'c': 'routed again around other nets',
    'd': 'other',
}
rows = []
for name in differing:
    old = start.get(name, empty)
    new = result.get(name, empty)
    change = [wiring_change(old.shapes, new.shapes)]
    if old.special or new.special:
        group, kind = 'd', 'special net'
    elif name in renamed:
        group, kind = 'd', 'renamed'
        change.insert(0, '%s %s' % ('from' if name in result else 'to', renamed[name]))
    elif name not in start:
        group, kind = 'a', 'added'
    elif name not in result:
        group, kind = 'a', 'removed'
    elif old.pins != new.pins:
        group, kind = 'a', 'pins changed'
        change.insert(0, 'pins -%d +%d' % (len(old.pins - new.pins), len(new.pins - old.pins)))
    elif name in listed:
        group, kind = 'b', 'listed'
    elif not any(shape[0] == 'wire' for shape in old.shapes ^ new.shapes):
        group, kind = 'd', 'vias or patches only'
    else:
        group, kind = 'c', 'not listed'
    rows.append((group, name, ', '.join([kind] + [words for words in change if words]), kind, name in listed))

# STAGE NETS THAT DO NOT DIFFER
same = sorted(name for name in listed if (name in start or name in result)
              and start.get(name, empty).shapes == result.get(name, empty).shapes)
absent = sorted(name for name in listed if name not in start and name not in result)

# A net that gained or lost pins and kept its wiring is most likely open.
unwired = sorted(name for name in start.keys() & result.keys()
                 if start[name].pins != result[name].pins and start[name].shapes == result[name].shapes)

# REPORT
print('start  %s: %d nets, %d special' % (arguments.start, len(start), sum(net.special for net in start.values())))
print('result %s: %d nets, %d special' % (arguments.result, len(result), sum(net.special for net in result.values())))
print('nets with different wiring: %d' % len(differing))
for group, title in TITLES.items():
    members = [row for row in rows if row[0] == group]
    print('  (%s) %-32s %6d' % (group, title, len(members)))
    kinds = collections.Counter(row[3] for row in members)
    if group in 'ad' and members:
        for kind, count in sorted(kinds.items()):
            print('      %-30s %6d' % (kind, count))
    if group == 'a' and listed:
        print('      %-30s %6d' % ('of these in the stage list', sum(row[4] for row in members)))
if unwired:
    print('nets with changed pins and the same wiring: %d, such as %s' % (len(unwired), unwired[0]))
if listed:
    print('stage list: %d nets, %d with different wiring, %d with the same wiring, %d in neither DEF' % (
        len(listed), sum(row[4] for row in rows), len(same), len(absent)))

if arguments.list:
    with open(arguments.list, 'w') as handle:
        for group, name, detail, _, _ in rows:
            handle.write('%s\t%s\t%s\n' % (group, name, detail))
        for name in unwired:
            handle.write('unwired\t%s\tpins changed, wiring the same\n' % name)
        for name in same:
            handle.write('same\t%s\tlisted, wiring unchanged\n' % name)
        for name in absent:
            handle.write('absent\t%s\tlisted, in neither DEF\n' % name)
