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
database. It does not exist yet, because the flow stops at placement (see
the README's status).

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

The following table lists the views that the block hands over and their
state.

============ ======================================= ==========================
View         Where it is built                       State
============ ======================================= ==========================
Netlist      ``build/flow/results/.../3_place.odb``  placed netlist only
SDC          ``flow/constraints/*.sdc``              both modes, committed
GDS          flow, after routing                     not built yet
LEF          flow, after routing                     not built yet
Liberty      flow, after routing                     not built yet
SPEF         sign-off extraction                     not built yet
Clock report clock script on the routed database     not built yet
============ ======================================= ==========================
