=====================================================
R22: layout of the RTL of f5a0622, stopped
=====================================================

Run R22 is ``make signoff`` on a clean clone of commit 318cca8 with an
empty build folder, started on 2026-12-26 at 02:28 on a machine of 15
cores at 2.0 GHz. Its RTL is that of commit f5a0622, which mends four
defects of the release RTL (routing-table write against verify's read,
CAN-FD queue in a CAN-FD reset, AHB request fields against ``hresetn``,
CAN-FD reset on core-domain flops). Its flow is the first full pass with
the stems round the macros (e1b90a7) and the detour chains taken out in
the routed repair (092e017). R22 was stopped in the detailed route
(section 4): the mend of the routing-table write put verify's lookup in
front of the routing table's port-0 enable, and commit 233618a replaces
that mend. R22 has no final database and no sign-off run.

1. Stages
=========

Times from the stage logs. The CI rehearsal of commit f92edeb ran beside
placement and the clock tree at the lowest priority, and timing analyses
of section 3 beside the global and detailed route.

.. code-block:: text

    stage                       time        result
    synthesis                   3 min 55    104,986 cells (R21: 104,362)
    floorplan                   2 min 5
    global placement            50 min 40   worst slack -0.82 ns at ss (ideal clocks)
    placement repair            10 min 40   -1.15 ns before repair
    detailed placement          6 min 5     worst slack +0.83 ns at ss (ideal clocks)
    clock tree                  36 min 12   31 stems round a macro; 1,479 inv_16, 1,125 buf_16 stem
                                            cells, 1,246 delay cells; repair to +0.004 ns
    global route                63 min 17   overflow 88 (R21: 36); 930 diodes, 10 jumpers
    detailed route              stopped at 05:47 after 24 min, in its first pass
                                            (121,798 violations at 50%)

Global placement took 50 min 40 s against R21's 29 min 41 s, and
synthesis 3 min 55 against 2 min 26, on cores of 2.0 GHz.

2. Clock tree
=============

The balance at the tree step (placement estimates, nominal at ss) left
the 1,097 group roots between 3.333 and 4.035 ns, and 37 of them over
the ceiling of 3.62 ns, 36 of those in the egress region (R21: 3.390 to
3.579 ns). The latest are ``clk_egress_root_133`` (52 sinks, 4.035 ns),
``clk_egress_root_78`` to ``80`` (49 to 51 sinks, 3.935 to 3.956 ns) and
``clk_egress_root_81`` (3.829 ns). The balance only adds delay, so a group
over the ceiling stays there.

The clock path to a register of ``clk_egress_root_133``, read on
``4_cts.odb`` with placement estimates at ss (OpenSTA): the regional gate
0.41 ns, then 15 ``inv_16`` stages through nine branch levels
(``clk_egress_branch_1``, ``7``, ``8``, ``56``, ``59``, ``60``, ``67``,
``68``, ``69``) and two repeaters, 0.08 to 0.25 ns each, the group root
0.14 ns and two ``clkbuf_16`` levels that the tree builder put under the
root for its 52 sinks, 0.53 ns. The group lies 2,087 um from the egress
base; the egress groups reach 2,876 um. Groups of 49 to 60 sinks within
150 um go to the tree builder whole; groups of up to 48 are split into
groups that their root drives alone (about 0.25 to 0.3 ns).

Trial R22m ran the tree step again on R22's ``3_place.odb`` with
``ZGW_STEM_MERGE_UM=300`` (against 150), so that a branch takes over the
halves of a sub-branch within 300 um while its net stays within 0.15 pF,
which removes branch levels that lie close together (4 threads, beside
R23's placement). It left 34 of 1,097 groups over the ceiling, between
3.351 and 3.958 ns (``clk_egress_root_78`` to ``81`` still 3.826 to 3.958
ns), with 1,511 ``inv_16`` stem cells and 1,242 delay cells: the latest
groups are not much earlier, and the setting stays at 150.

3. Global route
===============

After its slew and capacitance repair (716 buffers in 382 nets, 29
minutes), the repair at global route found 14 setup endpoints over its
margin of -1.5 ns, worst ``u_route_table.read0`` at -4.708 ns, and
stopped at -2.321 ns on it, then inserted 296 hold buffers (15 minutes).

A global route of ``5_1_grt.odb`` with the flow's layer adjustments, read
by OpenSTA at ss with the platform's wire values, gives the path to that
flop at -3.329 ns: from ``u_clock_control.en_verify`` (the verify region's
enable) through verify's ``launch`` and ``lookup`` terms, a 1.088 pF net
behind a ``clkbuf_16`` and an ``inv_1`` of 2.303 ns on it, the 8-bit
compare of verify's lookup address with the AHB request's, the hold term
of ``zgw_regfile`` (``route_collide``), port 0's enable, and six wire
buffers across the die to ``u_route_table.read0`` (the wrapper's read
flag) and the macro's ``csb0``. Before f5a0622 port 0's enable came from
the bridge's state flop alone. The next 28 endpoints at ss lie between
-2.744 ns and -0.865 ns, the ``u_verify`` queue registers among them.

4. Outcome
==========

R22 was stopped at 05:47, 24 minutes into its detailed route, once the
path of section 3 had been read. Commit 233618a takes the hold out of the
routing-table write and forwards the word written to verify's read
register instead, with the compare in the cycle after the edge. Run R23
lays out that RTL.

Not run on R22: the detailed route, the routed repair, the final steps,
the GDS, the sign-off run and the project's own checks.
