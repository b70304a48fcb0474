#!/usr/bin/env python3
# ============================================================================
# views_liberty_shift_arc.py
# Timing model copy with one setup arc 50 ps later
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r'pin\("sw_in_valid"\) \{.*?\n    \}\n', text, re.S)
if not pin:
    sys.exit("views_liberty_shift_arc: no pin sw_in_valid in " + source)
setup = re.search(r"timing_type : setup_rising;.*?\n      \}\n", pin.group(0), re.S)
if not setup:
    sys.exit("views_liberty_shift_arc: no setup arc at sw_in_valid")


def later(match):
    return f'values("{float(match.group(1)) + 0.050:.5f}")'


shifted = re.sub(r'values\("([-0-9.]+)"\)', later, setup.group(0))
start = pin.start() + setup.start()
text = text[:start] + shifted + text[start + len(setup.group(0)):]
open(target, "w").write(text)
print("views_liberty_shift_arc: setup of sw_in_valid to core_clk 50 ps later")
