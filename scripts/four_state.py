#!/usr/bin/env python3
# ============================================================================
# four_state.py
# Four-state reset simulation of the RTL
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/four_state/four_state_tb.sv"
BENCH_TOP = "four_state_tb"

# Icarus warns once for every always_comb that reads a constant select of a
# vector; it only widens the sensitivity list.
COMPILE_NOISE = re.compile(r"sorry: constant selects in always_\* processes")


def fail(message):
    print(f"four-state: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--out", default=str(ROOT / "build/checks/four_state"))
parser.add_argument("--patch", help="applied to a copy of the RTL first")
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("--plusarg", action="append", default=[])
args = parser.parse_args()

out = Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# ---------------------------------------------------------------- tools and files
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")

pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
cells = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"

design = json.loads((ROOT / "design.json").read_text())
rtl = [ROOT / name for name in design["files"]]
models = sorted((ROOT / "tb/models").glob("*.v"))
libraries = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]

missing = [str(path) for path in [BENCH, *rtl, *libraries] if not path.is_file()]
if not models:
    missing.append("tb/models/*.v")
if missing:
    fail("missing " + ", ".join(missing))

# ---------------------------------------------------------------- patched copy
if args.patch:
    patch = Path(args.patch).resolve()
    if not patch.is_file():
        fail(f"missing {patch}")
    copy = out / "source"
    for path in rtl:
        target = copy / path.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, target)
    result = subprocess.run(["patch", "-p1", "--forward", "-d", str(copy), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    rtl = [copy / path.relative_to(ROOT) for path in rtl]

# ---------------------------------------------------------------- compile
# The testbench goes first, so that its timescale covers the RTL, which has none.
start = time.monotonic()
image = out / "four_state.vvp"
command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image),
           "-DFUNCTIONAL", "-DUNIT_DELAY="]
for library in libraries:
    command += ["-l", str(library)]
command += [str(BENCH), *map(str, models), *map(str, rtl)]
(out / "compile.cmd").write_text(" ".join(command) + "\n")

try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"compile time-out after {args.timeout} s")
messages = [line for line in (result.stdout + result.stderr).splitlines()
            if line.strip() and not COMPILE_NOISE.search(line)]
(out / "compile.log").write_text("\n".join(messages) + "\n")
if result.returncode != 0 or not image.is_file():
    print("\n".join(messages[:20]))
    fail(f"compile error (exit {result.returncode}), see {out / 'compile.log'}")
compile_seconds = time.monotonic() - start

# ---------------------------------------------------------------- simulate
start = time.monotonic()
command = ["vvp", "-n", str(image), *args.plusarg]
(out / "simulate.cmd").write_text(" ".join(command) + "\n")
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, cwd=ROOT)
except subprocess.TimeoutExpired:
    fail(f"simulation time-out after {args.timeout} s")
log = result.stdout + result.stderr
(out / "simulate.log").write_text(log)
simulate_seconds = time.monotonic() - start

# ---------------------------------------------------------------- verdict
lines = log.splitlines()
released = None
for line in lines:
    match = re.match(r"FOUR-STATE reset released at ([\d.]+) ns", line)
    if match:
        released = float(match.group(1))

# An assertion that reads unknown state while the resets are still asserted
# is not judged. One after the release fails the run.
assertions_early = 0
assertions_late = []
for index, line in enumerate(lines):
    if not line.startswith("ERROR:"):
        continue
    following = lines[index + 1] if index + 1 < len(lines) else ""
    match = re.search(r"Time:\s*(\d+)", following)
    picoseconds = int(match.group(1)) if match else None
    if released is not None and picoseconds is not None and picoseconds < released * 1000:
        assertions_early += 1
    else:
        assertions_late.append(f"{line.strip()} {following.strip()}")

for line in lines:
    if line.startswith("FOUR-STATE") and "released" not in line:
        print(line)
if assertions_early:
    print(f"note: {assertions_early} assertions on unknown state during reset not judged")

problems = []
if result.returncode != 0:
    problems.append(f"vvp exit {result.returncode}")
if released is None:
    problems.append("the resets were never released")
if assertions_late:
    problems.append(f"{len(assertions_late)} assertions failed after reset: {assertions_late[0]}")
for line in lines:
    match = re.match(r"FOUR-STATE (\w+)\s+(\d+) samples\s+(\d+) unknown", line)
    if match and int(match.group(3)) > 0:
        problems.append(f"{match.group(1)} unknown in {match.group(3)} of {match.group(2)} samples")
verdicts = [line for line in lines if re.match(r"FOUR-STATE (PASS|FAIL)", line)]
if not verdicts:
    problems.append("no verdict from the bench")
elif any(line.startswith("FOUR-STATE FAIL") for line in verdicts):
    problems.append(verdicts[-1])

timing = f"compile {compile_seconds:.1f} s, simulation {simulate_seconds:.1f} s"
if problems:
    fail("; ".join(problems) + f" ({timing})")
print(f"four-state: PASS ({timing})")
