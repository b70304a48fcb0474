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

<img src="runs/routed.png" width="420" alt="Routed layout of run R15">

## Status

The block is **not signed off**. Run R15 is the latest full pass of the
RTL of commit 82bff47, built on an empty build folder
(`runs/r15_new_synthesis.rst`): synthesis that keeps the
RTL's register names, placement, the clock trees, a global route without
overflow and with antenna repair (2,401 jumpers and 7,822 diodes), a
detailed route with no violation, the repair stage on the routed
database (`make pnr-eco`: extraction, slew, setup and hold repair, 190
more diodes and a full reroute with no violation), fill, extraction and a
GDS with the SRAMs' own layouts. `signoff run signoff/sukhona_zgw.toml
--record -j 2` ran in full on R15, both modes at every corner, in 93
minutes: 24 checks passed; antenna, slack, clocks and electrical are
open, each with its row in `signoff/pending`, and its figures are in
`runs/signoff.csv`. Its verdict reads SIGNOFF FAIL only because the rtl
check now passes every item of its own and fails the project's pending
row for it, which this commit removes. At `-j 3` and more, whole runs
were stopped by the kernel's out-of-memory handler (the command's own
process holds 30 to 32 GB of this machine's 47 GB). The design is one
flat level, so its sign-off timing is also its flat timing.

The main misses are setup at the slow corner (-2.331 ns on the slot
table's allocation paths, about 24 stages, 1,297 endpoints; R14f -2.635
ns), the core clock's insertion window (2.822 to 4.169 ns against 3.2 to
3.8 ns, skew 1.347 ns), clock slew (736.66 ps at tt), slew and load (415
pins over 1 ns at ss, 29 over their capacitance limit), 349 nets over
the antenna ratio, and routed utilization 47.49% against 46% +- 1. Hold
is met in both modes at every corner (worst +0.052 ns), and shift mode
meets setup. The repair stage's own estimate before its reroute (-1.192
ns) did not hold on the rerouted wires. Every open item is listed in
`signoff/pending` with its figure.

The RTL of R15 is commit 82bff47. Since then the slot table has a
pre-read stage and output registers (commits 25a9639 and 3137e09, with
specification 3.3 and 3.4 revised in 6489036), because R15's sign-off
report showed its allocation paths missing setup at ss by 2.331 ns. On
R15's placement estimates with ideal clocks the slot table then reads
+0.181 ns of slack (-0.696 ns before) and the whole design +0.014 ns,
short of the +0.8 ns aimed at; the worst slot-table paths after
synthesis still run 26 to 27 cells. The verify decision now takes 13
cycles for `sw_in_` and 15 for `can_in_` in the bench (limit 16), and
verify's `busy` covers its drop record (commit 8b2f6ca). No layout has
been built from this RTL yet, so every layout and sign-off figure below
is R15's, on 82bff47. The review of the pipeline plan is in
`doc/design_review.rst` section 4, with case P1 open.

Runs R1 to R7 were made at `FIFO_DEPTH` 16, before the default moved to 8
(the depth nearest the planned cell count, run R1). Runs R8 and later and
CI place the design at 8.

## Targets and results

The following table gives each target of the specification beside the
latest measured figure. Sign-off figures come from the whole run on R15
(`-j 2`, 2026-12-24). The clock, utilization, scan and idle figures come
from the project's own checks on R15's final database. R15 is built
from the RTL of commit 82bff47.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| `sw_in_` words per cycle, 16 to 240-byte PDUs | at least 1.0 | 1.0000 | sign-off bench (17 of 17 runs pass), whole run of R15 | met |
| `eth_bb_`, `eth_loc_` words per cycle | at least 1.0 | 1.0000, 1.0000 | sign-off bench, whole run of R15 | met |
| Full rate at 16-byte PDUs (`sw_in_`, `eth_bb_`, `eth_loc_`) | at least 1.0 | 1.0000 each | sign-off bench, whole run of R15 | met |
| Verify decision after the last word, uncontended | at most 16 core cycles | 13 (11 `sw_in_`, 13 `can_in_`) | sign-off bench, whole run of R15 | met |
| RTL line and branch coverage | at least 90% | 98.8% (1,659 of 1,679), 97.1% (727 of 749) | sign-off coverage, whole run of R15 | met |
| Mutants caught (all, control) | 85%, 70% | 26 of 30 (86.7%), 19 of 20 (95%); survivors 0, 10, 12, 25 and 96 | sign-off mutants, whole run of R15 (bench of f7198a7) | met |
| Bench on the synthesised and final netlists | passes | 24 of 24 | sign-off gatesim, whole run of R15 | met |
| Final netlist equal to the synthesised one; to the RTL | proved | equal (6 of 6); every rtl item of the final netlist against the RTL passes (9 of 37,135 points on 20,000 random cycles) | sign-off equiv and rtl, whole run of R15 | met (rtl: not a full proof on 9 points) |
| `core_clk` setup at ss, 12.8 ns, 5% OCV | slack at least 0 | -2.331 ns, 1,297 of 24,667 endpoints (slot table), -1,019 ns in all | sign-off slack, whole run of R15 | missed |
| Setup in shift mode, `can_clk` and `hclk` setup at ss | slack at least 0 | met | sign-off slack, whole run of R15 | met |
| Hold at every corner (func, shift) | slack at least 0 | met in both modes at every corner, worst +0.052 ns | sign-off slack, whole run of R15 | met |
| `core_clk` insertion at every sink, derated | 3.2 to 3.8 ns | early 2.822 ns (always-on), late 4.169 ns (context) | R15 clock report, 6_final with SPEF | missed |
| `core_clk` skew | at most 0.6 ns | 1.347 ns at ss, 0.652 ns at ff | R15 clock report | missed |
| `can_clk`, `hclk` insertion | at most 3.0 ns | 2.189 ns, 1.467 ns | R15 clock report | met |
| `core_clk` flops behind a regional gate | at least 85% | 95.7% (10,990 of 11,483) | R15 clock report | met |
| Clock slew | at most 150 ps | 736.66 ps at tt, 2,764 of 12,092 clock pins over | sign-off clocks, whole run of R15 | missed |
| Slew and capacitance | Liberty and SDC limits | slew over 1 ns on 415 pins at ss (worst 4.901 ns, antenna diodes); capacitance over the limit on 29 pins at ss (worst 270.2 fF against 81.49) | sign-off electrical, whole run of R15 | missed |
| Outline and utilization | 3:2 at 46% | 3,152.38 x 2,099.84 um core; 46.62% placed, 47.49% routed (46% +- 1) | `make floorplan-check`, `make routed-check`, R15 | missed after routing |
| Signal layers, routing rules | met1 to met4, no open or short | met1 to met4; detailed route 0 violations; the routing check passes (6 of 6); global route overflow 0 | sign-off routing, whole run of R15 | met |
| Antenna ratio | no violation | 349 nets, worst ratio 988 (R14f: 316, worst 1,720) | sign-off antenna, whole run of R15 | missed |
| LVS | clean | 12 of 12 items pass | sign-off lvs, whole run of R15 | met |
| DRC of the GDS with the kit's deck | clean | clean (3 of 3); SRAMs not checked inside, density not checked | sign-off drc, whole run of R15 | met |
| Idle standard-cell power | at most 15% of full load | 7.95% (7.769 against 97.697 mW), final netlist with SPEF | `make idle-ratio`, R15 | met |
| Static IR drop per rail | at most 3% | 0.069% on VDD, 0.073% on VSS (static, ideal supplies at the met5 pins; SRAM power from Liberty only) | sign-off ir, whole run of R15 | met, estimate |
| Scan shift through every chain on the final netlist | passes | 12,092 flops on 10 chains | `make scan-shift`, R15 | met |
| Cells (plan about 39,000; 78,000 in the limits) | | 94,434 synthesized (Yosys); 87,195 besides buffers and ties in the sign-off size check, which passes (2 of 2) against its bound of 117,000 | `synth_stat.txt`, sign-off size, R15 | over the plan and the limits' 78,000 |

## Known weaknesses

The following weaknesses were found by the runs and checks and are not yet
closed.

| Weakness | Found by |
|---|---|
| The design has about twice the planned cell count (78,336 synthesized at `FIFO_DEPTH` 8 against 39,000), from the mapping for delay (about 1.8 times the cells) and the slot table's word maps (about 21,000 cells) | runs R1, R8 |
| Four mutants survive: 12 and 25 only make a regional clock run more, 10 removes a reset whose old value is gone before any port can move, and 0 changes when an age drop may fall, which the specification allows either way. A bench that reached inside the block could catch 12 and 25, but sign-off's bench rules forbid it and its mutant runs use a flattened netlist | sign-off mutants, `doc/verification.rst` 3.4 |
| Mutant 96 (`events_pending` stuck at 0) survives as well: at most it lets an AHB request reach the core one core cycle earlier, which the manual allows. Mutant 90 is now caught by a case of the `errors` run (sign-off mutants, whole run of R15) | sign-off mutants, `doc/verification.rst` 3.4 |
| A `can_in_` PDU whose last word's synchroniser resolves one cycle late reaches its verify decision at 16 cycles, the limit, with no margin (review case P1); the bench's latency run does not model a late resolve | Review of the slot-table pipeline, `doc/design_review.rst` 4 |
| Full rate is not specified for PDUs whose segments interleave; such a stream gave 0.9993 to 0.9998 words per cycle on the Ethernet buses | bench probe, not part of the bench |
| The bench checks the 6 cycles from decision to first word only together with the decision edge, applies the AHB wait-state minimum to OKAY responses only (ERROR comes after 1), cannot tell a `BUS_LIMIT` field acting as 22 to 32 apart, and takes only `SEG_ERRORS` across its 16-bit wrap | bench, `doc/verification.rst` 3.2 |
| The enable flops also feed the units as clock enables, so they stay with the units and their paths to the gates at the south pin cross the die (about 7 ns of slack left by reasoning, not yet read from a report) | run R9a |
| Without leaf gates every enable is a multiplexer, which took synthesis from 78,336 to 95,125 cells | run R9 |
| `hresetn` has no synchroniser in the block, because AHB-Lite releases it synchronously and a synchroniser would drop a transfer started in the first cycle | specification 2.3 |
| CI takes about 37 minutes from a clean clone (rehearsal of commit 4a40e73 with an empty HOME, at low priority beside the routed-database repair and a sign-off run; 33 minutes for 499c74e), most of it in timing-driven global placement and the function checks, against the 20 minutes CI aims at | CI rehearsals, runs R6 and R15a |
| On the routed wires the core clock tree's upper levels carry 0.5 to 0.65 pF each in the context and ingress trees, so the spread the tree was balanced to on placement estimates grows on the routed design (R13: 0.443 to 1.102 ns; R15: skew 1.347 ns at ss) | R13 and R15 clock reports, `runs/r13_spread_placement.rst` 6 |
| The slot table's allocation and check paths have about 24 stages between flops, and no placement or repair setting brought them under the period at the slow corner | runs R12, R13 |
| Placement parasitics read the slot table about 1.6 ns better than the extracted wires: on R15's routed database before its repair, `u_slot_table.check_map[0]` read -0.755 ns with placement estimates and -2.341 ns extracted, the difference mostly in a few routed nets with high load (a `nand2_2` driving 0.181 pF, 1.261 ns). Repair before routing therefore works to the wrong figure. The stock wire values miss 20% of signal wire capacitance and 34% of wire delay on R15; fitted values (signal 1.15 ohm/um and 0.209 fF/um, clock 0.34 and 0.184) bring both within 1% in aggregate and that endpoint to -1.749 ns, the rest being nets detoured around SRAMs. The fitted values are not yet in the flow | run R15, `runs/r15_new_synthesis.rst` 4, `runs/r15_correlation.rst` |
| Antenna repair on the global route leaves 364 nets over the ratio after the detailed route and 349 after the routed-database repair's reroute (R15, worst ratio 988; R14f 316, worst 1,720); a repair after the detailed route did not converge in R13, and one 50% under the limit in R14e (11,338 more diodes) left 65 shorts | runs R13, R14, R14e, R14f, R15 |
| The routed-database repair's full reroute moves the slot table's paths: its own estimate before the reroute was -1.351 ns in R14f and -1.192 ns in R15, sign-off after it -2.635 and -2.331 ns. The R14f shift-mode miss (three AHB response paths, -0.207 ns) is not in R15, whose own reading of those paths before the repair was 6.78 ns of their 9.55 ns budget | runs R14f, R15 |
| Global route kept an overflow of 199 at the context SRAMs' top-edge pins in R13 to R14f, accepted with `-allow_congestion`; R15's new placement routed globally without overflow, and the flag stays | runs R13, R15 |
| The `can_clk` and `hclk` scan chains hold 523 and 115 flops against 1,431 or 1,432 in each `core_clk` chain, because each chain keeps one clock | run R13, `make floorplan-check` |
| The sign-off command's own process holds 30 to 32 GB in a whole run, and on this 47 GB machine a whole run completed at `-j 2` with little beside it (106 minutes on R14), while runs at `-j 3` and `-j 8` were stopped by the out-of-memory handler | runs R13, R14 |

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
