#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_summary.py   Verdicts and own checks of a sign-off run
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

ROW_WIDTH = 72
ANSI = re.compile(r"\x1b\[[0-9;]*m")

failures = 0
lines = []


def report(revision, item, state, text=""):
    global failures
    if state == "FAIL":
        failures += 1
    lines.append(f"{revision:<6} {item:<24} {state:<5} {text}".rstrip())


def stop(message):
    print(f"FAIL  {message}")
    print("signoff_summary: FAIL")
    sys.exit(1)


def one_line(text):
    text = " ".join(text.split())
    if len(text) <= ROW_WIDTH:
        return text
    return text[:ROW_WIDTH].rsplit(" ", 1)[0] + " ..."


# Pending rows: a key, blanks, a reason
def read_pending(path):
    rows = {}
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"(\S+)\s+(\S.*)$", line)
        if not match:
            stop(f"{path}:{number}: no key and reason: {line.strip()}")
        rows.setdefault(match.group(1), []).append(match.group(2))
    return rows


def read_text(path):
    try:
        return open(path).read()
    except OSError:
        return None


# Verdict line and exit status of signoff
def judge_signoff(revision, folder):
    log = read_text(os.path.join(folder, "signoff.log"))
    status = read_text(os.path.join(folder, "signoff.status"))
    if log is None or status is None:
        report(revision, "signoff", "FAIL", "no verdict: signoff did not run")
        return
    output = [ANSI.sub("", line).strip() for line in log.splitlines()]
    output = [line for line in output if line]
    verdict = output[-1] if output else ""
    if not verdict.startswith("SIGNOFF "):
        report(revision, "signoff", "FAIL", f"no verdict line, the last line is: {verdict or '(empty output)'}")
    elif not status.strip().isdigit():
        report(revision, "signoff", "FAIL", f"{verdict} (unreadable exit status: {status.strip()})")
    elif verdict.startswith("SIGNOFF PASS") and int(status) == 0:
        report(revision, "signoff", "pass", verdict)
    elif int(status) != 0:
        report(revision, "signoff", "FAIL", f"{verdict} (exit {int(status)})")
    else:
        report(revision, "signoff", "FAIL", verdict)


# Own check results: a target and pass or fail
def read_checks(revision, folder, keys):
    results = []
    text = read_text(os.path.join(folder, "own_checks.status"))
    if text is None:
        report(revision, "own checks", "FAIL", "no results: the own checks did not run")
        return results
    for line in text.splitlines():
        fields = line.split()
        if len(fields) != 2 or fields[1] not in ("pass", "fail"):
            report(revision, "own checks", "FAIL", f"unreadable result: {line}")
            continue
        target, result = fields
        if target not in keys:
            report(revision, target, "FAIL", "no pending key is given for this check")
            continue
        results.append((revision, target, keys[target], result == "pass"))
    if not results:
        report(revision, "own checks", "FAIL", "no results: the own checks did not run")
    return results


parser = argparse.ArgumentParser()
parser.add_argument("--pending", required=True)
parser.add_argument("--key", action="append", default=[], metavar="TARGET=KEY")
parser.add_argument("--revision", action="append", default=[], metavar="NAME=FOLDER")
arguments = parser.parse_args()

keys = {}
for pair in arguments.key:
    target, _, key = pair.partition("=")
    if not target or not key or ":" in key:
        stop(f"bad check key {pair}: a key of the project's own has no colon")
    keys[target] = key
revisions = []
for pair in arguments.revision:
    name, _, folder = pair.partition("=")
    if not name or not folder:
        stop(f"bad revision {pair}")
    revisions.append((f"rev {name}", folder))
if not keys or not revisions:
    stop("usage: signoff_summary.py --pending FILE --key TARGET=KEY ... --revision NAME=FOLDER ...")

rows = read_pending(arguments.pending)

# Verdicts
for revision, folder in revisions:
    judge_signoff(revision, folder)

# Own checks against their pending rows
results = []
for revision, folder in revisions:
    results += read_checks(revision, folder, keys)
failing_keys = {key for _, _, key, passed in results if not passed}
for revision, target, key, passed in results:
    row = rows.get(key)
    if passed and row and key not in failing_keys:
        report(revision, target, "FAIL", f"passes, so its pending row {key} must be removed")
    elif passed:
        report(revision, target, "pass")
    elif row:
        report(revision, target, "open", f"{key}: {one_line(row[0])}")
    else:
        report(revision, target, "FAIL", f"fails with no pending row {key}")

# Other pending rows
judged = {key for _, _, key, _ in results}
for key in sorted(rows):
    if key not in judged:
        for reason in rows[key]:
            report("", key, "open", one_line(reason))

print("-" * 70)
print("Sign-off summary")
print("-" * 70)
for line in lines:
    print(line)
if failures:
    print(f"signoff_summary: FAIL ({failures})")
    sys.exit(1)
print("signoff_summary: PASS")
