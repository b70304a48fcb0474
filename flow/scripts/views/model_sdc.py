#!/usr/bin/env python3
# ============================================================================
# model_sdc.py
# Constraints for writing and checking the timing model
# ============================================================================

import argparse
import sys

# The timing model carries the block's own delays only. Port budgets, drive,
# load, uncertainty and derates belong to the SoC that instantiates it, and a
# driving cell on a clock port would be counted into every arc.
LEFT_OUT = {"set_input_delay", "set_output_delay", "set_driving_cell", "set_load",
            "set_timing_derate", "set_clock_uncertainty"}

parser = argparse.ArgumentParser()
parser.add_argument("mode_sdc")
parser.add_argument("output")
args = parser.parse_args()

commands = []
pending = ""
for line in open(args.mode_sdc):
    line = line.rstrip("\n")
    if line.endswith("\\"):
        pending += line[:-1] + " "
        continue
    commands.append(pending + line)
    pending = ""
if pending:
    sys.exit(f"model_sdc: {args.mode_sdc} ends inside a command")

kept = [command for command in commands
        if command.strip() and not command.lstrip().startswith("#")
        and command.split()[0] not in LEFT_OUT]
with open(args.output, "w") as out:
    out.write("\n".join(kept) + "\n")
print(f"model_sdc: {len(kept)} of {len(commands)} lines kept")
