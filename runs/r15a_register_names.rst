=============================================
R15a: register names of synthesised arrays
=============================================

Trial R15a synthesises the frozen RTL (82bff47) with a changed synthesis
script and runs the sign-off ``rtl`` check on the result. No layout was
built from it.

1. Why
======

The whole sign-off run on R14 left the ``rtl`` check open, as on R13:

.. code-block:: text

    OPEN  rtl          4 of 6 items passed, 4688 s
            fail registers: 6634 of 11127 registers' next states differ from the RTL:
                 g_egress[2].u_egress.one_ahead, u_slot_table.owner_pdu[1][0], ...
            fail macros: 60 of 498 macro inputs differ from the RTL: u_desc_ring.u_sram/csb0, ...
            note: 1100 registers of the RTL have no partner: u_slot_table.word_map[16][63], ...
            note: 1037 registers of the final netlist have no partner:
                  g_egress[0].u_egress.ahead_profile[0], ...

The check pairs registers by name. The RTL declares ``owner_pdu`` as 32
words of 8 bits, and the check names its flops ``owner_pdu[0][0]`` to
``owner_pdu[31][7]``; the netlist held ``owner_pdu[0][0]`` to
``owner_pdu[0][127]`` and ``owner_pdu[1][0]`` to ``owner_pdu[1][127]``.
Synthesis of the slot table alone showed where the names change:

.. code-block:: text

    3.15.8. Executing OPT_MEM_WIDEN pass (optimize memories where all ports are wide).
    Widening base width of memory owner_pdu in module zgw_slot_table by factor 16.
    Widening base width of memory word_map in module zgw_slot_table by factor 16.
    ...
    Performed a total of 20 transformations.

``opt_mem_widen`` joins the words of an array into wider ones, and
``memory_map`` then names the flops after the wide words. Pairs formed by
the same name then hold different bits (``owner_pdu[1][3]`` of the RTL is
a bit of word 1, that of the netlist a bit of one of words 16 to 31),
which gave the 15 registers whose
next states differ, and the registers that no name pairs left every
register they feed unproved. The ``memory`` pass always runs
``opt_mem_widen``, and no option leaves it out.

2. Change
=========

``flow/scripts/synth.tcl`` now runs synth's ``begin`` step, then the
passes of its ``coarse`` step one by one in their order, with the
passes of ``memory -nomap`` but without ``opt_mem_widen``, then synth
from ``fine`` onwards. On the slot table alone this gave the RTL's
names (``owner_pdu[31][6]``) with the same 4,290 flops. A first form
that mapped the arrays to flops right after ``proc``, ahead of
``memory_dff`` and ``memory_share``, had not finished the slot table
after 15 minutes and was dropped.

3. Result
=========

The whole design was synthesised with the new script in a work folder
(``make do-yosys do-1_synth`` of ORFS with the project's
``flow/config.mk``; 3 min 3 s, 1.7 GB). The following table compares it
with R14's synthesis.

=========================== ============== ==============
Figure                      R14            R15a
=========================== ============== ==============
Cells                       94,837         94,425
Flops                       12,092         12,092
Cell area (um2)             2,783,597.6    2,782,008.6
=========================== ============== ==============

The ``rtl`` check then ran on that netlist (``signoff run ... --only rtl
-j 2``, with a copy of the project's configuration whose ``synth`` and
``odb`` name the trial's netlist and its ``1_synth.odb``):

.. code-block:: text

    OPEN  rtl          5 of 6 items passed, 1487 s
            fail registers: 1 of 12172 registers' next states differ from the RTL:
                 u_context.data_entry[18]
            note: 4 registers of the RTL have no partner: u_context.queue_body[260],
                  u_context.queue_body[190], u_context.queue_body[120], u_context.queue_body[50]
            note: every difference comes through those registers

Bit 50 of each of the four entries of the CAN-FD end queue is the
record's stream bit, which ``can_record`` sets to 1 in every write, so
synthesis ties it to 1 and keeps no flop. ``u_context.data_entry[18]``
is the stream bit of the loop tag that reads it. The four bits are now
listed under ``[[retimed]]`` in ``signoff/sukhona_zgw.toml``, and the
check was run once more with that entry:

.. code-block:: text

    FAIL  rtl          7 of 8 items passed, 1712 s
            fail pending/*: nothing fails under the pending row sukhona_zgw:rtl: remove the row
            note: not a full proof: 9 of 37135 compare points rest on 20000 random cycles
                  (g_egress[2].u_egress.crc[0], u_complete.desc_data[30],
                  u_complete.spare_data[30] and 6 more)

Every item of the check passes; the one failure is the project's pending
row, which stays because R14's final netlist comes from the old
synthesis. The 9 points that rest on random cycles are not proved.

4. Not done
===========

No floorplan, placement or layout has been built from the new synthesis,
so the check has not run on a final netlist made from it, and equiv,
gatesim, timing and the layout checks have not judged it. CI runs the
new script through global placement.
