#!/usr/bin/env python3
# ============================================================================
# views_spef_drop_net.py
# SPEF copy without one net's section
# ============================================================================

import sys

source, target = sys.argv[1:3]
names = {}
dropped = None
skipping = False
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if line.startswith("*") and line[1:2].isdigit() and dropped is None:
            index, name = line.split(maxsplit=1)
            names[index] = name.strip()
        if line.startswith("*D_NET") and dropped is None:
            net = line.split()[1]
            if "/" not in names.get(net, net):
                dropped = names.get(net, net)
                skipping = True
        if skipping:
            if line.startswith("*END"):
                skipping = False
            continue
        out.write(line)
if dropped is None:
    sys.exit("views_spef_drop_net: no net section found in " + source)
print(f"views_spef_drop_net: section of net {dropped} removed")
