#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_memory.py   RAM and swap for a sign-off run
# ----------------------------------------------------------------------
#
#   check_memory.py JOBS [MEMINFO]      passes when the machine holds a
#                                       sign-off run at -j JOBS
#   check_memory.py --fit MAX [MEMINFO] prints the largest job count from
#                                       1 to MAX that the machine holds,
#                                       or 1 when none does (the check at
#                                       -j 1 then fails with its figures)
#
# MEMINFO is /proc/meminfo unless given.

import math
import sys

# Memory of a sign-off run. signoff itself has reached 26 GB (run 16's
# partial run at -j 3), and one Yosys process of its rtl check 16.5 GB
# (run 16). Each job is given room for one such Yosys process beside
# signoff: 43 GiB at -j 1, 60 GiB at -j 2.
SIGNOFF_GIB = 26
JOB_GIB     = 17

# The detailed routes of the flow that make signoff runs ahead of the
# sign-off peak at 39.5 GB (run 27's ECO stage, 12 threads). They need
# RAM, not swap, to keep their pace.
RAM_GIB     = 40

KIB_PER_GIB = 1024 * 1024


class Unreadable(Exception):
    pass


def read_meminfo(path):
    """RAM and swap in GiB from a meminfo file."""
    fields = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for line in lines:
        name, _, value = line.partition(":")
        fields[name.strip()] = value.split()
    sizes = {}
    for name in ("MemTotal", "SwapTotal"):
        value = fields.get(name)
        if value is None:
            raise Unreadable(f"no {name} line in {path}")
        if len(value) != 2 or not value[0].isdigit() or value[1] != "kB":
            raise Unreadable(f"unreadable {name} line in {path}: {' '.join(value)}")
        sizes[name] = int(value[0]) / KIB_PER_GIB
    return sizes["MemTotal"], sizes["SwapTotal"]


def need(jobs):
    """RAM and swap together for a sign-off run at -j jobs, in GiB."""
    return SIGNOFF_GIB + JOB_GIB * jobs


def misses(ram, swap, jobs):
    """Lines that say what the machine lacks for -j jobs; none when it holds it."""
    lines = []
    if ram < RAM_GIB:
        lines.append(f"FAIL  RAM is {ram:.1f} GiB, {RAM_GIB - ram:.1f} GiB short of {RAM_GIB} GiB for the detailed routes")
    short = need(jobs) - ram - swap
    if short > 0:
        size = math.ceil(short)
        lines.append(f"FAIL  RAM and swap are {ram + swap:.1f} GiB, {short:.1f} GiB short of {need(jobs)} GiB for sign-off at -j {jobs}")
        lines.append(f"      Add at least {size} GiB of swap, for example as a swap file (as root):")
        lines.append(f"        fallocate -l {size}G /swapfile && chmod 600 /swapfile")
        lines.append("        mkswap /swapfile && swapon /swapfile")
    return lines


def fit(limit, meminfo):
    """Largest job count from 1 to limit that the machine holds, else 1."""
    try:
        ram, swap = read_meminfo(meminfo)
    except Unreadable as error:
        print(f"check_memory: {error}", file=sys.stderr)
        return 1
    for jobs in range(limit, 0, -1):
        if not misses(ram, swap, jobs):
            return jobs
    return 1


def check(jobs, meminfo):
    """Exit status of the check at -j jobs."""
    try:
        ram, swap = read_meminfo(meminfo)
    except Unreadable as error:
        print(f"FAIL  {error}")
        print("check_memory: FAIL")
        return 1
    print(f"check_memory: RAM {ram:.1f} GiB, swap {swap:.1f} GiB ({meminfo})")
    print(f"check_memory: -j {jobs} needs {RAM_GIB} GiB of RAM and {need(jobs)} GiB of RAM and swap together")
    lines = misses(ram, swap, jobs)
    for line in lines:
        print(line)
    if lines:
        print("check_memory: FAIL")
        return 1
    print("check_memory: PASS")
    return 0


def count(text):
    return int(text) if text.isdigit() and int(text) >= 1 else None


def main(argv):
    usage = "usage: check_memory.py JOBS [MEMINFO] | --fit MAX [MEMINFO]"
    fitting = len(argv) >= 1 and argv[0] == "--fit"
    if fitting:
        argv = argv[1:]
    if len(argv) not in (1, 2) or count(argv[0]) is None:
        print(f"FAIL  {usage}")
        print("check_memory: FAIL")
        return 1
    meminfo = argv[1] if len(argv) == 2 else "/proc/meminfo"
    if fitting:
        print(fit(count(argv[0]), meminfo))
        return 0
    return check(count(argv[0]), meminfo)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
