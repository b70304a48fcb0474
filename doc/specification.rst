================================
Sukhona-ZGW block specification
================================

1. Design
=========

Sukhona-ZGW is the routing-and-protection slice of the zonal gateway. It is
one flat level, ``sukhona_zgw``, on sky130hd with nine SRAM macros and three
clocks. Segments from the switch core (``sw_in_``) and the CAN-FD cluster
(``can_in_``) are written into a 32-slot payload buffer while their CRC is
computed. Each segment's CRC is moved to its place in the PDU by a
shift-by-length term and summed in a per-slot context, so the whole-PDU CRC
is known when the last byte arrives, whatever the segment order. Complete
PDUs are verified (CRC, route, counter) and queued for up to three egress
units, which rewrite the counter and the trailer. The ports, formats and
registers are in the interface manual (``doc/interface.rst``). This document
gives the structure that the RTL, the constraints and the flow follow.

2. Clocks and modes
===================

The three clocks are asynchronous to one another. The following table gives
their periods by mode.

========== ============ ============= ==========================
Clock      func (ns)    shift (ns)    Setup uncertainty (ns)
========== ============ ============= ==========================
core_clk   12.8         50            0.4
can_clk    25.0         50            0.8
hclk       20.0         50            0.6
========== ============ ============= ==========================

Hold uncertainty is 0.05 ns on every clock. In ``func`` mode ``test_mode``
and ``scan_en`` are 0. In ``shift`` mode both are 1 and every chain holds
flops of one clock only, so no lockup latch is needed.

2.1 Core clock regions
----------------------

The ``core_clk`` trunk runs from the mid-south pin to five regional gates
(``zgw_clock_gate``, a wrapper of ``sky130_fd_sc_hd__sdlclkp_4``) and an
always-on branch. The following table lists the regions.

=========== ===================================================================
Region      Contents
=========== ===================================================================
ingress     stream pipelines behind the port registers, segment CRC, term engine, buffer write
context     slot table, context read-modify-write, completion engine
verify      descriptor ring reader, routing lookup, receive-counter check, slot decisions, bus queues
egress      buffer row reads, three rewrite units, Ethernet egress FIFOs, core side of the CAN-FD egress FIFO
host        core side of the AHB bridge, control registers, statistics, routing-table port 0
always-on   port registers and skid buffers, region enables, reset and crossing synchronisers, CAN-FD ingress FIFO core side, counter memory ports, initialisation sweep
=========== ===================================================================

The test enable (``SCE``) of every clock gate, regional or leaf, is
``test_mode``, so every chain shifts.

2.2 Region enables
------------------

Each region's enable is one always-on flop placed beside its gate. It loads
the OR of the ``busy`` outputs of the units in the region, so a region clocks
in the cycle after it has work. Ingress, context and verify also load the
front wake (a valid word in the ``sw_in_`` port register or a non-empty
CAN-FD ingress FIFO), so they wake together, which costs one cycle of the
latency budget. The host enable also loads the OR of the other four enables,
so the host clocks in every cycle after any region has clocked. During the
initialisation sweep every region is enabled.

Signals between regions follow three rules, so that no event is lost or
taken twice while a region is stopped.

* A unit's ``busy`` is 1 while it holds state that must advance, and while
  any valid that it drives or receives is 1.
* A ready that a unit drives toward another region is ANDed with its own
  region's enable (``clk_en``), so a stopped unit never signals a transfer.
* A one-cycle pulse may cross only into the host region (statistics), whose
  enable follows every other region's.

Synthesis adds no leaf clock gates. The flow can add them (Yosys
``clockgate`` with ``sky130_fd_sc_hd__sdlclkp_4``), but their trees put
sinks up to 5.1 ns late in run R4, outside the insertion window.

2.3 Clock-domain crossings
--------------------------

Only three kinds of crossing exist.

* ``zgw_cdc_fifo``: the CAN-FD ingress FIFO (can_clk to core_clk) and egress
  FIFO (core_clk to can_clk), ``FIFO_DEPTH`` entries, Gray pointers through
  two-flop synchronisers, storage written in the writer's domain.
* The AHB bridge: one request at a time by a toggle handshake, with address
  and data held stable while the toggle crosses. The request fields are
  loaded at one ``hclk`` edge and the toggle moves at the next, never both
  at one edge, so an ``hresetn`` assertion at any edge sends a request whole
  or not at all.
* ``zgw_reset_sync``: ``core_rst_n`` and ``can_rst_n`` have their own
  synchronisers, whose outputs select the raw reset pin while ``test_mode``
  is 1. ``hresetn`` is released synchronously to ``hclk`` by the system, as
  AHB-Lite requires, and the slave takes it from the pin. A synchroniser
  there would hold the slave in reset for two cycles after the release and
  drop a transfer started at once.

A reset of one domain alone is carried into the other side of every crossing
that it touches. Each FIFO side sends its reset state to the other side
through a synchroniser. The running side then clears its own pointer
synchronously and acknowledges. The resetting side clears the Gray pointer
that crosses only after that acknowledgement, so the running side never
samples a pointer while several of its bits change. The writer's ready and
the reader's valid are 0 until both pointers are clear and both sides are
out of reset. The AHB bridge answers ERROR while the core side is in reset,
and the core side, when it leaves reset, takes the synchronised request
toggle as its last seen value, so no request is replayed.

The CAN-FD side's flops behind the ports (the ingress FIFO's write ready,
which is ``can_in_ready``, and the egress FIFO's read valid, which feeds
``can_out_valid``) are also cleared at once by the core reset, so both port
signals are 0 from the start of either reset. The core side's read valid of
the ingress FIFO and write ready of the egress FIFO are cleared only by the
core reset. They fall through the handshake synchronisers when the CAN-FD
side resets, so a CAN-FD reset changes no core-domain flop at once. The
core side sees that reset from the handshake's synchroniser until the
handshake ends, and in that time the CAN-FD egress unit drops what it holds
and flushes its queue.

3. Data path
============

3.1 CRC combine
---------------

All CRC-32 arithmetic is in GF(2)[x] modulo the IEEE 802.3 polynomial P. A
segment at end offset e (bytes) of a PDU of N bytes contributes its raw CRC
r (zero initial value, no final XOR) times x^(8(N-e)). The register of a
CRC over the whole PDU, before the final XOR, is therefore

    C = (I + sum over segments of r * x^(-8e)) * x^(8N)  mod P

with I the initial value 0xFFFFFFFF. The term engine computes
r * x^(-8e) for each segment, the context loop only XORs terms into the sum
of the slot, and the completion engine XORs I into the sum, multiplies once
by x^(8N) and compares C with the residue 0xDEBB20E3. The variable shift is
out of the loop, so the loop takes back-to-back segment ends of one slot.
Segment CRCs are raw, and I is added before the multiply. The Python
reference model (``model/``) fixes the bit order of every constant.

3.2 Units
---------

The following table lists the units and their regions.

===================== ========= =================================================================================================
Unit                  Region    Function
===================== ========= =================================================================================================
``zgw_ingress`` x2    ingress   port register and three-entry skid (always-on part), segment checks, segment CRC-32, buffer write
``zgw_slot_table``    context   32 slots: owner ID lookup at ``_sop``, word maps, free pool, age
``zgw_term``          ingress   r * x^(-8e) mod P, three stages
``zgw_context``       context   read-modify-write of ``u_ctx_crc`` and ``u_ctx_state`` per segment end, with forwarding
``zgw_complete``      context   (sum + I) * x^(8N) mod P, residue compare, descriptor, three stages
``zgw_desc_ring``     verify    descriptor ring in ``u_desc_ring``, with bypass when empty
``zgw_verify``        verify    route and receive-counter reads, decision, bus queues, slot pending masks
``zgw_counter_port``  always-on both ports of ``u_counter``: arbitration, forwarding, AHB bound
``zgw_row_arbiter``   egress    port 1 of the buffer banks, row turns among egress units
``zgw_egress`` x3     egress    counter update, header rewrite, trailer CRC, egress FIFO
``zgw_cdc_fifo`` x2   crossing  CAN-FD ingress and egress FIFOs
``zgw_ahb``           hclk      AHB-Lite slave and request toggle
``zgw_regfile``       host      core side of the bridge, registers, statistics, table access
``zgw_init_sweep``    always-on initialisation of counters, routes and contexts
``zgw_clock_control`` always-on region enables and gates
===================== ========= =================================================================================================

3.3 Slots and contexts
----------------------

A slot is looked up at ``_sop`` by comparing the PDU ID with the owner ID of
every open slot. A new PDU takes the lowest free slot. Each slot holds its
owner ID and stream, a 64-bit word map in registers (one bit for each 4-byte
word of the PDU, set as the word is written), the PDU length once the last
segment is seen, the counter byte (captured from word 0), an age counter,
and the open-segment and in-flight references of section 6.4 of the
interface manual. The slot table detects overlaps and completion from the
word map at each ``_eop``, and unmaps the ID in the same cycle, so the next
``_sop`` of that ID takes a new slot.

The slot table is a pipeline of four stages per stream, so that no path
between its flops runs through the owner compare, a table read and the
decision at once. The following table lists the stages by the cycle in
which each word is in them.

========== ======================================================================================
Stage      Work
========== ======================================================================================
lookup     owner compare of the word's PDU ID with all 32 slots, and of the PDU IDs of the words in the next two stages of both streams
pre-read   candidate owner (the lookup hit, or the slot allocated in the previous cycle for the same PDU ID), its field word, owner stream and mapped flag, the word-map bit of the word's index in every slot
decision   owner, allocation, segment checks, slot flags (mapped, dropped, completed, busy), write record
output     buffer write and segment end to the ingress and the context, from flops
========== ======================================================================================

The lookup and the pre-read miss the changes made by the decisions of the
two words ahead of the word. Three mechanisms close the gap.

* Allocations are matched by PDU ID in the lookup stage and resolved from
  the registered allocation of each stream, in the pre-read stage for the
  word two ahead and in the decision stage for the word one ahead.
* The mapped flag of the candidate is read in the pre-read stage. An unmap
  by the decision of the word one ahead is found by comparing the candidate
  with every slot that decision could unmap (its owner candidates, its open
  segment, its overlap slot and the age pick), and recording which of them
  it unmapped.
* The field word and word map are written from a record one cycle after
  the decision. The record of the word two ahead is forwarded in the
  pre-read stage, the record of the word one ahead in the decision stage.
  A word inside a segment takes its field word from the stream's own
  record, which holds the slot's whole field word after the stream's last
  accepted word, so it reads no table.

The other stream never writes the fields of a slot owned by this stream,
because a ``_sop`` that finds an owner on the other stream writes nothing.
A slot that was mapped at the lookup cannot be freed and allocated again
before the word's decision (unmap, free of the dropped slot and allocation
take one edge each), and the decision reads the current flags, so a stale
candidate is never taken as owner.

The context memories are addressed by slot number (addresses 0 to 31 of 256),
not by PDU ID, so a new PDU with the same ID never meets the context of the
old one. ``u_ctx_crc`` holds the sum of terms and ``u_ctx_state`` the byte
count, the length and the segment count. The first segment end of a slot
replaces the stored values instead of adding to them.

The context loop issues its read when the segment end leaves the ingress, in
parallel with the term engine, and writes back one cycle after the term is
ready. Every update of the same slot made in the cycle of the read and in
the two cycles after it is forwarded, the newest last, so three updates can
be in flight (two segment ends of one slot exactly three cycles apart need
the one written back at the edge of the read). The compares that select the
forwarded value are registered ahead of the SRAM data, so only one mux
follows the falling-edge read.

3.4 Latency
-----------

The following table gives the front-end pipeline for the last word of a
``sw_in_`` PDU after an idle gap, by the core edge at which each stage is
registered. Edge 0 takes the word into the port register.

==== ==================================================================
Edge Stage
==== ==================================================================
0    port register takes the last word
1    region wake
2    intake register
3    segment CRC done, slot lookup registered
4    slot pre-read registered
5    slot decision registered (slot table output registers)
6    segment end registered, context read issued
7    SRAM samples the read, term stage 1
8    term stage 2
9    term stage 3, merge, write-back and completion input
10   completion stage 1, ``early_valid`` (route and counter reads issued)
11   completion stage 2
12   ``desc_valid``
13   verify decision registered
==== ==================================================================

The decision of a ``sw_in_`` PDU is registered at edge 13, which leaves 3
cycles of the 16 that the interface manual allows. A ``can_in_`` PDU adds
the FIFO write and the two-flop synchroniser, so its count starts at the
edge at which the crossing FIFO presents the word, and its decision falls
two cycles later than that of a ``sw_in_`` PDU, at 15 at most. The
descriptor passes straight to verify when the ring is empty (it is still
written to the ring). From the decision to the first word on an idle Ethernet
egress takes exactly 6 cycles: queue pop, counter read, row read request,
row data, rewrite and FIFO write, output register.

3.5 Memories
------------

The following table lists the nine macros. Port 0 is read/write and port 1
read-only.

=========================== ================================= ====================================================== ======================================= ==========================
Instance                    Macro                             Contents                                               Port 0                                  Port 1
=========================== ================================= ====================================================== ======================================= ==========================
``g_bank[0..3].u_buf_bank`` sky130_sram_2kbyte_1rw1r_32x512_8 payload, bank = word[1:0], address = {slot, word[5:2]} ingress writes, switch core first       egress row reads
``u_ctx_crc``               sky130_sram_1kbyte_1rw1r_32x256_8 sum of terms, by slot                                  context write-back                      context read
``u_ctx_state``             sky130_sram_1kbyte_1rw1r_32x256_8 byte count, length, segments, by slot                  context write-back                      context read
``u_desc_ring``             sky130_sram_1kbyte_1rw1r_32x256_8 completion ring                                        completion writes                       verify reads
``u_route_table``           sky130_sram_1kbyte_1rw1r_32x256_8 routing entry, by PDU ID                               AHB, initialisation                     verify reads
``u_counter``               sky130_sram_1kbyte_1rw1r_8x1024_8 counter, by {PDU ID, bus}                              write-backs, initialisation, AHB writes reads: verify, egress, AHB
=========================== ================================= ====================================================== ======================================= ==========================

Every macro sits behind a wrapper (``zgw_sram_*``). The macro samples its
inputs at the rising edge and gives read data after the falling edge. The
wrapper registers it at the next rising edge, and also passes the raw data
for the context loop. Every SRAM timing figure rests on the kit's
typical-only Liberty view with a 10% derate, so it is an estimate.

The read data of port 1 is undefined when port 0 writes the same word at
the same edge. The routing table's wrapper (``zgw_sram_32x256`` with
``FORWARD_WRITE``) therefore registers port 0's write and port 1's address
at each port-1 edge and, when they name the same word, loads the word
written into port 1's read register in place of the macro's data, so verify
takes the new entry at the meeting edge and the old one before it. The
compare lies in the cycle after the edge, beside the macro's read, and no
path into the macro depends on it. On the other macros the meeting is
avoided or its read data is not used. The context loop and the counter port
forward every write still in flight, the counter port starts no AHB access
beside a verify or egress read, the ring is read only behind its write
pointer, and a buffer slot is read only after it is complete.

An egress unit reads a row of four words, one from each bank at the same
address, in a turn of port 1. Turns go round robin among the units with
words pending, so two Ethernet units get a turn at least every second cycle.

4. Floorplan
============

The outline is a 3:2 rectangle at 46% utilization, counted as standard
cells, taps and macros over the core area. The macros follow the data flow.

* The four banks form a 2 by 2 block in the middle. The upper pair is placed
  R0 and the lower pair MX, so the write ports face a central horizontal
  channel fed from the west, and the read ports face channels above and
  below the block that lead east.
* The context memories sit in the west third, beside the ingress and context
  logic.
* The ring and the routing table sit north of the bank block, below the AHB
  pins. The counter memory sits in the east third beside the egress units.

Macros use R0, MX, MY or R180, channels between macros are at least 60 um,
and every macro is flush with the core edge or at least 20 um from it.
Signals route on met1 to met4. The grid has met1 rails, met4 vertical straps
and met5 horizontal straps, which are the block's supply pins.

5. Scan
=======

Flops are swapped to scan flops and stitched by location into ten chains of
one clock each (``scan_in[7:0]`` core_clk, ``[8]`` can_clk, ``[9]`` hclk).
No chain ends on the first stage of a synchroniser. The scan ports stand in
the RTL with the outputs tied low.

6. Internal interfaces
======================

6.1 Conventions
---------------

Every unit has ``clk`` (its region's gated clock), ``rst_n`` (the
synchronised core reset), ``clk_en`` (its region's enable, for qualifying the
readies it drives toward other regions) and ``busy``. Units that drive no
ready (``zgw_term``, ``zgw_complete``) have no ``clk_en``. The signals
between the front-end units (``word_*``, ``end_*``, ``write_slots``,
``end_slots``, ``dropped_slots``, ``front_hold``, ``can_queue_count``) run
between the ingress and context regions, which clock together whenever a
front-end item is in flight, because every front-end ``busy`` counts the
items that its unit holds or receives. Units with port
registers also have ``clk_on`` (the always-on branch). Valid/ready pairs
transfer on a rising edge where both are 1. The SRAM wrappers sample
``en``, ``we`` and ``addr`` at the rising edge that ends cycle t, give
``rdata_raw`` after the next falling edge (usable by logic captured at the
edge that ends cycle t+1), and ``rdata`` from a register loaded at that edge.

6.2 Signals between units
-------------------------

The following table lists the signals that pass between units of different
groups. Widths are in brackets.

================================================================ ================================== ============================== =============================================================================
Signal                                                           From                               To                             Meaning
================================================================ ================================== ============================== =============================================================================
``can_fifo_valid/ready``                                         CAN-FD ingress FIFO                ``zgw_ingress`` (CAN)          segment word from can_clk, handshake
``can_fifo_word[52:0]``                                          CAN-FD ingress FIFO                ``zgw_ingress`` (CAN)          {last, offset[7:0], pdu[7:0], bytes[1:0], eop, sop, data[31:0]}
``can_fifo_peer_reset``                                          CAN-FD ingress FIFO                ``zgw_ingress`` (CAN)          level, core side: the CAN-FD side is in reset or flushing
``buf_wr_*``                                                     ``zgw_ingress``                    bank port 0                    per bank: en, addr[8:0], wdata[31:0] (always a full-word write)
``buf_rd_*``                                                     ``zgw_row_arbiter``                bank port 1                    en, addr[8:0] (same on all four banks), rdata[31:0] x4
``desc_valid/ready``                                             ``zgw_complete``                   ``zgw_desc_ring``              descriptor handshake
``desc_data[31:0]``                                              ``zgw_complete``                   ``zgw_desc_ring``              {stream, crc_ok, counter[7:0], length[8:0], pdu[7:0], slot[4:0]}
``early_valid``                                                  ``zgw_complete``                   ``zgw_verify``                 one-cycle pulse exactly 2 cycles before the desc_valid of the same descriptor
``early_pdu[7:0]``                                               ``zgw_complete``                   ``zgw_verify``                 PDU ID of that descriptor
``release_valid/ready``                                          ``zgw_verify``                     ``zgw_slot_table``             slot release handshake
``release_slot[4:0]``                                            ``zgw_verify``                     ``zgw_slot_table``             slot to return to the free pool
``free_slots[5:0]``                                              ``zgw_slot_table``                 ``zgw_regfile``                free slot count, for STATUS
``age_limit[15:0]``                                              ``zgw_regfile``                    ``zgw_slot_table``             AGE_LIMIT register
``init_active``                                                  ``zgw_init_sweep``                 all                            level, 1 for 1,024 cycles after core reset
``init_addr[9:0]``                                               ``zgw_init_sweep``                 memory owners                  sweep address, 0 to 1,023
``stat_sw_pdu``                                                  ``zgw_complete``                   ``zgw_regfile``                pulse: PDU completed from sw_in
``stat_can_pdu``                                                 ``zgw_complete``                   ``zgw_regfile``                pulse: PDU completed from can_in
``stat_seg_errors[1:0]``                                         ``zgw_slot_table``                 ``zgw_regfile``                number of segment errors this cycle (0 to 2)
``stat_no_slot[1:0]``                                            ``zgw_slot_table``                 ``zgw_regfile``                number of NO_SLOT discards this cycle (0 to 2)
``stat_aged``                                                    ``zgw_slot_table``                 ``zgw_regfile``                pulse: one PDU dropped by age
``stat_*`` (verify, egress)                                      ``zgw_verify``, ``zgw_egress``     ``zgw_regfile``                pulses: CRC, route, counter, sent, limit, time-out
``ctr_ahb_req``                                                  ``zgw_regfile``                    ``zgw_counter_port``           level, held until ``ctr_ahb_done``
``ctr_ahb_write``, ``ctr_ahb_addr[9:0]``, ``ctr_ahb_wdata[7:0]`` ``zgw_regfile``                    ``zgw_counter_port``           the access, stable while requested
``ctr_ahb_done``, ``ctr_ahb_rdata[7:0]``                         ``zgw_counter_port``               ``zgw_regfile``                pulse and read data
``bus_limit``, ``egress_timeout``                                ``zgw_regfile``                    ``zgw_verify``, ``zgw_egress`` register values
``front_wake``                                                   ingress port register, CAN-FD FIFO ``zgw_clock_control``          wake of ingress, context and verify
================================================================ ================================== ============================== =============================================================================

The ``desc_data`` word is also the descriptor stored in ``u_desc_ring``.

6.3 Region enable rules
-----------------------

A one-cycle pulse may cross from one region only into a region whose enable
loads the sender's enable. The verify enable loads the context enable (for
``early_valid`` and the statistics pulses of completion), and the host enable
loads all four other enables. Every other signal between regions is a level
or a valid/ready pair under the rules of section 2.2.

7. Rules fixed in modelling and design
======================================

The following rules were fixed while the models and the RTL were written.
They complete sections 3 and 6 and the interface manual.

===== ======================================================================
Rule  Statement
===== ======================================================================
D1    At ``_sop`` the checks are made in this order, and the first that fails decides the outcome: ID open on the other stream, misaligned offset, no free slot, second segment with ``_last``. A segment counts at most one error.
D2    After a PDU is dropped within a segment, the rest of that segment is discarded without further counts. A word with no open segment counts one error per word.
D3    Age counts periods of a free-running 256-cycle tick while the ID is mapped. A PDU is dropped after more than ``AGE_LIMIT`` x 256 and at most (``AGE_LIMIT`` + 1) x 256 core cycles.
D4    A PDU dropped with a segment open keeps its slot until that segment ends, then the slot is freed once no segment end of it is in flight.
D5    A bus holds a slot against ``BUS_LIMIT`` from the time verify queues it until it is sent or flushed. A slot returned in the cycle of a decision is counted one cycle late.
D6    The protection profile and the route are those read by verify, even if software changes the routing entry before the PDU is sent.
D7    The end offset e of a segment runs from 1 to 256, and the x^(-8e) table is indexed by e mod 256.
D8    The first segment end of a slot starts from zero and takes no forwarded value.
D9    Context forwarding takes every update of the same slot made in the cycle of the read and in the two cycles after it, the newest last.
D10   A CAN-FD segment end waits in a four-entry queue. While the queue is full, the CAN-FD ingress takes no word from the crossing FIFO.
D11   On ``u_counter`` port 1, verify reads before the egress units, which go backbone, local, then CAN-FD, with CAN-FD first once it has waited 3 cycles. An egress unit reads, advances and writes back its counter in one operation, and every read forwards the writes still in flight.
D12   An AHB counter access runs when no update is between its read and its write-back. After 8 cycles of waiting it holds new verify and egress reads until the pipeline drains, so an AHB write falls wholly before or after each update of the same entry, and the access ends within about 18 core cycles.
D13   A PDU that ages out leaves its later segments to start a new PDU with that ID. If those meet the next PDU with the same ID, the mixed PDU fails its CRC and is counted in ``CRC_ERRORS``, not ``AGED``.
D14   A PDU ID that moves to the other stream while its previous PDU is still open on the first stream has its new segments discarded until the old PDU completes, is dropped or ages out.
D15   The egress counter is advanced when it is read, so a PDU that the egress unit has taken and a CAN-FD reset then drops still consumed a counter value. A PDU flushed from the queue consumed none.
D16   ``sw_in_`` takes the lowest free slot and ``can_in_`` the highest. When one slot is free and both need it, ``can_in_`` gets ``NO_SLOT``. A slot released by verify in the cycle of the decision is taken only when no other slot is free, and then by ``sw_in_`` first.
D17   While 24 or more complete slots wait for release, ``sw_in_ready`` falls, and the core stops reading the CAN-FD ingress FIFO, so ``can_in_ready`` falls once that FIFO is full. This paces short PDUs by back-pressure instead of ``NO_SLOT`` losses. The completed slots are counted in groups of eight one cycle ahead of the sum, so the hold follows the slot flags by two cycles.
D18   The age tick runs only while the context region is clocked, and one slot per cycle is compared with the limit. The stamp read, the subtraction and the compare take one cycle each, so a drop lands up to 34 cycles after its tick.
D19   The ``sw_in_`` port register is followed by a three-entry skid, so ``sw_in_ready`` stays 1 while a burst wakes the ingress region.
D20   An overlap found one cycle after the word's decision drops the PDU and turns a completion by that word into a drop, which the context loop cancels.
===== ======================================================================
