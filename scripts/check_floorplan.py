# ============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ============================================================================
#
# Run under OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan.py --odb DB --config flow/config.mk

import argparse
import re
import sys

import odb

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
ORIENTATIONS = {"R0", "MX", "MY", "R180"}
MIN_CHANNEL = 60.0
MIN_EDGE_GAP = 20.0
MACRO_HALO = 2.0
TOP_EDGE_PITCH = 6.9
TOP_EDGE_OFFSET = 0.8
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_PIN_LAYER = "met5"
CHAIN_CLOCKS = ["core_clk"] * 8 + ["can_clk", "hclk"]
CHAIN_SPREAD = 0.05
FLOW_SETTINGS = {
    "CORE_UTILIZATION_TARGET": "46",
    "CORE_ASPECT": "1.5",
    "MIN_ROUTING_LAYER": "met1",
    "MAX_ROUTING_LAYER": "met4",
    "SCAN_CHAINS_CORE": "8",
}

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(df|edf)\w+$")
BUFFER = re.compile(r"__(clk)?(buf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_")
INVERTER = re.compile(r"__(clk)?inv_")
CLOCK_GATE = re.compile(r"__s?dlclkp_")


class Findings:
    def __init__(self):
        self.checks = 0
        self.failures = []

    def check(self, ok, message):
        self.checks += 1
        if not ok:
            self.failures.append(message)


# ---------------------------------------------------------------- loading
def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def microns(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


# ---------------------------------------------------------------- utilization and outline
def check_outline(block, dbu, findings):
    core = microns(block.getCoreArea(), dbu)
    die = microns(block.getDieArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = 100.0 * used / core_area
    print(f"utilization {utilization:.2f}% over a core of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    findings.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"utilization {utilization:.2f}% outside {UTILIZATION} +- {UTILIZATION_TOLERANCE}")

    for name, box in (("core", core), ("die", die)):
        aspect = (box[2] - box[0]) / (box[3] - box[1])
        findings.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"{name} aspect {aspect:.4f}, expected {ASPECT}")
    return core, die


# ---------------------------------------------------------------- macros
def separation(a, b):
    dx = max(a[0], b[0]) - min(a[2], b[2])
    dy = max(a[1], b[1]) - min(a[3], b[3])
    return dx, dy


def check_macros(block, dbu, core, findings):
    macros = [(inst.getName(), inst.getOrient(), microns(inst.getBBox(), dbu))
              for inst in block.getInsts() if inst.getMaster().isBlock()]
    findings.check(len(macros) == 9, f"{len(macros)} macros, expected 9")

    soft = [microns(blockage.getBBox(), dbu) for blockage in block.getBlockages() if blockage.isSoft()]

    for name, orient, box in macros:
        findings.check(orient in ORIENTATIONS, f"{name}: orientation {orient}")
        for side, gap in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                          ("east", core[2] - box[2]), ("north", core[3] - box[3])):
            findings.check(abs(gap) < 1e-3 or gap >= MIN_EDGE_GAP,
                           f"{name}: {gap:.2f} um from the {side} core edge")
        top = box[3] - TOP_EDGE_OFFSET
        findings.check(abs(top / TOP_EDGE_PITCH - round(top / TOP_EDGE_PITCH)) < 1e-4,
                       f"{name}: top edge {box[3]:.2f} is off the {TOP_EDGE_PITCH} um grid")

    for i, (name_a, _, a) in enumerate(macros):
        for name_b, _, b in macros[i + 1:]:
            dx, dy = separation(a, b)
            findings.check(max(dx, dy) >= MIN_CHANNEL,
                           f"{name_a} and {name_b}: channel {max(dx, dy):.2f} um")
            facing = (dx < 0 < dy < 2.5 * MIN_CHANNEL) or (dy < 0 < dx < 2.5 * MIN_CHANNEL)
            if facing:
                if dy > 0:
                    lo, hi = max(a[0], b[0]), min(a[2], b[2])
                    mouths = [(lo, lo + 1.0), (hi - 1.0, hi)]
                    blocked = [any(s[0] < m[1] and s[2] > m[0] and s[1] < max(a[1], b[1])
                                   and s[3] > min(a[3], b[3]) for s in soft) for m in mouths]
                else:
                    lo, hi = max(a[1], b[1]), min(a[3], b[3])
                    mouths = [(lo, lo + 1.0), (hi - 1.0, hi)]
                    blocked = [any(s[1] < m[1] and s[3] > m[0] and s[0] < max(a[0], b[0])
                                   and s[2] > min(a[2], b[2]) for s in soft) for m in mouths]
                findings.check(all(blocked), f"{name_a} and {name_b}: channel mouth without a soft blockage")

    for row in block.getRows():
        box = microns(row.getBBox(), dbu)
        for name, _, macro in macros:
            dx, dy = separation(box, macro)
            findings.check(max(dx, dy) >= MACRO_HALO - 1e-3, f"row {row.getName()} inside the keep-out of {name}")
    return macros


# ---------------------------------------------------------------- pins and layers
def pin_sides(block, dbu, die, findings):
    width = die[2] - die[0]
    sides = {}
    for bterm in block.getBTerms():
        boxes = [microns(box, dbu) for pin in bterm.getBPins() for box in pin.getBoxes()]
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            findings.check(layers == {SUPPLY_PIN_LAYER}, f"supply pin {name} on {sorted(layers)}")
            continue
        findings.check(bool(boxes), f"pin {name} is not placed")
        if not boxes:
            continue
        findings.check(layers <= SIGNAL_LAYERS, f"pin {name} on {sorted(layers)}")
        box = boxes[0]
        x = (box[0] + box[2]) / 2
        if box[0] <= die[0] + 1e-3:
            side = "west"
        elif box[2] >= die[2] - 1e-3:
            side = "east"
        elif box[1] <= die[1] + 1e-3:
            side = "south"
        else:
            side = "north"
        sides[name] = (side, x / width)
    return sides


def check_pins(sides, findings):
    def expect(pattern, side, low=0.0, high=1.0):
        names = [name for name in sides if re.fullmatch(pattern, name)]
        findings.check(bool(names), f"no pin matches {pattern}")
        for name in names:
            actual, x = sides[name]
            findings.check(actual == side, f"pin {name} on the {actual} edge, expected {side}")
            if side in ("north", "south"):
                findings.check(low <= x <= high, f"pin {name} at {x:.3f} of the width, expected {low} to {high}")

    expect(r"sw_in_.*", "west")
    expect(r"eth_bb_.*", "east")
    expect(r"eth_loc_.*", "east")
    expect(r"can_in_.*", "south", 0.0, 0.5)
    expect(r"can_out_.*", "south", 0.5, 1.0)
    expect(r"core_clk|core_rst_n", "south", 0.45, 0.55)
    expect(r"hclk|hresetn", "north", 0.45, 0.55)
    expect(r"h(sel|addr.*|trans.*|write|size.*|ready|wdata.*|rdata.*|readyout|resp)", "north", 1 / 3, 2 / 3)
    expect(r"scan_(in|out).*|scan_en|test_mode", "north")

    can_in = [x for name, (side, x) in sides.items() if name.startswith("can_in_") and side == "south"]
    can_out = [x for name, (side, x) in sides.items() if name.startswith("can_out_") and side == "south"]
    if can_in and can_out:
        expect(r"can_clk|can_rst_n", "south", max(can_in), min(can_out))
    else:
        expect(r"can_clk|can_rst_n", "south")


def check_wires(block, findings):
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        layers = set()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                layers.add(layer.getName())
        findings.check(layers <= SIGNAL_LAYERS | {"li1"}, f"net {net.getName()} routed on {sorted(layers)}")


def check_settings(settings, findings):
    for key, value in FLOW_SETTINGS.items():
        findings.check(settings.get(key) == value, f"flow setting {key} = {settings.get(key)}, expected {value}")
    for key in ("IO_PLACER_H", "IO_PLACER_V", "MIN_CLK_ROUTING_LAYER"):
        findings.check(settings.get(key) in SIGNAL_LAYERS, f"flow setting {key} = {settings.get(key)}")


# ---------------------------------------------------------------- scan chains
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_root(net, cache):
    start = net
    if start.getName() in cache:
        return cache[start.getName()]
    root = None
    for _ in range(64):
        if net is None:
            break
        driver = driver_of(net)
        if driver is None:
            break
        if isinstance(driver, odb.dbBTerm):
            root = driver.getName()
            break
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.search(master):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.search(master) or INVERTER.search(master):
            net = inst.findITerm("A").getNet()
        else:
            break
    cache[start.getName()] = root
    return root


def loads_through_buffers(net):
    """SCD pins and output ports that a net reaches through buffers."""
    scan_pins, ports, pending, seen = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports.append(bterm.getName())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SCD":
                scan_pins.append(inst)
            elif BUFFER.search(master) and iterm.getMTerm().getName() == "A":
                pending.append(inst.findITerm("X").getNet())
    return scan_pins, ports


def first_stage(flop, cache):
    net = flop.findITerm("D").getNet()
    for _ in range(8):
        if net is None:
            return False
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return False
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if "__conb_" in master:
            return True
        if SCAN_FLOP.match(master):
            here = clock_root(flop.findITerm("CLK").getNet(), cache)
            there = clock_root(inst.findITerm("CLK").getNet(), cache)
            return here != there
        if not BUFFER.search(master):
            return False
        net = inst.findITerm("A").getNet()
    return False


def check_chains(block, findings):
    cache = {}
    flops = {inst.getName() for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    unscanned = [inst.getName() for inst in block.getInsts()
                 if re.match(r"^sky130_fd_sc_hd__(df|edf)\w+$", inst.getMaster().getName())]
    findings.check(not unscanned, f"{len(unscanned)} flops without scan, first {unscanned[:3]}")

    stitched = set()
    lengths = []
    for index, expected_clock in enumerate(CHAIN_CLOCKS):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        chain = []
        end_port = None
        while net is not None and len(chain) <= len(flops):
            scan_pins, ports = loads_through_buffers(net)
            if f"scan_out[{index}]" in ports:
                end_port = f"scan_out[{index}]"
            if len(scan_pins) != 1:
                findings.check(end_port is not None and not scan_pins,
                               f"chain {index}: {len(scan_pins)} SCD loads after {len(chain)} flops")
                break
            flop = scan_pins[0]
            chain.append(flop)
            net = flop.findITerm("Q").getNet()
        findings.check(end_port is not None, f"chain {index}: does not reach scan_out[{index}]")
        findings.check(bool(chain), f"chain {index}: empty")
        if not chain:
            continue

        clocks = {clock_root(flop.findITerm("CLK").getNet(), cache) for flop in chain}
        findings.check(clocks == {expected_clock}, f"chain {index}: clocks {sorted(map(str, clocks))}, expected {expected_clock}")
        findings.check(not first_stage(chain[-1], cache),
                       f"chain {index}: ends on the synchroniser first stage {chain[-1].getName()}")
        names = {flop.getName() for flop in chain}
        findings.check(not names & stitched, f"chain {index}: shares flops with another chain")
        stitched |= names
        lengths.append(len(chain))
        print(f"chain {index:2d} {expected_clock:8s} {len(chain):6d} flops")

    findings.check(stitched == flops, f"{len(flops - stitched)} scan flops on no chain")
    core = lengths[:8]
    if len(core) == 8:
        spread = (max(core) - min(core)) / max(core)
        findings.check(spread <= CHAIN_SPREAD, f"core_clk chains differ by {100 * spread:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    findings = Findings()
    block, dbu = load(args)
    core, die = check_outline(block, dbu, findings)
    check_macros(block, dbu, core, findings)
    check_pins(pin_sides(block, dbu, die, findings), findings)
    check_wires(block, findings)
    check_settings(read_settings(args.config), findings)
    check_chains(block, findings)

    for message in findings.failures[:60]:
        print(f"FAIL {message}")
    if len(findings.failures) > 60:
        print(f"FAIL ... and {len(findings.failures) - 60} more")
    print(f"floorplan check: {findings.checks - len(findings.failures)} passed, {len(findings.failures)} failed")
    return 1 if findings.failures else 0


if __name__ == "__main__":
    sys.exit(main())
