=======================================
Sukhona-ZGW integration notes
=======================================

1. Block
========

``sukhona_zgw`` is one flat hard block on sky130hd with nine SRAM macros and
three clocks. The switch-core segment stream enters on its west edge and the
two Ethernet egress streams leave on its east edge. The CAN-FD cluster
connects on the south edge and the AHB-Lite fabric on the north edge. Port
behaviour and registers are specified in ``doc/interface.rst``, and the
floorplan, power grid and constraints are derived in
``doc/implementation.rst``. This note gives what the SoC needs to place,
power, clock and time the block from its hand-off views alone.

Every view and every figure in this note comes from the release run R21 of
commit fae7d5c (RTL of commit 029d1ff) unless another run is named. R21 is
``make signoff`` on a clean clone with an empty build folder, started on
2026-12-25. Its stages up to the detailed route gave the figures of run R20
(``runs/r20_routed_repair.rst``), and its routed-database repair is that of
commits 7a79943, fb3b481 and 5e63aae, which takes delay cells out of late
clock branches and extracts each corner with the kit's rules as sign-off
does. Its final netlist and LEF equal those of trial R20b, which ran the
same repair on R20's routed database. The block is not signed off, because
R21 misses the items listed in section 7.

The views of section 6 were written from R21's final database while R21's
sign-off run was still going. The figures of that run and of the project's
own checks after it (power, IR drop, timing, slew and load, the spread of
the port registers, clock slew, the scan shift and idle power) were taken
after they had ended, and no figure of an earlier run stands in for one of
R21.

Figures marked *estimate* rest on the typical-only Liberty view of the
SRAMs, which is used at every corner with a 10% derate and which gives the
SRAMs' power. Power, IR drop and the timing of every path into or out of an
SRAM are therefore estimates. No port path passes through an SRAM, because
every port is registered in a flop beside its pin.

2. Outline and pins
===================

2.1 Outline
-----------

The origin of the block is the lower left corner of its die, which is also
the origin of the LEF (``FOREIGN sukhona_zgw 0 0`` with no ``ORIGIN``
offset). The following table gives the outline of R21 in those coordinates.

=============== =====================================================
Item            R21
=============== =====================================================
Die             (0, 0) to (3,218.16, 2,148.80) um, 6.915 mm2
Core            (14.72, 10.88) to (3,203.44, 2,137.92) um,
                3,188.72 x 2,127.04 um
Pin margin      14.72 um (32 sites) west and east, 10.88 um (4 rows)
                south and north
Utilization     46.72% placed, 48.43% routed (target 46% +- 1)
Orientation     R0, as drawn
=============== =====================================================

Each interface lies on the edge that faces its neighbour when the block is
placed R0. The LEF states no ``SYMMETRY``. A mirrored placement would swap
those edges and move the met5 straps off the offsets of section 3.1, and it
was not checked.

2.2 Pin map
-----------

The signal pins sit on the die edge, with their outer side on the die
boundary. The following table gives the pins of each edge.

====== ====== ================ =========== ================================================
Edge   Layer  Pin shape (um)   Signal pins Groups
====== ====== ================ =========== ================================================
North  met2   0.14 x 0.485     114         scan (west part), ``hclk``, AHB-Lite, scan (east part)
South  met2   0.14 x 0.485     105         ``can_in_``, ``can_clk``, ``core_clk``, ``can_out_``
West   met3   0.80 x 0.30      55          ``sw_in_``
East   met3   0.80 x 0.30      92          ``eth_loc_``, ``eth_bb_``
====== ====== ================ =========== ================================================

Together with ``VDD`` and ``VSS`` on met5 (section 3.1) the LEF has 368
pins, one for each port of the netlist. The bus names of each group follow.

* A segment stream (``sw_in_``, ``can_in_``) has ``_valid``, ``_ready``,
  ``_data[31:0]``, ``_sop``, ``_eop``, ``_bytes[1:0]``, ``_pdu[7:0]``,
  ``_offset[7:0]`` and ``_last``, 55 pins.
* An egress stream (``eth_bb_``, ``eth_loc_``, ``can_out_``) has ``_valid``,
  ``_ready``, ``_data[31:0]``, ``_sop``, ``_eop``, ``_bytes[1:0]`` and
  ``_pdu[7:0]``, 46 pins.
* The AHB-Lite slave has ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
  ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``, ``hrdata[31:0]``,
  ``hreadyout`` and ``hresp``, 90 pins.
* The scan group has ``scan_in[9:0]``, ``scan_out[9:0]``, ``scan_en`` and
  ``test_mode``, 22 pins, split on either side of the AHB-Lite group.

The following table gives each group of R21 in its order along the edge,
with the span of its pin centres (x on the north and south edges, y on the
west and east edges). The pin placer sets the order inside a group, so the bits of a
bus are not in sequence, and the LEF gives each pin's own rectangle.

====== ========================================== ===== ========================
Edge   Group                                      Pins  Span of centres (um)
====== ========================================== ===== ========================
North  ``scan_in[3:0]``, ``scan_in[8]``,          12    161.23 to 1,325.03
       ``scan_out[3:0]``, ``scan_out[8]``,
       ``scan_en``, ``test_mode``
North  ``hclk``, ``hresetn``                      2     1,613.91 to 1,614.83
North  AHB-Lite                                   90    1,789.63 to 1,871.51
North  ``scan_in[7:4]``, ``scan_in[9]``,          10    1,892.67 to 2,971.83
       ``scan_out[7:4]``, ``scan_out[9]``
South  ``can_in_``                                55    805.23 to 971.75
South  ``can_clk``, ``can_rst_n``                 2     1,569.75 to 1,580.79
South  ``core_clk``, ``core_rst_n``               2     1,603.79 to 1,614.83
South  ``can_out_``                               46    2,371.99 to 2,413.39
West   ``sw_in_``                                 55    919.70 to 1,142.74
East   ``eth_loc_``                               46    1,032.58 to 1,093.78
East   ``eth_bb_``                                46    1,095.14 to 1,446.02
====== ========================================== ===== ========================

The spans follow the floorplan (``flow/scripts/pins.tcl``). ``sw_in_``
enters between the two context SRAMs, the Ethernet groups leave between the
bank block and the counter SRAM with the backbone above the local bus, and
the AHB-Lite group lies between the ring and the routing table.

2.3 Keep-outs
-------------

The LEF obstructs nwell, pwell, li1, met1 and met4 over the whole die. On
met2 and met3 the whole die is obstructed except a window of the layer's
spacing around each pin. On met5 the whole die is obstructed except a window
of 1.6 um (the met5 spacing) around each ``VDD`` and ``VSS`` shape, which
leaves 23.3% of the die open on met5. The SoC therefore routes no signal over
the block on any layer, and its met5 over the block can only be straps that
lie on the block's own straps (section 3.1). Inside the block, signals use
met1 to met4, and the grid uses met1 rails with met4 and met5 straps.

The outline includes the pin margin, so the block needs no keep-out beyond
it for its own cells. The channel outside each edge, in which the SoC's wires
reach the pins, is sized by the SoC.

3. Power
========

3.1 Supply pins and met5 straps
-------------------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.80 V nominal (1.60 V
at the slow corner and 1.95 V at the fast one). The SRAMs' ``vccd1`` and
``vssd1`` are tied to them inside the block. There is no other supply, power
switch or level shifter.

The supply pins are horizontal met5 straps across the whole die width, and
each strap is a pin over its whole length. The following table gives the
straps of R21 in die coordinates.

====== ======= ======== ================== ================= ======
Net    Width   Pitch    First centre       Last centre       Straps
====== ======= ======== ================== ================= ======
VSS    3.20 um 54.40 um y = 24.48 um       y = 2,091.68 um   39
VDD    3.20 um 54.40 um y = 51.68 um       y = 2,118.88 um   39
====== ======= ======== ================== ================= ======

``VDD`` and ``VSS`` therefore alternate every 27.20 um, and the pitch of each
net is 16 met5 tracks of 3.40 um. Measured from the core's lower edge the
first ``VSS`` centre lies at 13.60 um, the offset of ``flow/scripts/pdn.tcl``.
Two shorter ``VSS`` pieces, centred at y = 2,106.30 um above the ring
(x = 1,021.32 to 1,216.12 um) and the routing table (x = 2,097.72 to
2,209.72 um), are pins as well. They are joined to the grid inside the
block, off the pitch, and the SoC need not reach them. The LEF holds 117
``VDD`` and 119 ``VSS`` shapes, since each full strap also carries a 1.6 um
shape at each die edge.

A SoC strap on met5 over the block must lie on a block strap of the same net,
on the same pitch and offset, and be at most 3.20 um wide, because the LEF
obstructs met5 from 1.6 um beyond each strap. met5 is the kit's top metal,
so the SoC feeds each strap at its two ends on the west and east die edges,
where its own met5 straps continue the block's.

3.2 Power
---------

The following table gives the power of R21 from its sign-off power check,
at the typical corner (1.80 V, 25 C) in func mode, on the testbench's
sustained workload with ``core_clk`` at 12.8 ns, over 52.4 us of the run.

===================================== ======================
Part                                  Power (mW)
===================================== ======================
Standard cells                        148.4
Clock tree, part of the cells above   71.7
SRAMs, nine                           86.4 (estimate)
Total                                 234.8 (estimate)
===================================== ======================

The SRAM figure is the typical view's own power at the workload's activity
(32.4 mW) plus the 6 mW per SRAM that the specification takes, which the
sign-off configuration adds to every SRAM (54 mW for nine). Each SRAM
therefore counts 8.9 to 10.4 mW. Glitch power is left out, since the
activity comes from a simulation without cell delays. With the workload
idle, the standard cells take 5.95% of their full-load power (8.759 against
147.286 mW, ``make idle-ratio`` on the final netlist of R21 with the flow's
own SPEF).

3.3 IR drop budget
------------------

The static IR drop is limited to 3% of 1.80 V on each rail, which is 54.0 mV.
The block's drop and the drop of the SoC's grid up to the block's pins add,
so the limit is shared between the two levels. The following table gives
the block's drop from the sign-off IR check of R21 and what it leaves to the
SoC.

====== ========== ============================== ====================== =========================
Rail   Limit      Block drop, R21 (estimate)     Worst point            Left to the SoC
====== ========== ============================== ====================== =========================
VDD    54.0 mV    1.31 mV (0.073%)               ``g_bank[3]`` SRAM     52.69 mV (2.927%)
VSS    54.0 mV    1.24 mV (0.069%)               ``g_bank[1]`` SRAM     52.76 mV (2.931%)
====== ========== ============================== ====================== =========================

The check takes the power of section 3.2 and holds every met5 pin shape at
the ideal supply. Its figure is an estimate because the SRAM power is. The
SRAMs count 86.4 mW in it against the 54 mW of 6 mW each, and the drop grows
with every current, so the figure lies above the drop at the specification's
SRAM power.

Note that the check holds each strap at the supply over its whole length.
The drop along the straps from the SoC's feed points at the die edges
therefore falls in the SoC's share. No analysis of the grid fed at the die
edges alone was run, and a hand estimate for R21 follows. A strap is 1,006
squares of met5 at 0.0285 ohm per square, 28.7 ohm from end to end. The
130.4 mA of 234.8 mW at 1.80 V, shared evenly by the 39 straps of each net,
is 3.34 mA per strap. A strap that is loaded evenly and fed at both ends
drops I R / 8 = 12.0 mV (0.67%) at its middle. Fed at one end only, it drops
I R / 2 = 48.0 mV (2.67%). Both ends must therefore be fed, and the SoC's
grid outside the block is then left about 41 mV (2.3%) on each rail.

4. Clocks
=========

4.1 Clock inputs
----------------

The three clocks are asynchronous to one another, and every crossing between
them lies inside the block. The following table gives each clock input.

============ ============================ ============ ================ ==================
Clock        Source                       Period       Pin              Pin load, ss / ff
============ ============================ ============ ================ ==================
``core_clk`` SoC clock generator,         12.8 ns      south, x =       9.8 / 9.6 fF
             synchronous with the                      1,603.79 um
             switch core
``can_clk``  CAN-FD cluster               25.0 ns      south, x =       36.8 / 37.0 fF
                                                       1,569.75 um
``hclk``     AHB-Lite fabric              20.0 ns      north, x =       36.6 / 36.8 fF
                                                       1,613.91 um
============ ============================ ============ ================ ==================

The pin loads are those of the timing models of R21 (section 6.1). Every
clock is 50 ns in shift mode. Setup uncertainty is 0.4 ns on ``core_clk``,
0.8 ns on ``can_clk`` and 0.6 ns on ``hclk``, and hold uncertainty 0.05 ns on
each. The constraints drive every input, clocks included, with a
``sky130_fd_sc_hd__buf_4``, and the latencies of section 4.2 count from the
pin with that driver.

The ``core_clk`` tree is a trunk from the south pin to five regional clock
gates (``sky130_fd_sc_hd__sdlclkp_4``) and an always-on branch. The gates
serve the ingress, context, verify, egress and host regions, and in R21
96.0% of the ``core_clk`` flops (11,888 of 12,380) sit behind one. The
gates' test enable is ``test_mode`` (section 5.3).

4.2 Insertion delay and skew
----------------------------

Both neighbours clock their ``core_clk`` registers 3.2 to 3.8 ns after the
clock source, and the block must place every ``core_clk`` sink in the same
window, SRAM clock pins included, with at most 0.6 ns of skew. ``can_clk``
and ``hclk`` must reach every sink within 3.0 ns. The window is judged at the
slow corner with the 5% derates, the early latency against 3.2 ns and the
late latency against 3.8 ns.

The clock report view (section 6.1) reads the handed SPEF of each corner,
extracted with maximum RC at ss and minimum RC at ff as sign-off extracts it.
The following table gives the clock figures of R21 in ns, from that report.
The spread of the port registers comes from R21's sign-off clock check.
``make clock-report PNR_STAGE=6_final``, run on R21 after its sign-off with
sign-off's own SPEF of each corner, gave the view's report line for line
apart from the names of the SPEF files, and the mean arrivals of the
sign-off check agree with the report's within 1 ps. R21's report equals
that of trial R20b line for line.

================================================ ============ ======================
Figure                                           Limit        R21
================================================ ============ ======================
``core_clk`` earliest sink at ss, early          3.2 at least 3.224 (always-on)
``core_clk`` latest sink at ss, late             3.8 at most  3.865 (egress)
``core_clk`` skew at ss                          0.6 at most  0.641
``core_clk`` earliest and latest sink at ff                   1.209, 1.495
``core_clk`` skew at ff                          0.6 at most  0.286
``core_clk`` mean arrival at ss and ff                        3.524, 1.359
``core_clk`` port registers from the mean, ss    0.5 at most  0.104 (202 flops)
``can_clk`` earliest and latest sink at ss       3.0 at most  1.307, 1.909
``can_clk`` earliest and latest sink at ff       3.0 at most  0.518, 0.763
``can_clk`` mean arrival at ss and ff                         1.715, 0.684
``can_clk`` port registers from the mean, ss     0.75 at most 0.339 (485 flops)
``hclk`` earliest and latest sink at ss          3.0 at most  0.835, 1.238
``hclk`` earliest and latest sink at ff          3.0 at most  0.344, 0.486
``hclk`` mean arrival at ss and ff                            1.029, 0.412
``hclk`` port registers from the mean, ss        0.6 at most  0.151 (87 flops)
================================================ ============ ======================

The earliest and latest sinks are derated (early and late), and a mean
arrival is the mean over the sinks of the midpoint of their early and late
latency. The limits on the spread of the port registers are the sign-off
clock check's own. The clock report takes every sink, the sign-off check
only the registers. ``core_clk`` has 12,398 sinks, 18 of them SRAM clock
pins, whose load is the typical view's at both corners (estimate).
``can_clk`` has 528 sinks and ``hclk`` 116.

Every region meets the early bound at ss, the always-on branch with the
least margin (3.224 ns). The ingress, verify, host and always-on regions
meet the late bound, the host region with the least margin (3.783 ns). The
context region (3.850 ns) and the egress region (3.865 ns) miss it. The
nominal latencies at ss lie between 3.394 and 3.681 ns, and no region's
nominal spread exceeds 0.242 ns.

The late bound of the ``core_clk`` window and the skew at ss are therefore
missed in R21, by 65 ps and 41 ps, and the SoC must not rely on the window
until a run meets it. ``can_clk`` and ``hclk`` are within 3.0 ns. The
``hclk`` registers fall in two groups, at 0.88 to 0.93 ns and at 1.16 to
1.18 ns nominal at ss, so none of them lies near the ``hclk`` mean arrival
(section 4.3).

4.3 Port budgets and the neighbour's clock
------------------------------------------

The following table gives the port budgets, which the specification sets for
the time spent outside the block. The time left inside is the period less the
budget and the setup uncertainty.

=========================================== ========= ======== ============= ===========
Ports                                       Clock     Outside  Inside, func  Shift mode
=========================================== ========= ======== ============= ===========
``sw_in_``, ``eth_bb_``, ``eth_loc_``       core_clk  5.8 ns   6.6 ns        20 ns
``can_in_``, ``can_out_``                   can_clk   10 ns    14.2 ns       20 ns
AHB-Lite and ``hresetn``                    hclk      9 ns     10.4 ns       20 ns
=========================================== ========= ======== ============= ===========

The minimum input and output delay is 0 ns on every port. The scan ports
have a budget only in shift mode (section 5.4).

An input delay is the time from the launching edge at the neighbour's
register to valid data at the pin, with a maximum and a minimum
(*How to constrain a DDR input with its clock on a general IO pin?*, first
reply). Both follow from the neighbour's longest and shortest clock-to-output
and the wire between the blocks (*Did I set up input timing constraints
correctly?*, the reply that introduces the virtual clock). The clock that an
input or output delay names must be the clock of the neighbour's register,
not the block's own (*TimeQuest Constraints*, first reply, point 1).

Here the neighbour's register and the block's registers hang on the same
``core_clk`` inside the same insertion window, so the block's constraints
count every budget from the mean clock arrival at the block's own registers,
L_b. ``flow/constraints/sukhona_zgw_func.sdc`` writes this for the core
interfaces as follows.

.. code-block:: tcl

    set core_edge  [at_mean_arrival core_clk]
    set_input_delay  {*}$core_edge -max 5.8 $core_in
    set_input_delay  {*}$core_edge -min 0.0 $core_in
    set_output_delay {*}$core_edge -max 5.8 $core_out
    set_output_delay {*}$core_edge -min 0.0 $core_out

Before the tree exists ``at_mean_arrival`` names the clock alone. On the
routed block it adds a ``-reference_pin`` at the register whose arrival lies
nearest L_b, and the handed SDC keeps that pin (section 6.1). Because no
``hclk`` register lies near its mean (section 4.2), the register of the
handed SDC for ``hclk`` (``u_ahb.req_addr[3]``) sees the clock at 0.934 ns at
ss in R21, 0.094 ns before the registers' mean of 1.028 ns. The AHB-Lite
budgets count from that arrival.

The neighbour's register sees the clock L_n after the source. Any difference
L_n - L_b enters every delay directly, in the way that a skew of the data
against the clock is added to the maximum and minimum delay (*TimeQuest
Constraints*, first reply, point 3). With t_n the neighbour's path between
its register and the pin, the wire between the blocks included, and t_su and
t_h the setup and hold time of the neighbour's register, the SoC must meet
the following for each core port.

.. code-block:: text

    input,  setup    (L_n,late  - L_b) + t_n,max            <= 5.8 ns
    input,  hold     (L_n,early - L_b) + t_n,min            >= 0
    output, setup    t_n,max + t_su - (L_n,early - L_b)     <= 5.8 ns
    output, hold     t_n,min - t_h  - (L_n,late  - L_b)     >= 0

For example, L_b is 3.524 ns at ss in R21. A neighbour whose registers sit
at the top of the window (3.8 ns) has 5.8 - 0.276 = 5.524 ns for the paths
that it launches into the block, and its paths from the block must take at
least its hold time plus 0.276 ns. A neighbour at the bottom of the window
(3.2 ns) has 5.8 - 0.324 = 5.476 ns for the paths that it captures from the
block, and the paths that it launches into the block must take at least
0.324 ns. The same holds for the CAN-FD ports with 10 ns from the
``can_clk`` mean arrival, and for the AHB-Lite ports with 9 ns from the
``hclk`` mean arrival (section 4.2). The specification sets no latency for
the registers of the CAN-FD cluster or of the fabric, so the SoC must find
L_n - L_b from its own clock trees for those ports.

The following table gives the slack that R21 keeps beyond each budget, setup
at ss and hold at ff. It was read with OpenSTA from the handed netlist, SPEF
and func SDC. It is margin that the block holds, not budget that the SoC may
take.

=================================== =============== =============== ============= =============
Ports                               Input setup, ss Input hold, ff  Output setup, Output hold,
                                                                    ss            ff
=================================== =============== =============== ============= =============
``sw_in_``                          3.777 ns        0.052 ns        4.883 ns      0.453 ns
``eth_bb_``                         1.129 ns        0.361 ns        4.551 ns      0.345 ns
``eth_loc_``                        0.359 ns        0.259 ns        4.449 ns      0.294 ns
``can_in_``                         7.477 ns        0.174 ns        12.505 ns     0.446 ns
``can_out_``                        8.262 ns        0.579 ns        12.280 ns     0.199 ns
AHB-Lite                            7.374 ns        0.052 ns        8.377 ns      0.329 ns
=================================== =============== =============== ============= =============

R21's sign-off timing gives the same figures within 1 ps for the
``core_clk`` and ``can_clk`` ports, as it did in R20. Sign-off takes the
register nearest the mean at each corner, whereas the handed SDC keeps one
register for both, so at ff sign-off reads the AHB-Lite input hold as
0.059 ns, the output hold as 0.321 ns and the ``hresetn`` removal as
0.116 ns, 7 to 8 ps from the figures here. Sign-off lists the worst path of
each endpoint only, and at ff no such path starts at ``can_out_ready``, so
its input hold (0.579 ns) was not compared.

The Ethernet inputs are the two ``_ready`` pins, which drive the load enable
of the output register and the egress FIFO count through long wires from the
east edge. ``eth_loc_ready`` keeps only 0.359 ns at ss. At ff the ``sw_in_``
and AHB-Lite inputs keep only 0.052 ns of hold each, so the conditions
above must hold on these pins with almost no margin from the block.
``hresetn`` keeps 8.368 ns of recovery at ss and 0.109 ns of removal at ff.

5. Resets and modes
===================

5.1 Resets
----------

Every reset is active low. The following table gives what each reset does
when it is asserted alone.

============== ========== ================================ ======================================
Reset          Domain     Assertion and release            Effect
============== ========== ================================ ======================================
``core_rst_n`` core_clk   asserted asynchronously,         Every core register is reset. While
                          released through a two-flop      it is asserted and through the
                          synchroniser on ``core_clk``     1,024-cycle initialisation sweep after
                                                           it, ``sw_in_ready``, ``can_in_ready``
                                                           and every egress ``_valid`` are 0. The
                                                           CAN-FD FIFOs are emptied on both
                                                           sides. While it is asserted, the
                                                           AHB-Lite slave answers every
                                                           transfer with ERROR.
``can_rst_n``  can_clk    asserted asynchronously,         The CAN-FD side of both FIFOs is
                          released through a two-flop      reset and the core side clears its
                          synchroniser on ``can_clk``      own. ``can_in_ready`` and
                                                           ``can_out_valid`` are 0 until both
                                                           sides are clear, and ``can_in_ready``
                                                           stays 0 through at least the 8th
                                                           ``can_clk`` edge after the release.
                                                           An open ``can_in_`` PDU is dropped,
                                                           and so are the PDUs taken or queued
                                                           for ``can_out_``, each counted.
                                                           ``sw_in_`` and the Ethernet buses go
                                                           on at full rate.
``hresetn``    hclk       asserted at any time, released   The AHB side of the bridge is reset.
                          synchronously to ``hclk`` by the A request that it cuts off reaches
                          fabric, with no synchroniser     the core whole or not at all. One
                                                           that has reached the core completes
                                                           there and its response is
                                                           discarded. The first transfer after
                                                           the release is served once that
                                                           request has completed.
============== ========== ================================ ======================================

``core_rst_n`` and ``can_rst_n`` are bounded only to their synchronisers
(one period of their own clock), so the SoC may release them at any time.
``hresetn`` is timed as an AHB-Lite input with the 9 ns budget, recovery
and removal included, because AHB-Lite requires a synchronous release.

5.2 Power-up and initialisation
-------------------------------

Each clock must run while its reset is asserted, for at least 4 cycles of
that clock. At power-up ``hresetn`` and ``core_rst_n`` must be asserted
together for at least 8 ``hclk`` cycles, because the bridge's request toggle
has no reset and takes a defined value only in that overlap. After
``core_rst_n`` the block sweeps its tables for 1,024 core cycles with the
stream inputs not ready and then sets ``STATUS[0]``. AHB-Lite transfers to
the registers are served during the sweep, and transfers to the tables wait
until it ends. Software then writes the routing table, which the sweep
leaves invalid, before traffic is expected to pass.

5.3 Modes
---------

The block has two modes, ``func`` and ``shift``, set by ``test_mode`` and
``scan_en`` as the following table gives. The constraints of each mode are
in ``flow/constraints/`` and are handed over as stand-alone SDC files.

======= ============= =========== ================ =============================== ==============
Mode    ``test_mode`` ``scan_en`` Clocks           Resets                          Port budgets
======= ============= =========== ================ =============================== ==============
func    0             0           12.8, 25, 20 ns  through their synchronisers     section 4.3
shift   1             1           50 ns each       pins drive their domains, held  20 ns on every
                                                   inactive by the tester          port
======= ============= =========== ================ =============================== ==============

``test_mode`` does two things. It drives the test enable of every clock gate,
so every region is clocked, and it makes each reset synchroniser pass the
raw ``core_rst_n`` or ``can_rst_n`` pin to its domain. ``hresetn`` has no
synchroniser and is not affected. ``scan_en`` selects the scan input of every
scan flop. In shift mode ``test_mode`` and ``scan_en`` are timed as
``core_clk`` inputs. Both must be 0 in functional operation.

No capture mode (``test_mode`` 1 with ``scan_en`` 0) is constrained or timed,
and no other combination of the two pins is a mode.

5.4 Scan chains
---------------

Every flop of the final netlist is a scan flop, and each of the ten chains
holds flops of one clock only, so no lockup latch is needed. The following
table gives the chains of R21, traced from each ``scan_in`` through the scan
inputs of the handed netlist. ``make scan-shift`` shifted every chain of
R21's final netlist with no wrong bit (1,943 shift cycles of 50 ns, 396
bits checked at each ``scan_out``), and its two damaged netlists (a clock
gate's test enable tied low, one scan input cut) were both rejected.

========= ================================= ========== ================
Chain k   Ports                             Clock      Flops
========= ================================= ========== ================
0 to 7    ``scan_in[k]``, ``scan_out[k]``   core_clk   1,547
8         ``scan_in[8]``, ``scan_out[8]``   can_clk    523
9         ``scan_in[9]``, ``scan_out[9]``   hclk       115
========= ================================= ========== ================

The chains hold 13,014 flops. A full load takes 1,547 shift cycles, 77.35 us
at 20 MHz. Each ``scan_in`` and ``scan_out`` has a 20 ns budget in shift mode
on the clock of its chain. In func mode the scan ports carry no data, and
their paths are bounded at 30 ns so that the scan flops' scan inputs stay
timed.

Note that each ``scan_out`` is driven by the last flop of its chain through
a buffer in every mode, because scan stitching removes the tie that holds it
low in the RTL.
It therefore toggles in func mode. The shift simulation of R21 shifted every
chain with the three clocks driven in phase from one 20 MHz source, the three
resets held high and the functional inputs held at 0.

6. Hand-off views
=================

``make views`` writes every view from the final routed database
(``6_final.odb`` with its GDS) into ``build/views``, and ``make views-check``
reads each one back with a tool that uses it. No view is committed. The
figures in this section come from run R21's final database.

6.1 Views
---------

The following table lists the views and how each is written.

============ ======================================= ===================================================
View         File in ``build/views``                 Content and source
============ ======================================= ===================================================
GDS          ``gds/sukhona_zgw.gds``                 the flow's final GDS, with the SRAMs' own layouts and fill, as sign-off reads it
LEF          ``lef/sukhona_zgw.lef``                 abstract: outline, pins, obstructions (OpenROAD ``write_abstract_lef``, then ``lef_abstract.py``)
Liberty      ``liberty/sukhona_zgw_<corner>.lib``    timing model at ss (1.60 V, 100 C) and ff (1.95 V, -40 C), func mode (OpenSTA ``write_timing_model``)
Netlist      ``netlist/sukhona_zgw.v``               final netlist without fill, tap and decap cells, for timing and simulation
Netlist      ``netlist/sukhona_zgw_pwr.v``           final netlist with supply pins and every cell of the layout, for LVS
SPEF         ``spef/sukhona_zgw_<corner>.spef``      parasitics at ss, tt and ff (OpenROAD ``extract_parasitics``)
SDC          ``sdc/sukhona_zgw_<mode>.sdc``          func and shift constraints, standing alone (OpenSTA ``write_sdc``)
Clock report ``clock/sukhona_zgw_clock_report.txt``  output of ``flow/scripts/clock_report.tcl`` on the same database with the handed SPEF
============ ======================================= ===================================================

The LEF holds the outline of section 2.1, the pins of section 2.2, the
``VDD`` and ``VSS`` shapes of section 3.1 and the obstructions of section
2.3. It carries no antenna gate area for its pins, so the SoC's antenna check
cannot see the gates behind them.

Each SPEF is extracted with the kit's OpenRCX rules for its corner (max for
ss, nom for tt, min for ff) and the cut resistances of the kit's technology
LEF, as sign-off extracts. R21's three files, with 121,334 nets each,
equal sign-off's own extraction of R21 apart from the date line, as R20's
did, and equal those of trial R20b apart from the date. The flow's own
``6_final.spef`` uses the platform's single set of rules and is not handed
over.

The SDC of each mode is the mode's constraints as OpenSTA reads them on the
routed block with the ss and ff parasitics, written back by ``write_sdc``.
Clocks are propagated. Every value is written out, no file is sourced and
no variable is left. Each port budget keeps the ``-reference_pin`` of the
register clock pin that lies nearest the mean clock arrival at both
corners, so the budget counts from that register's arrival at whatever
corner the SoC times. The header of the file gives the mean arrival of
each clock, which section 4.2 lists.

The timing model is written with only its own corner loaded, because with
both loaded the fast view would get the slow corner's clock-to-output
delays. It is written from the func SDC without port delays, drive, load,
uncertainty and derates, since these belong to the SoC, and a driving cell
on a clock port would be counted into every arc. The model therefore holds
nominal delays, and the SoC's own derates apply to its arcs. Each model has
179 setup and 167 hold arcs at its inputs (the resets and scan inputs have
no hold check), 181 clock-to-output arcs and the clock tree latency of each
clock (in R21 ``core_clk`` 3.32 to 3.61 ns at ss and 1.25 to 1.40 ns at ff,
rising edge, nominal). Note that a clock-to-output arc holds the late delay only,
so a hold check at the SoC on a block output is optimistic by the spread of
that output's paths. No model of shift mode or of the typical corner is
written.

The clock report is the script's output on ``6_final.odb`` with the handed
SPEF of the slow and the fast corner (section 4.2). In R21 it reports 20
targets passed and 4 failed, which are the late bound of the window in the
context and egress regions and over all sinks, and the skew at ss. A missed
target does not stop ``make views``, which prints the report's verdict at
the end.

6.2 Read-back checks
--------------------

Every check fails when its tool stops or its report cannot be parsed. The
following table gives each check and its result on R21.

=============== ======================================================== ==========================================================
Check           What is read                                             R21 result
=============== ======================================================== ==========================================================
LEF             the LEF with the kit's technology LEF into OpenROAD      368 pins for 368 netlist ports, directions equal, VDD and VSS on met5, met1 to met4 obstructed over the core, met5 open only at its 236 pin shapes: pass
SDC and SPEF    netlist, ss SPEF and each mode's SDC into OpenSTA        both modes: no ``source``, variable or file name; read without a message; 0 loaded drivers unannotated (425 drivers without a load); no unconstrained endpoint: pass
Liberty         each model in a top that instantiates the block          505 arcs per corner (167 setup, 167 hold, 171 clock to output) within 20 ps of the netlist with its SPEF; worst 2.0 ps at ss, 1.2 ps at ff: pass
GDS             the GDS into KLayout                                     one top cell; 4, 4 and 1 SRAMs placed, each with its own layout; 543,341 fill cells: pass
=============== ======================================================== ==========================================================

In the SDC check, ``check_setup -unconstrained_endpoints`` lists endpoints
that only a ``set_max_delay`` times (the first scan flop of each chain in
func mode, 10 endpoints, and one in shift mode). Such an endpoint passes
when OpenSTA finds a path with a required time to it. The worst slacks of
the session (func at ss: setup -4.239 ns, hold +0.280 ns, estimate) are
printed but not judged, since sign-off judges timing.

The Liberty check compares slacks with every input at zero delay against
its clock's ideal edge and every output at zero delay with the SDC's load
(0.010 pF), on the netlist with its SPEF and in the top with the model.
It compares the ports that have a budget in the func SDC, so the setup arcs
of ``core_rst_n``, ``can_rst_n`` and ``scan_in`` and the clock-to-output arcs
of ``scan_out`` are not compared. ``htrans[0]`` has no arc in either,
because the slave does not read it. A slack difference is the
difference of the arc.

Not checked here: the netlist with supply pins is read only for its port
list (by the LEF check), the GDS is not run through DRC or LVS (sign-off
does both on the flow's GDS, which this view copies), and the SDC and SPEF
are read back at ss only.

6.3 Damaged views
-----------------

``make views-check-cases`` damages a copy of each view and expects its
check to fail with the named fault. The following table lists the cases.

========= ============================================================ ================================================
Check     Damage                                                       Expected failure
========= ============================================================ ================================================
LEF       pin ``hsel`` removed                                         port ``hsel`` of the netlist has no pin
SPEF      first net section removed (``_000000_``)                     one loaded driver unannotated
SDC       shift mode, a ``set`` line added, ``sw_in_ready`` budget out the line runs ``set``, ``sw_in_ready`` unconstrained
Liberty   setup arc of ``sw_in_valid`` 50 ps later                     setup slack of ``sw_in_valid`` differs
GDS       layout of the 8x1024 SRAM emptied                            the SRAM has no layout
========= ============================================================ ================================================

On R21 each check rejected its damaged copy with the expected fault.

6.4 Run time
------------

The following table gives the time and peak memory of the targets on R21,
with four threads and one tool session at a time, while the sign-off run of
R21 ran on the same machine. The times are the sums of the timed steps in
``logs/times.txt``, so the copy of the GDS and the writing of the model's
SDC are left out.

========================== ========== ===========
Target                     Time       Peak memory
========================== ========== ===========
``make views``             504 s      2.7 GB
``make views-check``       157 s      1.0 GB
``make views-check-cases`` 81 s       1.0 GB
========================== ========== ===========

The longest steps are the SDC of each mode (86 and 89 s, two corners with
their SPEF) and the clock report (85 s). Each extraction takes 49 to 51 s
and 1.05 GB. The case target reuses the netlist's arc figures that
``make views-check`` keeps in ``work/``, and computes them again (about a
minute a corner) when they are missing.

7. Open at release
==================

R21's sign-off run ended with SIGNOFF FAIL: 24 checks passed, the rtl check
failed, and slack, electrical and goals stayed open. Of the project's own
checks after it, ``make routed-check`` and the clock report failed, while the
four-state simulation, the placed floorplan check, the scan shift and the
idle ratio passed, and every bad-input case was rejected as expected. The
following items are open on R21, and the SoC receives the views with them. Each open item stands
in ``signoff/pending`` with its figure, and so do the clock window and the
routed utilization, which the project's own checks measure. The rtl check
has no row there.

========================= ===================================================================
Item                      Figure and meaning
========================= ===================================================================
Setup at the slow corner  R21's sign-off: -4.239 ns in func mode on 14 of 26,536 endpoints
                          (-8.414 ns in all), the same as the reading with OpenSTA from the
                          handed netlist, slow SPEF and func SDC. Six are the read data of
                          SRAM bank 3 (worst ``rdata1[18]``, next ``rdata1[20]`` at
                          -1.716 ns). The worst net is carried around the SRAM by wire
                          buffers placed at global route. Eight are queue registers of the
                          verify unit, within -0.214 ns. R20's sign-off read -3.913 ns on
                          301 endpoints. The block does not run 12.8 ns at ss. Every port
                          path meets its budget (section 4.3). Setup at tt (+0.409 ns), at
                          ff and in shift mode at ss (+0.147 ns) is met, and hold is met in
                          both modes at every corner (+0.043 ns at ff). These figures cover
                          the SRAM paths too (estimate).
``core_clk`` window       R21: the sinks span 3.224 to 3.865 ns at ss against 3.2 to 3.8 ns,
and skew                  with 0.641 ns of skew at ss. The context and egress regions miss
                          the late bound and every region meets the early one. The skew at
                          ff (0.286 ns) is met (section 4.2). ``make clock-report`` on
                          sign-off's SPEF reports 20 targets passed and 4 failed.
Slew and load             R21's sign-off: 213 pins over the 1 ns slew limit at ss, 144 at tt
                          and 107 at ff (worst ``u_route_table.u_sram/addr0[1]``, 4.033 ns
                          at ss), and 8 pins over their capacitance limit at ss, 4 at tt
                          and 1 at ff. The worst are ``dout1[25]`` of SRAM bank 3 (208.4 fF
                          against 27.56 fF) and the wire buffer ``wire45847``, a
                          ``clkbuf_1`` (200.1 fF against 81.49 fF). Shift mode gives the
                          same figures, and fanout is met. R20 had 326 slew and 5
                          capacitance pins over at ss.
RTL equivalence           R21's sign-off rtl check failed. 4,207 of the 13,006 registers
                          compared were not shown equal to the RTL (4,204 unmatched and 3
                          differing), and 87 of the 498 SRAM inputs differ. The 171 outputs
                          and every register's clock and reset were proved equal. The same
                          check passed on R20 with the same RTL and synthesised netlist, and
                          R21's equiv check (final netlist against the synthesised one)
                          passed. Run alone on R21's build afterwards, the rtl check
                          passed, 7 of 7 items. The machine had run out of memory during
                          the whole run, and the failure is taken to come from that.
Outline goal              R21: the die of 6,915,182 um2 is 1.1% over the goal of
                          6,841,000 um2, which was set from a smaller netlist without the
                          slot-table pipeline. The outline of section 2.1 is the one handed
                          over.
Routed utilization        R21: 48.43% against 46% +- 1 in ``make routed-check`` (142,431
                          items passed, 1 failed), from repair buffers, the clock trees and
                          11,605 antenna diodes. The outline does not change.
========================= ===================================================================

Antenna and clock slew, open on earlier runs, pass in R21's sign-off as they
did in R20's. No net breaks an antenna rule, and the worst clock slew is
142.49 ps at tt against 150 ps (R20: 147.25 ps), with none of the 13,014
register clock pins over.

The following also limit what the views can be used for.

* The views are built from the RTL of commit 029d1ff. The RTL of commits
  f5a0622 and 233618a adds one ``hclk`` cycle to every AHB transfer that
  reaches the core and sets the outcomes of a CAN-FD reset, an ``hresetn``
  assertion and a routing-table write that meets verify's read as section
  5.1 and the interface manual (sections 2.4, 6.2, 6.3 and 7) give them.
  The views show those outcomes only once the block has been laid out
  again from it.
* The IR drop was analysed with every met5 strap held at the supply over its
  length. The drop along the straps from the die edges is a hand estimate
  (section 3.3).
* Power and IR drop rest on the SRAMs' typical view (estimate), as does the
  timing of every SRAM path.
* No capture mode is timed, and the LEF has no antenna data for its pins.
