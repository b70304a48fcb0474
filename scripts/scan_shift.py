#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation of the stitched netlist
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "sukhona_zgw"
CHAINS = 10
CHAIN_CLOCKS = ["core_clk"] * 8 + ["can_clk", "hclk"]
PERIOD_NS = 50.0

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(df|edf)\w+$")
BUFFER = re.compile(r"__(clk)?(buf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_")
INVERTER = re.compile(r"__(clk)?inv_")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
OUTPUT_PIN = {"buffer": "X", "inverter": "Y"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$")


def fail(message):
    print(f"scan-shift: FAIL: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# ---------------------------------------------------------------- netlist
def read_netlist(path):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{TOP}\b", text, re.M)
    if start is None:
        fail(f"no module {TOP} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    body = re.sub(r"//[^\n]*", "", body)

    cells = {}
    loads = {}
    drivers = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|reg)\b", statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            target, source = net_name(match.group(1)), net_name(match.group(2))
            cells[f"assign {target}"] = ("assign", {"A": source, "X": target})
            loads.setdefault(source, []).append((f"assign {target}", "A"))
            drivers[target] = f"assign {target}"
            continue
        match = INSTANCE.match(statement)
        if match is None:
            continue
        master, name = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
            if pin in ("Q", "X", "Y", "GCLK"):
                drivers[net] = name
    return cells, loads, drivers


def kind_of(master):
    if master == "assign" or BUFFER.search(master):
        return "buffer"
    if INVERTER.search(master):
        return "inverter"
    return None


# From one net, through buffers and inverters, to every scan input and scan
# output port that it reaches, with the number of inversions on the way.
def scan_sinks(net, cells, loads):
    sinks = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        match = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if match:
            sinks.append(("port", int(match.group(1)), inversions))
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if pin == "SCD" and SCAN_FLOP.match(master):
                sinks.append(("flop", name, inversions))
                continue
            kind = kind_of(master)
            if kind and pin == "A":
                output = pins.get(OUTPUT_PIN[kind])
                if output:
                    pending.append((output, inversions + (kind == "inverter")))
    return sinks


# The port that clocks a flop, back through buffers, inverters and clock gates
def clock_root(flop, cells, drivers):
    net = cells[flop][1].get("CLK")
    for _ in range(64):
        if net is None or net not in drivers:
            return net
        master, pins = cells[drivers[net]]
        if CLOCK_GATE.search(master):
            net = pins.get("CLK")
        elif kind_of(master):
            net = pins.get("A")
        else:
            return None
    return None


def trace_chains(cells, loads):
    chains = []
    on_chain = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            sinks = scan_sinks(net, cells, loads)
            if len(sinks) != 1:
                found = ", ".join(f"{kind} {where}" for kind, where, _ in sinks) or "nothing"
                fail(f"chain {chain} after {len(flops)} flops: {net} reaches {found}")
            kind, where, steps = sinks[0]
            inversions += steps
            if kind == "port":
                if where != chain:
                    fail(f"chain {chain} ends at scan_out[{where}]")
                break
            if where in on_chain:
                fail(f"chain {chain} meets {where} of chain {on_chain[where]} again")
            on_chain[where] = chain
            flops.append(where)
            net = cells[where][1].get("Q")
            if net is None:
                fail(f"chain {chain}: {where} has no Q connection")
        chains.append({"flops": flops, "inverted": inversions % 2 == 1})
    scan_flops = [name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)]
    outside = [name for name in scan_flops if name not in on_chain]
    return chains, len(scan_flops), outside


# ---------------------------------------------------------------- pattern
# 0110 opens the pattern, then the chain number, alternating bits (a stopped
# clock gate holds one value), long runs of ones and of zeros (a flop that a
# reset clears or sets during shift), and LFSR bits that differ per chain.
def pattern(chain):
    bits = [0, 1, 1, 0]
    bits += [(chain >> shift) & 1 for shift in range(3, -1, -1)]
    bits += [index % 2 for index in range(64)]
    bits += [1] * 96
    bits += [0] * 96
    state = 0xACE1 ^ (chain * 0x1F35)
    for _ in range(128):
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    bits += [0, 1, 1, 0]
    return bits


BENCH = """\
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CYCLES = {cycles};
  localparam real HALF   = {half};

  logic       clock = 1'b0;
  logic [9:0] stimulus [CYCLES];
  logic [9:0] scan_in  = '0;
  wire  [9:0] scan_out;
  integer     trace;

  always #(HALF) clock = !clock;

  // Functional inputs are held at 0 and resets inactive at the pins.
  {top} dut (
{connections}
  );

  initial begin
    $readmemb("{stimulus}", stimulus);
    trace = $fopen("{trace}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(HALF - 1.0);
      $fwrite(trace, "%b\\n", scan_out);
      @(negedge clock);
    end
    $fclose(trace);
    $display("SCAN-SHIFT %0d cycles done at %0.1f ns", CYCLES, $realtime);
    $finish;
  end

endmodule
"""


def port_list(netlist):
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{TOP}\b", text, re.M)
    header = text[start.end():text.find("endmodule", start.end())]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]+);", header, re.M):
        for name in names.split(","):
            ports[net_name(name)] = (direction, width)
    return ports


def connections(ports):
    held = {"test_mode": "1'b1", "scan_en": "1'b1", "core_rst_n": "1'b1", "can_rst_n": "1'b1",
            "hresetn": "1'b1", "core_clk": "clock", "can_clk": "clock", "hclk": "clock",
            "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = []
    for name, (direction, _) in sorted(ports.items()):
        if name in held:
            value = held[name]
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{name} ({value})")
    return ",\n".join(lines)


# ---------------------------------------------------------------- main
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--out", default=str(ROOT / "build/checks/scan_shift"))
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for stale in ("scan_shift_tb.sv", "stimulus.txt", "trace.txt", "scan_shift.vvp", "chains.txt"):
    (out / stale).unlink(missing_ok=True)

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
cell_models = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
libraries = [cell_models / "primitives.v", cell_models / "sky130_fd_sc_hd.v"]
sram_models = sorted((ROOT / "tb/models").glob("*.v"))
missing = [str(path) for path in [Path(args.netlist), *libraries] if not path.is_file()]
if not sram_models:
    missing.append("tb/models/*.v")
if missing:
    fail("missing " + ", ".join(missing))

# ---------------------------------------------------------------- chains from the netlist
start = time.monotonic()
cells, loads, drivers = read_netlist(args.netlist)
chains, flop_count, outside = trace_chains(cells, loads)
trace_seconds = time.monotonic() - start
if outside:
    fail(f"{len(outside)} scan flops on no chain, first {outside[0]}")
for chain, entry in enumerate(chains):
    roots = {clock_root(flop, cells, drivers) for flop in entry["flops"]}
    if roots != {CHAIN_CLOCKS[chain]}:
        fail(f"chain {chain} is clocked from {sorted(map(str, roots))}, not {CHAIN_CLOCKS[chain]} alone")

with open(out / "chains.txt", "w") as listing:
    for chain, entry in enumerate(chains):
        listing.write(f"chain {chain} {CHAIN_CLOCKS[chain]} {len(entry['flops'])}\n")
        for flop in entry["flops"]:
            listing.write(f"  {flop}\n")

# ---------------------------------------------------------------- stimulus and bench
patterns = [pattern(chain) for chain in range(CHAINS)]
lengths = [len(entry["flops"]) for entry in chains]
cycles = max(length + len(bits) for length, bits in zip(lengths, patterns))

with open(out / "stimulus.txt", "w") as stimulus:
    for cycle in range(cycles):
        word = ""
        for chain in reversed(range(CHAINS)):
            bits = patterns[chain]
            word += str(bits[cycle]) if cycle < len(bits) else "0"
        stimulus.write(word + "\n")

ports = port_list(args.netlist)
for needed in ("scan_in", "scan_out", "test_mode", "scan_en"):
    if needed not in ports:
        fail(f"the netlist has no port {needed}")
bench = BENCH.format(cycles=cycles, half=PERIOD_NS / 2, top=TOP, connections=connections(ports),
                     stimulus=out / "stimulus.txt", trace=out / "trace.txt")
(out / "scan_shift_tb.sv").write_text(bench)

# ---------------------------------------------------------------- compile
# Flops get a 1 ns clock-to-output (UNIT_DELAY), so that a flop behind more
# clock buffers or gates than the flop before it never takes that flop's new
# value in the same time step.
start = time.monotonic()
image = out / "scan_shift.vvp"
command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image),
           "-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
for library in libraries:
    command += ["-l", str(library)]
command += [str(out / "scan_shift_tb.sv"), *map(str, sram_models), str(Path(args.netlist).resolve())]
(out / "compile.cmd").write_text(" ".join(command) + "\n")
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"compile time-out after {args.timeout} s")
(out / "compile.log").write_text(result.stdout + result.stderr)
if result.returncode != 0 or not image.is_file():
    print("\n".join((result.stdout + result.stderr).splitlines()[:20]))
    fail(f"compile error (exit {result.returncode}), see {out / 'compile.log'}")
compile_seconds = time.monotonic() - start

# ---------------------------------------------------------------- simulate
start = time.monotonic()
command = ["vvp", "-n", str(image)]
(out / "simulate.cmd").write_text(" ".join(command) + "\n")
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"simulation time-out after {args.timeout} s")
(out / "simulate.log").write_text(result.stdout + result.stderr)
simulate_seconds = time.monotonic() - start
if result.returncode != 0 or "SCAN-SHIFT" not in result.stdout:
    fail(f"simulation ended without finishing (exit {result.returncode}), see {out / 'simulate.log'}")

trace = (out / "trace.txt").read_text().split()
if len(trace) != cycles or any(len(word) != CHAINS for word in trace):
    fail(f"trace holds {len(trace)} words for {cycles} cycles")

# ---------------------------------------------------------------- compare
# Every flop starts unknown, so the first known bit at a scan output gives
# the chain's length in the simulation. From there on, the output at edge
# e must be the bit shifted in at edge e - length.
print(f"scan-shift: {Path(args.netlist).name}, {flop_count} scan flops, {cycles} shift cycles of {PERIOD_NS:g} ns")
print(f"{'chain':>5} {'clock':<9} {'netlist':>8} {'shifted':>8} {'bits':>6} {'wrong':>6}  first wrong")
problems = []
for chain, entry in enumerate(chains):
    length = lengths[chain]
    bits = patterns[chain]
    observed = [word[CHAINS - 1 - chain] for word in trace]
    known = [cycle for cycle, bit in enumerate(observed) if bit in "01"]
    shifted = known[0] if known else None
    wrong = []
    for index, bit in enumerate(bits):
        cycle = index + length
        expected = str(bit ^ entry["inverted"])
        if observed[cycle] != expected:
            wrong.append(f"bit {index} at edge {cycle}: {observed[cycle]} for {expected}")
    first = wrong[0] if wrong else ""
    shown = "-" if shifted is None else str(shifted)
    print(f"{chain:>5} {CHAIN_CLOCKS[chain]:<9} {length:>8} {shown:>8} {len(bits):>6} {len(wrong):>6}  {first}")
    if shifted != length:
        problems.append(f"chain {chain} shifts {shown} flops for {length} in the netlist")
    if wrong:
        problems.append(f"chain {chain} changed {len(wrong)} of {len(bits)} bits")

timing = f"trace {trace_seconds:.1f} s, compile {compile_seconds:.1f} s, simulation {simulate_seconds:.1f} s"
if problems:
    fail("; ".join(problems) + f" ({timing})")
print(f"scan-shift: PASS, {sum(lengths)} flops on {CHAINS} chains ({timing})")
