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

<img src="runs/routed.png" width="420" alt="Routed layout of run R17">

## Status

The block is **not signed off**. Run R17 is the latest full pass, from
the RTL of commit 029d1ff and the flow of commit 683d1f4
(`runs/r17_full_pass.rst`): the slot table with its pre-read stage and
output registers, placement repair on wire values fitted to R15's
extraction with 20% slew and capacitance margins and a 1,000 um wire
bound, the group clock tree with leaves of 20 sinks, a global route with
an overflow of 39 (accepted) and antenna repair, a detailed route with no
violation, the routed-database repair, fill, extraction and a GDS.
`signoff run signoff/sukhona_zgw.toml --record -j 2` ran in full on R17
in 104 minutes: 24 checks passed; antenna, slack, clocks and electrical
are open, and goals failed on the die area, which this commit lists in
`signoff/pending` (its figures are in `runs/signoff.csv`).

Setup at ss is -1.162 ns on 49 endpoints (R15: -2.331 ns on 1,297), no
longer in the slot table but on the read data of SRAM bank 3, whose
registers were placed far from the SRAM. Clock slew is over 150 ps on 36
pins (R15: 2,764), the core clock window is missed at 2.938 to 4.568 ns
(skew 1.630 ns at ss, met at ff), one port register is 0.900 ns from the
mean, 440 pins are over 1 ns of slew at ss, 20 over their capacitance
limit, 252 nets over the antenna ratio, and routed utilization is 47.58%.
The die is 6,915,182 um2, 1.1% over the outline goal set from R15's
smaller netlist. Hold is met in both modes at every corner (+0.052 ns),
and the repair's own estimate (-1.302 ns) now lies within 0.14 ns of
sign-off.

The flow now builds branching stem clock trees (`flow/scripts/cts_stem.tcl`,
`runs/r18_stem_tree.rst`), moves the SRAM read-data capture registers
beside their SRAM before the placement repair, balances the stem trees
again on the extracted latencies in the routed-database repair, and runs
antenna rounds after that repair's detailed route (`runs/r19_release.rst`).
Run R19, `make signoff` on a clean clone of commit e49cf50, was to be the
release run. It failed after 3 h 50 min in the routed-database repair:
its detailed route ended with 47 shorts against SRAM bank 1, where the
moved capture registers of banks 0 and 1 and their diodes crowd the band
under the banks' bottom edges, so R19 has no GDS and no sign-off figure.
Before that route, the repair's own estimate on R19 was -0.092 ns of
setup at ss (R17: -1.302 ns at the same point), and the stem balance on
the extracted clock nets read core_clk 3.382 to 3.914 ns nominal at ss.
Version 1.0 has therefore not been released, and no hand-off views exist
of a database with the slot-table pipeline.

Runs R1 to R7 were made at `FIFO_DEPTH` 16, before the default moved to 8
(the depth nearest the planned cell count, run R1). Runs R8 and later and
CI place the design at 8.

## Targets and results

The following table gives each target of the specification beside the
latest measured figure. Sign-off figures come from the whole run on R17
(`-j 2`, 2026-12-24), built from the RTL of commit 029d1ff. The clock,
utilization and scan figures come from the project's own checks on
R17's final database; the idle figure is still R15's (RTL 82bff47).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| `sw_in_` words per cycle, 16 to 240-byte PDUs | at least 1.0 | 1.0000 | sign-off bench (17 of 17 runs pass), whole run of R17 | met |
| `eth_bb_`, `eth_loc_` words per cycle | at least 1.0 | 1.0000, 1.0000 | sign-off bench, whole run of R17 | met |
| Full rate at 16-byte PDUs (`sw_in_`, `eth_bb_`, `eth_loc_`) | at least 1.0 | 1.0000 each | sign-off bench, whole run of R17 | met |
| Verify decision after the last word, uncontended | at most 16 core cycles | 15 (13 `sw_in_`, 15 `can_in_`) | sign-off bench, whole run of R17 | met (review case P1: 16 with a late synchroniser resolve) |
| RTL line and branch coverage | at least 90% | 98.9% (1,793 of 1,813), 97.7% (725 of 742) | sign-off coverage, whole run of R17 | met |
| Mutants caught (all, control) | 85%, 70% | 27 of 30 (90%), 19 of 20 (95%); survivors 9, 11, 25 and 91 | sign-off mutants, whole run of R17 | met |
| Bench on the synthesised and final netlists | passes | 24 of 24 | sign-off gatesim, whole run of R17 | met |
| Final netlist equal to the synthesised one; to the RTL | proved | equal (6 of 6); rtl 7 of 7 | sign-off equiv and rtl, whole run of R17 | met (rtl: not a full proof) |
| `core_clk` setup at ss, 12.8 ns, 5% OCV | slack at least 0 | -1.162 ns, 49 of 26,513 endpoints (SRAM bank 3 read data), -12.66 ns in all | sign-off slack, whole run of R17 | missed |
| Setup in shift mode, at tt and ff | slack at least 0 | met (+1.482 ns shift at ss) | sign-off slack, whole run of R17 | met |
| Hold at every corner (func, shift) | slack at least 0 | met in both modes at every corner, worst +0.052 ns | sign-off slack, whole run of R17 | met |
| `core_clk` insertion at every sink, derated | 3.2 to 3.8 ns | early 2.938 ns, late 4.568 ns (always-on) | R17 clock report, 6_final with sign-off's SPEF of each corner | missed |
| `core_clk` skew | at most 0.6 ns | 1.630 ns at ss, 0.576 ns at ff | R17 clock report | missed at ss |
| Port-register skew | at most 0.5 ns | 0.900 ns at ss (`g_eth[0].u_port.out_valid`) | sign-off clocks, whole run of R17 | missed |
| `can_clk`, `hclk` insertion | at most 3.0 ns | 2.063 ns, 1.515 ns | R17 clock report | met |
| `core_clk` flops behind a regional gate | at least 85% | 96.0% (11,926 of 12,420) | R17 clock report | met |
| Clock slew | at most 150 ps | 1,158.4 ps at tt, 36 of 13,014 clock pins over (R15: 2,764) | sign-off clocks, whole run of R17 | missed |
| Slew and capacitance | Liberty and SDC limits | slew over 1 ns on 440 pins at ss (worst 3.765 ns, antenna diodes); capacitance over the limit on 20 pins at ss (worst SRAM bank 3 `dout1[19]`, 173.7 fF against 27.56) | sign-off electrical, whole run of R17 | missed |
| Outline and utilization | 3:2 at 46% | 3,188.72 x 2,127.04 um core, die 6,915,182 um2 (goal 6,841,000); 46.58% placed, 47.58% routed (46% +- 1) | `make floorplan-check`, `make routed-check`, sign-off goals, R17 | missed (die goal, routed utilization) |
| Signal layers, routing rules | met1 to met4, no open or short | met1 to met4; detailed route 0 violations; routing check 6 of 6; global route overflow 39 | sign-off routing, whole run of R17 | met |
| Antenna ratio | no violation | 252 nets (R15: 349) | sign-off antenna, whole run of R17 | missed |
| LVS | clean | 12 of 12 items pass | sign-off lvs, whole run of R17 | met |
| DRC of the GDS with the kit's deck | clean | clean (3 of 3); SRAMs not checked inside | sign-off drc, whole run of R17 | met |
| Idle standard-cell power | at most 15% of full load | 7.95% (R15; not run on R17) | `make idle-ratio`, R15 | met on R15 |
| Static IR drop per rail | at most 3% | 0.073% (1.311 mV; ideal supplies at the met5 pins) at 207.18 mW | sign-off ir and power, whole run of R17 | met, estimate |
| Scan shift through every chain on the final netlist | passes | 13,014 flops on 10 chains | `make scan-shift`, R17 | met |
| Cells (plan about 39,000; 78,000 in the limits) | | 104,362 synthesized; 95,830 logic cells in the sign-off size check, which passes | sign-off size, R17 | over the plan and the limits' 78,000 |

## Known weaknesses

The following weaknesses were found by the runs and checks and are not yet
closed.

| Weakness | Found by |
|---|---|
| The design has about twice the planned cell count (78,336 synthesized at `FIFO_DEPTH` 8 against 39,000), from the mapping for delay (about 1.8 times the cells) and the slot table's word maps (about 21,000 cells) | runs R1, R8 |
| Four mutants survive in R17's run (numbering of commit 3137e09): 11 and 25 only make a regional clock run more, 9 removes a reset whose old value is gone before any port can move, and 91 drops one of the age scan's two mapped checks, which only an allocation in one scan cycle could show. A bench that reached inside the block could catch 11 and 25, but sign-off's bench rules forbid it | sign-off mutants, `doc/verification.rst` 3.6 |
| A `can_in_` PDU whose last word's synchroniser resolves one cycle late reaches its verify decision at 16 cycles, the limit, with no margin (review case P1); the bench's latency run does not model a late resolve | Review of the slot-table pipeline, `doc/design_review.rst` 4 |
| Full rate is not specified for PDUs whose segments interleave; such a stream gave 0.9993 to 0.9998 words per cycle on the Ethernet buses | bench probe, not part of the bench |
| The bench checks the 6 cycles from decision to first word only together with the decision edge, applies the AHB wait-state minimum to OKAY responses only (ERROR comes after 1), cannot tell a `BUS_LIMIT` field acting as 22 to 32 apart, and takes only `SEG_ERRORS` across its 16-bit wrap | bench, `doc/verification.rst` 3.2 |
| The enable flops also feed the units as clock enables, so they stay with the units and their paths to the gates at the south pin cross the die (about 7 ns of slack left by reasoning, not yet read from a report) | run R9a |
| Without leaf gates every enable is a multiplexer, which took synthesis from 78,336 to 95,125 cells. Trial R19d put leaf gates (226, on enables of 8 flops or more) under the stem trees: 85,737 cells against 104,371 and a die of 6,705,000 um2 within the goal, but core_clk spread over 2.327 to 5.279 ns nominal at ss (skew 3.332 ns), because each gate's own tree lies below a group root that the stem balance cannot see into | runs R9, R19d |
| `hresetn` has no synchroniser in the block, because AHB-Lite releases it synchronously and a synchroniser would drop a transfer started in the first cycle | specification 2.3 |
| CI takes about 34 minutes from a clean clone against the 20 it aims at, 26 of them in timing-driven global placement (33.5 minutes for the CI flow on the tree of commit e936150, beside other runs). Placement without the timing-driven mode missed the utilization band (44.26%), and repair after it took 93 minutes (R16b), so CI places as the flow does | CI flow run, runs R6, R15a and R16b |
| The group clock tree of R17 (as of R15) spreads on routed wires: core_clk 2.938 to 4.568 ns and skew 1.630 ns at ss, and one always-on buffer drives the regional enable flops across the die (1,158 ps of slew). The stem tree that replaces it passes the clock report on placement estimates (pass R18); on R19's routed wires, after the balance on extracted latencies, core_clk read 3.382 to 3.914 ns nominal at ss (the repair's own extraction), with the host, context and egress groups late, which padding cannot mend. No stem tree has been signed off | R17 clock report, `runs/r18_stem_tree.rst`, `runs/r19_release.rst` 7 |
| Setup at ss misses on the read data of the buffer-bank SRAMs (R17: -1.162 ns, bank 3 `dout1[19]` to `rdata1[19]`): the SRAM output is launched on the falling edge and its registers were placed far from the SRAM, 15 buffers away. With the registers moved beside the SRAM (R19), the global route still runs a top-edge `dout1` net around the macro, because the GCell row of an SRAM's top edge has no vertical capacity in the router's model, and the repair buffers the loop (-7.635 ns before repair at global route) | R17 sign-off, `runs/r17_full_pass.rst` 8, `runs/r19_release.rst` 6 |
| Placement repair uses wire values fitted to R15's extraction, but global placement keeps the platform's values, because its timing-driven repair did not end in 23 minutes with the fitted ones. Short nets are estimated 15 to 18% too heavy and nets over 1,000 um 15% too light. R17's repair estimate (-1.302 ns) lay 0.14 ns from sign-off (R15: 1.14 ns) | `runs/r15_correlation.rst`, `runs/r17_full_pass.rst` |
| Antenna repair on the global route leaves nets over the ratio after the detailed route (R15: 349, R17: 252). A repair after the detailed route did not converge in R13, and one 50% under the limit in R14e (11,338 more diodes) left 65 shorts. Rounds on R17's routed database (trial R19a) took 252 nets to 18 and then 1 with clean routes; they are in the routed-database repair since commit e49cf50, and R19 failed before reaching them | runs R13, R14e, R15, R17, R19a |
| The routed-database repair's full reroute moves the slot table's paths: its own estimate before the reroute was -1.351 ns in R14f and -1.192 ns in R15, sign-off after it -2.635 and -2.331 ns. The R14f shift-mode miss (three AHB response paths, -0.207 ns) is not in R15, whose own reading of those paths before the repair was 6.78 ns of their 9.55 ns budget | runs R14f, R15 |
| Global route kept an overflow of 199 at the context SRAMs' top-edge pins in R13 to R14f, accepted with `-allow_congestion`; R15's new placement routed globally without overflow, and the flag stays | runs R13, R15 |
| The `can_clk` and `hclk` scan chains hold 523 and 115 flops against 1,431 or 1,432 in each `core_clk` chain, because each chain keeps one clock | run R13, `make floorplan-check` |
| The die of R17 (6,915,182 um2) is 1.1% over the outline goal, which was set from R15's netlist; the slot-table pipeline grew synthesis by 10.5% in cells and 2.0% in area, and the goal would put the new netlist at about 47.1% placed | sign-off goals, R17 |
| The sign-off command's own process holds 30 to 32 GB in a whole run, and on this 47 GB machine a whole run completed at `-j 2` with little beside it (106 minutes on R14), while runs at `-j 3` and `-j 8` were stopped by the out-of-memory handler | runs R13, R14 |
| The flow as committed since e49cf50 did not complete a full pass: R19's routed-database repair ended its detailed route with 47 shorts on four nets against SRAM bank 1, in the band under banks 0 and 1 that the moved capture registers and their antenna diodes crowd. The stage stops on any violation, so `make signoff` fails there until the registers' placement or the channel is changed | `runs/r19_release.rst` 7 |
| Version 1.0 has not been released: the hand-off views and `doc/integration.rst` describe R15's database, which lacks the slot-table pipeline, and no views were built on R17 | `doc/integration.rst` |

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
| `make clock-report PNR_STAGE=6_final` | The clock report that integration receives, on the final database with the sign-off run's SPEF of each corner (run after `signoff run`) |
| `make routed-check` | Utilization, outline, macros, pins and scan chains of the routed design |
| `make idle-ratio` | Idle against full-load standard-cell power on the final netlist and SPEF |
| `make pnr-image` | The routed layout picture, `runs/routed.png` |
| `make views` | The hand-off views from the final database into `build/views/` (GDS, abstract LEF, ss and ff timing models, netlists, SPEF at each corner, stand-alone func and shift SDC, clock report) |
| `make views-check`, `views-check-cases` | Reads each view back with a tool that uses it, and shows each check rejecting a damaged copy |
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
