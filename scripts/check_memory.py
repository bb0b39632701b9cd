#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_memory.py   Memory and swap for a sign-off run
# ----------------------------------------------------------------------

import math
import sys

# Run 16 was killed for memory without swap, at -j 6 and at -j 3: signoff
# itself grew to 26 GB, and one Yosys process of the rtl check to 16.5 GB.
# Each job is given room for one such Yosys process beside signoff.
# Run 17 passed at -j 2 with 48 GB of RAM and a 40 GB swap file (88 GB
# against the 60 GB asked here).
SIGNOFF_GIB = 26
JOB_GIB     = 17

# The detailed routes ahead of sign-off peaked at 38.0 GB (run 16) and
# are kept in RAM, so they are not paged out at 12 threads
RAM_GIB     = 40

KIB_PER_GIB = 1024 * 1024


def fail(message):
    print(f"FAIL  {message}")
    print("check_memory: FAIL")
    sys.exit(1)


def read_meminfo(path):
    fields = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        name, _, value = line.partition(":")
        fields[name.strip()] = value.split()
    sizes = {}
    for name in ("MemTotal", "SwapTotal"):
        value = fields.get(name)
        if value is None:
            fail(f"no {name} line in {path}")
        if len(value) != 2 or not value[0].isdigit() or value[1] != "kB":
            fail(f"unreadable {name} line in {path}: {' '.join(value)}")
        sizes[name] = int(value[0]) / KIB_PER_GIB
    return sizes["MemTotal"], sizes["SwapTotal"]


# Arguments: job count, then an optional meminfo file
if len(sys.argv) not in (2, 3) or not sys.argv[1].isdigit() or int(sys.argv[1]) < 1:
    fail("usage: check_memory.py JOBS [MEMINFO]")
jobs = int(sys.argv[1])
meminfo = sys.argv[2] if len(sys.argv) == 3 else "/proc/meminfo"

ram, swap = read_meminfo(meminfo)
need = SIGNOFF_GIB + JOB_GIB * jobs
print(f"check_memory: RAM {ram:.1f} GiB, swap {swap:.1f} GiB ({meminfo})")
print(f"check_memory: -j {jobs} needs {RAM_GIB} GiB of RAM and {need} GiB of RAM and swap together")

# RAM alone
failed = False
if ram < RAM_GIB:
    print(f"FAIL  RAM is {ram:.1f} GiB, {RAM_GIB - ram:.1f} GiB short of {RAM_GIB} GiB for the detailed routes")
    failed = True

# RAM and swap
short = need - ram - swap
if short > 0:
    size = math.ceil(short)
    print(f"FAIL  RAM and swap are {ram + swap:.1f} GiB, {short:.1f} GiB short of {need} GiB for sign-off at -j {jobs}")
    print(f"      Add at least {size} GiB of swap, for example as a swap file (as root):")
    print(f"        fallocate -l {size}G /swapfile && chmod 600 /swapfile")
    print("        mkswap /swapfile && swapon /swapfile")
    failed = True

if failed:
    print("check_memory: FAIL")
    sys.exit(1)
print("check_memory: PASS")
