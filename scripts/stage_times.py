#!/usr/bin/env python3
"""Table of stage times from build/stage_times.txt.

The Makefile appends "<epoch seconds> start|end <log path>" for every flow
stage and sign-off run. This prints one row per stage that ran since the
last start of make signoff (or of the whole file when there is none): its
log path, start time (UTC) and duration. A stage with a start and no end
(failed, stopped or still running) is listed as such. A line that does not
parse stops the script with an error.
"""
import datetime
import re
import sys

LINE = re.compile(r"^(\d+) (start|end) (\S+)$")


def main(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = LINE.match(line)
            if not match:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            entries.append((int(match.group(1)), match.group(2), match.group(3)))

    first = 0
    for index, (_, kind, name) in enumerate(entries):
        if kind == "start" and name == "make-signoff":
            first = index
    rows = []
    open_starts = {}
    for stamp, kind, name in entries[first:]:
        if kind == "start":
            open_starts[name] = len(rows)
            rows.append([name, stamp, None])
        elif name in open_starts:
            rows[open_starts.pop(name)][2] = stamp
        else:
            sys.exit(f"{path}: end of {name} without a start")

    print(f"{'stage':<40} {'start (UTC)':<20} {'time':>9}")
    for name, start, end in rows:
        when = datetime.datetime.fromtimestamp(start, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")
        if end is None:
            took = "no end"
        else:
            seconds = end - start
            took = f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"
        print(f"{name:<40} {when:<20} {took:>9}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: stage_times.py build/stage_times.txt")
    main(sys.argv[1])
