=====================================================
R19: release run from a clean checkout
=====================================================

Run R19 is ``make signoff`` on a clean clone of commit e49cf50 with an
empty build folder (a link to a new folder under ``/var/cache``), started
at 22:20 on 2026-12-24 as the release run. The RTL is that of R17
(029d1ff). The changes to the flow went into it after trials on earlier
databases (sections 2 to 4). The run failed after 3 h 50 min: the
detailed route of the routed-database repair ended with 47 shorts
against SRAM bank 1 (section 7), so the stage wrote no database, and
there is no GDS, sign-off figure or view of R19. The block stays
unreleased, and the README keeps R17's figures.

1. Changes and why
==================

.. code-block:: text

    change                                     reason                                     record
    stem clock trees (cts_stem.tcl, a3a7686)   R17's group tree: 2.938 to 4.568 ns,       r18_stem_tree
                                               skew 1.630 ns at ss, 36 slow clock pins
    read-data capture registers beside their   R17's worst path: SRAM dout1, falling      section 3
    SRAM (sram_capture.tcl, f8383ea)           edge, 15 wire buffers to rdata1
    stem balance again on extracted            R18 routed: region means 0.28 ns apart,    section 4
    latencies in the routed repair (c9b5d3f)   skew 0.832 ns at ss
    SRAM output buffers found by their         the look-up missed every bank and          section 4
    unescaped names (c9b5d3f)                  buffered 2 of 34 outputs in R18
    antenna rounds on the detailed route       R17: 252 nets over the ratio after the     section 2
    (eco.tcl, e49cf50)                         repair on the global route

2. Trial R19a: antenna rounds on the detailed route
===================================================

The repair on the global route (``grt_antennas.tcl``, and again in the
routed-database repair before its reroute) chooses diodes before the
detailed router picks the layers, and R17's sign-off found 252 nets over
the ratio. Trial R19a read R17's ``5_4_eco.odb`` (routed and filled) in
a session of its own with 6 threads, removed the fillers and ran
``repair_antennas -iterations 1 -ratio_margin 10`` and
``detailed_route`` on the result. The router took up the existing route
and rerouted only the nets with new diodes. A second round ran on the
first one's database.

.. code-block:: text

    round   diodes before   diodes after   nets over before   route time   violations   nets over after
    1       8,317           8,798          252                466 s        0            18
    2       8,798           8,859          18                 267 s        0            1

R13 had tried a repair after the detailed route on a congested first
route (1,480 nets, 3,908 diodes); its router restarted at 101,043
violations and was stopped at 902 after thirteen passes
(``runs/r13_spread_placement.rst``). R19a's route was clean after each
round, so the routed-database repair (``flow/scripts/eco.tcl``) now runs
up to three rounds after its detailed route, and the stage fails if a
round's route ends with a violation.

3. Trial R19b: read-data capture registers beside their SRAM
============================================================

An SRAM launches its read data on the falling edge, so the path from a
``dout`` pin to the wrapper's capture register (``rdata0``, ``rdata1`` in
``rtl/zgw_sram_*.sv``) has half a period less the SRAM's 1.49 ns
clock-to-output (typical-only view). The timing-driven placer put the
registers of the buffer banks near the egress logic that reads them, and
the wire went through 15 buffers (R17, bank 3, ``dout1[19]`` to
``rdata1[19]``, -1.162 ns at ss in sign-off).

``flow/scripts/sram_capture.tcl`` runs before the placement repair
(``PRE_RESIZE_TCL``). It moves each capture register, and the cells of
its data input that feed nothing else (the enable multiplexer and the
buffers that the timing-driven placement put on the ``dout`` net), to a
point 8 um outside the macro edge that carries the pin. Trial R19b ran
the placement repair and detailed placement of the flow on R17's global
placement (``3_3_place_gp.odb``) with 8 threads.

.. code-block:: text

    figure (placement repair, ss, ideal clocks)   R17            R19b
    capture registers moved                       none           217 (574 cone cells)
    slew and capacitance violations found         1,749, 196     2,336, 125
    buffers inserted (repair_design)              2,156          1,447
    long wires buffered (1,000 um bound)          39             160
    setup endpoints failing before repair         919            891
    worst slack, TNS after repair                 -0.16, -0.36   0.00, 0.00
    detailed placement, mean and max displacement 1.9, 219.3 um  1.7, 229.6 um

The long wires now lie after the capture registers, where the path has
a whole period, so the wire bound buffers 121 more of them. The
registers of ``u_ctx_crc`` and ``u_ctx_state`` read their SRAM's raw
output directly (``rdata1_raw``) and have no capture register; the script
moves none there.

4. Trial R19c: stem balance on extracted latencies
==================================================

The tree step balances the stem trees on placement estimates. R18's
routed stem tree, timed with the routed-database repair's extraction,
spread core_clk over 3.236 to 3.720 ns nominal at ss with region means
0.28 ns apart (``runs/r18_stem_tree.rst``). Trial R19c read R18's
``5_3_fillcell.odb`` with that SPEF at the slow, typical and fast
corners and ran the tree step's own padding and root trims
(``cts_stem_balance.tcl``) on the loaded, extracted latencies
(``stem_extracted`` set), with 4 threads. It took 689 s.

.. code-block:: text

    core_clk, nominal at ss    before (R18 routed)        after R19c
    spread of all sinks        3.236 to 3.720 ns          3.379 to 3.720 ns
    region means               3.310 (egress) to 3.585    3.473 to 3.586 (host)
    delay cells added          none                       442 (436, 6 and 0 in three rounds)

    region       groups   mean    earliest   latest   (after R19c)
    always_on    50       3.473   3.387      3.517
    context      533      3.517   3.428      3.720
    egress       266      3.473   3.379      3.512
    host         39       3.586   3.530      3.634
    ingress      106      3.480   3.397      3.558
    verify       155      3.479   3.409      3.516

Padding only adds delay, so the late groups stay where they are: the
latest context group (3.720 ns) is 0.23 ns over the target of 3.49 ns,
and the host region 0.10 ns. The same padding now runs in the
routed-database repair before its repair of slew and timing, so that the
repair times the balanced tree; the reroute after it moves the clock
wires a little, which the clock report of the final database shows
(section 8).

In R18 the stage's step that buffers SRAM outputs over their
capacitance limit had found 2 of 34: the timing report names pins
without the escapes that the database keeps in its instance names
(``g_bank[2]`` against ``g_bank\[2\]``), and the look-up skipped every
bank without a word. It now looks macros up by their unescaped names and
stops on a pin that it cannot find.

5. Trial R19d: leaf clock gates with the stem trees
===================================================

Leaf gates had been left out since run R4, whose gates put sinks up to
5.1 ns late. With the stem trees, trial R19d synthesised the RTL of R17
with a gate for every enable of 8 flops or more (``CLOCK_GATE_MIN=8``),
placed it with the flow of commit 5b409bb on 6 threads and built the
tree (``make pnr-input pnr-cts``, 4 threads), in a work folder of its
own. The clock report of its ``4_cts.odb`` reads placement estimates.

.. code-block:: text

    figure                              no leaf gates (R17, R18)   leaf gates (R19d)
    leaf clock gates                    none                       226
    cells after synthesis               104,371                    85,737
    area after synthesis, SRAMs in      2,839,012 um2              2,758,627 um2
    die at 46% placed                   6,915,182 um2              6,705,000 um2 (goal 6,841,000)
    setup and hold after the tree       0.00, +0.03 ns (R19)       0.00, +0.03 ns (estimates)
    core_clk nominal at ss              3.383 to 3.569 ns (R18)    2.327 to 5.279 ns
    core_clk skew at ss, ff             0.534, not read (R18)      3.332, 1.426 ns
    clock report                        24 of 24 (R18)             8 of 24

Each leaf gate gets its own tree below its group root, which the stem
balance cannot see into: the gated sinks run up to 5.5 ns late and the
ungated ones of the same groups 2.2 ns early. The gates would meet the die
goal and save 18% of the cells, but the tree misses the window by more
than 1.7 ns, so the flow keeps the enables as multiplexers. A tree that
balances gated subtrees (the gate as the last level above a leaf
cluster, placed by the stem script) was not written.

6. Read-data paths at global route
==================================

The capture registers of R19 sit beside their SRAM (section 3), yet the
setup repair on global-route parasitics started at -7.635 ns on 11
endpoints, all read data of buffer bank 3, and left -2.007 ns (margin
-1.5 ns). A session on R19's ``5_1_grt.odb`` gave the cause. Bank 3's
``dout1[24]`` is a met4 pin on the SRAM's top edge at (2,111.07,
1,539.50) um, and its capture register and enable multiplexer stand 5 to
11 um above it. The global route of that net ran around the SRAM, and
the repair buffered it along that route: six buffers lead from the pin
to (1,892.90, 1,071.68), below the SRAM's bottom edge, then west to
(1,610.92, 1,240.32) beside its west edge, and the last net runs from
there back to the multiplexer at (2,109.56, 1,544.96).

The GCell row that an SRAM's top edge crosses has no vertical capacity
in the global router's model (``flow/scripts/grt_layers.tcl``, runs R11
and R13). A top-edge pin can therefore leave its GCell only along the
row, and a net whose loads lie just above the pin is routed around the
macro. R17's registers lay far away, where the detour cost less than the
distance; beside the pin it costs the whole loop. The detailed router
follows the global route, so the loop stays in the layout unless the
routed-database repair takes the buffers out and the incremental route
finds a shorter way. Orienting the bank SRAMs so that the used read port
faces the bottom edge, or giving the global router capacity at the pin
rows, would remove the cause; neither was tried in R19.

7. The release run
==================

``make signoff`` ran in a clone of commit e49cf50 with
``build/`` linked to an empty folder. It exited with status 2 after
13,810 s. The following table gives each step.

.. code-block:: text

    step                          time       figure
    synthesis                     2 min 46   104,371 cells, 2,839,012 um2 (R17's netlist)
    floorplan                     1 min 34   core 3,188.72 x 2,127.04 um, die 3,218.16 x 2,148.80 um
    global placement              31 min 53  as R17 (same inputs)
    placement repair              5 min 25   217 capture registers moved; 0.00 ns, TNS 0.00 (as R19b)
    detailed placement            3 min 26   mean 1.7 um, max 229.6 um
    clock tree                    24 min 59  1,455 stem delay cells; setup 0.00, hold +0.03 ns (estimates)
    global route                  24 min 44  overflow 36; setup repair from -7.635 to -2.007 ns (margin -1.5)
    detailed route                40 min 44  0 violations
    routed-database repair        91 min     failed: 47 shorts after the detailed route (below)

The routed-database repair (``eco.txt``) read the following on its own
extraction, at the slow corner unless named.

.. code-block:: text

    point                               setup worst   setup TNS    hold worst (ff)
    routed database                     -1.838 ns     -25.031 ns   +0.025 ns
    after the clock balance (30 cells)  -1.838        -23.004      +0.025
    after repair_design                 -1.838        -18.497      +0.025
    after setup repair                  -0.092        -0.092       +0.025
    after hold repair                   -0.092        -0.092       +0.050

The worst path before the repair was again the read data of bank 3
(``rdata1[21]``), with the loop of section 6 in it. The SRAM-output step
buffered 16 outputs. The balance on the extracted latencies added 30
delay cells (28, 2 and 0 in three rounds) and read core_clk at 3.382 to
3.914 ns nominal at ss, with region means from 3.476 (verify) to 3.722 ns
(host). The groups over the ceiling (host up to 3.844 ns, context 3.904,
egress 3.914) are late, and padding cannot bring them in. Its repair
changed 637 cells and 1,211 nets.

After the reroute of every signal net (119,946 wires removed) and the
antenna repair on the updated global route (510 s, 1,199 cells added),
the detailed router went through its 64 passes in 4,335 s. It stood at
380 violations after pass 11, 122 after pass 28 and between 36 and 89
from pass 30 on, and ended with 47 shorts (16 on met1, 31 on met2). All
47 lie on four nets against the obstruction of ``g_bank[1].u_buf_bank.u_sram``,
in x 1,669 to 1,857 um and y 543 to 670 um, at the SRAM's bottom edge.
Bank 1 is mirrored (MX), so its ``dout1`` pins face down, and its
capture registers and those of bank 0 stand in one band under the
bottom edges of the two banks (y 516 to 543 um). The four nets are long buffered nets of that
channel: two carry 29 and 34 antenna diodes to single multiplexer inputs
of bank 0's registers (``net44075``, ``net44062``), and two are wire
buffers' nets along it (``net44684``, ``net44690``). The detailed route
of R17, with the registers elsewhere, ended at 0 after ten passes on the
same floorplan, so the crowding of that channel by the moved registers
and their diodes is the likely cause. The stage stopped as written:
``5_4_eco_failed.odb`` holds the result, and no ``5_4_eco.odb`` exists.
The antenna rounds after the detailed route (section 2) were not
reached.

Two trials (R19e) read ``5_4_eco_failed.odb`` in a session of their own
with 12 threads and ran the detailed router again. The first stopped
after half a pass with DRT-1231 (``u_can_out_reset_wake.first_stage``
``RESET_B`` has no access point), a net that the repair had not touched.
The second first removed the wires of that net and of the four shorted
nets. Its router stood between 65 and 109 violations over 39 passes,
every one against bank 1's SRAM in the last report read, and it was
stopped as not converging. The band under the banks therefore needs a
placement change, not more router passes.

8. Not checked
==============

- Nothing after the routed-database repair ran on R19: no GDS, no
  sign-off run, no clock report, no views, and none of the project's own
  checks on a final database.
- The placement of R19 was not checked by ``make floorplan-check``,
  which ``make signoff`` runs only at its end.
- The cause of the 47 shorts was read from the router's report and the
  nets' pins; the layout around bank 1 was not looked at in a picture,
  and no trial moved the registers elsewhere.
- The repair's estimate of -0.092 ns stands before a reroute, which in
  R17 moved the figure by 0.14 ns; it is not a sign-off figure.
- R19a's rounds ran on R17's database, where the router took the new
  diodes without a violation; whether they do so on a crowded channel
  was not seen.
