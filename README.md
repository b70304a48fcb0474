# Sukhona-ZGW

Sukhona-ZGW is the routing-and-protection slice of a zonal gateway SoC, one
flat block on sky130hd. It reassembles segmented PDUs from the Ethernet
switch core (`sw_in_`, 32 bits at 78.125 MHz) and the CAN-FD cluster
(`can_in_`, on `can_clk`), combines each segment's CRC-32 into the whole-PDU
CRC by a shift-by-length term so segments may arrive in any order, checks
the end-to-end CRC and counter, and forwards each PDU to up to three egress
buses (backbone Ethernet, local Ethernet, CAN-FD) with a new counter and a
CRC-8, CRC-16 or CRC-32 trailer. An AHB-Lite slave on `hclk` holds the
routing table, counters, control registers and statistics. Nine SRAM macros
hold the payload buffer, the per-PDU contexts, the completion ring, the
routing table and the counters, and the core clock reaches five regions
through regional clock gates.

<img src="runs/placed.png" width="420" alt="Placed layout">

## Status

The block is **not signed off**. The RTL, the testbench, the reference
model, the model checks, the constraints of both modes and the flow through
global routing are in place. Synthesis adds no leaf clock gates, because
their trees put sinks 1.6 ns past the insertion window (run R4). Run R11
(RTL 660d76b) has a clock tree within 0.03 ns of the window's floor and
0.07 ns of its ceiling, meets the `can_clk` and `hclk` ceilings, and
routes globally with an overflow of 121, every unit of it at the pins on
the top edges of the two context SRAMs, where the global router's model
has no vertical capacity. Its detailed route was stopped after two passes
with 118,450 violations, nearly all met1 shorts and spacing, because the
global route had left too much wire on met1. Run R12 places the frozen
RTL. Routed globally with more met1 and met2 capacity kept back, it
overflowed by 7,201 in the south-west quadrant, so the setting lies
between the two and is still to be found. No GDS or whole sign-off run
exists yet. The design is one flat level, so its sign-off timing
is also its flat timing. Every open item is listed in `signoff/pending`
with its figure.

The RTL is frozen at commit 82bff47. Its last change makes a CAN-FD reset
wake the egress region, which the bench run `reset_can` called for (an
idle block dropped the next PDU to `can_out_` and counted a time-out).
Later RTL changes need a reason from a report, a review or a failing test.
Runs R1 to R11 were made on earlier RTL, so the next full run is the first
on the frozen RTL.

Runs R1 to R7 were made at `FIFO_DEPTH` 16, before the default moved to 8
(the depth nearest the planned cell count, run R1). Runs R8 to R11 and CI
place the design at 8.

## Targets and results

The following table gives each target of the specification beside the
latest measured figure. Bench figures come from `signoff run --only
lock,design,bench,coverage,mutants` on commit 660d76b, and coverage and
mutants on an export of commit d3ae4a7, which holds the frozen RTL (FIFO_DEPTH 8);
physical figures from the runs in `runs/README.rst`. Timing before routing
uses placement parasitics and the typical-only SRAM view, so it is an
estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| `sw_in_` words per cycle, 16 to 240-byte PDUs | at least 1.0 | 1.0000 | bench `workload`, 660d76b | met |
| `eth_bb_`, `eth_loc_` words per cycle | at least 1.0 | 1.0000, 1.0000 | bench `workload`, 660d76b | met |
| Full rate at 16-byte PDUs (`sw_in_`, `eth_bb_`, `eth_loc_`) | at least 1.0 | 1.0000 each | bench `short`, 660d76b | met |
| Verify decision after the last word, uncontended | at most 16 core cycles | 13 (11 `sw_in_`, 13 `can_in_`) | bench `latency`, 660d76b | met |
| RTL line and branch coverage | at least 90% | 98.8%, 97.1% | sign-off coverage, d3ae4a7 (`build/bench/signoff_head`) | met |
| Mutants caught (all, control) | 85%, 70% | 86.7% (26 of 30), 90% (18 of 20) | sign-off mutants, d3ae4a7 | met |
| `core_clk` setup at ss, 12.8 ns, 5% OCV | slack at least 0 | 0.00 ns placed with ideal clocks (R10); -0.12 ns after the clock tree (R9b) | runs R10, R9b | missed, estimate |
| `can_clk` and `hclk` setup at ss | slack at least 0 | +8.89 ns, +7.42 ns placed, ideal clocks | run R8 | met, estimate |
| Hold at ff (func, shift) | slack at least 0 | +0.03 ns (flow SDC) after the clock tree; shift mode not yet timed on this tree (-0.029 ns in R4) | runs R9b, R4 | open, estimate |
| `core_clk` insertion at every sink, derated | 3.2 to 3.8 ns | early 3.122 ns (always-on), late 3.869 ns (ingress) | run R9b clock report | missed |
| `core_clk` skew | at most 0.6 ns | 0.747 ns at ss, 0.289 ns at ff (latest late less earliest early) | run R9b clock report | missed at ss |
| `can_clk`, `hclk` insertion | at most 3.0 ns | 2.327 ns, 1.228 ns | run R9b clock report | met |
| `core_clk` flops behind a regional gate | at least 85% | 95.7% (10,991 of 11,484) | run R9b clock report | met |
| Outline and utilization | 3:2 at 46% | 3,151.00 x 2,102.56 um core, 45.68% at global placement, 46% placed | run R10 | met at placement |
| Signal layers | met1 to met4 | met1 to met4 set; global route overflow 121 at the context SRAMs' pins, detailed route stopped at 118,450 violations | run R11 | open |
| Idle standard-cell power | at most 15% of full load | 3.75% on the placed netlist of R8, no parasitics (`make idle-ratio`) | run R8 netlist | estimate, final netlist open |
| Static IR drop per rail | at most 3% | not measured | | open |
| Cells (plan about 39,000; ceiling 78,000 in the limits) | | 95,125 synthesized without leaf gates (78,336 with them, R8) | run R10 | over the plan and the ceiling |

## Known weaknesses

The following weaknesses were found by the runs and checks and are not yet
closed.

| Weakness | Found by |
|---|---|
| The design has about twice the planned cell count (78,336 synthesized at `FIFO_DEPTH` 8 against 39,000), from the mapping for delay (about 1.8 times the cells) and the slot table's word maps (about 21,000 cells) | runs R1, R8 |
| Four mutants survive: 12 and 25 only make a regional clock run more, 10 removes a reset whose old value is gone before any port can move, and 0 changes when an age drop may fall, which the specification allows either way. A bench that reached inside the block could catch 12 and 25, but sign-off's bench rules forbid it and its mutant runs use a flattened netlist | sign-off mutants, `doc/verification.rst` 3.4 |
| Full rate is not specified for PDUs whose segments interleave; such a stream gave 0.9993 to 0.9998 words per cycle on the Ethernet buses | bench probe, not part of the bench |
| The bench checks the 6 cycles from decision to first word only together with the decision edge, applies the AHB wait-state minimum to OKAY responses only (ERROR comes after 1), cannot tell a `BUS_LIMIT` field acting as 22 to 32 apart, and takes only `SEG_ERRORS` across its 16-bit wrap | bench, `doc/verification.rst` 3.2 |
| The enable flops also feed the units as clock enables, so they stay with the units and their paths to the gates at the south pin cross the die (about 7 ns of slack left by reasoning, not yet read from a report) | run R9a |
| Without leaf gates every enable is a multiplexer, which took synthesis from 78,336 to 95,125 cells | run R9 |
| `hresetn` has no synchroniser in the block, because AHB-Lite releases it synchronously and a synchroniser would drop a transfer started in the first cycle | specification 2.3 |
| The CI flow takes about 50 minutes, 42 of them in timing-driven global placement, against the 20 minutes CI aims at | run R6 |

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, lints the RTL, runs `signoff run
--only lock,design,bench,mutants`, takes the design through synthesis,
floorplan and placement, checks the placed design's constraints, macros,
supplies, floorplan and scan targets, and runs `signoff run --early` on the
placed database. Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi models of the slot messages and the context pipeline (needs the Debian package `rumur`; about six minutes, outside CI) |
| `make four-state` | Icarus four-state simulation: no control output unknown after reset |
| `make scan-shift` | Shift simulation of every scan chain on the stitched netlist |
| `make flow-place` | The physical flow through placement into `build/flow/` |

Build output goes to `build/`, which may be a link to a cache folder.

## Tools

The project needs the tools of this machine: the `signoff` command (the
project's sign-off, which `make test` calls), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest (installed by `.ci/run` from Debian's
`python3-pytest`), and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros). `make model` also needs Rumur.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `sukhona_zgw` |
| `tb/` | Self-checking top-level testbench and behavioural SRAM models |
| `model/` | Python reference model and Murphi models |
| `tests/` | Model tests, the four-state testbench, and the project's own test cases |
| `flow/` | Constraints by mode, ORFS configuration and the project's flow hooks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `scripts/` | The project's own checks and helpers |
| `doc/` | Specification, interface manual, implementation, verification, review record |
| `runs/` | Run table, run records and layout pictures |
