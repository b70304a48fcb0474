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

==== ============================================================ ======== ============================================================ ====================================
Case Failing case                                                 Severity Fix                                                          Covered by
==== ============================================================ ======== ============================================================ ====================================
R1   ``core_rst_n`` alone during CAN-FD traffic clears one FIFO    high     Each reset is carried into the other side of every crossing. Bench runs ``reset_core``,
     pointer only, so words are replayed, and the AHB bridge                Both pointers clear and the writer's ready is 0 while either ``reset_can``, ``reset_ahb``
     stalls or repeats an access                                            side is in reset. AHB answers ERROR during core reset.
R2   A slot release pulse into a stopped region is lost, and after high     Events between regions are valid/ready pairs or levels,      Bench run ``latency``
     32 isolated PDUs every PDU is dropped                                  pulses only into regions that follow the sender's enable     (isolated PDUs with free-slot checks)
R3   In shift mode a leaf clock gate with its test pin tied low    high     Every gate's test enable is ``test_mode``. Reset             Scan shift simulation of every
     stops a chain, and a shifted 0 resets a domain                         synchronisers select the raw pin while ``test_mode`` is 1.   chain (open until scan is stitched)
R4   ``can_out_ready`` held low: a shared ring pointer stalls, the high     Per-bus 32-entry slot queues, a per-bus slot limit, an       Bench run ``can_block``
     ring wraps and a reused slot is sent                                   egress time-out with flush, both counted
R5   The counter memory holds random values after power-up, and   high     Initialisation sweep after each core reset with the          Four-state simulation (open), bench
     software cannot resynchronise it                                       streams not ready, unseen code, AHB writes through port 0    runs ``reset_core`` and ``errors``
R6   8-byte PDUs to both Ethernet buses need more ring and counter high     Only verify reads the ring, row turns only to units with     Bench runs ``workload`` and ``short``
     accesses than the ports give                                           words pending, full rate only from 16 bytes, back-pressure
                                                                            below
R7   The first PDU after idle takes 18 to 24 cycles against 16     high     Ingress, context and verify wake together from any port      Bench run ``latency``
                                                                            valid, one wake cycle, ready held low only after reset
R8   An uncontended CAN-FD PDU takes 17 to 19 cycles against 16    high     Context read beside the term engine, route and counter       Bench run ``latency``
                                                                            reads beside the completion engine, ring bypass
R9   An egress ``_ready`` registered at the pin loses, repeats or  medium   The egress ready drives the output register's load enable    Bench run ``random_ready``, port
     halves the rate                                                        through one gate                                             budgets in sign-off timing
R10  A tree built to 3.3 to 3.7 ns fails the insertion window with high     Tree built to 3.49 ns with a nominal spread of at most       Clock report on the routed database
     5% OCV at ss                                                           0.25 ns                                                      (open until the clock tree is built)
R11  The core was sized without taps, giving 46.9% for 46%         medium   Core sized with taps counted                                 Floorplan check at placement, then
                                                                                                                                         on the routed design
R12  Applying the initial value after the x^(8N) multiply fails    medium   Raw segment CRCs, init XORed into the sum before the         Model tests, bench run ``errors``
     every PDU                                                              multiply, compare with the residue
==== ============================================================ ======== ============================================================ ====================================

3. Second review
================

The following table lists the cases of the second review. Each was worked
through the plan, and each held for the plan as written.

==== ============================================================ ======== ============================================================ ====================================
Case Failing case                                                 Severity Fix                                                          Covered by
==== ============================================================ ======== ============================================================ ====================================
S1   The next PDU with the same ID starts before the previous one  high     The slot table detects completion from the word map at       Bench run ``same_id``, Murphi
     is known to be complete, finds the old slot and overwrites             ``_eop`` and unmaps the ID in that cycle. Contexts are       message model
     its payload                                                            addressed by slot, so the new PDU never meets the old one's
S2   An aged-out slot is reused while a CAN-FD segment still       high     A dropped slot returns to the pool only when no stream has   Murphi message model, bench run
     writes into it, and the damage leaves under a valid CRC               an open segment on it and no segment end is in flight        ``errors``
S3   The segment map does not fit in the context word, so either   high     A 64-bit word map per slot in registers beside the owner     Bench runs ``workload`` and
     good PDUs are lost or duplicates are counted                           table (2,048 flops, counted in the area)                     ``errors``
S4   An asynchronous reset of one domain changes FIFO pointers     high     The running side sees the other's reset through a            Bench run ``reset_can``, crossing
     inside the setup window of the running domain's flops                  synchroniser and clears its pointer synchronously. The       check in sign-off
                                                                            resetting side holds its crossing pointer until the running
                                                                            side has acknowledged
S5   A replay two cycles behind the original reads the counter     high     Every counter read returns the newest value written or       Bench run ``same_id``, Murphi
     before the original's write-back and is accepted                       waiting to be written to that entry                          pipeline model
S6   Back-to-back short PDUs leave no idle counter cycle, so an    medium   A pending AHB counter access gets its port ahead of verify   Bench run ``ahb``
     AHB counter access waits forever and hangs the fabric                  and egress after a fixed wait, bounded at 32 core cycles
==== ============================================================ ======== ============================================================ ====================================
