=====================================
Sukhona-ZGW physical implementation
=====================================

1. Design
=========

``sukhona_zgw`` is built flat in OpenROAD-flow-scripts on sky130hd, with the
project's own synthesis, floorplan, pin, power grid, scan and placement
scripts as hooks (``flow/``). This document gives the constraints of both
modes, the floorplan and power grid with the arithmetic behind their sizes,
the scan chains and the flow settings by stage. Every figure names the run
that made it. The runs are listed in ``runs/README.rst``. The flow stops at
placement for now, so no figure here comes from a routed or extracted
layout, and every SRAM timing figure rests on the typical-only SRAM view
with a 10% derate, so it is an estimate.

2. Constraints
==============

2.1 Files and modes
-------------------

Sign-off reads one SDC for each mode. The flow reads a third file that
takes the functional constraints and frees the two test pins, so that
repair sees shift paths as well. The following table lists the files.

================================================ ====== ==============================================
File                                             Mode   Case analysis
================================================ ====== ==============================================
``flow/constraints/sukhona_zgw_func.sdc``        func   ``test_mode`` = 0, ``scan_en`` = 0
``flow/constraints/sukhona_zgw_shift.sdc``       shift  ``test_mode`` = 1, ``scan_en`` = 1
``flow/constraints/sukhona_zgw_flow.sdc``        flow   none (both pins get a 0 ns input delay)
================================================ ====== ==============================================

Every port is driven by ``sky130_fd_sc_hd__buf_4`` and loaded with 10 fF.
Cells and nets carry 5% early and late derates, and the three SRAM masters
carry 10% on their cell delays. The maximum transition is 1.0 ns on the
whole design. It holds the SRAM pins in place of their own 0.04 ns limit,
which the run-time Liberty copies leave out (section 6.1).

2.2 Clocks
----------

The following table gives the clocks of both modes. Hold uncertainty is
0.05 ns on every clock. The three clocks are asynchronous to one another.

========== ========== =========== ================
Clock      func (ns)  shift (ns)  Setup unc. (ns)
========== ========== =========== ================
core_clk   12.8       50          0.4
can_clk    25.0       50          0.8
hclk       20.0       50          0.6
========== ========== =========== ================

2.3 Port budgets
----------------

An input delay is the time that the neighbour's path uses after the
launching edge of the clock that drives it, and an output delay is the time
that the neighbour needs before its capturing edge (*How to constrain a DDR
input with its clock on a general IO pin?*, first reply, and *Did I set up
input timing constraints correctly?*, the poster's derivation of the
maximum from the period less the receiver's setup). The clock named in the
delay must be the one that drives the neighbour, not the internal one
(*TimeQuest Constraints*, first reply, point 1). Here both neighbours clock
their registers from the same ``core_clk`` tree window as this block, so
each budget counts from the mean clock arrival at this block's registers
(``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``). Before the clock tree
exists this is the ideal clock edge.

The following table gives the budgets. The time left inside the block is
the period less the outside budget and the setup uncertainty. The minimum
delay is 0 ns everywhere, because a neighbour's register launches no
earlier than the mean arrival at ours.

========================================== ========= ======== ============ =============
Ports                                      Clock     Outside  Inside func  Shift outside
========================================== ========= ======== ============ =============
``sw_in_*``, ``eth_bb_*``, ``eth_loc_*``   core_clk  5.8 ns   6.6 ns       20 ns
``can_in_*``, ``can_out_*``                can_clk   10 ns    14.2 ns      20 ns
AHB ``h*`` and ``hresetn``                 hclk      9 ns     10.4 ns      20 ns
``scan_in[7:0]``, ``scan_out[7:0]``        core_clk  none     30 ns bound  20 ns
``scan_in[8]``, ``scan_out[8]``            can_clk   none     30 ns bound  20 ns
``scan_in[9]``, ``scan_out[9]``            hclk      none     30 ns bound  20 ns
========================================== ========= ======== ============ =============

In shift mode every port has 20 ns outside (40% of the 50 ns period) on the
clock of its interface or chain. In func mode the scan ports carry no data
and the limits give them no budget, but the SCD arcs of the scan flops stay
live under case analysis. Their paths are therefore bounded by
``set_max_delay`` to the 30 ns that shift mode leaves inside the port, and
their hold is checked in shift mode.

``hresetn`` is released synchronously to ``hclk`` by the fabric, as AHB-Lite
requires, and the AHB slave takes it straight from the pin. It is therefore
timed as an AHB input, recovery and removal included.

2.4 Exceptions
--------------

Every exception is listed in the following table, with the bound and its
derivation. There is no clock group and no full false path.

===================================== ======= =========================================================
Exception                             Bound   Derivation
===================================== ======= =========================================================
``core_rst_n``, func                  12.8 ns The pin reaches only the two flops of its synchroniser. One
                                              period keeps the release in the same cycle at every first
                                              stage that takes the pin.
``can_rst_n``, func                   25 ns   As above, one ``can_clk`` period.
``core_rst_n``, ``can_rst_n``, shift  30 ns   The synchroniser is bypassed and the pin reaches every flop
                                              of its domain. The bound is the 50 ns period less the
                                              20 ns outside.
Crossings, both ways, both modes      10 ns   ``core_clk`` with ``can_clk`` and with ``hclk``. A Gray
                                              pointer must settle within the shorter period of
                                              its pair (12.8 ns), so that a synchroniser samples at most
                                              one changing bit. The words behind a toggle or pointer
                                              must arrive before the toggle has passed two synchroniser
                                              stages (25.6 ns at least). 10 ns meets the tighter rule and
                                              leaves 2.8 ns for the skew between the two trees, which
                                              ``-ignore_clock_latency`` leaves out.
Scan ports, func                      30 ns   Section 2.3.
===================================== ======= =========================================================

Each bound is a ``set_max_delay -ignore_clock_latency`` with a
``set_false_path -hold`` on the same start points, because a release or a
crossing between asynchronous clocks has no hold relation. The crossing
bounds are also written in shift mode, because the scan flops' D arcs stay
live under case analysis and the functional crossings are still timed
there. The structure of each crossing (synchroniser, qualified words,
reset) is listed under ``[[crossing]]`` in ``signoff/sukhona_zgw.toml``.

3. Floorplan
============

3.1 Outline
-----------

The outline is a 3:2 rectangle sized for 46% utilization, counted as
standard cells, taps and macros over the core area. The flow computes it
from the synthesized netlist before the floorplan is made
(``flow/scripts/floorplan.tcl``). Flops are counted at the area of their
scan twins, because the swap comes after the outline is fixed. Taps stand
one site (0.46 um) wide every 28 um of row, so they take a share
t = 0.46 / 28 = 1.64% of the rows outside the macros.

Placement repair adds buffers on the long nets of this sparse outline. In
run R2 it grew the cell area by 15% after the scan swap, which took the
placed design to 47.7%. The cells are therefore counted at g = 1.15 times
their scan-swapped area, with C the cells, S the scan growth and M the
macros:

    0.46 A = g (C + S) + M + t (A - M)

    A = (g (C + S) + M (1 - t)) / (0.46 - t)

The height is rounded to whole rows (2.72 um) and the width to whole sites.
The die adds 14.72 um (32 sites) at each side and 10.88 um (4 rows) at the
top and bottom for the pins, so the rows stay on the routing tracks. The
following table gives the figures of run R8.

=================================== ========================
Quantity                            R8 (FIFO_DEPTH 8)
=================================== ========================
Cells C                             609,505 um2
Scan growth S                       75,804 um2
Macros M                            2,104,277 um2
Core area A                         6,443,175 um2
Core                                3,108.68 x 2,072.64 um
Die                                 3,138.12 x 2,094.40 um
Taps                                57,209 (71,580 um2)
=================================== ========================

3.2 Macros
----------

The SRAMs are found by instance name and placed from the data flow
(``flow/scripts/macros.tcl``). The four banks form a 2 by 2 block at the
centre. The upper pair is placed R0 and the lower pair MX, so every write
port faces the central write channel, which is fed from the west, and every
read port faces a read channel above or below the block that leads east to
the egress units. The ring and the routing table sit above the bank block
under the AHB pins, turned MX so that their read ports face verify in the
north read channel. The context SRAMs sit in the west third on either side
of the ingress corridor that leads to the write channel. Both read ports
face the corridor, where the context loop sits, and the port 0 controls
face the term and completion engines to the east. The counter SRAM sits in
the east third above the egress units, with its read port facing them.

The following table gives the spacing rules of the script.

================================== ======= =========================================================
Rule                               Value   Reason
================================== ======= =========================================================
Gap to a core edge                 40 um   pins on the SRAM side that faces the edge stay reachable
Channel between left and right     60 um   minimum channel
banks
Write channel, north read channel  80 um   the bank write and read buses run along them
Ingress corridor                   240 um  ingress, term and context logic of both streams
Top edge                           6.9 k + the offset at which these SRAMs route to their pins
                                   0.8 um  (``signoff help closing``)
Row keep-out                       4 um    rows stop short of every SRAM, clear of its pins
Channel mouth blockage             soft    one channel width deep at both ends of every channel
================================== ======= =========================================================

The following table gives the placement of run R8. Coordinates are those
of the die, in um.

============================ ====== ===================== =====================
Instance                     Orient Lower left            Upper right
============================ ====== ===================== =====================
``g_bank[0].u_buf_bank``     MX     (855.60, 646.86)      (1,538.70, 1,063.40)
``g_bank[1].u_buf_bank``     MX     (1,598.96, 646.86)    (2,282.06, 1,063.40)
``g_bank[2].u_buf_bank``     R0     (855.60, 1,143.66)    (1,538.70, 1,560.20)
``g_bank[3].u_buf_bank``     R0     (1,598.96, 1,143.66)  (2,282.06, 1,560.20)
``u_ctx_crc``                R180   (54.72, 1,217.90)     (534.50, 1,615.40)
``u_ctx_state``              MY     (54.72, 583.10)       (534.50, 980.60)
``u_desc_ring``              MX     (855.60, 1,645.70)    (1,335.38, 2,043.20)
``u_route_table``            MX     (1,802.28, 1,645.70)  (2,282.06, 2,043.20)
``u_counter``                MX     (2,627.98, 1,596.74)  (3,083.28, 2,043.20)
============================ ====== ===================== =====================

The specification names the banks ``u_buf_bank0`` to ``u_buf_bank3``. The
RTL instantiates them in a generate loop as ``g_bank[k].u_buf_bank``, and
the script accepts either form.

3.3 Pins
--------

Pins are assigned to edges by interface (``flow/scripts/pins.tcl``) and
placed within their spans by the pin placer, on met2 (north and south) and
met3 (east and west). The following table gives the spans.

================================== ====== ===============================================
Ports                              Edge   Span
================================== ====== ===============================================
``sw_in_*``                        west   between the two context SRAMs
``eth_bb_*``                       east   upper half between the bank block and the counter
``eth_loc_*``                      east   lower half of the same span
``can_in_*``                       south  25% of the width to 60 um west of the middle
``can_clk``, ``can_rst_n``         south  28 to 40 um west of the middle
``core_clk``, ``core_rst_n``       south  middle, 12 um wide
``can_out_*``                      south  60 um east of the middle to 75% of the width
``hclk``, ``hresetn``              north  middle, 12 um wide
AHB ``h*``                         north  between the ring and the routing table
``scan_*``, ``test_mode``          north  either side of the AHB span
================================== ====== ===============================================

4. Power grid
=============

The grid has met1 rails, met4 vertical straps and met5 horizontal straps
(``flow/scripts/pdn.tcl``). The met5 straps run to the die edge and are the
block's supply pins. Each SRAM joins the grid where the met5 straps cross
the met4 sides of its ``vccd1`` and ``vssd1`` rings. Signals use met1 to met4
only. The following table gives the layers, with positions in die
coordinates from run R8.

======= =========== ======= ======== ============================================
Layer   Direction   Width   Pitch    First strap centre
======= =========== ======= ======== ============================================
met1    horizontal  0.48    2.72     every row boundary
met4    vertical    1.60    27.60    VSS at x = 28.52, VDD at x = 42.32
met5    horizontal  3.20    54.40    VSS at y = 24.48, VDD at y = 51.68
======= =========== ======= ======== ============================================

For SoC integration, the block's met5 straps repeat every 54.4 um (16 met5
tracks) from those centres and span the die width. A SoC strap on met5
that lands on them must use the same pitch and offset.

5. Scan
=======

Every flop is swapped to its scan twin after the floorplan (``dfrtp`` to
``sdfrtp``, ``dfxtp`` to ``sdfxtp``, ``dfstp`` to ``sdfstp``) by
``flow/scripts/scan_swap.tcl``, with ``SCE`` on ``scan_en``. Enable flops
(``edfxtp``) are not used, so no flop becomes a ``sedfxtp``. After global
placement, ``flow/scripts/scan_stitch.tcl`` traces each flop's clock to its
port through buffers and clock gates and stitches ten chains. The
``core_clk`` flops are cut into eight vertical strips of equal count. Each
chain runs down the west half of its strip and back up the east half, so
both ends lie near the north edge, where the scan pins are. A chain never
ends on a synchroniser's first stage (a flop whose D comes from another
clock's flop or from a tie cell). The tie that holds each ``scan_out`` low in
the RTL is removed. The following table gives the chains of run R8.

========== ========== ===============
Chain      Clock      Flops
========== ========== ===============
0 to 7     core_clk   1,431 or 1,432
8          can_clk    523
9          hclk       115
========== ========== ===============

Every leaf clock gate from synthesis and every regional gate has its test
enable on ``test_mode``, so every chain shifts.

6. Flow settings by stage
=========================

6.1 Libraries and corners
-------------------------

The flow uses two corners, slow (``ss_100C_1v60``) and fast
(``ff_n40C_1v95``), each with the SRAMs' typical view. The SRAM views are
run-time copies under ``build/flow/views``, made by ``flow/flow.mk``. Each
LEF input pin gains ``ANTENNAGATEAREA 0.06``, because the kit's LEF has none
and nets into the SRAMs could otherwise break the antenna rule unseen. Each
Liberty file loses its 0.04 ns pin slew limit, which no driver meets over a
channel and which stops ``repair_design`` at the slow corner.

6.2 Settings
------------

The following table gives the settings that differ from the platform's, by
stage.

============ ===================================== ====================================================
Stage        Setting                               Reason
============ ===================================== ====================================================
synthesis    flat (``SYNTH_HIERARCHICAL`` 0)       sign-off reads the layout flat, and flop names
                                                   keep their hierarchy
synthesis    ``ABC_AREA`` 1, no adder map,         maps for delay, for about 9% more area and
             ``-noabc``                            1.8 times the cells
synthesis    no leaf gates (``CLOCK_GATE_MIN`` 0)  leaf-gate trees missed the insertion window
                                                   by 1.6 ns (run R4)
synthesis    ``edfxtp`` not used                   its scan twin ``sedfxtp`` costs about 0.2 ns
                                                   more than a mux and ``sdfxtp``
floorplan    own outline, macros, pins             sections 3.1 to 3.3
floorplan    scan swap                             section 5
placement    ``PLACE_DENSITY`` 0.36, one site of   spreads the logic over the free area and keeps
             padding, routability mode off,        room for pin access on met1 (run R13);
             timing mode on                        routability mode inflated the cells
placement    scan stitch after global placement    section 5
placement    ``global_connect`` after each step    buffers from placement and repair join the grid
             that adds cells
placement    ``repair_timing`` after               setup repair at placement
             ``repair_design``
placement    ``conb_1`` padding of one site        a tie abutting some cells breaks npc.2
placement    SRAM capture registers moved beside   half-cycle path from the falling-edge SRAM
             their ``dout`` pins before repair     output (run R17)
             (``sram_capture.tcl``)
routing      ``MAX_ROUTING_LAYER`` met4            signals on met1 to met4
clock tree   ``HOLD_SLACK_MARGIN`` 0.03 ns         hold repair margin at both corners
clock tree   stems run round a macro whose halo    8 stretches ran straight over SRAM banks and
             their straight line enters            were routed round them (runs R20b, R21; trial
             (``cts_stem.tcl``)                    R21s)
routed       stem balance again on the extracted   balances on the wires that exist (run R19c)
repair       clock latencies (``eco.tcl``)
routed       relief: delay cells of the tree step  the tree step's padding on estimates left 48
repair       taken out where every group below     groups over the 3.62 ns ceiling on extracted
             is late (``cts_stem_balance.tcl``)    wires (runs R19, R20; trial R20a)
routed       every placed cell locked while        its legalisation moved 499 cells and 2,796
repair       ``repair_antennas`` adds diodes       diodes off their global route in run R19, whose
                                                   detailed route then failed (run R20)
routed       each corner extracted with the kit's  the platform's rules gave 5.65% less wire
repair       rules for it and the LEF's cut        capacitance at ss than sign-off's (run R20); the
             resistances                           SPEF now equals sign-off's (trial R20c)
routed       up to five antenna rounds after       the repair on the global route left 252 nets
repair       the detailed route                    over the ratio in run R17 (trial R19a); R23's
                                                   three rounds left 2 nets, one made by the third
routed       wire-buffer chains laid along a       bank 3's read data ran round its SRAM through
repair       global-route detour taken out         up to 19 buffers to registers 9 to 30 um from
             (``eco_chains.tcl``)                  their pins (run R21; trial R21a)
routed       eight stages with a database each:    run R23 lost 3 h 10 min of its routed repair
repair       repair (``eco.tcl``), detailed route  when a stop came inside it, as the repair, the
             and five antenna rounds               reroute and the antenna rounds were one stage
             (``eco_route.tcl``), filler cells     that wrote only at its end
             (``eco_fill.tcl``)
routed       only the nets that the repair         R23's reroute of every signal wire took 2 h 32
repair       touched lose their wires and are      min, and sign-off timed wires that the repair
             routed again                          had not seen
routed       extraction in a process of its own    an extraction in the session that then routes
repair       (``eco_extract.tcl``)                 on kept wires stopped the router with DRT-1010
                                                   (runs R14b, R15b; gcd trial, run R24)
routed       wires that ``repair_antennas`` makes  left in place they stopped the router with
repair       from the global route removed again   DRT-1231 (gcd trial, run R24)
routed       nets that the repair makes or         with the extraction alone they were timed with
repair       changes timed on the global route     the Liberty wire load: a ``clkbuf_1`` came to
             (``estimate_parasitics                drive 236.5 fF and sign-off read -3.353 ns where
             -global_routing``, then the SPEF      the repair had estimated +0.047 ns (run R23);
             of each corner again)                 -0.318 against -2.569 ns on the global-route
                                                   estimate (trial R23e, not routed)
============ ===================================== ====================================================

6.3 Targets
-----------

The flow runs from ``flow/flow.mk``, which the top Makefile includes. Each
stage writes its database under ``build/flow/results`` and the next stage
starts from it. The following table lists the targets.

========================= =========================================================
Target                    Result
========================= =========================================================
``flow-views``            run-time SRAM views under ``build/flow/views``
``flow-synth``            ``1_synth.odb`` and the netlist ``1_2_yosys.v``
``flow-floorplan``        ``2_floorplan.odb``: outline, macros, scan flops, pins
                          constraints, taps and grid
``flow-global-place``     ``3_3_place_gp.odb``: chains stitched, globally placed
``flow-place``            ``3_place.odb``: repaired and legally placed
``flow-check``            the reports and ``check_flow_reports.py`` (section 7)
``flow-floorplan-check``  ``check_floorplan.py`` (section 7)
``flow-check-cases``      both checks on their bad inputs
``flow-early``            the early sign-off run
``flow-image``            ``runs/placed.png`` from ``3_place.odb``
``flow-ci``               ``flow-global-place``, then every check above on it
========================= =========================================================

The checks read the database named by ``FLOW_STAGE`` (``3_3_place_gp`` by
default, ``3_place`` for the placed design) as it stands, and never rebuild
it.

7. Checks
=========

The CI target ``flow-ci`` runs the flow through global placement and then
these checks on that database.

* ``scripts/check_flow_reports.py`` reads the reports that
  ``flow/scripts/flow_reports.tcl`` writes for the flow SDC and each mode.
  It fails on an STA message while an SDC is read (a name that matches
  nothing), on an unconstrained endpoint or an input without a delay unless
  a ``set_max_delay`` bounds it, on a macro that is unplaced, turned R90,
  outside the core, off the 5 nm grid or overlapping another, and on a
  supply net that fails ``check_power_grid`` or a supply pin on no net. A
  missing report, a line it cannot parse or a report cut short also fails.
* ``scripts/check_floorplan.py`` holds the database and ``flow/config.mk``
  to the targets of this document: utilization 46% within 1 point, a 3:2
  core and die within 0.01, the macro orientations, edge gaps, channels,
  top edges and mouth blockages, rows clear of the macros, the pin edges and
  spans, pins on met1 to met4 and supply pins on met5, signal wires on met1
  to met4, the routing settings, and ten chains, each on its own clock, with
  every scan flop on exactly one chain, no chain ending on a first stage and
  the ``core_clk`` chains within 5% of each other.
* ``signoff run signoff/sukhona_zgw.toml --early`` on the same database.

From a clean checkout the CI target took 50 minutes in run R6, 42 of them
in timing-driven global placement.

``flow-check-cases`` shows that both scripts reject their bad inputs in
``tests/cases/flow_reports_bad`` and ``tests/cases/floorplan_bad`` with a
verdict and not a crash.

8. Placed results
=================

The following table gives the placed figures of run R8 (RTL of commit
660d76b, ``FIFO_DEPTH`` 8). Timing is at the slow corner with ideal clocks
and placement parasitics, so it is an estimate, and the SRAM arcs rest on
the typical view with the 10% derate.

============================== ======================== ==================
Figure                         func                     shift
============================== ======================== ==================
core_clk WNS / TNS             -0.01 / -0.01 ns         19.88 / 0 ns
can_clk WNS                    8.89 ns                  23.89 ns
hclk WNS                       7.42 ns                  26.42 ns
Crossings (10 ns bound)        2.65 ns                  2.65 ns
Recovery                       3.68 ns                  28.28 ns
Worst hold or removal (ff)     -0.03 ns                 -0.03 ns
Placed cells, without taps     86,269                   \-
Utilization                    45.82%                   \-
============================== ======================== ==================

The failing ``core_clk`` endpoint is in the slot table, and the worst
removal checks are ``hresetn`` to the AHB read data flops
(``runs/r8_depth_eight.rst``). The placed layout is in ``runs/placed.png``.
