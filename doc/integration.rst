=======================================
Sukhona-ZGW integration notes
=======================================

1. Block
========

``sukhona_zgw`` is one flat hard block on sky130hd. It is integrated
between the Ethernet switch core (west and east edges), the CAN-FD cluster
(south edge) and the AHB-Lite fabric (north edge). Its ports and registers
are specified in ``doc/interface.rst``, its constraints, floorplan and power
grid in ``doc/implementation.rst``. This note lists what SoC integration
needs beyond those, and what it receives.

2. Clocks and resets
====================

The following table gives the clocks and resets that the SoC must supply.

============== ============================ ==============================================
Port           Source                       Requirement
============== ============================ ==============================================
``core_clk``   SoC clock generator          78.125 MHz, synchronous with the switch core, mid south edge
``can_clk``    CAN-FD cluster               40 MHz, asynchronous to the others
``hclk``       AHB fabric clock             50 MHz, asynchronous to the others
``core_rst_n`` SoC reset controller         asynchronous assertion, released through the block's synchroniser
``can_rst_n``  CAN-FD cluster               asynchronous assertion, released through the block's synchroniser
``hresetn``    AHB reset controller         released synchronously to ``hclk``, as AHB-Lite requires
============== ============================ ==============================================

Each clock must run while its reset is asserted. At power-up ``hresetn``
and ``core_rst_n`` must overlap for at least 8 ``hclk`` cycles. After
``core_rst_n`` the block sweeps its tables for 1,024 core cycles, with the
stream inputs not ready, and sets ``STATUS[0]``. Software then writes the
routing table before traffic is expected to pass.

3. Clock insertion
==================

Both neighbours clock their ``core_clk`` registers 3.2 to 3.8 ns after the
clock source, and the block's port budgets (5.8 ns on ``sw_in_``,
``eth_bb_`` and ``eth_loc_``) count from the mean arrival at the block's
registers. The block's tree is built to that window at every sink,
SRAM clock pins included, with at most 0.6 ns of skew. ``can_clk`` and
``hclk`` are inserted within 3.0 ns. The clock report with insertion delay
and skew per region is produced by the clock script on the routed
database (``make clock-report PNR_STAGE=6_final``, and as a view by
``make views``). On run R15's final database, with its extracted wires
at ss and the 5% derates, ``core_clk`` reaches its sinks from 2.822 ns
(early) to 4.169 ns (late) with 1.347 ns of skew, so the window and the
skew are not met; ``can_clk`` (2.189 ns) and ``hclk`` (1.467 ns) are
within 3.0 ns. The SoC must not rely on the window until a release run
meets it (see the README's status).

4. Modes and constraints
========================

The SDC of each mode is in ``flow/constraints/``. In ``func`` mode
``test_mode`` and ``scan_en`` are 0. In ``shift`` mode both are 1, every
clock is 50 ns and each of the ten chains holds flops of one clock. The
chains are listed in the following table.

============= =========== ==========================================
Chain ports   Clock       Notes
============= =========== ==========================================
``[7:0]``     core_clk    chains of similar length, stitched by location
``[8]``       can_clk
``[9]``       hclk
============= =========== ==========================================

5. Power
========

The block's supply pins are its met5 horizontal straps (``VDD`` and
``VSS``), which run to the die edge on a 54.4 um pitch. A SoC strap on met5
that lands on them must use the same pitch and offset
(``doc/implementation.rst`` section 4). Signals use met1 to met4 only, so
met5 is free over the block for the SoC grid.

6. Hand-off views
=================

``make views`` writes every view from the final routed database
(``6_final.odb`` with its GDS) into ``build/views``, and ``make views-check``
reads each one back with a tool that uses it. No view is committed. The
figures in this section come from run R15's final database.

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
Clock report ``clock/sukhona_zgw_clock_report.txt``  output of ``flow/scripts/clock_report.tcl`` on the same database
============ ======================================= ===================================================

The LEF is 3,181.82 by 2,121.60 um with 366 signal pins and the supply
pins ``VDD`` and ``VSS``. The signal pins sit on the die edge as listed in
the following table.

====== ====== ==============================================
Side   Layer  Pins
====== ====== ==============================================
North  met2   114 (AHB-Lite with ``hclk`` and ``hresetn``, scan, ``test_mode``)
South  met2   105 (CAN-FD with ``can_clk`` and ``can_rst_n``, ``core_clk``, ``core_rst_n``)
West   met3   55 (switch-core ingress)
East   met3   92 (Ethernet egress)
====== ====== ==============================================

The supply pins are the met5 straps of section 5 with the shorter straps
over the SRAMs, 233 shapes in all. li1 to met4 are obstructed over the
whole die except a window of the layer's spacing around each pin, and met5
is obstructed except at its pins, so 23.3% of the die is open on met5 for
the SoC's straps. The LEF carries no antenna gate area for its pins, so
the SoC's antenna check cannot see the gates behind them.

Each SPEF is extracted with the kit's OpenRCX rules for its corner (max for
ss, nom for tt, min for ff) and the cut resistances of the kit's technology
LEF, as sign-off extracts. In R15 each of the three files is the same as
sign-off's own extraction apart from its date, with 108,704 nets. The
flow's own ``6_final.spef`` uses the platform's single set of rules and is
not handed over.

The SDC of each mode is the mode's constraints as OpenSTA reads them on the
routed block with the ss and ff parasitics, written back by ``write_sdc``.
Clocks are propagated. Every value is written out, no file is sourced and
no variable is left. Each port budget keeps the ``-reference_pin`` of the
register clock pin that lies nearest the mean clock arrival at both
corners, so the budget counts from that register's arrival at whatever
corner the SoC times. The header of the file gives the mean arrival of
each clock (R15 func, ss and ff: ``core_clk`` 3.525 and 1.287 ns,
``can_clk`` 1.876 and 0.713 ns, ``hclk`` 1.382 and 0.536 ns).

The timing model is written with only its own corner loaded, because with
both loaded the fast view would get the slow corner's clock-to-output
delays. It is written from the func SDC without port delays, drive, load,
uncertainty and derates, since these belong to the SoC, and a driving cell
on a clock port would be counted into every arc. The model therefore holds
nominal delays, and the SoC's own derates apply to its arcs. Each model has
179 setup and 167 hold arcs at its inputs (the resets and scan inputs have
no hold check), 181 clock-to-output arcs and the clock tree latency of each
clock (``core_clk`` 2.74 to 3.91 ns
at ss and 0.95 to 1.40 ns at ff, nominal). Note that a clock-to-output arc
holds the late delay only, so a hold check at the SoC on a block output is
optimistic by the spread of that output's paths. No model of shift mode or
of the typical corner is written.

The clock report is a copy of the script's output on ``6_final.odb`` with
the flow's SPEF, the same as ``make clock-report PNR_STAGE=6_final``. In
R15 it reports 11 targets passed and 13 failed (insertion window and
skew, see the README). A missed target does not stop ``make views``, which
prints the report's verdict at the end.

6.2 Read-back checks
--------------------

Every check fails when its tool stops or its report cannot be parsed. The
following table gives each check and its result on R15.

=============== ======================================================== ==========================================================
Check           What is read                                             R15 result
=============== ======================================================== ==========================================================
LEF             the LEF with the kit's technology LEF into OpenROAD      368 pins for 368 netlist ports, directions equal, VDD and VSS on met5, met1 to met4 obstructed over the core, met5 open only at its pins: pass
SDC and SPEF    netlist, ss SPEF and each mode's SDC into OpenSTA        both modes: no ``source``, variable or file name; read without a message; 0 loaded drivers unannotated (732 drivers without a load); no unconstrained endpoint: pass
Liberty         each model in a top that instantiates the block          505 arcs per corner (167 setup, 167 hold, 171 clock to output) within 20 ps of the netlist with its SPEF; worst 3.5 ps at ss, 2.0 ps at ff: pass
GDS             the GDS into KLayout                                     one top cell; 4, 4 and 1 SRAMs placed, each with its own layout; 524,485 fill cells: pass
=============== ======================================================== ==========================================================

In the SDC check, ``check_setup -unconstrained_endpoints`` lists endpoints
that only a ``set_max_delay`` times (the first scan flop of each chain in
func mode, 10 endpoints, and one in shift mode). Such an endpoint passes
when OpenSTA finds a path with a required time to it. The worst slacks of
the session (func at ss: setup -2.331 ns, hold +0.332 ns) are printed but
not judged, since sign-off judges timing.

The Liberty check compares slacks with every input at zero delay against
its clock's ideal edge and every output at zero delay with the SDC's load
(0.010 pF), on the netlist with its SPEF and in the top with the model.
``htrans[0]`` has no arc in either, because the slave does not read it.
A slack difference is the difference of the arc.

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

6.4 Run time
------------

The following table gives the time and peak memory of the targets on R15,
with four threads and one tool session at a time, on a machine shared with
other jobs (an earlier ``make views`` on a quieter machine took 544 s).

========================== ========== ===========
Target                     Time       Peak memory
========================== ========== ===========
``make views``             718 s      2.4 GB
``make views-check``       218 s      0.9 GB
``make views-check-cases`` 99 s       0.9 GB
========================== ========== ===========

The longest steps are the SDC of each mode (120 to 126 s, two corners with
their SPEF) and the clock report (107 s). Each extraction takes 67 to 82 s
and 1.0 GB. The case target reuses the netlist's arc figures that
``make views-check`` keeps in ``work/``, and computes them again (about a
minute a corner) when they are missing.
