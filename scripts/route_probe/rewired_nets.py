#!/usr/bin/env python3
"""Untouched nets that an ECO route wired otherwise, and how far they lie
from the nets that it routed on purpose.

    python3 scripts/route_probe/rewired_nets.py BEFORE.def AFTER.def TAKEN_UP.txt [OUT.txt]

BEFORE.def and AFTER.def are the routed DEFs before and after the ECO,
TAKEN_UP.txt the nets whose wires the ECO took up besides the touched ones
(one a line). A net counts as touched when it is new or its pins changed.
Of the other nets whose stored wire statements differ (net_diff.py), a net
counts as wired otherwise when its wires, merged along each track, or its
vias differ; a net whose statements differ only in how the wires are cut,
or in patches alone, does not. For each net wired otherwise, prints the
distance from its bounding box to the nearest bounding box of a touched or
taken-up net after the ECO. OUT.txt receives the nets wired otherwise.
Exits with 1 when a file holds no net or a listed net is not in the DEFs.
"""
import collections
import re
import sys

from def_nets import net_statements, route_text
from net_diff import read_nets

POINT = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)')
RECT = re.compile(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)')
BANDS = ((0, 'overlapping'), (4000, 'within 4 um'), (8000, 'within 8 um'),
         (20000, 'within 20 um'), (None, 'further'))


def routes(path, wanted):
    """Route text of each wanted net."""
    found = {name: route_text(whole) for name, whole in net_statements(path) if name in wanted}
    missing = wanted - set(found)
    if missing:
        sys.exit(f'{path}: {len(missing)} listed nets not found, such as {sorted(missing)[0]}')
    return found


def geometry(route):
    """Merged wire intervals, vias and patches of a route, and its bounding box."""
    runs, vias, patches, xs, ys = collections.defaultdict(list), set(), set(), [], []
    for piece in route.split('NEW'):
        piece = piece.strip()
        if not piece:
            continue
        layer, points, last = piece.split()[0], [], (None, None)
        for x, y, _ in POINT.findall(piece):
            point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
            points.append(point)
            last = point
        if not points:
            sys.exit(f'route piece without a point: {piece}')
        xs += [p[0] for p in points]
        ys += [p[1] for p in points]
        patch = RECT.search(piece)
        if patch:
            patches.add((layer, points[0]) + tuple(int(v) for v in patch.groups()))
            continue
        tail = piece[piece.rfind(')') + 1:].split()
        if tail:
            vias.add((tail[0], points[-1]))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2:
                runs[(layer, 'x', y1)].append(tuple(sorted((x1, x2))))
            else:
                runs[(layer, 'y', x1)].append(tuple(sorted((y1, y2))))
    merged = {}
    for key, intervals in runs.items():
        out = []
        for low, high in sorted(intervals):
            if out and low <= out[-1][1]:
                out[-1] = (out[-1][0], max(out[-1][1], high))
            else:
                out.append((low, high))
        merged[key] = tuple(out)
    box = (min(xs), min(ys), max(xs), max(ys)) if xs else None
    return merged, frozenset(vias), frozenset(patches), box


def gap(a, b):
    return max(0, b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    before_def, after_def = sys.argv[1], sys.argv[2]
    before, after = read_nets(before_def), read_nets(after_def)
    taken = set(open(sys.argv[3]).read().split())
    if not taken <= set(before):
        sys.exit(f'{sys.argv[3]}: names nets that {before_def} does not hold')
    touched = {n for n in after if n not in before or before[n][0] != after[n][0]}
    others = {n for n in after if n in before and n not in touched and n not in taken
              and before[n][1] != after[n][1]}
    old, new = routes(before_def, others), routes(after_def, others | touched | taken)
    rewired, patches_only, cut_only = [], 0, 0
    for name in sorted(others):
        a, b = geometry(old[name]), geometry(new[name])
        if a[0] != b[0] or a[1] != b[1]:
            rewired.append(name)
        elif a[2] != b[2]:
            patches_only += 1
        else:
            cut_only += 1
    routed = [geometry(new[n])[3] for n in touched | taken]
    routed = [box for box in routed if box]
    bands = collections.Counter()
    for name in rewired:
        distance = min(gap(geometry(old[name])[3], box) for box in routed)
        for limit, label in BANDS:
            if limit is None or distance <= limit:
                bands[label] += 1
                break
    print(f'{len(touched)} touched nets, {len(taken & set(before))} taken up besides them')
    print(f'{len(others)} other nets with other wire statements: {cut_only} with the same wires '
          f'cut otherwise, {patches_only} with other patches alone, {len(rewired)} wired otherwise')
    print('nets wired otherwise, by distance to the nearest touched or taken-up net: '
          + ', '.join(f'{label} {bands[label]}' for _, label in BANDS))
    if len(sys.argv) == 5:
        with open(sys.argv[4], 'w') as file:
            file.write(''.join(name + '\n' for name in rewired))


if __name__ == '__main__':
    main()
