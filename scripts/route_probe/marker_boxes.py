#!/usr/bin/env python3
"""Where the markers of the router's checker lie against the gcell grid.

    python3 scripts/route_probe/marker_boxes.py MARKERS.rpt ROUTED.def BOX [NETS]

MARKERS.rpt is a report of drt::check_drc (check_drc.tcl), ROUTED.def the
routed DEF whose GCELLGRID gives the grid, BOX the worker-box size of the
router's first pass in gcells (7 here). Prints, for each marker type, how
many markers lie within 35 nm of a gcell line, and for those the line's
index modulo BOX; a marker on a line whose index is a multiple of BOX lies
on a boundary of the first pass's worker boxes. With NETS, writes the nets
that the markers name, one a line. Exits with 1 on a line it cannot read or
a report without markers, so that a wrong file is not taken for a clean one.
"""
import collections
import re
import sys

BBOX = re.compile(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$')
GRID = re.compile(r'GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;')
NEAR_NM = 35


def read_grid(path):
    grid, units = {}, None
    with open(path) as file:
        for line in file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            match = GRID.match(line)
            if match:
                axis, origin, _, step = match.groups()
                grid.setdefault(axis, (int(origin), int(step)))
            if line.startswith('COMPONENTS'):
                break
    if units is None or set(grid) != {'X', 'Y'}:
        sys.exit(f'{path}: no UNITS or GCELLGRID X and Y before COMPONENTS')
    return units, grid


def read_markers(path):
    markers, current = [], None
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith('violation type:'):
                current = {'type': line.split(':', 1)[1].strip()}
                markers.append(current)
            elif current is not None and line.startswith('srcs:'):
                current['srcs'] = line.split()[1:]
                current['nets'] = [word[4:] for word in current['srcs'] if word.startswith('net:')]
            elif current is not None and line.startswith('bbox ='):
                match = BBOX.match(line)
                if not match:
                    sys.exit(f'{path}:{number}: bbox line not read: {line}')
                current['bbox'] = [float(v) for v in match.groups()[:4]]
                current['layer'] = match.group(5)
            else:
                sys.exit(f'{path}:{number}: line not read: {line}')
    if not markers:
        sys.exit(f'{path}: no marker in the report')
    for marker in markers:
        if 'bbox' not in marker or 'nets' not in marker:
            sys.exit(f'{path}: a marker of type {marker["type"]} has no bbox or srcs line')
    return markers


def line_index(low, high, origin, step, near):
    """Index of a gcell line within near of [low, high], or None."""
    for index in range((low - near - origin) // step, (high + near - origin) // step + 2):
        position = origin + index * step
        if low - near <= position <= high + near:
            return index
    return None


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    units, grid = read_grid(sys.argv[2])
    box = int(sys.argv[3])
    markers = read_markers(sys.argv[1])
    near = NEAR_NM * units // 1000
    total, on_line, on_box = (collections.Counter() for _ in range(3))
    modulo = collections.Counter()
    for marker in markers:
        x1, y1, x2, y2 = (round(v * units) for v in marker['bbox'])
        index_x = line_index(x1, x2, *grid['X'], near)
        index_y = line_index(y1, y2, *grid['Y'], near)
        total[marker['type']] += 1
        if index_x is None and index_y is None:
            continue
        on_line[marker['type']] += 1
        indices = [i for i in (index_x, index_y) if i is not None]
        modulo[indices[0] % box] += 1
        if any(i % box == 0 for i in indices):
            on_box[marker['type']] += 1
    print(f'{"type":<24} {"markers":>8} {"near a line":>12} {"on a box edge":>14}')
    for kind, count in total.most_common():
        print(f'{kind:<24} {count:>8} {on_line[kind]:>12} {on_box[kind]:>14}')
    print(f'{"all":<24} {sum(total.values()):>8} {sum(on_line.values()):>12} {sum(on_box.values()):>14}')
    print(f'line index modulo {box} of the markers near a line: '
          + ', '.join(f'{k}: {modulo[k]}' for k in range(box)))
    single = sum(1 for marker in markers if len(marker['srcs']) == 1 and marker['nets'])
    print(f'markers whose only source is one net: {single}')
    if len(sys.argv) == 5:
        names = sorted({name for marker in markers for name in marker['nets']})
        with open(sys.argv[4], 'w') as file:
            file.write(''.join(name + '\n' for name in names))
        print(f'{len(names)} nets written to {sys.argv[4]}')


if __name__ == '__main__':
    main()
