"""Detours of the global routes and TopMetal1 use over the macro rows.

Usage: python3 flow/detours.py <def> <guide> [limit_um]

<def> is a DEF of the database the global router started from (for the pin
positions: each net's instances and ports), <guide> the guide file that
global_route wrote. A net's route length is counted as the number of 7.2 um
gcells its guides cover on any layer, times 7.2 um; its detour is that length
less the half perimeter of its pins' box. The script prints how many nets
detour by more than 100, 200 and 400 um (or by more than limit_um), where the
longest detours run (round the rows' west end, east of the macros, or between),
the 20 longest, and at the middle of each macro row how many nets cross it on
TopMetal1 in each 7.2 um column over the macros.

The guide file holds the routes of the stage's first global route, before its
repair, so it shows where the router sent the nets of the placed design.
"""
import collections
import re
import sys

GCELL = 7200  # database units (nm) of a global routing cell


def read_def(path):
    text = open(path).read()
    comps, pins, nets, macros = {}, {}, {}, []
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    if not section:
        sys.exit('detours: no COMPONENTS section in ' + path)
    for record in section.group(1).split(';'):
        m = re.search(r'-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', record, re.S)
        if m:
            comps[m.group(1)] = (int(m.group(3)), int(m.group(4)))
            if m.group(2).startswith('RM_IHPSG13'):
                macros.append((m.group(1), int(m.group(3)), int(m.group(4))))
    section = re.search(r'\nPINS \d+ ;(.*?)\nEND PINS', text, re.S)
    if section:
        for record in section.group(1).split(';'):
            m = re.search(r'-\s+(\S+).*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', record, re.S)
            if m:
                pins[m.group(1)] = (int(m.group(2)), int(m.group(3)))
    section = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    if not section:
        sys.exit('detours: no NETS section in ' + path)
    for record in section.group(1).split(';\n'):
        m = re.match(r'\s*-\s+(\S+)(.*)', record, re.S)
        if not m:
            continue
        points = []
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', m.group(2).split('+ ROUTED')[0]):
            if inst == 'PIN':
                if pin in pins:
                    points.append(pins[pin])
            elif inst in comps:
                points.append(comps[inst])
        nets[m.group(1).replace('\\', '')] = points
    return nets, macros


def read_guides(path):
    name, boxes = None, []
    for line in open(path):
        fields = line.split()
        if fields == ['(']:
            boxes = []
        elif fields == [')']:
            yield name, boxes
        elif len(fields) == 5:
            boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
        elif len(fields) == 1:
            name = fields[0].replace('\\', '')
        else:
            sys.exit('detours: unparsed guide line: ' + line.rstrip())


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    nets, macros = read_def(sys.argv[1])
    if not macros:
        sys.exit('detours: no macros in ' + sys.argv[1])
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 400.0
    # Macro rows by their y origin; the macros of this block are 118.78 um tall
    rows = sorted({y for _, _, y in macros})
    row_height = 118780
    x_first = min(x for _, x, _ in macros)
    x_last = max(x for _, x, _ in macros) + 784480
    results, crossing = [], collections.defaultdict(set)
    routed = 0
    for name, boxes in read_guides(sys.argv[2]):
        for x1, y1, x2, y2, layer in boxes:
            if layer != 'TopMetal1':
                continue
            for row in rows:
                middle = row + row_height // 2
                if y1 <= middle <= y2:
                    for x in range(x1, x2, GCELL):
                        crossing[(row, x // GCELL)].add(name)
        points = nets.get(name)
        if not points or len(points) < 2:
            continue
        routed += 1
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000
        cells = set()
        for x1, y1, x2, y2, _ in boxes:
            for x in range(x1, x2, GCELL):
                for y in range(y1, y2, GCELL):
                    cells.add((x, y))
        length = len(cells) * GCELL / 1000
        west = min(b[0] for b in boxes) / 1000
        east = max(b[2] for b in boxes) / 1000
        results.append((length - half_perimeter, name, half_perimeter, length, west, east))
    if not routed:
        sys.exit('detours: no net of the guide file has two placed pins in the DEF')
    results.sort(reverse=True)
    print('nets with guides and two or more pins: %d' % routed)
    for bound in (100.0, 200.0, limit):
        print('detour over %.0f um: %d nets' % (bound, sum(1 for r in results if r[0] > bound)))
    where = collections.Counter()
    for detour, _, _, _, west, east in results:
        if detour <= limit:
            break
        if west * 1000 < x_first:
            where['round the west end of the rows'] += 1
        elif east * 1000 > x_last:
            where['east of the macros (x > %.0f um)' % (x_last / 1000)] += 1
        else:
            where['between'] += 1
    for key, count in where.most_common():
        print('  %s: %d' % (key, count))
    for detour, name, hp, length, west, east in results[:20]:
        print('  %6.0f um  %-50s pins %5.0f um, route %5.0f um, x %5.0f to %5.0f' %
              (detour, name[:50], hp, length, west, east))
    columns = range(x_first // GCELL, x_last // GCELL)
    for row in rows:
        counts = [len(crossing[(row, c)]) for c in columns]
        histogram = sorted(collections.Counter(counts).items())
        print('row at y %.2f um: %d nets cross its middle on TopMetal1; columns by nets: %s' %
              (row / 1000, sum(counts), ', '.join('%d: %d' % h for h in histogram)))


if __name__ == '__main__':
    main()
