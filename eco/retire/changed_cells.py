#!/usr/bin/env python3
import argparse
import collections
import re

# Fill is taken out and put back by the stage under new names, so it is left out.
FILL = re.compile(r'^(FILLER|FILL|TAP|DECAP)', re.I)


def components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
            if match and not FILL.match(match.group(1)):
                cells[match.group(1)] = match.group(2)
    return cells


parser = argparse.ArgumentParser(description='Cells that an ECO added to and removed from a DEF.')
parser.add_argument('start')
parser.add_argument('final')
parser.add_argument('--added', help='file for the names of the added cells, one a line')
arguments = parser.parse_args()

start = components(arguments.start)
final = components(arguments.final)
added = sorted(set(final) - set(start))
removed = sorted(set(start) - set(final))
resized = sorted(name for name in set(start) & set(final) if start[name] != final[name])

if arguments.added:
    with open(arguments.added, 'w') as handle:
        handle.writelines(name + '\n' for name in added)

print('added %d, removed %d, resized %d' % (len(added), len(removed), len(resized)))
for title, names, table in (('added', added, final), ('removed', removed, start)):
    print('%s by master:' % title)
    for master, count in sorted(collections.Counter(table[name] for name in names).items()):
        print('  %-24s %5d' % (master, count))
