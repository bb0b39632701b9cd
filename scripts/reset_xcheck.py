#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_xcheck.py   Four-state reset simulation of the RTL in Icarus
# ----------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import sys

WORK = os.environ.get("RESET_XCHECK_DIR", "build/reset_xcheck")
BENCH = "scripts/reset_xcheck_tb.sv"
MODELS = ["model/fakeram7_64x21.sv", "model/fakeram7_64x256.sv", "tb/cells/icg_cell.sv"]


def fail(message):
    print(f"FAIL  {message}")
    print("reset_xcheck: FAIL")
    sys.exit(1)


for tool in ("iverilog", "vvp"):
    if not shutil.which(tool):
        fail(f"{tool} not found")
if not os.path.exists("design.json"):
    fail("missing design.json")
rtl = json.load(open("design.json")).get("files", [])
if not rtl:
    fail("design.json lists no RTL files")
sources = [BENCH] + MODELS + rtl
missing = [path for path in sources if not os.path.exists(path)]
if missing:
    fail(f"missing {missing[0]}")

os.makedirs(WORK, exist_ok=True)
binary = os.path.join(WORK, "reset_xcheck.vvp")
steps = (["iverilog", "-g2012", "-DTALUS_NO_ENTRY_FLIPS", "-o", binary, "-s", "reset_xcheck_tb"] + sources, ["vvp", "-n", binary])
for command in steps:
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out")
    log = result.stdout + result.stderr
    open(os.path.join(WORK, command[0] + ".log"), "w").write(log)
    if result.returncode or "error" in result.stderr.lower():
        print(log[-2000:])
        fail(f"{command[0]} exited {result.returncode}")

lines = [line for line in log.splitlines() if line.startswith("XCHECK")]
for line in lines:
    print(line)
if not lines or not lines[-1].startswith("XCHECK PASS"):
    fail("a control output was unknown after reset, or the run did not finish")
print("reset_xcheck: PASS")
