Engine clock spread on the routed wires
=======================================

Run engine_skew starts from the routed database of engine_rtl (its
``6_3_route``) and adds one stage before the hold stage,
``flow/skew.tcl``. Everything up to routing is the database of engine_rtl,
built from the flow of commit 029970d.

Cause
-----

In engine_rtl the clock tree check read 0.322 ns at the slow corner against
0.3 ns. The 98 registers behind the requantizer's third-stage clock gate
(``u_requantizer.u_third_gate``) arrived from 1.416 to 1.506 ns. Every other
register arrived from 1.515 to 1.738 ns. The tree stage had balanced the gate's
branch with placement's estimates, and the routed wires moved it earlier.

Fix
---

The skew stage extracts the routed wires and reads them at the slow corner.
Each clock gate whose earliest register lies more than 0.26 ns before the
latest register gets a ``sg13g2_buf_1`` ahead of its clock pin, one at a time
and timed again after each, as long as its latest register stays before the
level's latest. Only the gate's clock net and the new buffer's net are routed
again. The hold stage then runs on the result as before.

.. code-block:: text

   skew: 2844 registers, 1.415 to 1.741 ns, spread 0.326 ns
   skew: u_requantizer.u_third_gate.u_cell, 98 registers now 1.515 to 1.605 ns
   skew: 1 buffers; 1.514 to 1.741 ns, spread 0.228 ns, on the routed wires without the new nets' own
   6_4_skew: 2 nets routed again: clknet_1_0__leaf_clk skewbuf_05394
   [INFO DRT-0199]   Number of violations = 0.

The hold stage that follows put 98 delay cells ahead of 98 pins, where
engine_rtl's had put 156. Most of them sit ahead of the SRAMs' data and
address pins, as before.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - engine_rtl
     - engine_skew
   * - clock spread, slow corner (``clock_tree``)
     - 0.322 ns (FAIL)
     - 0.225 ns, 1.513 to 1.738 ns
   * - clock spread, fast corner
     - 0.100 ns
     - 0.100 ns
   * - sign-off setup, worst mode and corner
     - +0.489 ns
     - +0.488 ns
   * - sign-off hold, worst mode and corner
     - +0.093 ns
     - +0.093 ns
   * - flat timing, slow and fast corners
     - pass
     - pass (setup +0.483 ns, hold +0.098 ns at the fast corner)
   * - cells in the final database, without fill and decap
     - 26,246
     - 26,193
   * - ``signoff run --record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

.. code-block:: text

   SIGNOFF PASS slice_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS clock_tree.slice_engine.slow core_clk_skew=0.225ns,core_clk_insertion=1.738ns
   PASS clock_tree.slice_engine.fast core_clk_skew=0.100ns,core_clk_insertion=0.709ns
   PASS current_density.slice_engine 0.121 of the limit at worst, on Metal1

Every project check of the engine passed on this database: flat timing and
clock tree at both corners, scan shift, four-state, utilization (62.62%,
64.13%, 66.23%) and current density. The whole sign-off run took 52 minutes
at ``-j 4`` beside the chip's routing.

The views written from this database keep the LEF abstract of engine_rtl
byte for byte. The Liberty views differ in their timing tables only. The
chip's layout up to global route ran against engine_rtl's views, and its later
stages read these.
