==========================================
Sukhona-ZGW interface and register manual
==========================================

1. Overview
===========

``sukhona_zgw`` takes segmented PDUs on two segment streams (``sw_in_`` from
the Ethernet switch core, ``can_in_`` from the CAN-FD cluster), reassembles
them, checks the end-to-end CRC-32 and counter of each PDU and forwards it to
up to three egress streams (``eth_bb_``, ``eth_loc_``, ``can_out_``) with a
new counter and a new CRC trailer. An AHB-Lite slave holds the routing table,
the counters, the control registers and the statistics. This document gives
everything that is seen at the ports and registers. The internal structure is
in the block specification.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports. Every reset is
active low, asserted asynchronously and released through a synchroniser of
its own domain.

=============== ===== ======= ==========================================================
Port            Dir   Width   Description
=============== ===== ======= ==========================================================
``core_clk``    in    1       Core clock, 78.125 MHz (12.8 ns)
``core_rst_n``  in    1       Core domain reset
``can_clk``     in    1       CAN-FD stream clock, 40 MHz (25 ns), asynchronous
``can_rst_n``   in    1       CAN-FD domain reset
``hclk``        in    1       AHB clock, 50 MHz (20 ns), asynchronous
``hresetn``     in    1       AHB domain reset
``test_mode``   in    1       1 in scan modes, 0 in functional mode
``scan_en``     in    1       Scan shift enable, 0 in functional mode
``scan_in``     in    10      Scan chain inputs (chains 0 to 7 core_clk, 8 can_clk, 9 hclk)
``scan_out``    out   10      Scan chain outputs, last flop of each chain (toggles in functional mode)
=============== ===== ======= ==========================================================

Each clock must run while its reset is asserted, for at least 4 cycles of
that clock, so that the synchronous clean-up of section 6 can complete. At
power-up, ``hresetn`` and ``core_rst_n`` must be asserted together for at
least 8 ``hclk`` cycles, because the bridge's request toggle has no reset
and takes a defined value only in that overlap.

2.2 Segment streams
-------------------

The two ingress streams have the same signals. ``sw_in_`` is on ``core_clk``
and ``can_in_`` on ``can_clk``. A word is transferred on a rising clock edge
where ``_valid`` and ``_ready`` are both 1. ``_valid`` must not depend on
``_ready``. A source may withdraw ``_valid`` between transfers.

=============== ===== ======= ==========================================================
Signal          Dir   Width   Description
=============== ===== ======= ==========================================================
``_valid``      in    1       Word valid
``_ready``      out   1       Word accepted when valid is also 1
``_data``       in    32      Payload bytes, lowest offset in bits 7:0
``_sop``        in    1       First word of a segment
``_eop``        in    1       Last word of a segment (may equal the first)
``_bytes``      in    2       Valid bytes of the ``_eop`` word, 0 meaning 4
``_pdu``        in    8       PDU ID, read with ``_sop``
``_offset``     in    8       Byte offset of the segment in the PDU, read with ``_sop``
``_last``       in    1       The segment is the last one of its PDU, read with ``_sop``
=============== ===== ======= ==========================================================

2.3 Egress streams
------------------

The three egress streams have the same signals. ``eth_bb_`` (backbone
Ethernet) and ``eth_loc_`` (local Ethernet) are on ``core_clk``, ``can_out_``
on ``can_clk``. A PDU leaves whole, as one frame from ``_sop`` to ``_eop``.
Once ``_valid`` is 1 it stays 1, with the same word, until the word is taken.
``_ready`` may change at any time.

=============== ===== ======= ==========================================================
Signal          Dir   Width   Description
=============== ===== ======= ==========================================================
``_valid``      out   1       Word valid
``_ready``      in    1       Word taken when valid is also 1
``_data``       out   32      Bytes, lowest offset in bits 7:0
``_sop``        out   1       First word of the PDU
``_eop``        out   1       Last word of the PDU
``_bytes``      out   2       Valid bytes of the ``_eop`` word (N mod 4), 0 meaning 4
``_pdu``        out   8       PDU ID, on every word of the PDU
=============== ===== ======= ==========================================================

Every output leaves a flop and every input enters a flop, so no path runs
from an input to an output inside the block. An egress ``_ready`` reaches the
load enable of its output register through one gate.

2.4 AHB-Lite slave
------------------

The AHB-Lite slave is on ``hclk``. It supports single 32-bit transfers
(``hsize`` = 2, ``htrans`` NONSEQ or SEQ). Bursts are accepted as a sequence
of single transfers.

=============== ===== ======= ==========================================================
Signal          Dir   Width   Description
=============== ===== ======= ==========================================================
``hsel``        in    1       Slave select
``haddr``       in    16      Byte address
``htrans``      in    2       Transfer type
``hwrite``      in    1       Write
``hsize``       in    3       Transfer size, only 2 (word) is valid
``hready``      in    1       Bus ready
``hwdata``      in    32      Write data
``hrdata``      out   32      Read data
``hreadyout``   out   1       Transfer done
``hresp``       out   1       1 for ERROR
=============== ===== ======= ==========================================================

A transfer with ``hsize`` other than 2, to an address that is not word
aligned, or to an unmapped address gets the two-cycle ERROR response and has
no effect. A write to a read-only register is accepted and ignored.

At the clock periods of section 2.1, a transfer that reaches the core
domain has at least 6 ``hclk`` cycles of wait states before its response,
because its request crosses into ``core_clk`` and the response crosses
back. This holds for an OKAY response and for the ERROR response to an
unmapped address. A transfer with a bad size or alignment does not reach the
core, and its ERROR response starts in the first cycle after the address
phase.

3. PDU and segment format
=========================

3.1 PDU
-------

A PDU is N bytes long, 8 <= N <= 256. Bytes are numbered 0 to N-1.

========== ================================================================
Bytes      Content
========== ================================================================
0          Counter, 0 to 254; 255 is never valid
1 to 3     Header, passed unchanged
4 to N-5   Payload, passed unchanged
N-4 to N-1 Trailer: CRC-32 of bytes 0 to N-5, least significant byte first
========== ================================================================

The received CRC is CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320,
initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF). The check is equivalent to a
CRC register over all N bytes, without the final XOR, ending at the residue
0xDEBB20E3.

3.2 Segments
------------

A PDU arrives as one or more segments on one stream. A segment is the words
from ``_sop`` to ``_eop``. It carries bytes ``_offset`` to ``_offset`` + L - 1
of its PDU, where L = 4 (W - 1) + B for W words and B valid bytes in the last
word (``_bytes``, 0 meaning 4). A segment must start on a 4-byte offset. Only
the segment with ``_last`` = 1 may have B < 4, and its end fixes the PDU
length N = ``_offset`` + L. Segments may arrive in any order and may be
interleaved with segments of other PDUs, but one segment is never
interleaved with another on the same stream. A PDU is complete when every
byte from 0 to N-1 has been received exactly once.

Full rate (one word per core cycle in on ``sw_in_`` and out on both Ethernet
streams at once) is specified for PDUs of 16 bytes and longer. Shorter PDUs
are accepted at a lower rate by back-pressure on ``_ready``, and none is lost.

3.3 Segment errors
------------------

The following table lists the error cases and their outcome. A dropped PDU
releases its slot as section 6.4 states. Every case is counted in the
statistic named.

============================================= ======================================== ================
Case                                          Outcome                                  Statistic
============================================= ======================================== ================
``_offset`` not a multiple of 4               segment discarded, PDU dropped           ``SEG_ERRORS``
Byte beyond offset 255                        rest of segment discarded, PDU dropped   ``SEG_ERRORS``
Word already received (overlap)               rest of segment discarded, PDU dropped   ``SEG_ERRORS``
Segment without ``_last`` ends inside a word  PDU dropped                              ``SEG_ERRORS``
Second segment with ``_last``                 PDU dropped                              ``SEG_ERRORS``
N < 8, or a word at or beyond N received      PDU dropped                              ``SEG_ERRORS``
PDU ID open on the other stream               segment discarded, other PDU unchanged   ``SEG_ERRORS``
Word with no open segment (no ``_sop``)       word discarded                           ``SEG_ERRORS``
``_sop`` while a segment is open              open PDU dropped, new segment taken      ``SEG_ERRORS``
No free slot at ``_sop`` of a new PDU         segment discarded                        ``NO_SLOT``
PDU open longer than the age limit            PDU dropped                              ``AGED``
============================================= ======================================== ================

Words of a discarded segment are still accepted at the port, so a stream
never waits on an error. A later segment of a dropped PDU is taken as the
start of a new PDU with that ID, which will then age out unless it completes.

4. Forwarding
=============

4.1 Verify decision
-------------------

Complete PDUs are verified in completion order. A PDU passes when its CRC
check holds, its routing entry is valid with a non-zero bus mask, and its
counter is accepted. Let S be the stored receive counter of its PDU ID and R
its counter byte.

* S = 255 (unseen): any R from 0 to 254 is accepted.
* Window W = 0 in the routing entry: any R from 0 to 254 is accepted.
* Otherwise R is accepted when 1 <= (R - S) mod 255 <= W.
* R = 255 is never accepted.

On a pass, R is written as the new receive counter. A PDU that fails is
dropped and counted, the CRC first, then the route, then the counter
(``CRC_ERRORS``, ``NO_ROUTE``, ``CTR_ERRORS``). A failed PDU leaves its stored
counter unchanged, so a replay of an accepted PDU is dropped. A counter read
for the decision always returns the newest value written, or waiting to be
written, for that entry. The same holds for the counter read by each egress unit, so
two PDUs of one ID sent back to back on one bus never carry one counter value
twice.

The decision is made at most 16 core cycles after the last word of the PDU
enters, with no contention and each PDU after an idle gap. For ``sw_in_``
the count starts at the ``core_clk`` edge that takes the last word. For
``can_in_`` it starts at the first ``core_clk`` edge at or after the
``can_clk`` edge that takes the last word.

With the bus idle, its queue empty and its ``_ready`` held at 1, the first
word of a passed PDU appears on an Ethernet egress (``_valid`` rises)
exactly 6 core cycles after the decision. The port latency from the last word
in to the first word out is therefore at most 22 core cycles, and a testbench
measures the decision latency as that port latency less 6.

4.2 Egress
----------

A passed PDU is queued for each bus in its bus mask. Each bus holds at most
``BUS_LIMIT`` slots at once. A PDU whose bus is at its limit is dropped for
that bus alone and counted in the bus's ``LIMIT_DROPS``. A slow bus that
does not time out keeps its slots, and once 24 complete slots wait, both
streams are held (specification rule D17), so the other buses slow with it.
Each bus sends its PDUs in the order they passed verify. PDUs of one stream
pass verify in the order they complete. Between the two streams the order is
free.

For each PDU that it sends, an egress unit takes the bus's counter for that
PDU ID (T), sends the new value T' = 0 if T = 255 or T = 254, else T + 1, in
byte 0, and stores T'. Bytes 1 to N-5 are sent unchanged. The trailer (bytes
N-4 to N-1) is replaced by the bus's protection profile, computed over bytes
0 to N-5 as sent.

======= ======================= ======================================================
Profile Protection              Trailer bytes N-4, N-3, N-2, N-1
======= ======================= ======================================================
0       CRC-32 (IEEE 802.3)     CRC least significant byte first
1       CRC-16/CCITT-FALSE      CRC[15:8], CRC[7:0], 0, 0
2       CRC-8/SAE-J1850         CRC, 0, 0, 0
3       CRC-32, as profile 0    as profile 0
======= ======================= ======================================================

CRC-16/CCITT-FALSE uses polynomial 0x1021, initial value 0xFFFF, no
reflection and no final XOR (check value 0x29B1). CRC-8/SAE-J1850 uses
polynomial 0x1D, initial value 0xFF, no reflection and final XOR 0xFF (check
value 0x4B). Both process each byte most significant bit first.

An Ethernet egress bus whose ``_valid`` has been 1 without a transfer for
``EGRESS_TIMEOUT`` x 16 core cycles flushes its queue. On ``can_out_`` the
core domain cannot see the port, so the count is of core cycles in which the
CAN-FD egress FIFO is full while a word waits to enter it. The time-out then
starts up to ``FIFO_DEPTH`` words later than at the port. Each flushed PDU
is counted in ``TIMEOUT_DROPS`` of that bus. The PDUs already taken by the
egress unit (at most three on an Ethernet bus, two on CAN-FD) and the words
in the egress FIFO are still sent. A value of 0 turns the time-out
off.

5. Registers
============

5.1 Address map
---------------

The following table gives the address map. Addresses are byte addresses on
``haddr``.

=============== ============================================ ========
Range           Content                                      Access
=============== ============================================ ========
0x0000..0x003C  Control and status registers (5.2)           see 5.2
0x0040..0x0080  Statistics (5.3)                             RO
0x0400..0x07FC  Routing table, entry ID at 0x0400 + 4 ID     RW
0x1000..0x1FFC  Counters, entry at 0x1000 + 4 (4 ID + BUS)   RW
=============== ============================================ ========

In the registers, the statistics and the counters, bits outside the fields
read 0, and writes to them are ignored. A routing entry keeps every bit
(section 5.4).

5.2 Control and status registers
--------------------------------

The following table lists the control and status registers. Reset values
hold after ``core_rst_n``.

====== ================== ====== ========== =============================================================
Offset Name               Access Reset      Fields
====== ================== ====== ========== =============================================================
0x000  ``ID``             RO     0x5A475701 Block identifier
0x004  ``STATUS``         RO     \-         [0] initialisation done, [13:8] free slots
0x008  ``AGE_LIMIT``      RW     0x00000040 [15:0] age limit in units of 256 core cycles, 0 = off
0x00C  ``BUS_LIMIT``      RW     0x00102020 [5:0] backbone, [13:8] local, [21:16] CAN-FD, slots (0 to 32)
0x010  ``EGRESS_TIMEOUT`` RW     0x00000400 [15:0] time-out in units of 16 core cycles, 0 = off
====== ================== ====== ========== =============================================================

Offsets 0x014 to 0x03C read 0 and ignore writes. A ``BUS_LIMIT`` field of
0 drops every PDU for that bus. Values above 32 act as 32.

5.3 Statistics
--------------

Statistics are 16-bit counters in bits [15:0], read-only, wrapping, and
cleared by ``core_rst_n``. The following table lists them.

====== ===================== ===============================================
Offset Name                  Counts
====== ===================== ===============================================
0x040  ``SW_PDUS``           PDUs completed from ``sw_in_``
0x044  ``CAN_PDUS``          PDUs completed from ``can_in_``
0x048  ``CRC_ERRORS``        PDUs dropped for CRC
0x04C  ``NO_ROUTE``          PDUs dropped for an invalid route or empty mask
0x050  ``CTR_ERRORS``        PDUs dropped for the counter
0x054  ``SEG_ERRORS``        segment errors of section 3.3
0x058  ``NO_SLOT``           segments discarded for want of a slot
0x05C  ``AGED``              PDUs dropped by age
0x060  ``BB_SENT``           PDUs sent on ``eth_bb_``
0x064  ``LOC_SENT``          PDUs sent on ``eth_loc_``
0x068  ``CAN_SENT``          PDUs sent on ``can_out_``
0x06C  ``BB_LIMIT_DROPS``    PDUs dropped for the backbone bus limit
0x070  ``LOC_LIMIT_DROPS``   PDUs dropped for the local bus limit
0x074  ``CAN_LIMIT_DROPS``   PDUs dropped for the CAN-FD bus limit
0x078  ``BB_TIMEOUT_DROPS``  PDUs flushed by the backbone time-out
0x07C  ``LOC_TIMEOUT_DROPS`` PDUs flushed by the local time-out
0x080  ``CAN_TIMEOUT_DROPS`` PDUs flushed by the CAN-FD time-out, or dropped
                             by a CAN-FD reset (section 6.2)
====== ===================== ===============================================

A PDU is counted as sent when its last word enters the egress FIFO.

5.4 Routing table
-----------------

The routing table has one 32-bit entry for each PDU ID. The initialisation
sweep clears every entry to 0 (invalid).

======= ==================================================================
Bits    Field
======= ==================================================================
[2:0]   Bus mask: [0] backbone, [1] local, [2] CAN-FD
[5:4]   Backbone protection profile
[7:6]   Local protection profile
[9:8]   CAN-FD protection profile
[23:16] Counter window W
[31]    Entry valid
======= ==================================================================

Other bits read back as written and have no effect.

5.5 Counters
------------

The counter table has one 8-bit entry, in bits [7:0], for each PDU ID and
bus (BUS 0 receive, 1 backbone, 2 local, 3 CAN-FD). The initialisation sweep
writes 255 (unseen) into every entry. Software may write any value.

6. Resets, initialisation and slots
===================================

6.1 Core reset
--------------

``core_rst_n`` resets every core-domain register. While the core domain is
in reset, and for the initialisation sweep after it, ``sw_in_ready`` and
``can_in_ready`` are 0 and every egress ``_valid`` is 0. The CAN-FD FIFOs
are emptied on both sides.

The core domain leaves reset at the 2nd ``core_clk`` edge after
``core_rst_n`` rises. The sweep then writes all 1,024 counter entries, all
256 routing entries and the context memories in 1,024 core cycles and ends
at the 1,026th edge, where ``STATUS[0]`` is set. ``sw_in_ready`` is 1 from the
1,027th edge, and ``can_in_ready`` from the 3rd ``can_clk`` edge after the
sweep ends. Each of these comes one edge later when a synchroniser resolves
late. The first word offered then is taken.

The AHB slave answers every transfer with ERROR while the core domain is in
reset. It sees the release through a two-flop synchroniser on ``hclk``, so a
transfer whose address phase ends at one of the first two ``hclk`` edges
after the core domain leaves reset may still get ERROR. Transfers to the
registers are served during the sweep, and transfers to the tables wait until
it ends.

6.2 CAN-FD reset
----------------

``can_rst_n`` resets the CAN-FD domain. While it is asserted, and until the
core side has cleared its side of both crossing FIFOs, ``can_in_ready`` and
``can_out_valid`` are 0. With the core domain out of reset,
``can_in_ready`` stays 0 through at least the 8th rising ``can_clk`` edge
after ``can_rst_n`` rises, because the release passes the CAN-FD reset
synchroniser and the FIFO handshake. Words in the FIFOs are lost.

The core side sees the CAN-FD reset only through the FIFOs' reset
handshake, from the handshake's synchroniser until the handshake ends, so
the assertion changes no core-domain flop at once. The core side clears its
FIFO pointers synchronously, and the CAN-FD side holds its pointers until
the core side has acknowledged.

When the core side sees the reset, an open ``can_in_`` segment is ended as
an error and its PDU dropped (counted in ``SEG_ERRORS``). ``can_in_`` words
before the next ``_sop`` are discarded. Those up to and including the first
``_eop`` are not counted, and later ones count as in section 3.3. This holds
at power-up as well.

While the core side sees the reset, the CAN-FD egress unit drops the PDUs
that it has taken (at most two) and flushes every PDU queued for CAN-FD,
including those that pass verify in that time. Each is counted in
``CAN_TIMEOUT_DROPS``, and its slot is returned at once. A PDU already whole
in the CAN-FD egress FIFO is lost and stays counted in ``CAN_SENT``.
``sw_in_`` and the Ethernet buses go on at full rate, at every ``BUS_LIMIT``
and ``EGRESS_TIMEOUT``.

6.3 AHB reset
-------------

``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
requires of the system's reset controller, so the slave takes it from the
pin without a synchroniser and accepts a transfer in the first cycle after
the release. ``hresetn`` resets the AHB side of the bridge. A request that
it cuts off reaches the core domain whole, with the address and data of its
transfer, or not at all. A request that has reached the core completes
there, and its response is discarded. The core domain is not otherwise
disturbed. The first transfer after the release is served once any request
cut off by the reset has completed in the core. A table access that waits
for the sweep (section 6.1) completes when the sweep ends.

6.4 Slots
---------

The buffer holds 32 slots of 256 bytes. A new PDU takes a free slot at its
first ``_sop``. The slot is unmapped from its PDU ID as soon as the PDU is
complete or dropped, so the next PDU with that ID takes a new slot, even in
the next cycle. A slot returns to the free pool when every bus that it was
queued for has sent it, dropped it or flushed it, when verify drops it, or,
for a dropped PDU, when no stream has an open segment on it and no segment
end of it is still in flight. After any traffic has drained, ``STATUS``
shows 32 free slots.

7. Requests that meet
=====================

The following table gives the outcome where two requests can meet on one
address or resource.

============================================================ =================================================================
Case                                                         Outcome
============================================================ =================================================================
AHB write of a routing entry while verify reads it           Verify uses the new entry when its read and the write meet at one core edge,
                                                             and the old one when its read comes first. The write is not held
AHB counter write and an egress update of the same entry     Both take effect in some order: the result is the AHB value, or the AHB value advanced once
AHB counter write and a receive-counter update               As above, the order is free
Segment ends from both streams in one cycle                  Both are taken; ``sw_in_`` goes first at the context stage
``_sop`` of one new PDU ID on both streams                   When the ``sw_in_`` one is taken 0 to 6 core cycles after the ``can_in_`` one
                                                             (counted from the first ``core_clk`` edge at or after its ``can_clk`` edge),
                                                             either stream takes the ID, and the other segment is discarded and counted
                                                             in ``SEG_ERRORS``. Otherwise the earlier ``_sop`` takes it. This assumes that
                                                             no earlier word waits behind the ``sw_in_`` port register or in the CAN-FD
                                                             ingress FIFO. While one does, either stream may take the ID
Both streams write the same buffer bank in one cycle         ``sw_in_`` writes first, ``can_in_`` waits a cycle
A slot freed and taken in one cycle                          The free takes effect first, so the slot is taken at once when no other slot is free
Statistic read in the cycle it is incremented                The read returns the old or the new value, and no count is lost
AHB counter access against continuous traffic                The access is served within 32 core cycles of reaching the core domain
Two PDUs with one ID back to back on one stream              Both are reassembled in their own slots and forwarded in order
============================================================ =================================================================
