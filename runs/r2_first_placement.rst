===========================
R2: first placed database
===========================

Run R2 took the R1 netlist (``FIFO_DEPTH`` 16) through floorplan, scan,
global placement, ``repair_design``, ``repair_timing`` and detailed placement
(``make flow-place``), then through the CI checks on ``3_place.odb``
(``make flow-check flow-floorplan-check flow-early FLOW_STAGE=3_place``).
Global placement took 28 minutes on 4 threads, most of it in the two
``repair_design`` rounds of timing-driven placement, and the whole
placement 35 minutes.

The constraint, macro and supply reports passed (194 checks) and the early
sign-off run passed lock, constrained, sdc, exceptions and the tap rule.
The floorplan check failed once.

.. code-block:: text

    utilization 47.72% over a core of 3065.90 x 2042.72 um
    FAIL utilization 47.72% outside 46.0 +- 1.0
    floorplan check: 20822 passed, 1 failed

Cause. The outline was sized for the scan-swapped netlist at 46.00%, but
placement added buffers on the long nets of the sparse outline: 5,213 and
1,292 in the two rounds of timing-driven placement and 1,025 more in
``repair_design``. The cell area grew from 708,194 um2 after the scan swap
to 815,472 um2, or 15%.

Fix. ``flow/scripts/floorplan.tcl`` now counts the cells at 1.15 times
their scan-swapped area (``CELL_GROWTH`` in ``flow/config.mk``), so that the
placed design lands at 46%. Run R3 shows the result.

The placed timing at the slow corner in func mode, with ideal clocks and
placement parasitics, is given in the following table.

=================== ========== ========== ==========
Group               WNS (ns)   TNS (ns)   Endpoints
=================== ========== ========== ==========
core_clk            -0.05      -0.05      24,687
can_clk             8.40       0          1,954
hclk                7.55       0          231
crossings (10 ns)   2.27       0          404
recovery            4.38       0          1,913
=================== ========== ========== ==========

The one failing endpoint is ``g_egress[0].u_egress.q_profile[1]``, reached
from ``u_verify.stage_2_bypass`` through 34 cells (12.16 ns against
12.11 ns). Removal checks at the reset pins failed by up to 0.24 ns with
ideal clocks, which the clock tree and its hold repair will change.

The run also showed flops named after outer wires: ``u_ahb.req_write`` had
become ``ctr_ahb_write$_DFF_P_`` and ``u_regfile.resp_rdata`` had become
``resp_rdata``, because the flops were named after flattening. Synthesis
now names them inside their own modules first.

Not run: clock tree, routing and everything after it.
