#!/usr/bin/env python3
# ============================================================================
# check_flow_reports.py
# Holds the flow's reports to the CI rules
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

MODES = ("flow", "func", "shift")
ORIENTATIONS = {"R0", "MX", "MY", "R180"}
PLACED = {"FIRM", "FIXED", "LOCKED", "COVER"}
MACRO_COUNT = 9
GRID_UM = 0.005


class Findings:
    def __init__(self):
        self.checks = 0
        self.failures = []

    def check(self, ok, message):
        self.checks += 1
        if not ok:
            self.failures.append(message)


def read(path, findings):
    if not path.is_file():
        findings.check(False, f"{path.name}: report missing")
        return None
    return path.read_text()


# ---------------------------------------------------------------- constraints
def bounded_ports(sdc_text):
    """Ports that a set_max_delay names with -from or -to."""
    ports = set()
    pattern = r"set_max_delay[^\n]*-(?:from|to)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]"
    for match in re.finditer(pattern, sdc_text):
        ports.update(match.group(1).split())
    return ports


def port_is_bounded(port, bounded):
    return any(re.fullmatch(name.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), port)
               for name in bounded)


def check_mode(report_dir, sdc_dir, mode, findings):
    sdc_log = read(report_dir / f"{mode}_sdc.log", findings)
    session = read(report_dir / f"{mode}.log", findings)
    setup = read(report_dir / f"{mode}_check_setup.rpt", findings)
    sdc = read(sdc_dir / f"sukhona_zgw_{mode}.sdc", findings)
    if None in (sdc_log, session, setup, sdc):
        return

    findings.check(re.search(r"read_sdc \S+ done", session) is not None,
                   f"{mode}: the session never finished reading its SDC")
    for line in sdc_log.splitlines():
        findings.check(not re.search(r"\[(WARNING|ERROR) STA-\d+\]", line), f"{mode}: {line.strip()}")
    for line in session.splitlines():
        findings.check(not line.startswith("[ERROR"), f"{mode}: {line.strip()}")

    bounded = bounded_ports(sdc)
    if mode == "flow":
        base = read(sdc_dir / "sukhona_zgw_func.sdc", findings) or ""
        bounded |= bounded_ports(base)

    starts = {}
    unconstrained = read(report_dir / f"{mode}_unconstrained.rpt", findings) or "end"
    findings.check(unconstrained.splitlines()[-1:] == ["end"], f"{mode}_unconstrained.rpt: report cut short")
    for line in unconstrained.splitlines()[:-1]:
        endpoint, _, sources = line.partition(" from ")
        starts[endpoint] = sources.split()

    section = None
    for line in setup.splitlines():
        header = re.match(r"Warning: There (?:are|is) (\d+) (.+?)\.?$", line)
        if header:
            section = header.group(2)
            count = int(header.group(1))
            if "missing set_" not in section and "unconstrained endpoint" not in section:
                findings.check(False, f"{mode}: {count} {section}")
            continue
        name = line.strip()
        if not name:
            continue
        if section is None:
            findings.check(False, f"{mode}: unparsed check_setup line '{name}'")
        elif "missing set_" in section:
            findings.check(port_is_bounded(name, bounded),
                           f"{mode}: port {name} has neither a delay nor a set_max_delay")
        elif "unconstrained endpoint" in section:
            sources = starts.get(name)
            bounded_here = port_is_bounded(name, bounded) or (
                sources and all(port_is_bounded(source, bounded) for source in sources))
            findings.check(bool(bounded_here), f"{mode}: unconstrained endpoint {name} from {sources}")
        else:
            findings.check(False, f"{mode}: {section}: {name}")


# ---------------------------------------------------------------- macros
def on_grid(value):
    return abs(value / GRID_UM - round(value / GRID_UM)) < 1e-6


def check_macros(report_dir, findings):
    text = read(report_dir / "macros.rpt", findings)
    if text is None:
        return
    lines = text.splitlines()
    findings.check(lines and lines[-1] == "end", "macros.rpt: report cut short")

    core = None
    macros = []
    for line in lines:
        fields = line.split()
        if fields[:1] == ["core"]:
            core = [float(v) for v in fields[1:5]]
        elif fields[:1] == ["macro"] and len(fields) == 9:
            macros.append((fields[1], fields[2], fields[3], fields[4], [float(v) for v in fields[5:9]]))
        elif fields[:1] not in (["die"], ["end"]):
            findings.check(False, f"macros.rpt: unparsed line '{line}'")
    findings.check(core is not None, "macros.rpt: no core line")
    findings.check(len(macros) == MACRO_COUNT, f"macros.rpt: {len(macros)} macros, expected {MACRO_COUNT}")
    if core is None:
        return

    for name, master, orient, status, box in macros:
        findings.check(status in PLACED, f"{name}: placement status {status}")
        findings.check(orient in ORIENTATIONS, f"{name}: orientation {orient}")
        findings.check(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
                       f"{name}: outside the core")
        findings.check(all(on_grid(v) for v in box), f"{name}: off the {GRID_UM} um grid")

    for i, (name_a, _, _, _, a) in enumerate(macros):
        for name_b, _, _, _, b in macros[i + 1:]:
            overlap = min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])
            findings.check(not overlap, f"{name_a} overlaps {name_b}")


# ---------------------------------------------------------------- supplies
def check_supplies(report_dir, findings):
    text = read(report_dir / "supplies.rpt", findings)
    if text is None:
        return
    lines = text.splitlines()
    findings.check(lines and lines[-1] == "end", "supplies.rpt: report cut short")
    nets = set()
    pins = 0
    for line in lines:
        fields = line.split()
        if fields[:1] == ["grid"]:
            nets.add(fields[1])
            findings.check(fields[2] == "pass", f"supply grid {fields[1]}: {' '.join(fields[3:])}")
        elif fields[:1] in (["unconnected"], ["misconnected"]):
            findings.check(False, f"supply pin {line}")
        elif fields[:2] == ["supply", "pins"]:
            pins = int(fields[2])
        elif fields != ["end"]:
            findings.check(False, f"supplies.rpt: unparsed line '{line}'")
    findings.check(nets == {"VDD", "VSS"}, f"supplies.rpt: grid results for {sorted(nets)}")
    findings.check(pins > 0, "supplies.rpt: no supply pin counted")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir", type=Path)
    parser.add_argument("--sdc-dir", type=Path, default=Path("flow/constraints"))
    args = parser.parse_args()

    findings = Findings()
    if not args.report_dir.is_dir():
        findings.check(False, f"{args.report_dir}: no report folder")
    else:
        for mode in MODES:
            check_mode(args.report_dir, args.sdc_dir, mode, findings)
        check_macros(args.report_dir, findings)
        check_supplies(args.report_dir, findings)

    for message in findings.failures[:50]:
        print(f"FAIL {message}")
    if len(findings.failures) > 50:
        print(f"FAIL ... and {len(findings.failures) - 50} more")
    print(f"flow reports: {findings.checks - len(findings.failures)} passed, {len(findings.failures)} failed")
    return 1 if findings.failures else 0


if __name__ == "__main__":
    sys.exit(main())
