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

<img src="runs/routed.png" width="420" alt="Routed layout of run R21, release 1.0">

## Status

The block is **not signed off**, and no layout of the RTL on `main` has
finished. The last layout that finished, with its whole sign-off run, is
run R21 (`runs/r21_release.rst`), release 1.0: `make signoff` on a clean
clone of commit fae7d5c, with the RTL of commit 029d1ff. Its whole
sign-off run gave SIGNOFF FAIL: 24 checks passed, rtl failed (it passed,
7 of 7, when run alone on the same build), and slack, electrical and
goals stay open; the targets table below gives its figures, and
`runs/signoff.csv` its record.

R21's RTL lacks four mends, so its GDS, netlist and views carry four
serious defects, which stay open until a layout of the RTL on `main`
signs off:

1. A routing-table write in the cycle in which verify reads that entry
   gives verify an undefined word (mend 233618a: the table's wrapper
   forwards the written word to the read register).
2. A CAN-FD reset held for a while stops `sw_in_` and the Ethernet buses
   (mend f5a0622: the CAN-FD queue is flushed through the reset).
3. An `hresetn` assertion at the `hclk` edge that issues an AHB request
   can send a torn request into the core (mend f5a0622: the fields load
   one `hclk` edge before the toggle, so a transfer that reaches the core
   takes one more `hclk` cycle).
4. A CAN-FD reset clears core-side FIFO flops asynchronously in mid core
   cycle (mend f5a0622: those flops see the reset through synchronisers
   only).

Each mend has a bench case or an RTL assertion, and a fault case that
undoes it (`doc/verification.rst` 3.8); the function checks of the
sign-off command pass on this RTL. Its layout, run R25
(`runs/r25_relayout.rst`, flow of 9640f2a), has not finished: it has
every stage up to the route of the second routed-repair pass, and no
GDS, whole sign-off run, own checks or views. The last figures of its
layout are those of the first pass's route, the same as R24's
(`runs/r24_relayout.rst`: sign-off's timing checks, SIGNOFF PARTIAL,
and the project's clock report): setup at ss -0.484 ns on 158
endpoints, -20.46 ns in all (R21: -4.239 ns on 14, -8.414 ns); hold
met; slew over the limit on 74 pins at ss and capacitance on 1 (R21:
213 and 8); `core_clk` late insertion 3.926 ns and skew 0.702 ns at ss
(R21: 3.865 and 0.641 ns). The second pass's repair estimates +0.073 ns
at ss; its route has not ended.

## Targets and results

The following table gives each target of the specification beside the
figure of the release run R21 (commit fae7d5c, RTL 029d1ff, 2026-12-25).
Sign-off figures come from its whole sign-off run at `-j 2`; the clock,
utilization, scan and idle figures come from the project's own checks
that `make signoff` ran on R21's final database.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| `sw_in_` words per cycle, 16 to 240-byte PDUs | at least 1.0 | 1.0000 | sign-off bench (17 of 17 runs pass), R21 | met |
| `eth_bb_`, `eth_loc_` words per cycle | at least 1.0 | 1.0000, 1.0000 | sign-off bench, R21 | met |
| Full rate at 16-byte PDUs (`sw_in_`, `eth_bb_`, `eth_loc_`) | at least 1.0 | 1.0000 each | sign-off bench, R21 | met |
| Verify decision after the last word, uncontended | at most 16 core cycles | 15 (13 `sw_in_`, 15 `can_in_`) | sign-off bench, R21 | met (review case P1: 16 with a late synchroniser resolve) |
| RTL line and branch coverage | at least 90% | 98.9% (1,793 of 1,813), 97.7% (725 of 742) | sign-off coverage, R21 | met |
| Mutants caught (all, control) | 85%, 70% | 27 of 30 (90%), 19 of 20 (95%); survivors 9, 11, 25 and 91 | sign-off mutants, R21 | met |
| Bench on the synthesised and final netlists | passes | 24 of 24 | sign-off gatesim, R21 | met |
| Final netlist equal to the synthesised one; to the RTL | proved | equal (6 of 6); rtl 4 of 6 in the whole run (4,207 of 13,006 registers and 87 of 498 macro inputs not shown equal), 7 of 7 when run alone on the same build (2 of 39,984 compare points on random cycles) | sign-off equiv and rtl, R21 | failed in the whole run, which ran out of memory; met alone (not a full proof) |
| `core_clk` setup at ss, 12.8 ns, 5% OCV | slack at least 0 | -4.239 ns, 14 of 26,536 endpoints (bank 3 read data, `u_verify`), -8.414 ns in all | sign-off slack, R21 | missed |
| Setup in shift mode, at tt and ff | slack at least 0 | met (+0.147 ns shift at ss, +0.409 ns func at tt) | sign-off slack, R21 | met |
| Hold at every corner (func, shift) | slack at least 0 | met in both modes at every corner, worst +0.043 ns (ff) | sign-off slack, R21 | met |
| `core_clk` insertion at every sink, derated | 3.2 to 3.8 ns | early 3.224 ns, late 3.865 ns (egress; context 3.850) | R21 clock report, 6_final with sign-off's SPEF of each corner | missed (late) |
| `core_clk` skew | at most 0.6 ns | 0.641 ns at ss, 0.286 ns at ff | R21 clock report | missed at ss |
| Port-register skew | at most 0.5 ns | 0.104 ns at ss (core_clk) | sign-off clocks, R21 | met |
| `can_clk`, `hclk` insertion | at most 3.0 ns | 1.909 ns, 1.238 ns | R21 clock report | met |
| `core_clk` flops behind a regional gate | at least 85% | 96.0% (11,888 of 12,380) | R21 clock report | met |
| Clock slew | at most 150 ps | 142.49 ps at tt, none of 13,014 clock pins over | sign-off clocks, R21 | met |
| Slew and capacitance | Liberty and SDC limits | slew over 1 ns on 213 pins at ss (worst `u_route_table.u_sram/addr0[1]`, 4.033 ns); capacitance over the limit on 8 pins at ss (worst bank 3 `dout1[25]`, 208.4 fF against 27.56) | sign-off electrical, R21 | missed |
| Outline and utilization | 3:2 at 46% | 3,188.72 x 2,127.04 um core, die 6,915,182 um2 (goal 6,841,000); 48.43% routed (46% +- 1) | `make routed-check`, sign-off goals, R21 | missed (die goal, routed utilization) |
| Signal layers, routing rules | met1 to met4, no open or short | met1 to met4; detailed route 0 violations; routing check 6 of 6; global route overflow 36 | sign-off routing, R21 | met |
| Antenna ratio | no violation | 0 nets | sign-off antenna, R21 | met |
| LVS | clean | 12 of 12 items pass | sign-off lvs, R21 | met |
| DRC of the GDS with the kit's deck | clean | clean (3 of 3); SRAMs not checked inside | sign-off drc, R21 | met |
| Idle standard-cell power | at most 15% of full load | 5.95% (8.759 of 147.286 mW) | `make idle-ratio`, R21 | met |
| Static IR drop per rail | at most 3% | 0.0725% (1.305 mV; ideal supplies at the met5 pins) at 234.78 mW | sign-off ir and power, R21 | met, estimate |
| Scan shift through every chain on the final netlist | passes | 13,014 flops on 10 chains | `make scan-shift`, R21 | met |
| Cells (plan about 39,000; 78,000 in the limits) | | 104,362 synthesized; 95,830 logic cells in the sign-off size check, which passes | sign-off size, R21 | over the plan and the limits' 78,000 |

## Known weaknesses

The following weaknesses were found by the runs and checks and are not yet
closed.

| Weakness | Found by |
|---|---|
| The design has about twice the planned cell count (78,336 synthesized at `FIFO_DEPTH` 8 against 39,000), from the mapping for delay (about 1.8 times the cells) and the slot table's word maps (about 21,000 cells) | runs R1, R8 |
| Four mutants survive in R21's run, as in R17's and R20's (numbering of commit 3137e09): 11 and 25 only make a regional clock run more, 9 removes a reset whose old value is gone before any port can move, and 91 drops one of the age scan's two mapped checks, which only an allocation in one scan cycle could show. A bench that reached inside the block could catch 11 and 25, but sign-off's bench rules forbid it | sign-off mutants, `doc/verification.rst` 3.6 |
| A `can_in_` PDU whose last word's synchroniser resolves one cycle late reaches its verify decision at 16 cycles, the limit, with no margin (review case P1); the bench's latency run does not model a late resolve | Review of the slot-table pipeline, `doc/design_review.rst` 4 |
| Full rate is not specified for PDUs whose segments interleave; such a stream gave 0.9993 to 0.9998 words per cycle on the Ethernet buses | bench probe, not part of the bench |
| The bench checks the 6 cycles from decision to first word only together with the decision edge, applies the AHB wait-state minimum to OKAY responses only (ERROR comes after 1), cannot tell a `BUS_LIMIT` field acting as 22 to 32 apart, and takes only `SEG_ERRORS` across its 16-bit wrap | bench, `doc/verification.rst` 3.2 |
| The enable flops also feed the units as clock enables, so they stay with the units and their paths to the gates at the south pin cross the die (about 7 ns of slack left by reasoning, not yet read from a report) | run R9a |
| Without leaf gates every enable is a multiplexer, which took synthesis from 78,336 to 95,125 cells. Trial R19d put leaf gates (226, on enables of 8 flops or more) under the stem trees: 85,737 cells against 104,371 and a die of 6,705,000 um2 within the goal, but core_clk spread over 2.327 to 5.279 ns nominal at ss (skew 3.332 ns), because each gate's own tree lies below a group root that the stem balance cannot see into | runs R9, R19d |
| `hresetn` has no synchroniser in the block, because AHB-Lite releases it synchronously and a synchroniser would drop a transfer started in the first cycle | specification 2.3 |
| CI takes about 40 minutes from a clean clone against the 20 it aims at: 26 of them in timing-driven global placement (33.5 minutes for the CI flow on the tree of commit e936150, beside other runs), and about 2.5 in the coverage check (140 s at 8 threads); a clean-clone rehearsal of commit 5eea833 at the lowest priority beside a layout run passed in 50 minutes, and one of commit f92edeb with an empty HOME, on a machine of 2.0 GHz cores beside the clock-tree and global-route stages of run R22, in 69 minutes (4,145 s). Placement without the timing-driven mode missed the utilization band (44.26%), and repair after it took 93 minutes (R16b), so CI places as the flow does | CI flow run, runs R6, R15a and R16b |
| The core clock misses the late bound of its window in the context and egress regions on R21's routed stem tree: 3.394 to 3.681 ns nominal at ss on sign-off's SPEF, late 3.865 ns, skew 0.641 ns (R20: late 4.199 ns, skew 0.910 ns). The sinks of each of the 1,154 groups lie within 0.026 ns; the spread is between groups. The routed repair balances the groups on its extraction to 3.382 to 3.622 ns, and its full reroute then moves them by -0.021 to +0.129 ns. Four of the eight late groups lie below stem stretches that run straight over an SRAM bank and are routed round it (one repeater drove 0.350 pF against 0.15 planned); the stems round the macros after the release (trials R21s, R21c) have not been routed to the end. On R24's first routed repair it missed by more: context late 3.926 ns (nominal 3.494 to 3.739 ns at ss against the ceiling of 3.62), egress 3.873 ns, skew 0.702 ns; the balance only adds delay, so it cannot pull a late group in | R21 clock report, R24 clock report on 5_4_2_eco_route, `runs/r21_release.rst` 4, 6 and 7 |
| On R22's placement the tree step left 37 of 1,097 groups over the ceiling of 3.62 ns nominal at ss, 36 of them in the egress region, up to 4.035 ns on placement estimates (R21: none over, 3.579 ns at most). Every regional gate stands at the south edge beside the clock pin, and the egress groups lie up to 2.9 mm from it; the latest sit nine branch levels and 15 `inv_16` stages below the egress gate, and groups of 49 to 60 sinks get two tree-builder levels under their root (0.53 ns, against about 0.25 ns for a root that drives its sinks alone). The balance only adds delay, so such groups stay late; a wider branch merge (300 um against 150) left 34 over, up to 3.958 ns (trial R22m). On R23's placement the same scripts left 2 of 1,155 over, up to 3.700 ns, so the lateness follows where the egress registers are placed | runs R22, R23 |
| Setup at ss misses on the read data of SRAM bank 3 (R21: -4.239 ns, `dout1[18]` to `rdata1[18]`; R17: -1.162 ns): the global route lays the top-edge `dout1` nets of banks 2 and 3 round the SRAM, and the repair at global route puts up to 19 wire buffers along each loop, which every later route keeps, although the capture registers stand 9 to 30 um from their pins. The routed repair after the release takes such chains out (trial R21a: the read data left the misses); the global route that lays the loops is unchanged | R21 sign-off, `runs/r21_release.rst` 5 |
| Placement repair uses wire values fitted to R15's extraction, but global placement keeps the platform's values, because its timing-driven repair did not end in 23 minutes with the fitted ones. Short nets are estimated 15 to 18% too heavy and nets over 1,000 um 15% too light. R17's repair estimate (-1.302 ns) lay 0.14 ns from sign-off (R15: 1.14 ns) | `runs/r15_correlation.rst`, `runs/r17_full_pass.rst` |
| The routed-database repair's estimate held only as far as its full reroute resembled the old route: -0.511 ns before the reroute in R21 and -4.239 ns at sign-off (R20: -0.092 and -3.913 ns; R23: +0.047 ns, and -3.353 ns from sign-off's timing checks on the rerouted database, where the repair had timed its new nets on the Liberty wire load). Since commits ee97d85, 781eff2, a17a217 and 85a9f19 the repair times new nets on the global route and only the nets it touched are routed again among the kept wires (R24: 3,420 nets, 29 passes to 0 violations in 1 h 32 min); R24's repair estimated +0.047 ns and sign-off's timing checks on its route read -0.484 ns on 158 endpoints, so a second pass (a791c62) repairs what the new wires show; it stops in `repair_design` on RSZ-0074 at nets whose global route in memory does not reach their pins, which neither a fresh global route nor ending the incremental route mended (`runs/r24_relayout.rst` 7). The repair stage's database is not reproduced byte for byte (its report is), so a change to `eco.tcl` also costs the route stage after it (1 h 33 min). A net that the repair joins keeps its old extraction, so that it cannot buffer it (RSZ-0075) | runs R14f, R15, R15b, R20, R21, R23, R24 |
| Global route kept an overflow of 199 at the context SRAMs' top-edge pins in R13 to R14f, accepted with `-allow_congestion`; R15's new placement routed globally without overflow, and the flag stays | runs R13, R15 |
| The `can_clk` and `hclk` scan chains hold 523 and 115 flops against 1,547 in each of the eight `core_clk` chains (R21), because each chain keeps one clock | runs R13, R20, `make scan-shift` |
| The die of R17, R20 and R21 (6,915,182 um2) is 1.1% over the outline goal, which was set from R15's netlist; the slot-table pipeline grew synthesis by 10.5% in cells and 2.0% in area, and the goal would put the new netlist at about 47.1% placed | sign-off goals, R17, R20, R21 |
| The sign-off command's own process holds 30 to 32 GB in a whole run, and on this 47 GB machine a whole run completed at `-j 2` with little beside it (106 minutes on R14), while runs at `-j 3` and `-j 8` were stopped by the out-of-memory handler | runs R13, R14 |
| A whole `make signoff` from a clean clone takes longer than a session: on 15 cores at 2.45 GHz, R24 took 39 min to the end of placement, 21 min for the clock tree, 22 min for the global route, 44 min for the detailed route, 20 min for the routed repair and 1 h 33 min for the route of the 3,420 nets it touched (4 h in all), and a second repair pass, the antenna rounds, the final steps and the sign-off run (1 h 40 min on R21's machine) come on top; on 2.0 GHz cores R23 took 4 h 23 min to the end of the detailed route. Each flow stage is kept by the content of its inputs, so a run goes on from its last finished stage in a kept build folder, but a build folder that is lost costs the whole run: R23's, with every stage to GDS, was lost before its sign-off run, and R24 started again from synthesis | runs R21, R22, R23, R24 |
| The antenna repair on the global route leaves nets over the ratio once the detailed router lays the wires: in R23's routed repair it added 31 diodes and found no net over the ratio on the global route (30% margin), and the reroute left 282 nets over it (met3, met1, met2 and met4; median 1.35 times the limit, up to 10.5). Each antenna round costs a detailed route: round 1 (563 diodes) took 1 h 34 min and 22 passes from 10,388 violations to 0 and left 18 nets, round 2 (51 diodes) 27 min and left 1, and round 3 (one net) 8 min, after which 2 nets were over the ratio: one that two rounds' diodes left 7% over, and an SRAM address net on met4 that round 3's reroute put 47% over. Nets on SRAM address and select pins on met4 needed more than one diode (scratch run on the first detailed route: 5 nets left after two rounds). Up to five rounds run since commit 781eff2 | run R23, `runs/r23_relayout.rst` 4.1, 6 and 9 |
| The rtl check failed in R21's whole run (4,207 of 13,006 registers and 87 of 498 macro inputs not shown equal to the RTL) and passed, 7 of 7, when run alone on the same build. The machine had run out of memory during the whole run because a trial ran beside it; the sign-off command reported a failure, not an error, for a check that could not run in full | sign-off rtl, R21, `runs/r21_release.rst` 3 |
| The `u_verify` queue registers miss setup at ss by up to 0.214 ns on R21 and 0.265 ns on trial R21a: their paths have 30 logic levels and about 2.3 ns in four long nets (0.25 to 0.38 pF each) | R21 sign-off, trial R21a |
| Slew over 1 ns at ss on 213 pins (R21) hangs on a few long nets driven by wire buffers, most of the pins antenna diodes on them; three `clkbuf_1` wire buffers of long detour chains drive 0.12 to 0.21 pF, and the routed repair neither takes out nor rebuffers chains that span over 150 um | R21 sign-off, trial R21a |

## Release 1.0

Version 1.0 is tagged `v1.0`. Its figures come from run R21, `make
signoff` on a clean clone of commit fae7d5c with an empty build folder;
the commits between fae7d5c and the tag change only documents, run
records, the layout picture and the pending list. The block is not
signed off at this release: the open items are listed under Status.

Changes since the first full pass (R15, RTL of commit 82bff47):

| Area | Change |
|---|---|
| Slot table | Pre-read and output register stages, an early mapped flag, flat decisions and a pipelined age scan (commits 25a9639, 3137e09, 029d1ff); the verify decision moved to edge 13 (`can_in_` 15), within 16 |
| Verify | `busy` covers `record_dropped`, so the verify region keeps its clock in the cycle after a drop (8b2f6ca), with a simulation assertion (7e42fa2) |
| Synthesis | Register arrays keep their RTL names (no `opt_mem_widen`), so the sign-off rtl check compares them (4a40e73) |
| Placement | Wire values fitted to extraction for placement estimates (e936150); SRAM read-data capture registers beside their pins (f8383ea) |
| Clock tree | Branching stem trees of `inv_16` from each regional gate, balanced on placement estimates and again on the routed wires, with relief of late branches (a3a7686, c9b5d3f, 7a79943); the second routed repair first takes inverter pairs out of the stem paths of late groups that have no delay cell (9640f2a, not yet routed to the end) |
| Routing | Antenna repair on the global route and up to three rounds on the detailed route, with every placed cell locked while diodes go in (21752bf, e49cf50, 6a49d7e) |
| Routed repair | Repair of slew, capacitance, setup and hold on the extracted routed design, each corner extracted with the kit's rules as sign-off does (7fe46dd, 5e63aae) |
| Hand-off | `make views` with read-back checks and damaged-view cases (4f0396f); clock report per corner on sign-off's SPEF (c7c5ab9) |

From R15 to R21, setup at ss went from -2.331 ns on 1,297 endpoints to
-4.239 ns on 14, clock slew from 736.66 ps to 142.49 ps (met), antenna nets
from 349 to 0 (met), and `core_clk` from 2.822 to 4.169 ns
derated (skew 1.347 ns) to 3.224 to 3.865 ns (skew 0.641 ns). The flow
changes after the tag (trials R21a to R21c) are not part of 1.0.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, lints the RTL, runs the four-state
reset simulation and its two bad cases, runs `signoff run
--only lock,design,bench,coverage,mutants`, takes the design through synthesis,
floorplan and placement, checks the placed design's constraints, macros,
supplies, floorplan and scan targets, and runs `signoff run --early` on the
placed database. Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi models of the slot messages and the context pipeline (needs the Debian package `rumur`; about six minutes, outside CI) |
| `make four-state` | Icarus four-state simulation: no control output unknown after reset, and every control register and statistic read back at its reset value |
| `make scan-shift` | Shift simulation of every scan chain on the stitched netlist |
| `make flow-place` | The physical flow through placement into `build/flow/` |
| `make pnr-cts`, `pnr-grt`, `pnr-route`, `pnr-final`, `pnr-gds` | Clock trees, global route, detailed route with antenna repair and fill, final report and GDS, into `build/pnr/` |
| `make clock-report PNR_STAGE=6_final` | The clock report that integration receives, on the final database with the sign-off run's SPEF of each corner (run after `signoff run`) |
| `make routed-check` | Utilization, outline, macros, pins and scan chains of the routed design |
| `make idle-ratio` | Idle against full-load standard-cell power on the final netlist and SPEF |
| `make pnr-image` | The routed layout picture, `runs/routed.png` |
| `make views` | The hand-off views from the final database into `build/views/` (GDS, abstract LEF, ss and ff timing models, netlists, SPEF at each corner, stand-alone func and shift SDC, clock report) |
| `make views-check`, `views-check-cases` | Reads each view back with a tool that uses it, and shows each check rejecting a damaged copy |
| `make signoff` | Every result from a clean checkout to GDS, `signoff run` in full (both modes, every corner), then the project's own checks, each beside its bad-input case; takes several hours |

Build output goes to `build/`, which may be a link to a cache folder. Each
flow stage runs through `scripts/stage.py`, which keeps the stage's result
while the content of what it reads (its scripts, configuration, constraints,
the SRAM views, the previous stage's database, the tools' versions and the
command line) is unchanged, whatever the files' dates: a fresh checkout at
the same path beside a kept build folder goes on from the first stage whose
inputs changed. `tests/test_stage.py` holds its checks.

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
| `runs/` | Run table, run records and layout pictures; `runs/r24_trials/` holds the OpenROAD trial scripts of run R24 on the stock gcd design (run at commits 85a9f19 and 7106548), outside the build and CI |
