Engine closure at the cause
===========================

The engine of engine_incremental missed three things at sign-off's slow
corner (runs/engine_closure.rst)::

   fail setup/func/slow_1p08V_125C: -1.177 ns, packer_context[175] to u_packer.record_data[14]; 5 endpoints
   recovery -0.140 ns from rst_n (8 endpoints)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_requantizer.weight_token[48]$_DFF_P_/Q 338.6 fF

and its registers spread 0.351 ns against the clock tree check's 0.3 ns. A
stage that resized cells on the routed wires had been withdrawn: with a design
repair ahead of it, the new nets were timed as wires of no length, and without
one OpenROAD's setup repair stopped with a segmentation fault on a database
with a SPEF read. This pass repairs none of it on the routed wires. Each miss
was traced to its cause and fixed there.

Causes and fixes
----------------

* Setup. The packer's shifter wrote a completed word into ``record_data``,
  which was placed beside the output buffer, 220 um from the accumulator, and
  the last two nets of the path crossed that distance. The completed word now
  stays in the accumulator's upper half for the cycle in which stage 14 writes
  it, so the path ends beside the accumulator. The write buffer's entries stay
  in place behind two indices instead of shifting on each ring read. At detail
  placement the path went from +0.021 to +2.008 ns, its last nets from 73 and
  49 fF to 22 and 5 fF. The accumulate still closes in one cycle.
* Recovery. ``rst_n`` came in with half a period of budget and then fanned out
  to every register through a tree of ``sg13g2_buf_1``. Each of the eight units
  now takes its reset from a register of its own, asserted by ``rst_n`` and
  released on the clock, with ``rst_n`` straight through in test mode, so that
  the release is a register path inside the engine.
* Capacitance. The four register outputs over 300 fF each drove, besides their
  logic, the scan input of a flop on the far side of a memory: the chains were
  stitched along rows of the engine's whole width. They now run up and down
  vertical strips of 100 um (``flow/stitch.tcl``).
* Clock spread. The builder hangs each clock gate on a leaf and builds the
  gated tree below it, so gated registers came last, and a few leaves came
  early. The clock tree stage now moves a late gate one level up its tree and
  puts a buffer at the root of an early leaf (doc/floorplan.rst, section
  Clocks).

Run engine_rtl
--------------

The engine was laid out from synthesis at commit 029970d (flow and RTL), with
the chip's hold stage added afterwards (below).

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack, slow corner (ns)
     - notes
   * - detail placement
     - +0.024
     - 21,157 cells after synthesis (21,256 frozen)
   * - clock tree
     - -0.094
     - 10 clock gates moved up, 5 leaves lifted; registers 1.66 to 1.92 ns
       at this stage in a trial on the previous placement
   * - global route
     - +0.005
     - three incremental repair rounds: -0.056, -0.027, +0.005
   * - routed
     - +0.471
     - the flow's extraction scaled to the slow corner; two antenna rounds,
       no violation

Sign-off of the routed engine, before the hold stage, passed setup and
recovery in both modes at every corner, the electrical check (no pin over the
capacitance, slew or fanout limits), placement, antenna, grid, crossings,
equivalence, the benches and coverage. It missed hold by up to 0.047 ns::

   fail hold/func/typ_1p20V_25C: -0.047248 ns (at least 0), u_packer.entries[7]$_SDFF_PN0_/Q to u_output_buffer.u_macro/A_DIN[7]; 6 of 5868 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.040723 ns (at least 0), u_packer.entries[7]$_SDFF_PN0_/Q to u_output_buffer.u_macro/A_DIN[7]; 11 of 5868 endpoints miss

The packer's write entries now feed the output buffer's data pins directly,
and global route had left them +0.053 ns of hold, which the router's wires
took. The chip already had a stage that puts delay cells ahead of every data
pin that misses hold on the extracted wires, in both modes at every corner
(``flow/hold.tcl``), and the engine now runs it after routing: 156 delay cells
ahead of 156 pins (margin 0.1 ns), rerouted with no violation and no antenna
net. Its structure check also failed on a stale allowance: ``test_mode``,
read now by the reset registers' bypass, had been listed as an unread input.

Sign-off of the final database (a whole run with ``--record``)::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS slice_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - engine_incremental
     - engine_rtl
   * - setup, slow corner
     - -1.177 ns
     - +0.489 ns
   * - hold, fast corner
     - +0.045 ns
     - +0.093 ns
   * - recovery
     - -0.140 ns
     - met
   * - pins over 300 fF
     - 4
     - 0
   * - IR drop
     - 1.55 mV
     - 1.74 mV (0.14%)
   * - cell area
     - 401,001 um2
     - 397,227 um2

The project's own checks on it: flat timing passes at both corners (setup
+0.484 ns, hold +0.099 ns at the fast corner), scan shift through both
chains, four-state after reset, utilization (62.62% at the start, 66.30%
final) and current density (0.121 of the limit) pass. The clock tree check
fails at the slow corner with a spread of 0.322 ns (1.416 to 1.738 ns): all
91 registers before 1.5 ns sit behind the requantizer's ``third_clock`` gate,
about 0.14 ns before the bulk.

Not tried: timing repair on the routed wires. The one attempt of the previous
pass stands as recorded.
