================================
Sukhona-ZGW model checking
================================

1. Design
=========

Out-of-order reassembly, the receive-counter check and the counter rewrite
are ordering and replay rules, so they are checked in two small Murphi
models. ``zgw_messages.m`` follows
the segment, completion, slot and counter messages between the units, where
each step is atomic. ``zgw_context_pipeline.m`` follows the context
read-modify-write loop and the counter read and write-back paths cycle by
cycle. Both models are in ``model/murphi/`` and are run by ``make model``,
outside CI, with Rumur (``apt-get install rumur``). Each model is kept at the
smallest size at which the requests it checks can meet.

The models abstract the data to a few values. The Python reference model
``model/zgw_model.py`` gives the real ones and is described first.

2. Reference model
==================

``model/zgw_model.py`` is a transaction-level model of the whole slice in
the Python 3.11 standard library. It holds the three CRCs, the GF(2)
arithmetic of the combine, reassembly with every segment error of the
interface manual (section 3.3), ageing and slot release, the verify decision
and receive-counter rule, the bus queues with their limits and time-out
flush, the counter rewrite, the trailer profiles and the statistics. It also
builds PDUs and splits them into segments in any order for tests. Its
suite, ``tests/test_model.py``, passed 63 tests in 0.43 s under pytest.

GF(2) values use the bit order of the reflected CRC-32 register. Bit 31
holds the coefficient of x^0 and bit 0 that of x^31, so the polynomial 1 is
0x80000000. With this order, multiplying a register value by x^(8n) gives
the same result as clocking n zero bytes through the register, which the
suite checks. The following table gives a few constants for checking a
hardware table.

=============== ============
Constant        Value
=============== ============
x^8             0x00800000
x^32            0xEDB88320
x^64            0xB1E6B092
x^2048          0xEC447F11
x^-8            0x6567CB95
x^-32           0x5B358FD3
x^-2048         0x29C45641
=============== ============

The test ``test_combine_over_random_pdus_with_shuffled_segments`` takes 200
random PDUs of 8 to 256 bytes, each split at random 4-byte offsets into up to
eight segments in shuffled order. Every PDU gives the residue 0xDEBB20E3, and
adding the initial value after the multiply by x^(8N) gives a wrong register
for every one of them.

3. Message model
================

3.1 Contents
------------

The model has two streams, two PDU IDs, two slots and two egress buses with
a limit of one slot each. ID 0 is routed to both buses and ID 1 to the
first. Every PDU has two segments, which a source sends in
either order and on either stream, one PDU of an ID after the other. ID 0
sends two PDUs and then an exact replay of the second. ID 1 sends one PDU.
Counters run modulo 4 with a window of 1, which keeps the wrap rule of the
interface manual (section 4.1) with 4 standing for 255.

The following table lists the messages and the state in which each is
expected. A message in any other state stops the run with an assertion.

======================== ======================================== ==============================
Message                  Path                                     Expected slot state
======================== ======================================== ==============================
segment (``_sop``)       source to slot table, two-entry channel  free, or open on its stream
segment end              slot table to context                    open, complete or dropped
descriptor               completion to verify, in the ring        waiting for verify
queue entry              verify to a bus queue                    held, pending on that bus
release                  verify or egress to slot table           releasing
counter write-back       verify or egress to the counter memory   (any)
======================== ======================================== ==============================

Ageing may drop any open PDU at any step, also while one of its segments is
open. A bus may flush its queue at any step. Slots are a scalarset, so any
free slot may be taken. This covers the lowest-free rule of the
specification and lets Rumur reduce by symmetry.

3.2 Checks
----------

The following table lists the properties of the message model.

================== ==========================================================
Property           Check
================== ==========================================================
ownership          an ID is mapped by at most one slot, a free slot is never referenced by a stream, a segment end, a descriptor, a queue entry or a release, and a held slot is queued on exactly its pending buses
data               a forwarded PDU holds the words of one sent PDU, and that PDU was accepted
order              on each bus, PDUs of one stream leave in completion order
replay             no PDU is accepted twice
counters           the counter sent on a bus for an ID advances by exactly one step each time
progress           every busy slot has a message that moves it on, no state is stuck, and every slot is free once traffic has drained
================== ==========================================================

Cover statements confirm that the run reaches each of the following: a
segment discarded because its ID is open on the other stream, a segment
discarded for want of a slot, an overlap, a PDU aged with a segment open, a
receive-counter read forwarded from a pending write-back, a mixed PDU dropped
for CRC, a rejected replay, a bus limit drop, a time-out flush and one ID
sent twice on one bus. A cover that is not reached fails the run.

3.3 Left out
------------

A third slot was cut to keep the run within five minutes. Trial runs of
this model with ``SLOTS`` set to 3 explored 76.4 million states in 12.6
minutes, and 48.9 million states in 7.7 minutes with one-entry channels, both
with four threads and before the cover statements were added. With two
slots, a PDU of each ID open while a third PDU is held in egress is not
covered. Word-level errors (misaligned offset, a byte beyond 255, a
short PDU, ``_sop`` while a segment is open, a word without ``_sop``) are
left to the reference model suite, where each has its own test. The egress
counter read never meets its own pending write-back at this size, because the
verify write-back fills the two-entry buffer first. The pipeline model covers
that case.

4. Context pipeline model
=========================

4.1 Contents
------------

The model has three slots, three PDUs of three one-word segments each, two
streams and one egress bus. Two PDUs with ID 0 are sent on ``sw_in`` one after
the other, and one PDU with ID 1 on ``can_in``. In every cycle each stream may
send a segment or idle, the bus may pop its queue, and a row turn may be
refused. A source starts a new PDU only when a slot is free. The slot table
is included, so that the first segment end of a slot and the unmapping at
completion are modelled.

The following table gives the cycle of each step relative to the cycle t in
which a segment end is issued to the context loop. The SRAM samples a read
or a write at the edge that ends its cycle.

====== ==================================================================
Cycle  Step
====== ==================================================================
t      arbitration (``sw_in`` first, then the CAN-FD queue), context read issued, term stage 1
t+1    raw read data after the falling edge, term stage 2
t+2    term stage 3
t+3    update (forwarded or read value XOR term), write-back, completion
t+4    completion stage 1, receive-counter read issued on port 1
t+7    verify decision, receive-counter write-back on port 0, queue push
p      queue pop (p later than t+7)
p+1    bus counter read on port 1, or held while verify reads
p+2    row read request, held while the row turn is refused
p+3    row data
p+4    rewrite, bus counter write-back on port 0 or into the write buffer, slot release
====== ==================================================================

An update written back at the end of cycle t+3 is not seen by the reads
issued in cycles t+1, t+2 and t+3. Each segment end therefore takes every
update of its slot made in the cycle of its read and in the two cycles after
it, the newest last. The first
segment end of a slot starts from zero and takes no forwarded value. The same
rule holds on the counter memory. A read forwards the write buffer when it
holds the same entry, and every write-back of the same entry decided from the
cycle of the read up to the cycle of its use.

4.2 Checks
----------

The following table lists the properties of the pipeline model.

================== ==========================================================
Property           Check
================== ==========================================================
sum                at every update the stored sum equals the XOR of the terms of the segments of that PDU taken so far, and at completion it holds every term of the PDU
no lost update     an update never uses an unwritten or stale entry (checked by the same assertion as the sum)
counter            the receive counter at a decision and the bus counter at a rewrite are the newest values written or waiting to be written
ownership          an ID is mapped by at most one slot
progress           every PDU is forwarded, every slot is free once traffic has drained, and from every state the traffic can still drain (a liveness property)
================== ==========================================================

Cover statements confirm forwarding at the read edge and in flight, a newer
update replacing an older forwarded value, receive and bus counter
forwarding, forwarding from the write buffer, an egress write-back waiting in
the buffer, an egress read held by verify and a refused row turn.

4.3 Left out
------------

The model has one egress unit, so two egress write-backs never meet on port
0, and AHB counter accesses and the initialisation sweep are not modelled. The
CAN-FD end queue never holds more than three entries. Segment errors and ageing
are left to the message model. The descriptor ring is not modelled, so the
decision always follows its completion by four cycles, as it does when the
ring is empty.

5. Runs
=======

``make model`` generates each verifier with Rumur 2025.02.02 (four threads,
``--deadlock-detection stuck``), compiles it with gcc -O2 -mcx16 and runs it
with a time-out of 300 s, which counts as a failure. The log of each run is
in ``build/model/``. The following table gives the figures of the run of
``make model`` on the committed models.

====================== ========== ============ ============= ======= ==========
Model                  Size       States       Rules fired   Time    Result
====================== ========== ============ ============= ======= ==========
zgw_messages           2 slots    24,765,390   110,092,547   166 s   no error
zgw_context_pipeline   3 slots    454,227      1,439,947     98 s    no error
====================== ========== ============ ============= ======= ==========

In the pipeline model the states are explored in 9 s, and the liveness proof
takes the rest. The seeded runs of the next table took 95 s together in a separate run of
``make model-negative``.

Each model is also run with a seeded fault. A case in ``tests/cases/`` names
the model, the constant that it sets and the assertion that must stop the
run. ``make model-negative``, which ``make model`` includes, fails unless
each case fails with that assertion. The following table lists the cases.

========================================= ================================================== =========================================================
Case                                      Fault                                              Assertion that stops the run
========================================= ================================================== =========================================================
``model_messages_keep_mapping``           the slot table keeps the ID mapped at completion   segment start on a slot that is not open
``model_messages_no_counter_forward``     counter reads ignore pending write-backs           replay accepted
``model_pipeline_no_context_forward``     no context forwarding                              stored sum differs from the XOR of the terms of the PDU
``model_pipeline_no_read_edge_forward``   the update at the read edge is not forwarded       stored sum differs from the XOR of the terms of the PDU
``model_pipeline_no_counter_forward``     no counter forwarding                              receive counter read is not the newest value
``model_pipeline_keep_mapping``           the slot table keeps the ID mapped at completion   stored sum differs from the XOR of the terms of the PDU
========================================= ================================================== =========================================================

The seeded runs use one thread, so that each gives the same counterexample
every time. The bench cases of section 8 are taken from these traces.

6. Findings
===========

The models found no ordering or replay fault in the rules that the
specification states. The following points are wrong or open in it.

* Section 3.3 of the interface manual says that a dropped PDU releases its
  slot "as section 5.4 states". The slot release rules are in section 6.4.
* Section 3.3 of the specification forwards every update "still between its
  read and its write-back". That must include the update written back at the
  edge of the read, because a read and a write of one address at the same
  edge return the old word. Three updates can then be in flight, not two.
  Without the one at the read edge, a second segment end of a slot issued
  exactly three cycles after the first loses the first term (case
  ``model_pipeline_no_read_edge_forward``).
* The counter memory needs the same forwarding. Two PDUs of one ID whose last
  segment ends are three cycles apart give the second verify read a receive
  counter that is one write-back old, and the message model shows the replay
  of an accepted PDU accepted again (case
  ``model_messages_no_counter_forward``). Section 4.1 of the interface manual
  states the newest-value rule for the receive counter only. Two PDUs of one
  ID sent back to back on one bus need it for the bus counter as well.
* With the specified timing, verify and egress both write back three cycles
  after their port 1 read, so their write-backs meet on port 0 only when an
  egress unit is held between its read and its rewrite by a refused row turn.
  The model with one egress unit needs a one-entry write buffer. With three
  egress units and AHB writes the port 0 rule is still open (see decision
  D11).
* A PDU that ages out while the next PDU with its ID is sent can lose that
  next PDU too. A late segment of the aged PDU opens a new PDU with the ID, a
  segment of the next PDU joins it, and the mix completes and is dropped for
  CRC. It is counted in ``CRC_ERRORS``, not ``AGED``.
* The order between the streams is free, so a PDU ID that moves to the other
  stream can meet its previous PDU still open, and the new segment is
  discarded (``SEG_ERRORS``). A sender must not move an ID between streams
  while a PDU with that ID can still be open in the slice.

7. Decisions for the specification
==================================

Writing the models needed the following rules, which the specification does
not yet state.

===== ======================================================================
Id    Decision
===== ======================================================================
D1    At ``_sop`` the checks are made in this order, and the first that fails decides the outcome: ID open on the other stream, misaligned offset, no free slot, second segment with ``_last``. A segment counts at most one error.
D2    After a PDU is dropped within a segment, the rest of that segment is discarded without further counts. A word with no open segment counts one error per word. A ``_sop`` that ends a segment which is already being discarded is not an error.
D3    Age counts whole periods of a free-running 256-cycle tick while the ID is mapped. A PDU is dropped at the tick at which its count exceeds ``AGE_LIMIT``, so it is dropped after more than ``AGE_LIMIT`` x 256 and at most (``AGE_LIMIT`` + 1) x 256 core cycles.
D4    A PDU dropped with a segment open keeps its slot until that segment ends (``_eop``, or the next ``_sop`` on the stream), then the slot is freed once no segment end of it is in flight.
D5    A bus holds a slot against ``BUS_LIMIT`` from the time verify queues it until it is sent (its last word enters the egress FIFO) or flushed.
D6    The protection profile and the route are those read by verify, even if software changes the routing entry before the PDU is sent.
D7    The end offset e of a segment is ``_offset`` + L, from 1 to 256. The x^(-8e) table is indexed by e mod 256, since e = 0 never occurs.
D8    The first segment end of a slot starts from zero and takes no forwarded value. A slot is reused only after its completion has left the loop, so no update of an earlier PDU can be in flight.
D9    Context forwarding takes every update of the same slot made in the cycle of the read and in the two cycles after it, the newest last.
D10   A CAN-FD segment end is written into its queue and issued at the earliest in the next cycle. While the queue is full, the CAN-FD ingress takes no word from the crossing FIFO.
D11   On ``u_counter`` port 1, verify reads before egress reads, and an egress read that is refused holds its unit for the cycle. On port 0, the verify write-back goes first and an egress write-back that meets it waits in a write buffer, which every counter read forwards. How the buffer serves three egress units and AHB writes remains to be specified.
D12   A counter read forwards every write-back of the same entry decided from the cycle of the read up to the cycle of its use, newest last.
===== ======================================================================

8. Bench cases
==============

Each counterexample is turned into a bench case, named ``murphi_`` and the
case. Unless stated, every PDU is 12 bytes and is sent as three one-word
segments (4 bytes each, ``_sop`` and ``_eop`` both 1) at offsets 0, 4 and 8,
with ``_last`` on the segment at offset 8, in three consecutive cycles. PDUs
are routed to ``eth_bb_`` only with the CRC-32 profile and a window of 1, the
stored receive counter of each ID is one below the counter of its first PDU,
and every ``_ready`` input is held at 1. The following table lists the cases
and the seeded run that each comes from.

.. list-table::
   :header-rows: 1
   :widths: 22 22 34 22

   * - Case
     - From
     - Stimulus
     - Expected
   * - ``murphi_context_back_to_back``
     - ``model_pipeline_no_context_forward``
     - PDU A (ID 0x10) on ``sw_in_`` and, in the same three cycles, PDU C (ID 0x11) on ``can_in_``.
     - Both pass and are sent once, ``CRC_ERRORS`` = 0.
   * - ``murphi_context_read_edge``
     - ``model_pipeline_no_read_edge_forward``
     - PDU A (ID 0x12) on ``sw_in_`` with ``sw_in_valid`` low for exactly two cycles after the segment at offset 0. Repeat with gaps of 0, 1, 3 and 4 cycles, with a new ID each time.
     - Every PDU passes and is sent once, ``CRC_ERRORS`` = 0.
   * - ``murphi_same_id_back_to_back``
     - ``model_pipeline_keep_mapping``, ``model_messages_keep_mapping``
     - PDU A (ID 0x21, counter 10), then from the next cycle PDU B (ID 0x21, counter 11), on ``sw_in_``. Repeat on ``can_in_``.
     - Both pass in their own slots and are sent in order with bus counters 0 and 1, ``SEG_ERRORS`` = 0.
   * - ``murphi_replay_back_to_back``
     - ``model_pipeline_no_counter_forward``, ``model_messages_no_counter_forward``
     - Stored receive counter 4 for ID 0x30. PDU A (counter 5), then from the next cycle an exact copy of A, so that the last segment ends of the two are three cycles apart. Run on ``sw_in_`` and on ``can_in_``.
     - A passes, the copy is dropped with ``CTR_ERRORS`` = 1, and the receive counter of ID 0x30 reads 5.
   * - ``murphi_counter_back_to_back``
     - ``model_pipeline_no_counter_forward``
     - As ``murphi_replay_back_to_back``, with counter 6 in the second PDU.
     - Both pass, and the receive counter of ID 0x30 reads 6.
   * - ``murphi_bus_counter_back_to_back``
     - cover "bus counter forwarded"
     - Bus counter of ID 0x40 on ``eth_bb_`` set to 7 by AHB. Two 8-byte PDUs of ID 0x40 with counters 1 and 2, each as one segment, in consecutive cycles, with ``eth_bb_ready`` low for the first 4 cycles after the first word appears.
     - Byte 0 on ``eth_bb_`` is 8 and then 9, and the bus counter reads 9.

The counter cases check the value that the seeded counter fault gets wrong.
A stale receive counter accepts the copy in ``murphi_replay_back_to_back``
and drops the second PDU in ``murphi_counter_back_to_back``, because 6 is two
steps from the stale value 4.
