#!/usr/bin/env python3
# ============================================================================
# scan_shift_bad_netlist.py
# Netlist copies with a broken scan chain
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(df|edf)\w+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
BUFFER = re.compile(r"__(clk)?(buf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_")
INVERTER = re.compile(r"__(clk)?inv\w*_")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--fault", choices=["tie-sce", "cut"], required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
statements = text.split(";")

cells = []
loads = {}
for index, statement in enumerate(statements):
    match = INSTANCE.match(statement)
    if match is None or match.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
    cells.append((index, match.group(1), match.group(2).strip(), pins))
    for pin, net in pins.items():
        loads.setdefault(net, []).append((match.group(1), pin, pins))


# Flops clocked from a net, through clock buffers and the stem trees'
# inverters
def flops_behind(net):
    count = 0
    for master, pin, pins in loads.get(net, []):
        if pin == "CLK" and SCAN_FLOP.match(master):
            count += 1
        elif pin == "A" and BUFFER.search(master) and "X" in pins:
            count += flops_behind(pins["X"])
        elif pin == "A" and INVERTER.search(master) and "Y" in pins:
            count += flops_behind(pins["Y"])
    return count


# ---------------------------------------------------------------- fault
# tie-sce: the clock gate with the fewest flops behind it loses its test
# enable, the smallest stop of a chain that shift mode can show.
# cut: the first scan flop in the netlist loses its scan input.
if args.fault == "tie-sce":
    gates = [(flops_behind(pins.get("GCLK")), name, index) for index, master, name, pins in cells
             if CLOCK_GATE.match(master)]
    gates = [gate for gate in gates if gate[0] > 0]
    if not gates:
        sys.exit("no clock gate with flops behind it")
    flops, name, index = min(gates)
    pin, value = "SCE", "1'b0"
    print(f"{name}: SCE tied low, {flops} flops behind it")
else:
    flops = [(name, index) for index, master, name, pins in cells if SCAN_FLOP.match(master)]
    if not flops:
        sys.exit("no scan flop")
    name, index = flops[0]
    pin, value = "SCD", "1'b0"
    print(f"{name}: SCD cut and tied low")

changed, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", f".{pin}({value})", statements[index])
if count != 1:
    sys.exit(f"{name}: {count} {pin} connections")
statements[index] = changed
Path(args.output).write_text(";".join(statements))
