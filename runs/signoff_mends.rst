Layout and sign-off of the mended RTL
=====================================

Run signoff_mends is ``make signoff`` from a fresh clone of commit 4e8d434,
the RTL with the mends of the faults found at the pins (runs/pin_faults.rst),
with an empty build folder, started at 22:53 (UTC) beside the lock folder.
An earlier start on commit a3ad7c0 was stopped at the engine's global route,
where the copied-slice run sum missed setup by 4.05 ns (runs/pin_faults.rst,
section Timing of the mends).

``make signoff`` ended after 160 minutes with exit status 2. The engine and
the chip were laid out and signed off; the engine's dead zone ECO stopped, and
the ECO's parts were finished afterwards in the same checkout (below).

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - engine
     - every check passes but record (power 28.674 mW against the recorded
       27.846 mW, the figures of the old RTL): setup +0.310 ns, hold
       +0.090 ns, 21,332 cells after synthesis; own checks all pass
       (clock tree 0.274 ns at the slow corner)
   * - chip
     - SIGNOFF FAIL with 27 checks passed: clocks, levels (the engine's
       report said FAIL, on record alone) and record fail, routing open on
       its top layer as pending. Setup +0.020 ns and hold +0.096 ns in both
       modes at every corner, DRC 3 of 3 with the main deck, LVS 25 of 25,
       antenna, gate simulation 24 of 24, IR, coverage and bench pass;
       39,537 cells after synthesis, 103.69 mW
   * - chip's own checks
     - flat timing met (slow +0.016 ns setup, fast +0.081 ns hold), scan
       shift, four-state, current density (0.366 of the limit) and IR sum
       (12.84 and 13.65 mV) pass; utilization (54.32% at the start) and the
       core clock's tree at the slow corner (0.420 ns) fail

The chip's clocks check:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 491 s
           fail slew/func/typ_1p20V_25C: 164.16 ps (at most 150), u_core.u_mux.g_ring[16].stored[23]$_DFF_PN0_/CLK; 4 of 7186 pins over

The four pins hang on one leaf net of ring 16's new position registers in
``ts_mux``, whose seven flip-flops lie up to 630 um apart (y from 1,410 to
2,037 um) under one ``sg13g2_buf_8``. Placement draws each ring's registers
towards the logic that reads and writes them, and the chip's tree stage does
not split a leaf net that spans that far. The core clock's tree skew of
0.420 ns runs from ``u_core.table_read_address[7]`` (3.528 ns) to the lockup
latch ``lockup_3_12`` (4.601 ns), which the balance stage's two-level latch
move did not bring in. Both stand in ``signoff/pending``; neither was mended
in this run.

Engine ECO
----------

The dead zone stage stopped on the mended engine:

.. code-block:: text

   Error: eco_dead_zone.tcl, 611 eco: no net of the tree of net3747 has a load to spare for u_requantizer.dead_zone\[2\]$_DFFE_PN0P_/RESET_B

Every reset net near the region was full. A new register now joins the
nearest full net of its depth, which the fanout step splits (commit
a72d72b, flow/eco_dead_zone.tcl). The next try routed clean and then
stopped in the router's antenna repair with a segmentation fault
(``grt::RepairAntennas::setDiodeLoc``, ``odb::dbInst::getBBox``), in a fresh
session on the saved routed database too. Its 11 antenna nets included two
SRAM data pins (``u_input_buffer.u_macro/A_DIN[29]`` and ``[30]``) and a clock
leaf. The ECO stages now place a diode of their own beside each named gate
(flow/eco_diodes.tcl), which the frozen layouts do not read: 11 diodes, router
clean after four iterations, 0 antenna nets. The hold stage's first run then
stopped because its diodes took the dead zone stage's names, and the diodes
now take the next free name. The ECO's list of removed cells under
``[frozen]`` follows the mended engine (66 cells and the write data
register).

Full deck
---------

The kit's full deck (``signoff/similaun_tr_full_deck.toml``, ``--only drc
-j 3``) ran on the chip's final GDS of this run from 00:54, beside the chip's
sign-off and the ECO's stages:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4003 s
           note: not counted: 805 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

All parts of the deck ended. ``extra5`` wrote 23 markers (``M2.d`` 7,
``M3.d`` 14, ``M4.d`` 2), every one inside an engine's outline (engine 0 from
x = 380 um and y = 1,367 um, engine 1 to x = 2,730 um), which the chip's run
takes as black boxes that passed in the engine's own report. No marker lies
outside the engines.

ECO and the recorded runs
-------------------------

With these fixes ``make eco-final`` ran again in the same checkout from
01:42 (the dead zone stage, the frozen hold and finish stages on its
database, GDS and views), and ``make eco-chip`` from 02:20: the top
synthesized from the patched sources equals the frozen netlist, and the ECO
engine's abstract equals the frozen one. The engine, the chip and the ECO
engine were then signed off with ``--record``, which wrote the figures of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS slice_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL similaun_tr (not signed off): 28 passed; failed: clocks; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS slice_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO engine passes its frozen check (67 changes allowed) and its goals:
314 cells added, 12 of them antenna diodes (11 in the dead zone stage, one in
the hold stage), 67 removed, none moved or resized, 869 nets routed again,
setup +0.243 ns and hold +0.095 ns. The frozen chip's ``levels`` check,
which failed in the ``make signoff`` run on the engine's record alone, passes
once the engine's run is recorded.

The chip's ECO database, the frozen chip with the ECO engine, was signed off
with ``--record`` from 02:47:

.. code-block:: text

   SIGNOFF FAIL similaun_tr_eco (not signed off): 27 passed; failed: clocks; open: frozen, routing, goals; not applicable: rebuilt, faults, record

Its clocks check fails as the frozen chip's, the frozen check still stops
with ``frozen.start is the final layout itself`` (so goals measures no
``cells_moved``), and routing's top layer is pending as before. DRC 3 of 3,
LVS 25 of 25, setup +0.020 ns and hold +0.096 ns. The ECO's own checks pass
but the clock tree at the slow corner: the ECO engine's 0.313 ns and the ECO
chip's 0.444 ns, both up to the ECO's new register ``dead_zone[4]`` of the
requantizer, which its stage hung on a late clock leaf. The IR sum with the
ECO engines is 12.94 mV on VDD and 13.72 mV on VSS.

Not done
--------

Neither clock miss of the chip and neither of the ECO was mended on the
routed databases. The whole ``make signoff`` was not run again after the
ECO's fixes; its ECO parts ran in the same checkout from the frozen levels
that it had built.
