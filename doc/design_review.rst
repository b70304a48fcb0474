====================
Design review record
====================

1. Scope
========

The plan was reviewed against the requirements before design work, by
reading and calculation only, in passes that hunted ordinary operation,
limits and mode changes, and budgets. A second review of the plan added the
cases of section 3. Each case below was shown with a concrete failing
sequence. The fix is in the specification, and the last column names the
test or run that covers it. A test that is not yet written or a run not yet
made is marked as open. The status of each test is in the testbench and the
run records, not here.

Checked and found sound in the first review: the CRC combine algebra, the
two-deep forwarding of the context loop, the port budgets (about 5 ns of
slack), the falling-edge context read (about 2.7 ns of slack at ss), the
macro fit with 60 um channels, the pin counts per edge, and the IR drop with
met5 fed at every strap. These are estimates by calculation and are checked
again by the runs.

2. First review
===============

The following table lists the cases of the first review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``core_rst_n`` alone during CAN-FD traffic clears one FIFO pointer only, so words are replayed, and the AHB bridge stalls or repeats an access
     - high
     - Each reset is carried into the other side of every crossing. Both pointers clear and the writer's ready is 0 while either side is in reset. AHB answers ERROR during core reset.
     - Bench runs ``reset_core``, ``reset_can``, ``reset_ahb``
   * - R2
     - A slot release pulse into a stopped region is lost, and after 32 isolated PDUs every PDU is dropped
     - high
     - Events between regions are valid/ready pairs or levels, pulses only into regions that follow the sender's enable
     - Bench run ``latency`` (isolated PDUs with free-slot checks)
   * - R3
     - In shift mode a leaf clock gate with its test pin tied low stops a chain, and a shifted 0 resets a domain
     - high
     - Every gate's test enable is ``test_mode``. Reset synchronisers select the raw pin while ``test_mode`` is 1.
     - Scan shift simulation of every chain (on the placed netlist so far)
   * - R4
     - ``can_out_ready`` held low: a shared ring pointer stalls, the ring wraps and a reused slot is sent
     - high
     - Per-bus 32-entry slot queues, a per-bus slot limit, an egress time-out with flush, both counted
     - Bench run ``can_block``
   * - R5
     - The counter memory holds random values after power-up, and software cannot resynchronise it
     - high
     - Initialisation sweep after each core reset with the streams not ready, unseen code, AHB writes through port 0
     - Four-state simulation, bench runs ``reset_core`` and ``errors``
   * - R6
     - 8-byte PDUs to both Ethernet buses need more ring and counter accesses than the ports give
     - high
     - Only verify reads the ring, row turns only to units with words pending, full rate only from 16 bytes, back-pressure below
     - Bench runs ``workload`` and ``short`` (8-byte flood and 16-byte full rate)
   * - R7
     - The first PDU after idle takes 18 to 24 cycles against 16
     - high
     - Ingress, context and verify wake together from any port valid, one wake cycle, ready held low only after reset
     - Bench run ``latency``
   * - R8
     - An uncontended CAN-FD PDU takes 17 to 19 cycles against 16
     - high
     - Context read beside the term engine, route and counter reads beside the completion engine, ring bypass
     - Bench run ``latency``
   * - R9
     - An egress ``_ready`` registered at the pin loses, repeats or halves the rate
     - medium
     - The egress ready drives the output register's load enable through one gate
     - Bench run ``random_ready``, port budgets in sign-off timing
   * - R10
     - A tree built to 3.3 to 3.7 ns fails the insertion window with 5% OCV at ss
     - high
     - Tree built to 3.49 ns with a nominal spread of at most 0.25 ns
     - Clock report on each clock-tree run (run R4 misses the window, open)
   * - R11
     - The core was sized without taps, giving 46.9% for 46%
     - medium
     - Core sized with taps counted
     - Floorplan check at placement, then on the routed design
   * - R12
     - Applying the initial value after the x^(8N) multiply fails every PDU
     - medium
     - Raw segment CRCs, init XORed into the sum before the multiply, compare with the residue
     - Model tests, bench run ``errors``

3. Second review
================

The following table lists the cases of the second review. Each was worked
through the plan, and each held for the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The next PDU with the same ID starts before the previous one is known to be complete, finds the old slot and overwrites its payload
     - high
     - The slot table detects completion from the word map at ``_eop`` and unmaps the ID in that cycle. Contexts are addressed by slot, so the new PDU never meets the old one's.
     - Bench runs ``same_id`` and ``murphi_cases``, Murphi message model
   * - S2
     - An aged-out slot is reused while a CAN-FD segment still writes into it, and the damage leaves under a valid CRC
     - high
     - A dropped slot returns to the pool only when no stream has an open segment on it and no segment end is in flight
     - Murphi message model, bench run ``errors``
   * - S3
     - The segment map does not fit in the context word, so either good PDUs are lost or duplicates are counted
     - high
     - A 64-bit word map per slot in registers beside the owner table (2,048 flops, counted in the area)
     - Bench runs ``workload`` and ``errors`` (overlap sweep over every slot and word)
   * - S4
     - An asynchronous reset of one domain changes FIFO pointers inside the setup window of the running domain's flops
     - high
     - The running side sees the other's reset through a synchroniser and clears its pointer synchronously. The resetting side holds its crossing pointer until the running side has acknowledged.
     - Bench run ``reset_can``, crossing check in sign-off
   * - S5
     - A replay two cycles behind the original reads the counter before the original's write-back and is accepted
     - high
     - Every counter read returns the newest value written or waiting to be written to that entry
     - Bench runs ``same_id`` and ``murphi_cases``, Murphi pipeline model
   * - S6
     - Back-to-back short PDUs leave no idle counter cycle, so an AHB counter access waits forever and hangs the fabric
     - medium
     - A pending AHB counter access holds new verify and egress reads after 8 cycles of waiting, bounded at 32 core cycles
     - Bench run ``ahb``

4. Review of the slot-table pipeline
====================================

The slot table gained a pre-read stage and output registers (commits
25a9639 and 3137e09), because run R15's slot-table paths of about 24
levels missed setup at ss by 2.331 ns. The plan of that change was
reviewed in the same way by one reviewer with the requirements and the
architecture plan. The following table lists the cases it showed. Cases
P2 to P4 are handled in the RTL as committed, and the bench run
``same_id`` holds a case aimed at each (``doc/verification.rst`` 3.7).
Case P1 is open.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - P1
     - An isolated ``can_in_`` PDU whose last word's ``can_clk`` edge falls just before a ``core_clk`` edge resolves one cycle late in the synchroniser, and the decision lands at 16 cycles with no margin
     - high
     - Open. One cycle is to be won back, by issuing segment ends to the context from the slot table's output registers or by waking the regions from the synchronised pointer compare
     - Open: latency run with a randomly late synchroniser and a sweep of the ``can_clk`` phase
   * - P2
     - A ``can_in_`` ``_sop`` of a new ID reaches the lookup in the cycle that a ``sw_in_`` ``_sop`` of the same ID allocates, and allocates a second slot two cycles later
     - high
     - The pre-read stage takes its candidate from either stream's registered allocation, checked against the mapped flags
     - Bench run ``same_id``: one new ID on both streams, the ``sw_in_`` ``_sop`` swept from 9 cycles ahead to 9 behind the ``can_in_`` one at the lookup (verification 3.7)
   * - P3
     - The second word of a reused slot's first segment reads the previous PDU's word-map bit, finds a false overlap and drops the PDU
     - medium
     - The allocation's clear is forwarded into the map bit in the pre-read and decision stages
     - Bench runs ``same_id`` (reuse of a slot freed by a verify drop or a send, swept from ``NO_SLOT`` to the release cycle and 4 cycles past it, verification 3.7) and ``errors`` (overlap sweep)
   * - P4
     - ``_sop`` of a new PDU, no ``_eop``, then ``_sop`` of the same ID joins the slot that is being dropped in that cycle
     - medium
     - The own-fresh candidate keeps the open-segment and overlap exclusions
     - Bench runs ``same_id`` (back to back and after 1 and 2 idle cycles, on each stream, verification 3.7) and ``errors``
   * - P5
     - The bench held the ``sw_in_`` decision at edge 11, which the new stages move to 13
     - low
     - The bench takes edge 13 from specification 3.4
     - Bench run ``latency``
   * - P6
     - The plan gave the CAN-FD intake rate as 3 words in 4 cycles; it is 2 in 3
     - low
     - None needed, since 0.667 words a cycle is above the CAN-FD peak of 0.512
     - Calculation only

Checked and found sound by that review: forwarding of a stream's own
records made one to three cycles before the decision, the allocation
history and unmaps by the word ahead, the free-then-reallocate window,
ageing, overlap cancellation, the CAN-FD queue room and the front hold,
the busy terms for region gating (verify's included), resets of each
domain alone, and the order of segment ends between the two streams.
