#!/usr/bin/env python3
# ============================================================================
# idle_ratio.py
# Idle against full-load standard-cell power
# ============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
POWER = ROOT / "scripts/power"
TOP = "sukhona_zgw"
BENCH_TOP = "sukhona_zgw_tb"
BENCH_FILES = [ROOT / "tb/zgw_tb_pkg.sv", ROOT / "tb/sukhona_zgw_tb.sv"]
SDC = ROOT / "flow/constraints/sukhona_zgw_func.sdc"
PERIOD_NS = 12.8
LIMIT = 0.15

# Flops start at 1, so that every reset synchroniser output falls when its
# reset is asserted. Registers behind a stopped clock gate take their reset
# value only from that edge in a simulator that models asynchronous resets
# by their edges.
PLUSARGS = ["+test=workload", f"+period_ns={PERIOD_NS:g}", "+verilator+rand+reset+1"]
DUMP_SCOPE = f"TOP.{BENCH_TOP}.dut"

WINDOWS = [("full", "full_start_ns", "full_end_ns"),
           ("idle", "idle_start_ns", "idle_end_ns")]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
COLUMNS = ["internal", "switching", "leakage", "total"]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def run(command, log, timeout, what, **options):
    (log.parent / (log.stem + ".cmd")).write_text(" ".join(map(str, command)) + "\n")
    start = time.monotonic()
    try:
        result = subprocess.run(list(map(str, command)), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        fail(f"{what} time-out after {timeout} s")
    log.write_text(result.stdout)
    return result, time.monotonic() - start


# ---------------------------------------------------------------- netlist
def read_cells(netlist):
    text = netlist.read_text()
    header = re.search(rf"^module\s+{TOP}\b[^;]*;", text, re.M)
    if header is None:
        fail(f"no module {TOP} in {netlist}")
    body = text[header.end():text.find("endmodule", header.end())]
    defined = set(re.findall(r"^module\s+(\S+?)\s*[(;]", text, re.M))

    masters = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if match is None or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        entry = masters.setdefault(master, {"count": 0, "connected": False, "instances": set()})
        entry["count"] += 1
        entry["connected"] |= bool(pins.strip())
        entry["instances"].add(name)
    for master in defined:
        masters.pop(master, None)
    return masters


# ---------------------------------------------------------------- cell models
def module_texts(path):
    text = path.read_text()
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule", text, re.M | re.S)}


def make_models(masters, cell_lib, sram_models, work):
    models = work / "models"
    models.mkdir()
    generated = models / "cells.v"
    result, _ = run(["yosys", "-q", "-p",
                     f"read_liberty -ignore_miss_func {cell_lib}; opt_clean; write_verilog -noattr {generated}"],
                    models / "yosys.log", 300, "yosys")
    if result.returncode != 0 or not generated.is_file():
        fail(f"yosys could not write cell models from {cell_lib.name}, see {models / 'yosys.log'}")

    own = POWER / "sky130_fd_sc_hd__sdlclkp.v"
    library = module_texts(generated)
    own_modules = module_texts(own)
    sram_modules = {}
    for path in sram_models:
        sram_modules.update(module_texts(path))
    clash = (set(library) & set(own_modules)) | (set(library) & set(sram_modules))
    if clash:
        fail(f"two models for {sorted(clash)[0]}")

    physical = []
    problems = []
    for master, entry in sorted(masters.items()):
        if master in own_modules or master in sram_modules:
            continue
        text = library.get(master)
        if text is None:
            if entry["connected"]:
                problems.append(f"{master} ({entry['count']} instances) has no model")
            else:
                physical.append(master)
            continue
        # A flop on the edge that opens a latch must take its old value,
        # which a zero-delay latch model does not give.
        if re.search(r"always\s*@\s*\*", text):
            problems.append(f"{master} is a latch, and only the clock gates have a latch model")
        for output in re.findall(r"^\s*output\s+(\w+);", text, re.M):
            if not re.search(rf"^\s*assign\s+{output}\s*=", text, re.M):
                problems.append(f"the model of {master} leaves {output} undriven")
    if problems:
        fail("; ".join(problems))

    # Cells without a single connection (taps, fill) get empty modules.
    empty = models / "physical_cells.v"
    empty.write_text("".join(f"module {master} ();\nendmodule\n" for master in physical))
    return [generated, empty, own], physical


# ---------------------------------------------------------------- simulation build
def build_simulation(sources, cache, threads, timeout, work):
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "-j", str(threads),
               "--top-module", BENCH_TOP, "--prefix", "Vbench",
               "--trace-vcd", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--x-assign", "0", "--x-initial", "unique"]

    # The workload runs in seconds, so the C++ is built for a short compile.
    command += ["-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0"]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    digest = hashlib.sha256(" ".join(command).encode() + version.encode())
    for path in sources:
        digest.update(path.name.encode())
        digest.update(path.read_bytes())
    key = digest.hexdigest()[:16]
    entry = cache / key
    binary = entry / "sim"
    if (entry / "complete").is_file() and binary.is_file():
        print(f"idle-ratio: simulation build {key} reused")
        return binary, 0.0

    if entry.exists():
        shutil.rmtree(entry)
    entry.mkdir(parents=True)
    objects = entry / "obj"
    command += ["-Mdir", objects, "-o", "sim", *sources]
    print(f"idle-ratio: building the gate-level simulation ({threads} jobs)")
    result, seconds = run(command, work / "compile.log", timeout, "simulation build")
    log = (work / "compile.log").read_text()
    if result.returncode != 0 or not (objects / "sim").is_file():
        print("\n".join([line for line in log.splitlines() if "%Error" in line][:10]))
        fail(f"simulation build failed (exit {result.returncode}), see {work / 'compile.log'}")
    if "march=native" in log:
        fail("the simulation build used -march=native")
    shutil.move(objects / "sim", binary)
    shutil.rmtree(objects)
    (entry / "complete").write_text(" ".join(map(str, command)) + "\n")

    # Keep the newest builds only, each near 80 MB
    builds = sorted((path for path in cache.iterdir() if path.is_dir() and path != entry),
                    key=lambda path: path.stat().st_mtime, reverse=True)
    for old in builds[2:]:
        shutil.rmtree(old)
    return binary, seconds


def bench_run(binary, plusargs, log, timeout, what):
    result, seconds = run([binary, *PLUSARGS, *plusargs], log, timeout, what, cwd=ROOT)
    lines = result.stdout.splitlines()
    errors = [line for line in lines if re.match(r"(ERROR|BENCH FAIL|%Error|%Fatal|DUMP ERROR)", line)]
    if errors:
        fail(f"{what}: {errors[0].strip()}, see {log}")
    if result.returncode != 0:
        fail(f"{what} ended with exit {result.returncode}, see {log}")
    if "BENCH PASS" not in lines:
        fail(f"{what} ended without BENCH PASS, see {log}")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    return lines, figures, seconds


# ---------------------------------------------------------------- power
def window_power(name, vcd, netlist, spef, cell_lib, sram_libs, masters, timeout, work):
    environment = dict(os.environ,
                       POWER_CELL_LIB=str(cell_lib),
                       POWER_SRAM_LIBS=" ".join(map(str, sram_libs)),
                       POWER_NETLIST=str(netlist),
                       POWER_SDC=str(SDC),
                       POWER_SPEF=str(spef) if spef else "",
                       POWER_VCD=str(vcd),
                       POWER_VCD_SCOPE=DUMP_SCOPE.replace(".", "/"))
    log = work / f"power_{name}.log"
    result, seconds = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", POWER / "window_power.tcl"],
                          log, timeout, f"power of the {name} window", env=environment)
    lines = result.stdout.splitlines()
    errors = [line for line in lines if re.match(r"(Error|\[ERROR)", line)]
    if result.returncode != 0 or errors:
        fail(f"power of the {name} window: {errors[0] if errors else f'exit {result.returncode}'}, see {log}")
    if "POWER done" not in lines:
        fail(f"power of the {name} window stopped early, see {log}")
    for line in lines:
        if re.match(r"Warning.*(vcd period|VCD max time)", line):
            fail(f"{name} window: {line.strip()}")

    # Activity annotation: every standard-cell pin from the dump
    annotation = lines[lines.index("POWER annotation") + 1:lines.index("POWER report")]
    counts = {}
    unannotated = []
    for line in annotation:
        match = re.match(r"(\w+)\s+(\d+)$", line)
        if line.startswith(" ") and line.strip():
            unannotated.append(line.strip().replace("\\", ""))
        elif match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip() not in ("", "Unannotated pins:"):
            fail(f"{name} window: unparsed annotation line '{line.strip()}', see {log}")
    if counts.get("vcd", 0) == 0:
        fail(f"{name} window: no pin takes its activity from the dump, see {log}")
    if len(unannotated) != counts.get("unannotated", 0):
        fail(f"{name} window: {counts.get('unannotated')} unannotated pins, {len(unannotated)} listed, see {log}")
    macros = {instance for master, entry in masters.items() if master.startswith("sky130_sram_")
              for instance in entry["instances"]}
    standard = [pin for pin in unannotated if "/" not in pin or pin.rsplit("/", 1)[0] not in macros]
    if standard:
        fail(f"{name} window: {len(standard)} standard-cell pins or ports have no activity from the dump, "
             f"first {standard[0]}")

    # Power by group, in watts
    report = lines[lines.index("POWER report") + 1:lines.index("POWER done")]
    groups = {}
    for line in report:
        fields = line.split()
        if not fields or re.fullmatch(r"-+", line.strip()):
            continue
        if fields[0] in GROUPS and len(fields) == 6 and fields[5].endswith("%"):
            if fields[0] in groups:
                fail(f"{name} window: two {fields[0]} rows in the power report")
            try:
                groups[fields[0]] = dict(zip(COLUMNS, map(float, fields[1:5])))
            except ValueError:
                fail(f"{name} window: unparsed power row '{line.strip()}'")
        elif fields == ["Group", "Internal", "Switching", "Leakage", "Total"]:
            continue
        elif fields == ["Power", "Power", "Power", "Power", "(Watts)"]:
            continue
        elif all(re.fullmatch(r"[\d.]+%", field) for field in fields):
            continue
        else:
            fail(f"{name} window: unparsed power report line '{line.strip()}', see {log}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{name} window: no {missing[0]} row in the power report, see {log}")

    standard_power = {column: groups["Total"][column] - groups["Macro"][column] for column in COLUMNS}
    parts = sum(standard_power[column] for column in COLUMNS[:3])
    if abs(parts - standard_power["total"]) > 1e-4 * max(abs(standard_power["total"]), 1e-9):
        fail(f"{name} window: standard-cell parts add up to {parts:.6e} W, total {standard_power['total']:.6e} W")
    return {"groups": groups, "standard": standard_power, "annotated": counts.get("vcd", 0),
            "unannotated": unannotated, "seconds": seconds}


# ---------------------------------------------------------------- result file
def write_result(path, verdict, facts):
    lines = ["idle-ratio: standard-cell power of sukhona_zgw, idle window against full-load window", ""]
    for key in ("netlist", "parasitics", "corner", "bench"):
        if key in facts:
            lines.append(f"{key:<12}{facts[key]}")
    if "windows" in facts:
        lines += ["", f"{'window':<8}{'from (ns)':>12}{'to (ns)':>12}{'cycles':>9}  figures"]
        for name, (start, end, first, last) in facts["windows"].items():
            lines.append(f"{name:<8}{start:>12.1f}{end:>12.1f}{(end - start) / PERIOD_NS:>9.0f}  {first}, {last}")
    if "power" in facts:
        lines += ["", f"{'power (mW)':<22}" + "".join(f"{column:>12}" for column in COLUMNS)]
        for name, power in facts["power"].items():
            for label, values in (("all", power["groups"]["Total"]), ("SRAM macros", power["groups"]["Macro"]),
                                  ("standard cells", power["standard"])):
                lines.append(f"{name + ' ' + label:<22}" + "".join(f"{values[column] * 1e3:>12.4f}"
                                                                    for column in COLUMNS))
        lines.append("")
        for name, power in facts["power"].items():
            lines.append(f"{name} window: {power['annotated']} pins take their activity from the dump, "
                         f"SRAM pins without it: {', '.join(power['unannotated']) or 'none'}")
    if "ratio" in facts:
        lines += ["", f"{'ratio':<12}{facts['ratio'] * 100:.2f}% (limit {LIMIT * 100:.0f}%)"]
    lines += [f"{'verdict':<12}{verdict}", ""]
    path.write_text("\n".join(lines))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("spef", nargs="?")
    parser.add_argument("--out", default=str(ROOT / "build/power"))
    parser.add_argument("--cache", default=str(ROOT / "build/power/simulation"))
    parser.add_argument("--windows", help="window name and the FIGUREs that bound it, one per line")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--keep-dumps", action="store_true")
    args = parser.parse_args()

    started = time.monotonic()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    work = out / "work"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir()
    result_file = out / "idle_ratio.txt"
    result_file.unlink(missing_ok=True)
    facts = {}
    try:
        verdict, summary = check(args, work, facts)
    except CheckFailed as error:
        write_result(result_file, f"FAIL: {error}", facts)
        print(f"idle-ratio: FAIL: {error} ({time.monotonic() - started:.0f} s)")
        return 1
    write_result(result_file, verdict, facts)
    print(f"idle-ratio: {verdict}, {summary} ({time.monotonic() - started:.0f} s, result in {result_file})")
    return 0 if verdict == "PASS" else 1


def check(args, work, facts):
    threads = max(1, min(args.threads, 4))

    # ------------------------------------------------------------ tools and files
    for tool in ("yosys", "verilator", "sta"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cell_lib = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    sram_libs = sorted((Path(pdk) / "sky130A/libs.ref/sky130_sram_macros/lib").glob("sky130_sram_*_TT_1p8V_25C.lib"))
    sram_models = sorted((ROOT / "tb/models").glob("*.v"))
    netlist = Path(args.netlist).resolve()
    spef = Path(args.spef).resolve() if args.spef else None
    needed = [netlist, cell_lib, SDC, *BENCH_FILES, POWER / "dump_windows.cpp", POWER / "window_power.tcl",
              POWER / "sky130_fd_sc_hd__sdlclkp.v"]
    if spef:
        needed.append(spef)
    missing = [str(path) for path in needed if not path.is_file()]
    if not sram_libs:
        missing.append("the SRAM TT_1p8V_25C Liberty views")
    if not sram_models:
        missing.append("tb/models/*.v")
    if missing:
        fail("missing " + ", ".join(missing))

    windows = WINDOWS
    if args.windows:
        windows = []
        for line in Path(args.windows).read_text().splitlines():
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 3 or fields[0] not in ("full", "idle"):
                fail(f"{args.windows}: unparsed line '{line.strip()}'")
            windows.append(tuple(fields))
        if sorted(name for name, _, _ in windows) != ["full", "idle"]:
            fail(f"{args.windows} must give the full and the idle window once each")

    facts["netlist"] = str(netlist)
    facts["parasitics"] = str(spef) if spef else "none, pin loads only (placed netlist)"
    facts["corner"] = f"typical, {cell_lib.name}, {', '.join(path.name for path in sram_libs)}"
    facts["bench"] = " ".join(PLUSARGS)

    # ------------------------------------------------------------ models and build
    masters = read_cells(netlist)
    sources, physical = make_models(masters, cell_lib, sram_models, work)
    cell_count = sum(entry["count"] for master, entry in masters.items() if master not in physical)
    print(f"idle-ratio: {netlist.name}, {cell_count} cells of {len(masters) - len(physical)} types "
          f"with models, {len(physical)} types without connections left empty")
    sources = [*BENCH_FILES, *sram_models, netlist, *sources, POWER / "dump_windows.cpp"]
    binary, build_seconds = build_simulation(sources, Path(args.cache).resolve(), threads, args.timeout, work)

    # ------------------------------------------------------------ windows from the run's own output
    _, figures, first_seconds = bench_run(binary, [], work / "run.log", args.timeout, "workload run")
    bounds = {}
    for name, first, last in windows:
        if first not in figures or last not in figures:
            fail(f"the workload run printed no FIGURE {first if first not in figures else last}")
        try:
            start, end = float(figures[first]), float(figures[last])
        except ValueError:
            fail(f"unparsed FIGURE {first} {figures[first]} or {last} {figures[last]}")
        if end <= start:
            fail(f"{name} window ends at {end} ns, before it starts at {start} ns")
        bounds[name] = (start, end, first, last)
    facts["windows"] = {name: bounds[name] for name in ("full", "idle")}

    # ------------------------------------------------------------ activity dumps
    def dump(name):
        start, end, _, _ = bounds[name]
        vcd = work / f"{name}.vcd"
        window_file = work / f"{name}.window"
        window_file.write_text(f"{name} {start} {end} {vcd}\n")
        lines, dumped_figures, seconds = bench_run(binary, [f"+dump_windows={window_file}", f"+dump_scope={DUMP_SCOPE}"],
                                                   work / f"dump_{name}.log", args.timeout, f"{name} window dump run")
        if dumped_figures != figures:
            fail(f"the {name} window dump run printed other FIGUREs than the first run")
        opened = [line for line in lines if re.match(rf"DUMP {name} open at ", line)]
        closed = [line for line in lines if re.match(rf"DUMP {name} closed at ", line)]
        if len(opened) != 1 or len(closed) != 1 or not vcd.is_file() or vcd.stat().st_size == 0:
            fail(f"the {name} window was not dumped, see {work / f'dump_{name}.log'}")
        return vcd, seconds

    with ThreadPoolExecutor(max_workers=min(2, threads)) as pool:
        dumps = dict(zip(("full", "idle"), pool.map(dump, ("full", "idle"))))

    # ------------------------------------------------------------ power per window
    def power(name):
        return window_power(name, dumps[name][0], netlist, spef, cell_lib, sram_libs, masters, args.timeout, work)

    with ThreadPoolExecutor(max_workers=min(2, threads)) as pool:
        results = dict(zip(("full", "idle"), pool.map(power, ("full", "idle"))))
    facts["power"] = results
    if not args.keep_dumps:
        for vcd, _ in dumps.values():
            vcd.unlink()

    # ------------------------------------------------------------ ratio
    full = results["full"]["standard"]["total"]
    idle = results["idle"]["standard"]["total"]
    if full <= 0:
        fail(f"full-load standard-cell power is {full:.6e} W")
    ratio = idle / full
    facts["ratio"] = ratio
    timing = (f"build {build_seconds:.0f} s, runs {first_seconds + max(seconds for _, seconds in dumps.values()):.0f} s, "
              f"power {max(result['seconds'] for result in results.values()):.0f} s")
    summary = (f"idle {idle * 1e3:.3f} mW against full load {full * 1e3:.3f} mW, {ratio * 100:.2f}% "
               f"(limit {LIMIT * 100:.0f}%), {'with ' + spef.name if spef else 'without SPEF'}; {timing}")
    verdict = "PASS" if ratio <= LIMIT else f"FAIL: ratio {ratio * 100:.1f}% above {LIMIT * 100:.0f}%"
    return verdict, summary


if __name__ == "__main__":
    sys.exit(main())
