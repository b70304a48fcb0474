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

<img src="runs/routed.png" width="420" alt="Routed layout of run R20">

## Status

The block is **not signed off**. Run R20 is the latest full pass
(`runs/r20_routed_repair.rst`), from the RTL of commit 029d1ff: the
slot table with its pre-read stage, the stem clock trees, the SRAM
read-data capture registers beside their SRAM, a global route with an
overflow of 36 (accepted) and antenna repair, a detailed route with no
violation, the routed-database repair of commit 6a49d7e with its antenna
rounds, fill, extraction and a GDS. Its stages up to the detailed route
are those of run R19, `make signoff` on a clean clone of commit e49cf50,
whose routed repair had failed; R20 is therefore not a clean-clone run.
`signoff run signoff/sukhona_zgw.toml --record -j 2` ran in full on R20
in 1 h 47 min: 23 checks passed. Antenna (0 nets) and clocks (clock slew
147.25 ps, port skew 0.115 ns) now pass; the run reported them as failed
only because `signoff/pending` still held rows for them, which this
commit removes. Slack, electrical and goals stay open (figures in
`runs/signoff.csv`).

Setup at ss is -3.913 ns on 301 endpoints (R17: -1.162 ns on 49). The
worst four are the read data of SRAM bank 3, through two `clkbuf_1` wire
buffers that the routed repair sized on the wires of the first route
before it routed the design again; the other 297 are within -0.974 ns,
most within -0.25 ns. The repair's own estimate had been -0.092 ns, on
an extraction with the platform's rules, which hold 5.65% less wire
capacitance at ss than sign-off's. Hold is met in both modes at every
corner (+0.045 ns). 326 pins are over 1 ns of slew at ss and 5 over
their capacitance limit. The core clock meets its early bound in every
region (3.289 ns at least) and misses the late bound of 3.8 ns in every
region (4.199 ns at most, skew 0.910 ns at ss, 0.346 ns at ff). Routed
utilization is 48.39% and the die 6,915,182 um2, 1.1% over the outline
goal set from R15's smaller netlist.

Three changes after R20 are in the flow but in no full pass yet, each
tried on R20's databases: the routed repair extracts each corner as
sign-off does (trial R20c: the same SPEF as sign-off's), the stem
balance there first takes out the tree step's delay cells on late
branches (trial R20a). The repair with both, run on R20's routed
database to GDS as trial R20b, brought the core clock to 3.224 to
3.865 ns derated at ss (skew 0.641 ns; context and egress over 3.8 ns)
and setup at ss to -4.239 ns on 14 endpoints, seven of them bank 3's
read data, by OpenSTA on its views; R20b ran no sign-off
(`runs/r20_routed_repair.rst` 5). Version 1.0 has not been
released: the hand-off views were built from R20 and read back, but
`doc/integration.rst` still gives R15's figures.

Runs R1 to R7 were made at `FIFO_DEPTH` 16, before the default moved to 8
(the depth nearest the planned cell count, run R1). Runs R8 and later and
CI place the design at 8.

## Targets and results

The following table gives each target of the specification beside the
latest measured figure. Sign-off figures come from the whole run on R20
(`-j 2`, 2026-12-25), built from the RTL of commit 029d1ff with the
routed repair of commit 6a49d7e. The clock, utilization, scan and idle
figures come from the project's own checks on R20's final database.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| `sw_in_` words per cycle, 16 to 240-byte PDUs | at least 1.0 | 1.0000 | sign-off bench (17 of 17 runs pass), whole run of R20 | met |
| `eth_bb_`, `eth_loc_` words per cycle | at least 1.0 | 1.0000, 1.0000 | sign-off bench, whole run of R20 | met |
| Full rate at 16-byte PDUs (`sw_in_`, `eth_bb_`, `eth_loc_`) | at least 1.0 | 1.0000 each | sign-off bench, whole run of R20 | met |
| Verify decision after the last word, uncontended | at most 16 core cycles | 15 (13 `sw_in_`, 15 `can_in_`) | sign-off bench, whole run of R20 | met (review case P1: 16 with a late synchroniser resolve) |
| RTL line and branch coverage | at least 90% | 98.9% (1,793 of 1,813), 97.7% (725 of 742) | sign-off coverage, whole run of R20 | met |
| Mutants caught (all, control) | 85%, 70% | 27 of 30 (90%), 19 of 20 (95%); survivors 9, 11, 25 and 91 | sign-off mutants, whole run of R20 | met |
| Bench on the synthesised and final netlists | passes | 24 of 24 | sign-off gatesim, whole run of R20 | met |
| Final netlist equal to the synthesised one; to the RTL | proved | equal (6 of 6); rtl 7 of 7 (2 of 39,984 compare points on 20,000 random cycles) | sign-off equiv and rtl, whole run of R20 | met (rtl: not a full proof) |
| `core_clk` setup at ss, 12.8 ns, 5% OCV | slack at least 0 | -3.913 ns, 301 of 26,536 endpoints (SRAM bank 3 read data), -32.86 ns in all | sign-off slack, whole run of R20 | missed |
| Setup in shift mode, at tt and ff | slack at least 0 | met (+0.122 ns shift at ss, +0.586 ns func at tt) | sign-off slack, whole run of R20 | met |
| Hold at every corner (func, shift) | slack at least 0 | met in both modes at every corner, worst +0.045 ns (ff) | sign-off slack, whole run of R20 | met |
| `core_clk` insertion at every sink, derated | 3.2 to 3.8 ns | early 3.289 ns, late 4.199 ns (egress; every region over 3.8) | R20 clock report, 6_final with sign-off's SPEF of each corner | missed (late) |
| `core_clk` skew | at most 0.6 ns | 0.910 ns at ss, 0.346 ns at ff | R20 clock report | missed at ss |
| Port-register skew | at most 0.5 ns | 0.115 ns at ss (core_clk) | sign-off clocks, whole run of R20 | met |
| `can_clk`, `hclk` insertion | at most 3.0 ns | 1.910 ns, 1.235 ns | R20 clock report | met |
| `core_clk` flops behind a regional gate | at least 85% | 96.0% (11,888 of 12,380) | R20 clock report | met |
| Clock slew | at most 150 ps | 147.25 ps at tt, none of 13,014 clock pins over | sign-off clocks, whole run of R20 | met |
| Slew and capacitance | Liberty and SDC limits | slew over 1 ns on 326 pins at ss (worst 3.886 ns); capacitance over the limit on 5 pins at ss (worst `wire45850/X`, 210.4 fF against 81.49) | sign-off electrical, whole run of R20 | missed |
| Outline and utilization | 3:2 at 46% | 3,188.72 x 2,127.04 um core, die 6,915,182 um2 (goal 6,841,000); 48.39% routed (46% +- 1) | `make routed-check`, sign-off goals, R20 | missed (die goal, routed utilization) |
| Signal layers, routing rules | met1 to met4, no open or short | met1 to met4; detailed route 0 violations; routing check 6 of 6; global route overflow 36 | sign-off routing, whole run of R20 | met |
| Antenna ratio | no violation | 0 nets | sign-off antenna, whole run of R20 | met |
| LVS | clean | 12 of 12 items pass | sign-off lvs, whole run of R20 | met |
| DRC of the GDS with the kit's deck | clean | clean (3 of 3); SRAMs not checked inside | sign-off drc, whole run of R20 | met |
| Idle standard-cell power | at most 15% of full load | 6.04% (8.789 of 145.451 mW) | `make idle-ratio`, R20 | met |
| Static IR drop per rail | at most 3% | 0.072% (1.304 mV; ideal supplies at the met5 pins) at 232.94 mW | sign-off ir and power, whole run of R20 | met, estimate |
| Scan shift through every chain on the final netlist | passes | 13,014 flops on 10 chains | `make scan-shift`, R20 | met |
| Cells (plan about 39,000; 78,000 in the limits) | | 104,362 synthesized; 95,830 logic cells in the sign-off size check, which passes | sign-off size, R20 | over the plan and the limits' 78,000 |

## Known weaknesses

The following weaknesses were found by the runs and checks and are not yet
closed.

| Weakness | Found by |
|---|---|
| The design has about twice the planned cell count (78,336 synthesized at `FIFO_DEPTH` 8 against 39,000), from the mapping for delay (about 1.8 times the cells) and the slot table's word maps (about 21,000 cells) | runs R1, R8 |
| Four mutants survive in R20's run, as in R17's (numbering of commit 3137e09): 11 and 25 only make a regional clock run more, 9 removes a reset whose old value is gone before any port can move, and 91 drops one of the age scan's two mapped checks, which only an allocation in one scan cycle could show. A bench that reached inside the block could catch 11 and 25, but sign-off's bench rules forbid it | sign-off mutants, `doc/verification.rst` 3.6 |
| A `can_in_` PDU whose last word's synchroniser resolves one cycle late reaches its verify decision at 16 cycles, the limit, with no margin (review case P1); the bench's latency run does not model a late resolve | Review of the slot-table pipeline, `doc/design_review.rst` 4 |
| Full rate is not specified for PDUs whose segments interleave; such a stream gave 0.9993 to 0.9998 words per cycle on the Ethernet buses | bench probe, not part of the bench |
| The bench checks the 6 cycles from decision to first word only together with the decision edge, applies the AHB wait-state minimum to OKAY responses only (ERROR comes after 1), cannot tell a `BUS_LIMIT` field acting as 22 to 32 apart, and takes only `SEG_ERRORS` across its 16-bit wrap | bench, `doc/verification.rst` 3.2 |
| The enable flops also feed the units as clock enables, so they stay with the units and their paths to the gates at the south pin cross the die (about 7 ns of slack left by reasoning, not yet read from a report) | run R9a |
| Without leaf gates every enable is a multiplexer, which took synthesis from 78,336 to 95,125 cells. Trial R19d put leaf gates (226, on enables of 8 flops or more) under the stem trees: 85,737 cells against 104,371 and a die of 6,705,000 um2 within the goal, but core_clk spread over 2.327 to 5.279 ns nominal at ss (skew 3.332 ns), because each gate's own tree lies below a group root that the stem balance cannot see into | runs R9, R19d |
| `hresetn` has no synchroniser in the block, because AHB-Lite releases it synchronously and a synchroniser would drop a transfer started in the first cycle | specification 2.3 |
| CI takes about 34 minutes from a clean clone against the 20 it aims at, 26 of them in timing-driven global placement (33.5 minutes for the CI flow on the tree of commit e936150, beside other runs). Placement without the timing-driven mode missed the utilization band (44.26%), and repair after it took 93 minutes (R16b), so CI places as the flow does | CI flow run, runs R6, R15a and R16b |
| The core clock misses the late bound of its window in every region on R20's routed stem tree: 3.462 to 3.999 ns nominal at ss on sign-off's SPEF, late 4.199 ns, skew 0.910 ns (R17's group tree: 2.938 to 4.568 ns, skew 1.630 ns). The routed repair balanced on the platform's extraction, which reads about 0.09 ns earlier than sign-off's, and padding cannot bring in the host, context and egress branches, whose paths carry 0.7 to 1.5 ns of the tree step's delay cells. With the relief and the per-corner extraction in the flow, trial R20b read 3.224 to 3.865 ns and skew 0.641 ns at ss (context and egress still over 3.8 ns), in no sign-off run | R20 clock report, `runs/r20_routed_repair.rst` 4 and 5 |
| Setup at ss misses on the read data of SRAM bank 3 (R20: -3.913 ns, `dout1[18]` to `rdata1[18]`, R17: -1.162 ns): the SRAM output is launched on the falling edge, and even with the capture registers beside the SRAM the global route runs a top-edge `dout1` net around the macro, because the GCell row of an SRAM's top edge has no vertical capacity in the router's model. The repairs at global route placed 12 wire buffers along that loop, down the SRAM's right side, under it and up its left side, although the capture register stands 9 um from its pin (R20b), so the loop survives the routed repair's reroute. Removing such chains in the routed repair has not been tried | R20 sign-off, `runs/r19_release.rst` 6, `runs/r20_routed_repair.rst` 3 |
| Placement repair uses wire values fitted to R15's extraction, but global placement keeps the platform's values, because its timing-driven repair did not end in 23 minutes with the fitted ones. Short nets are estimated 15 to 18% too heavy and nets over 1,000 um 15% too light. R17's repair estimate (-1.302 ns) lay 0.14 ns from sign-off (R15: 1.14 ns) | `runs/r15_correlation.rst`, `runs/r17_full_pass.rst` |
| The routed-database repair's estimate does not hold through its full reroute: -0.092 ns before it in R20, -3.913 ns at sign-off (R14f: -1.351 and -2.635 ns; R15: -1.192 and -2.331 ns). Two causes are known: every signal net is routed again, so wires that the repair sized its buffers for change (R14c, R15b: the router could not keep the unchanged nets), and until commit 5e63aae the repair extracted with the platform's rules, 5.65% under sign-off's wire capacitance at ss | runs R14f, R15, R15b, R20 |
| Global route kept an overflow of 199 at the context SRAMs' top-edge pins in R13 to R14f, accepted with `-allow_congestion`; R15's new placement routed globally without overflow, and the flag stays | runs R13, R15 |
| The `can_clk` and `hclk` scan chains hold 523 and 115 flops against 1,547 in each of the eight `core_clk` chains (R20), because each chain keeps one clock | runs R13, R20, `make scan-shift` |
| The die of R17 and R20 (6,915,182 um2) is 1.1% over the outline goal, which was set from R15's netlist; the slot-table pipeline grew synthesis by 10.5% in cells and 2.0% in area, and the goal would put the new netlist at about 47.1% placed | sign-off goals, R17, R20 |
| The sign-off command's own process holds 30 to 32 GB in a whole run, and on this 47 GB machine a whole run completed at `-j 2` with little beside it (106 minutes on R14), while runs at `-j 3` and `-j 8` were stopped by the out-of-memory handler | runs R13, R14 |
| No `make signoff` from an empty build folder has completed since R17's flow. R19's failed in the routed repair, whose antenna legalisation had moved 499 logic cells and 2,796 diodes off their global route (fixed in commit 6a49d7e); R20 completed from R19's databases with that fix. The changes after R20 (per-corner extraction, relief in the balance) have run only as trials on R20's databases | `runs/r19_release.rst`, `runs/r20_routed_repair.rst` |
| Version 1.0 has not been released. The hand-off views were built from R20's final database and read back (`make views views-check views-check-cases`), and `doc/integration.rst` gives R20's figures, but R20 is not a clean-clone run and misses setup at ss, the electrical limits, the clock window, routed utilization and the die goal | `doc/integration.rst`, `runs/r20_routed_repair.rst` 3 |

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
