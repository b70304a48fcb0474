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

<img src="runs/routed.png" width="420" alt="Routed layout of run R14f">

## Status

The block is **not signed off**. Run R14f is the latest full pass of the
frozen RTL (commit 82bff47): R13's placement and clock trees, a global
route with antenna repair (jumpers and 9,217 diodes), a detailed route
with no violation, then a repair stage on the routed database (`make
pnr-eco`: extraction, slew, setup and hold repair, 458 more diodes and a
full reroute with no violation), fill, extraction and a GDS with the
SRAMs' own layouts (`runs/r14_routed_eco.rst`). `signoff run
signoff/sukhona_zgw.toml --record -j 2` ran in full on R14f, both modes at
every corner, in 104 minutes: SIGNOFF OPEN, 24 checks passed, with rtl, antenna,
slack, clocks and electrical open, each with its row in `signoff/pending`,
and its figures in `runs/signoff.csv`. The same whole run on R14 (without
the repair stage) gave the same open checks. At `-j 3` and more, whole
runs were stopped by the kernel's out-of-memory handler (the command's own
process holds 30 to 32 GB of this machine's 47 GB). The design is one
flat level, so its sign-off timing is also its flat timing.

The main misses are setup at the slow corner (-2.635 ns on the slot
table's check paths, about 24 stages; R14 -2.200 ns), a new setup miss
of -0.207 ns in shift mode on three AHB response paths, the core clock's
insertion window (2.883 to 3.903 ns against 3.2 to 3.8 ns, skew 1.020
ns), clock slew (631.7 ps at tt), slew and SRAM output loads (985 pins
over 1 ns at ss, R14 3,334), 316 nets over the antenna ratio, the rtl
check's register matching, and routed utilization 47.64% against 46% +-
1. Hold is met in both modes at every corner. The repair stage's own
estimate before its reroute (-1.351 ns) did not hold on the rerouted
wires, so it helped slew and total negative slack but not the worst
path. Every open item is listed in `signoff/pending` with its figure.

The RTL is frozen at commit 82bff47. Its last change makes a CAN-FD reset
wake the egress region, which the bench run `reset_can` called for (an
idle block dropped the next PDU to `can_out_` and counted a time-out).
Later RTL changes need a reason from a report, a review or a failing test;
the slot table's setup paths in R13 and R14 are such a report, and no
change has been made for them yet. After R14 the synthesis script
changed (not the RTL): it no longer widens register arrays, so that the
flops keep the RTL's names (trial R15a). The next full run builds its
layout from that netlist.

Runs R1 to R7 were made at `FIFO_DEPTH` 16, before the default moved to 8
(the depth nearest the planned cell count, run R1). Runs R8 and later and
CI place the design at 8.

## Targets and results

The following table gives each target of the specification beside the
latest measured figure. Sign-off figures come from the whole run on R14f
(`-j 2`, 2026-12-23). The clock, utilization, scan and idle figures come
from the project's own checks on R14f's final database. R14f is built
from the frozen RTL (82bff47).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| `sw_in_` words per cycle, 16 to 240-byte PDUs | at least 1.0 | 1.0000 | sign-off bench (17 of 17 runs pass), whole run of R14f | met |
| `eth_bb_`, `eth_loc_` words per cycle | at least 1.0 | 1.0000, 1.0000 | sign-off bench, whole run of R14f | met |
| Full rate at 16-byte PDUs (`sw_in_`, `eth_bb_`, `eth_loc_`) | at least 1.0 | 1.0000 each | sign-off bench, whole run of R14f | met |
| Verify decision after the last word, uncontended | at most 16 core cycles | 13 (11 `sw_in_`, 13 `can_in_`) | sign-off bench, whole run of R14f | met |
| RTL line and branch coverage | at least 90% | 98.8%, 97.1% on d3ae4a7; the coverage check passes again (3 of 3) | sign-off coverage, whole run of R14f | met |
| Mutants caught (all, control) | 85%, 70% | 26 of 30 (86.7%), 18 of 20 (90%); survivors 0, 10, 12, 25 and 90, 96 | sign-off mutants, whole runs of R14 and R14f (R14f's with the bench before the case that catches 90) | met |
| Bench on the synthesised and final netlists | passes | 24 of 24 | sign-off gatesim, whole run of R14f | met |
| Final netlist equal to the synthesised one; to the RTL | proved | equal (6 of 6); against the RTL 6,633 of 11,127 registers not shown equal on R14f; with the current synthesis script every rtl item passes on the synthesised netlist (9 of 37,135 points on random cycles) | sign-off equiv and rtl, whole run of R14f; rtl on trial R15a | met; rtl open until a layout is built from the new synthesis |
| `core_clk` setup at ss, 12.8 ns, 5% OCV | slack at least 0 | -2.635 ns, 1,713 of 24,666 endpoints (slot table), -1,204 ns in all; shift mode -0.207 ns on 3 endpoints | sign-off slack, whole run of R14f | missed |
| `can_clk` and `hclk` setup at ss | slack at least 0 | met in both modes | sign-off slack, whole run of R14f | met |
| Hold at every corner (func, shift) | slack at least 0 | met in both modes at every corner | sign-off slack, whole run of R14f (R14: worst +0.013 ns at ff) | met |
| `core_clk` insertion at every sink, derated | 3.2 to 3.8 ns | early 2.883 ns (verify), late 3.903 ns (context) | R14f clock report, 6_final with SPEF | missed |
| `core_clk` skew | at most 0.6 ns | 1.020 ns at ss, 0.496 ns at ff | R14f clock report | missed at ss |
| `can_clk`, `hclk` insertion | at most 3.0 ns | 2.046 ns, 1.544 ns | R14f clock report | met |
| `core_clk` flops behind a regional gate | at least 85% | 95.7% (10,982 of 11,480) | R14f clock report | met |
| Clock slew | at most 150 ps | 631.7 ps at tt, 2,525 of 12,092 clock pins over | sign-off clocks, whole run of R14f | missed |
| Slew and capacitance | Liberty and SDC limits | slew over 1 ns on 985 pins at ss (worst 4.678 ns); capacitance over the limit on 40 pins at ss, SRAM outputs up to 156.3 fF against 27.56 | sign-off electrical, whole run of R14f | missed |
| Outline and utilization | 3:2 at 46% | 3,150.54 x 2,102.56 um core; 46.52% placed, 47.64% routed (46% +- 1) | `make floorplan-check`, `make routed-check`, R14f | missed after routing |
| Signal layers, routing rules | met1 to met4, no open or short | met1 to met4; detailed route 0 violations; the routing check passes (6 of 6); global route overflow 199 | sign-off routing, whole run of R14f | met |
| Antenna ratio | no violation | 316 nets, worst ratio 1,720 (R14: 370, R13: 1,480) | sign-off antenna, whole run of R14f | missed |
| LVS | clean | 12 of 12 items pass | sign-off lvs, whole run of R14f | met |
| DRC of the GDS with the kit's deck | clean | clean (3 of 3); SRAMs not checked inside, density not checked | sign-off drc, whole run of R14f | met |
| Idle standard-cell power | at most 15% of full load | 8.47% (8.386 against 98.995 mW), final netlist with SPEF | `make idle-ratio`, R14f | met |
| Static IR drop per rail | at most 3% | 0.07% on VDD and on VSS (static, ideal supplies at the met5 pins; SRAM power from Liberty only) | sign-off ir, whole run of R14f | met, estimate |
| Scan shift through every chain on the final netlist | passes | 12,092 flops on 10 chains | `make scan-shift`, R14f | met |
| Cells (plan about 39,000; ceiling 78,000 in the limits) | | 94,846 synthesized, 108,909 in the final netlist besides taps; the size check passes (2 of 2) | `synth_stat.txt`, R13 final report, sign-off size | over the plan and the ceiling |

## Known weaknesses

The following weaknesses were found by the runs and checks and are not yet
closed.

| Weakness | Found by |
|---|---|
| The design has about twice the planned cell count (78,336 synthesized at `FIFO_DEPTH` 8 against 39,000), from the mapping for delay (about 1.8 times the cells) and the slot table's word maps (about 21,000 cells) | runs R1, R8 |
| Four mutants survive: 12 and 25 only make a regional clock run more, 10 removes a reset whose old value is gone before any port can move, and 0 changes when an age drop may fall, which the specification allows either way. A bench that reached inside the block could catch 12 and 25, but sign-off's bench rules forbid it and its mutant runs use a flattened netlist | sign-off mutants, `doc/verification.rst` 3.4 |
| Mutant 96 (`events_pending` stuck at 0) survives as well: at most it lets an AHB request reach the core one core cycle earlier, which the manual allows. Mutant 90 is caught by a new case of the `errors` run in bench runs with the mutant planted by hand; the sign-off mutant check has not been run with that testbench | bench runs in `build/trials/mutants`, `doc/verification.rst` 3.4 |
| Verify's `busy` leaves out `record_dropped`, so its region's clock can stop for one cycle after a drop for CRC, route or counter, against the rule that `busy` covers every valid a unit drives (specification 2.2); no port shows it in the bench, since the slot's release resumes at the next cycle. Found by reading the RTL; the RTL is frozen and not changed for it | RTL reading for mutant 96, `doc/verification.rst` 3.4 |
| Full rate is not specified for PDUs whose segments interleave; such a stream gave 0.9993 to 0.9998 words per cycle on the Ethernet buses | bench probe, not part of the bench |
| The bench checks the 6 cycles from decision to first word only together with the decision edge, applies the AHB wait-state minimum to OKAY responses only (ERROR comes after 1), cannot tell a `BUS_LIMIT` field acting as 22 to 32 apart, and takes only `SEG_ERRORS` across its 16-bit wrap | bench, `doc/verification.rst` 3.2 |
| The enable flops also feed the units as clock enables, so they stay with the units and their paths to the gates at the south pin cross the die (about 7 ns of slack left by reasoning, not yet read from a report) | run R9a |
| Without leaf gates every enable is a multiplexer, which took synthesis from 78,336 to 95,125 cells | run R9 |
| `hresetn` has no synchroniser in the block, because AHB-Lite releases it synchronously and a synchroniser would drop a transfer started in the first cycle | specification 2.3 |
| CI takes about 37 minutes from a clean clone (rehearsal of commit 4a40e73 with an empty HOME, at low priority beside the routed-database repair and a sign-off run; 33 minutes for 499c74e), most of it in timing-driven global placement and the function checks, against the 20 minutes CI aims at | CI rehearsals, runs R6 and R15a |
| On the routed wires the core clock tree's upper levels carry 0.5 to 0.65 pF each in the context and ingress trees, so the spread the tree was balanced to on placement estimates (0.443 ns) grows to 1.102 ns | R13 clock report, `runs/r13_spread_placement.rst` 6 |
| The slot table's allocation and check paths have about 24 stages between flops, and no placement or repair setting brought them under the period at the slow corner | runs R12, R13 |
| Antenna repair on the global route leaves 370 nets over the ratio after the detailed route (R14), and 316 after the routed-database repair's reroute (R14f, worst ratio 1,720); a repair after the detailed route did not converge in R13, and one 50% under the limit in R14e (11,338 more diodes) left 65 shorts | runs R13, R14, R14e, R14f |
| The routed-database repair's reroute moved the slot table's paths: its own estimate before the reroute was -1.351 ns, sign-off after it -2.635 ns (R14 without it -2.200 ns), and three AHB response paths in shift mode now miss by up to 0.207 ns, not yet read | run R14f |
| Global route keeps an overflow of 199 at the context SRAMs' top-edge pins and elsewhere, accepted with `-allow_congestion`; the detailed router resolved it in R13 | run R13 |
| The `can_clk` and `hclk` scan chains hold 523 and 115 flops against 1,431 or 1,432 in each `core_clk` chain, because each chain keeps one clock | run R13, `make floorplan-check` |
| The sign-off command's own process holds 30 to 32 GB in a whole run, and on this 47 GB machine a whole run completed at `-j 2` with little beside it (106 minutes on R14), while runs at `-j 3` and `-j 8` were stopped by the out-of-memory handler | runs R13, R14 |
| R14's final netlist comes from a synthesis whose `opt_mem_widen` renamed the flops of register arrays, so the sign-off `rtl` check could not pair 2,137 registers and left 6,634 unproved. The current script keeps the RTL's names and passes the check on its synthesised netlist, but no layout has been built from it yet | sign-off rtl, runs R14 and R15a (`runs/r15a_register_names.rst`) |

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
| `make pnr-cts`, `pnr-grt`, `pnr-route`, `pnr-final`, `pnr-gds` | Clock trees, global route, detailed route with antenna repair and fill, final report and GDS, into `build/pnr/` |
| `make clock-report PNR_STAGE=6_final` | The clock report that integration receives, on the final database with its SPEF |
| `make routed-check` | Utilization, outline, macros, pins and scan chains of the routed design |
| `make idle-ratio` | Idle against full-load standard-cell power on the final netlist and SPEF |
| `make pnr-image` | The routed layout picture, `runs/routed.png` |
| `make signoff` | Every result from a clean checkout to GDS, `signoff run` in full (both modes, every corner), then the project's own checks, each beside its bad-input case; takes several hours |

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
