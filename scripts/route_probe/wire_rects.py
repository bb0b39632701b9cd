#!/usr/bin/env python3
"""The patch rectangles of each net's wire in a routed DEF, in the order in
which the DEF gives them, for wire_type.tcl (the database's wire decoder
gives them to no script).

    python3 scripts/route_probe/wire_rects.py ROUTED.def > rects.txt

Writes one line a net with patches: the name, then four offsets a patch.
Exits with 1 when the DEF holds no routed net.
"""
import re
import sys

from def_nets import nets_lines

RECT = re.compile(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)')


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    name, rects, routed = None, {}, 0
    for line in nets_lines(sys.argv[1]):
        words = line.split()
        if words and words[0] == '-':
            name = words[1]
        if 'ROUTED' in words or 'NEW' in words:
            routed += 1
        for match in RECT.finditer(line):
            rects.setdefault(name, []).extend(match.groups())
    if not routed:
        sys.exit(f'{sys.argv[1]}: no routed wire found')
    for net, values in rects.items():
        print(net, ' '.join(values))


if __name__ == '__main__':
    main()
