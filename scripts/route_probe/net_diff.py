#!/usr/bin/env python3
"""Which nets an ECO rerouted: compares the nets of two routed DEFs.

    python3 scripts/route_probe/net_diff.py BEFORE.def AFTER.def [TAKEN_UP.txt]

A net's wires count as equal when its set of routing statements is equal,
whatever their order. Nets listed in TAKEN_UP.txt (one per line) are
counted apart. Exits with 1 when either file holds no net.
"""
import re
import sys

from def_nets import net_statements, route_text


def read_nets(path):
    nets = {}
    for name, whole in net_statements(path):
        head = re.split(r'\+ ROUTED|\+ USE', whole)[0]
        pins = tuple(sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)))
        route = route_text(whole)
        wires = tuple(sorted(p.strip() for p in route.split('NEW') if p.strip()))
        nets[name] = (pins, wires)
    if not nets:
        sys.exit(f'{path}: no net found')
    return nets


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    before, after = read_nets(sys.argv[1]), read_nets(sys.argv[2])
    taken = set(open(sys.argv[3]).read().split()) if len(sys.argv) == 4 else set()
    new = [n for n in after if n not in before]
    gone = [n for n in before if n not in after]
    pins = [n for n in after if n in before and before[n][0] != after[n][0]]
    wires = [n for n in after if n in before and before[n][0] == after[n][0]
             and before[n][1] != after[n][1]]
    others = [n for n in wires if n not in taken]
    equal = sum(1 for n in after if n in before and before[n] == after[n])
    print(f'nets before {len(before)}, after {len(after)}: {len(new)} new, {len(gone)} gone, '
          f'{len(pins)} with other pins')
    print(f'same pins, other wires: {len(wires)} ({len(wires) - len(others)} of them taken up '
          f'on purpose, {len(others)} not)')
    print(f'equal pins and wires: {equal}')


if __name__ == '__main__':
    main()
