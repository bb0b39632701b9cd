#!/usr/bin/env python3
"""Nets of a routed DEF that have a wire end with zero extension on a gcell
line, where a worker box of the detailed router can begin.

    python3 scripts/route_probe/zero_extension_nets.py ROUTED.def STEP > nets.txt

STEP is the gcell pitch in database units (570 for this block). Read back
in a new session, such an end on a pin shape can lie in a worker box that
holds none of the pin's access points, and the router then stops with
DRT-1231 (runs/run21.rst, 2.4). Exits with 1 when the DEF holds no routed
net, so that a wrong file is not taken for a clean one.
"""
import re
import sys

from def_nets import nets_lines

SEGMENT = re.compile(r'(ROUTED|NEW)\s+(\S+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)')
POINT = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    step = int(sys.argv[2])
    nets, routed, ends, on_line = set(), 0, 0, 0
    net = None
    for line in nets_lines(sys.argv[1]):
        words = line.split()
        if words and words[0] == '-':
            net = words[1]
        match = SEGMENT.search(line)
        if not match:
            continue
        routed += 1
        last_x = last_y = None
        for x, y, ext in POINT.findall(match.group(3)):
            x = last_x if x == '*' else int(x)
            y = last_y if y == '*' else int(y)
            if ext == '0':
                ends += 1
                if x % step == 0 or y % step == 0:
                    on_line += 1
                    nets.add(net)
            last_x, last_y = x, y
    if not routed:
        sys.exit(f'{sys.argv[1]}: no routed wire found')
    for name in sorted(nets):
        print(name)
    print(f'{ends} zero-extension ends, {on_line} on a gcell line, on {len(nets)} nets',
          file=sys.stderr)


if __name__ == '__main__':
    main()
