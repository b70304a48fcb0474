========
Runs
========

Every run of the physical flow that decided something has a record in this
folder. Each was made with ``make flow-synth`` to ``make flow-place`` on 4
threads, with the RTL of the commit named. Timing is at the slow corner
(``ss_100C_1v60``) in func mode, with ideal clocks and placement
parasitics, so it is an estimate until the clock tree and routing exist.
Hold is the worst hold or removal slack at the fast corner under the same
conditions. R6 stopped at global placement, before ``repair_timing``, and
its slack is the worst over both corners. R7 misses at one endpoint by
less than 5 ps (``u_slot_table.completed[20]``). Runs R4 and R5 are those of
the clock tree and routing stage (``flow/pnr.mk``), with propagated clocks
and placement parasitics. R4's WNS and TNS are func at ss and its hold is
shift at ff (func at ff is +0.028 ns). R5's overflow is with 0.45 and 0.35
adjustments on met1 and met2, and 10,000 with 0.20 on both. R9 to R10 use
the synthesis and floorplan scripts of commit c0b4bbf and later (no leaf
gates), and R9a's overflow is its global route. R11's WNS is the
first estimate on global-route parasitics before repair, its hold the
figure after the clock tree, and its DRC count that of the detailed
router after its second pass, when the run was stopped. R12 is the
first run on the frozen RTL (placement on 6 threads). Its hold is the
figure after the clock tree, and its overflow that of the first route
with 0.50 and 0.35 on met1 and met2. R13a and R13 place on 7 threads
(``make flow-place FLOW_CORES=7``); R13a was stopped before detailed
placement. R13's WNS is the flow's own timing of the final database with
its extracted SPEF at the slow corner, its hold the figure after the
clock tree, and its DRC count that of the detailed router's last pass
(antenna violations are not in it: 1,480 nets). R13f is the fall-back of
four detailed-route passes, carried to GDS in a work folder that was
lost with its machine. R14 starts from R13's clock tree; its WNS, TNS
and hold are those of the whole sign-off run on its final database
(setup func at ss, hold the worst over both modes and every corner). Its
own extraction of the routed database (``eco.txt``) read -1.934 ns and
-811.9 ns at ss and -0.002 ns of hold at ff, and R14e's figures are
those of the same report after the routed-database repair, before its
new detailed route. R14f is R14 with the routed-database repair in the
chain, its figures from its own whole sign-off run. R14's cell area is that of the sign-off placement
check. R15a is a synthesis trial with the script that keeps the RTL's
register names; its cell area is Yosys's chip area, SRAMs included. R15
is the full pass from that synthesis on an empty build folder; its WNS,
TNS and hold come from its whole sign-off run, its overflow from its
global route, and its cell area from the sign-off record. R15b is the
routed-database repair of R15 rerouting only the changed nets; its WNS,
TNS and hold are the repair's own estimate on global-route parasitics,
and its DRC count that of the router when it stopped (DRT-0206). R16a is a set of clock-tree trials on R15's placement,
judged by the clock report alone, and R16b three CI placements without
the timing-driven mode. R17 is the full pass of the slot-table pipeline
with the fitted wire values, its WNS, TNS and hold from its whole
sign-off run, its overflow from its global route and its cell area from
the sign-off record. R18 is the stem clock tree on R17's placement; its
WNS and TNS are the global route's after repair (margin -1.5 ns), its
hold the figure after the clock tree, and its DRC count that of its
detailed route. R19a to R19d are trials for the release run R19
(``r19_release``): R19a an antenna round on R17's routed database (its
DRC count is that of the router after the round), R19b the placement
repair of R17's global placement with the read-data registers moved
(its WNS and TNS after that repair), R19c the stem balance on R18's
routed database and extraction (judged by its latencies alone), and
R19d leaf clock gates up to the clock tree (its WNS and hold after the
tree, its cell area Yosys's chip area with the SRAMs). R19 is the
release run, ``make signoff`` on a clean clone of commit e49cf50, which
failed in the routed-database repair; its WNS, TNS and hold are that
repair's own estimate before its reroute, its overflow that of its
global route, and its DRC count that of the repair's detailed route.
R19e is the detailed router run again on R19's failed repair, stopped
after 39 passes. R20 carried R19's databases through the detailed route
into the routed-database repair of commit 6a49d7e and on to GDS
(``r20_routed_repair``); its WNS, TNS and hold come from its whole
sign-off run, its overflow from R19's global route, its DRC count from
the repair's detailed route and its cell area from the sign-off record.
R20a is the stem balance with relief on R20's routed database and
extraction, judged by its latencies alone, R20b the routed-database
repair with relief and per-corner extraction on R20's routed database,
carried to GDS (its WNS and TNS from OpenSTA on its views, whose SPEF is
sign-off's extraction, its hold the repair's own estimate at ff),
and R20c that extraction on R20's final database, judged against
sign-off's SPEF. R21 is the release run of version 1.0, ``make signoff``
on a clean clone of commit fae7d5c with an empty build folder
(``r21_release``); its WNS, TNS and hold come from its whole sign-off
run, its overflow from its global route, its DRC count from the routed
repair's detailed route and its cell area from the sign-off record.
R21a is the routed repair with the detour chains taken out, on R21's
routed database, carried to GDS (WNS and TNS from OpenSTA on its views,
hold the repair's own estimate at ff). R21s is the clock tree with stems
round the macros on R21's placement, taken to global route and judged by
its latencies alone, and R21c that tree carried through the detailed
route into the routed repair with the chains out, which the
out-of-memory handler stopped in its reroute (WNS, TNS and hold the
repair's own estimate before it). R22 is ``make signoff`` on a clean
clone of commit 318cca8 (RTL of f5a0622), stopped in its detailed route
(``r22_relayout``); its WNS and TNS are the global-route repair's own
figures at its end. R23 is ``make signoff`` on a clean clone of commit
233618a, whose routed repair was stopped twice in its first antenna
round and which went on, in the same clone pulled to 9d600d9 and then
fb7cb13, through the split routed repair to GDS (``r23_relayout``); its
WNS, TNS and hold are sign-off's timing checks (``signoff run --only``) on the rerouted database before the antenna rounds, and its DRC the detailed
route's result. R23e is a trial of the routed repair stage with ee97d85
on a copy of R23's routed database, not routed; its WNS and TNS are the
global-route estimate of the whole repaired database. R24 is ``make
signoff`` on a clean clone of commit 461dfa6 (RTL of 233618a), pulled to
a791c62 before the stages that those commits change, with the routed
repair on kept wires (``r24_relayout``); its WNS, TNS and hold are
sign-off's timing checks (``signoff run --only``) on the first pass's
route stage database, and its DRC that route's result. R25 is the flow
of 238b3d2 from an empty build folder, continued from its kept first
routed repair with the second pass of 9640f2a (``r25_relayout``); its
WNS, TNS and hold are the second repair's own estimate at ss and ff, and
its DRC the result of the first repair's route. The following table lists the runs.

===== ========= ============= ========== ========== ========== =========== ========= ================ ======================
Run   RTL       Stage         WNS (ns)   TNS (ns)   Hold (ns)  GR overflow DRC       Cell area (um2)  Record
===== ========= ============= ========== ========== ========== =========== ========= ================ ======================
R1    1f0c118   synthesis     not timed  not timed  not timed  not run     not run   626,104          ``r1_first_synthesis``
R2    1f0c118   placement     -0.05      -0.05      -0.05      not run     not run   815,472          ``r2_first_placement``
R3    357f720   placement     -0.01      -0.03      -0.01      not run     not run   822,718          ``r3_sized_placement``
R4    357f720   clock tree    -0.45      -1.78      -0.03      not run     not run   896,417          ``r4_clock_tree``
R5    357f720   global route  not timed  not timed  not timed  29,032      not run   896,417          ``r5_global_route``
R6    7efd466   global place  -0.89      -55.77     not timed  not run     not run   not measured     ``r6_ci_clean_clone``
R7    41ab491   placement     -0.00      -0.00      -0.04      not run     not run   836,461          none
R8    660d76b   placement     -0.01      -0.01      -0.03      not run     not run   776,198          ``r8_depth_eight``
R9    97e68e9   placement     +0.01      0.00       not timed  not run     not run   not measured     ``r9_clock_groups``
R9a   97e68e9   clock tree    -1.27      -618.16    +0.03      28,805      not run   not measured     ``r9_clock_groups``
R9b   97e68e9   clock tree    -0.12      -1.87      +0.03      not run     not run   not measured     ``r9_clock_groups``
R10   97e68e9   placement     0.00       0.00       not timed  not run     not run   not measured     ``r9_clock_groups``
R11   660d76b   routing       -1.33      not timed  +0.03      121         118,450   not measured     ``r11_first_route``
R12   82bff47   global route  not timed  not timed  +0.03      7,201       not run   not measured     ``r11_first_route``
R13a  82bff47   placement     -1.95      -66.3      not timed  not run     not run   not measured     ``r13_spread_placement``
R13f  82bff47   routing       not timed  not timed  +0.03      199         14,270    not measured     ``r13_spread_placement``
R13   82bff47   GDS           -2.45      not timed  +0.03      199         0         1,020,482        ``r13_spread_placement``
R14   82bff47   GDS           -2.20      -1,383     +0.01      199         0         968,754          ``r14_routed_eco``
R14e  82bff47   routing       -1.35      -231.4     +0.05      199         65        not measured     ``r14_routed_eco``
R14f  82bff47   GDS           -2.63      -1,204     +0.04      199         0         976,489          ``r14_routed_eco``
R15a  82bff47   synthesis     not timed  not timed  not timed  not run     not run   2,782,009        ``r15a_register_names``
R15   82bff47   GDS           -2.33      -1,019     +0.05      0           0         964,066          ``r15_new_synthesis``
R15b  82bff47   ECO route     -1.22      -298.0     +0.05      not run     10,679    not measured     ``r15b_incremental_eco``
R16a  82bff47   clock tree    not timed  not timed  not timed  not run     not run   not measured     ``r16_clock_trials``
R16b  3137e09   global place  not timed  not timed  not timed  not run     not run   not measured     ``r16b_ci_placement``
R17   029d1ff   GDS           -1.16      -12.66     +0.05      39          0         1,045,500        ``r17_full_pass``
R18   029d1ff   routing       -1.50      -53.6      +0.03      49          0         not measured     ``r18_stem_tree``
R19a  029d1ff   antenna ECO   not timed  not timed  not timed  not run     0         not measured     ``r19_release``
R19b  029d1ff   placement     0.00       0.00       not timed  not run     not run   not measured     ``r19_release``
R19c  029d1ff   clock balance not timed  not timed  not timed  not run     not run   not measured     ``r19_release``
R19d  029d1ff   clock tree    0.00       0.00       +0.03      not run     not run   2,758,627        ``r19_release``
R19   029d1ff   ECO route     -0.09      -0.09      +0.05      36          47        not measured     ``r19_release``
R19e  029d1ff   ECO route     not timed  not timed  not timed  not run     65 to 109 not measured     ``r19_release``
R20   029d1ff   GDS           -3.91      -32.86     +0.04      36          0         1,100,166        ``r20_routed_repair``
R20a  029d1ff   clock balance not timed  not timed  not timed  not run     not run   not measured     ``r20_routed_repair``
R20b  029d1ff   GDS           -4.24      -8.41      +0.05      36          0         not measured     ``r20_routed_repair``
R20c  029d1ff   extraction    not timed  not timed  not timed  not run     not run   not measured     ``r20_routed_repair``
R21   029d1ff   GDS           -4.24      -8.41      +0.04      36          0         1,103,127        ``r21_release``
R21a  029d1ff   GDS           -0.27      -1.50      +0.05      36          0         not measured     ``r21_release``
R21s  029d1ff   global route  not timed  not timed  not timed  35          not run   not measured     ``r21_release``
R21c  029d1ff   ECO route     +0.17      0.00       +0.05      35          stopped   not measured     ``r21_release``
R22   f5a0622   global route  -2.32      -113.5     not read   88          stopped   not measured     ``r22_relayout``
R23   233618a   GDS           -3.35      -442.1     +0.01      51          0         not measured     ``r23_relayout``
R23e  233618a   ECO repair    -0.32      -2.5       not read   not run     not run   not measured     ``r23_relayout``
R24   233618a   ECO route     -0.48      -20.5      +0.00      51          0         not measured     ``r24_relayout``
R25   233618a   ECO repair    +0.07      0.00       +0.05      not read    0         not measured     ``r25_relayout``
===== ========= ============= ========== ========== ========== =========== ========= ================ ======================

The placed layout of the latest run is in ``placed.png``, made by
``make flow-image``, and the routed layout of R21 in ``routed.png``, made
by ``make pnr-image``.
