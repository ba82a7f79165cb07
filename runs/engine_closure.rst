Engine timing: estimates at sign-off's corners, port buffers, repair at global route
====================================================================================

The routed engine of engine_corners_2 missed setup by 1.490 ns at sign-off,
where the flow's own nominal extraction of the same database read -0.851 ns
and its global route stage had left -0.509 ns (runs/engine_floorplan.rst).
Sign-off extracts the slow corner with the extraction rules' maximum wire
resistance and capacitance and the fast corner with their minimum, and the
flow estimated every wire with the platform's nominal table. The engine's
layout was run again from its floorplan twice, each time to sign-off.

Run engine_rc
-------------

Changes (commit 6b4af54):

* Every wire estimate of the flow takes the platform's table scaled by 1.12 at
  the slow corner and 0.88 at the fast one (``set_corner_rc`` in
  ``flow/common.tcl``), the views at the placed stage too.
* Each engine port meets an ``sg13g2_buf_4`` beside its pin after global
  placement (66 input and 81 output buffers; ``buffer_ports`` leaves the clock
  port to its tree).
* The route stage repairs antennas in up to three rounds in the engine.

Worst setup slack at the slow corner, ns, from each stage's report:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement, before repair
     - -4.840 (with the scaled table; -4.002 with the nominal one on the
       same database)
   * - detail placement, after repair
     - +0.021
   * - clock tree
     - -0.003
   * - global route, one repair round, then routed again from scratch
     - -0.330 (-1.23 before repair)
   * - final, the flow's nominal extraction
     - -0.086

Sign-off (``--only slack,electrical,antenna,routing,clocks``)::

   fail setup/func/slow_1p08V_125C: -0.66177 ns (at least 0), packer_context[175]$_DFFE_PN0P_/Q to u_packer.record_data[14]$_DFF_P_/D; 5 of 5841 endpoints miss, by 2.256 ns in all
   fail capacitance/func/slow_1p08V_125C: 21 pins over; worst u_requantizer.address_index[5]$_DFF_P_/Q 357.7 fF (at most 300)
   PASS  clocks       10 of 10 items passed, 100 s
   PASS  routing      6 of 6 items passed, 215 s

Recovery and hold were met (hold +0.019 ns), no net broke the antenna rule
after the rounds, and no port failed the electrical check's buffer rule any
more. The worst path ends in an ``sg13g2_nand3_1`` and an
``sg13g2_o21ai_1`` driving 103 and 81 fF of wire, 2.4 ns together.

Repair at global route in rounds
--------------------------------

At global route the engine repaired once and then routed globally again from
scratch, because an incremental route had once stopped on GRT-0228. On the
clock tree database of engine_rc, repeated rounds of that kind did not
converge, while rounds whose legalization runs inside an incremental route
(``global_route -start_incremental``, ``detailed_placement``,
``global_route -end_incremental``) did, and no GRT-0228 came up:

.. list-table::
   :header-rows: 1

   * - round
     - from scratch (ns)
     - incremental (ns)
   * - 1
     - -0.225
     - -0.099
   * - 2
     - -0.195
     - -0.043
   * - 3
     - -0.627
     - -0.025

``flow/global_route.tcl`` now runs up to three incremental rounds
(``grt_repair_rounds``), with design repair keeping 20% under the capacitance
and slew limits (``grt_load_margin``). Extraction now also writes a copy of
the extracted wires scaled to each corner (``flow/parasitics.tcl``), which
the final stage, the views, the chip's ECO stages and the flat timing check
read.

Run engine_incremental
----------------------

The engine from its clock tree on the committed flow (commits e2aa23b and
0502bce; floorplan to placement as in engine_rc). Global route ended at
-0.143 ns after its rounds and the diodes, detailed routing at no violation,
and the antenna rounds at no net. The final stage, now on the slow corner's
scaled extraction, read -1.170 ns (13 endpoints, -3.505 ns in all) and hold
+0.040 ns; sign-off read -1.1771 ns, so the flow's slow-corner extraction now
lies within 7 ps of sign-off's.

The worst path is the same as in engine_rc. Its last two nets, driven by
``_20617_`` (``sg13g2_nand3_1``) and ``_20618_`` (``sg13g2_o21ai_1``), carry
128 and 95 fF after routing, 1.47 and 1.44 ns, while the two cells stand
220 um apart; the global route's estimate had them much shorter. The kit
has no stronger ``nand3`` or ``o21ai``.

Sign-off, a whole run with --record (``runs/signoff.csv``)::

   fail setup/func/slow_1p08V_125C: -1.1771 ns (at least 0), packer_context[175]$_DFFE_PN0P_/Q to u_packer.record_data[14]$_DFF_P_/D; 5 of 5841 endpoints miss, by 2.674 ns in all
   fail recovery/func/slow_1p08V_125C: -0.13959 ns (at least 0), rst_n to ring_read_data[28]$_DFFE_PN0P_/RESET_B; 8 of 749 endpoints miss, by 1.062 ns in all
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_requantizer.weight_token[48]$_DFF_P_/Q 338.6 fF (at most 300), u_requantizer.value_token[29]$_DFF_P_/Q 313.2 fF (at most 300)

The run ended ``SIGNOFF FAIL`` with 26 checks passing: DRC (3 of 3 items,
with the engine's fill), LVS (11 of 11), routing, hold (+0.045 ns), the
gate-level benches, equivalence, IR drop and the rest. ``antenna`` failed only
because its pending row no longer had a miss to cover; with the row removed, a
``--only antenna`` run passed (1 of 1 items). ``slack`` and ``electrical``
stay open with the figures above.

Against engine_rc, setup is 0.52 ns worse on the same path and recovery
misses again, while the pins over the capacitance limit fell from 21 to 4.
Both runs are one draw of the router each; the incremental rounds are kept
because they converge at global route, where each round is judged.

A setup stage on the routed wires, withdrawn
--------------------------------------------

A stage ``6_4_setup`` was written to repair the routed engine on its
extracted wires, by resizing and pin swaps only, and to route again the nets
of the changed cells. Three versions failed, and the stage was taken out of
the flow:

* Legalization kept every cell that existed before the repair locked, the
  resized ones too, and stopped on their overlaps (DPL-0033). ECO
  legalization now locks only cells whose master and place did not change.
* With design repair ahead of timing repair, as the estimate read -0.08 ns
  after repair, the routed result read -1.439 ns setup and -0.297 ns hold at
  the slow corner. Design repair's new nets (17 buffers) had no extracted
  wires and were timed as wires of no length: ``fanout5655``, an
  ``sg13g2_buf_1``, took 1.789 ns on the worst path, and ``load_slew4049``
  ahead of ``u_matrix`` ``A_DIN[11]`` made that pin miss its hold time of
  0.764 ns.
* Timing repair alone, inside the incremental route, stopped on RSZ-0074
  (no tree from the global routes for a routed net); outside it, OpenROAD's
  setup repair ended with a segmentation fault, with
  ``-sequence sizeup,swap`` too, whenever no design repair had run before it
  in the session.

The corner copies of the extraction first had the typical copy at 0.893 of
nominal: ``adjust_rc`` scales the values as extracted, not as last adjusted.
The final stage of engine_incremental was run again with that corrected.

Chip
----

The chip's floorplan, placement and detail placement ran on the committed
flow against the views of engine_incremental (make's ``-o`` kept the engine's
stages, whose keys had changed only through settings that they do not read).
With the slow corner's wires scaled by 1.12, detail placement ended at
-2.095 ns setup (TNS -596.5 ns, ideal clock), where top_frozen_placed had read
-0.277 ns with the nominal table: the chip's long wires across the die carry
the scaling into most of its paths. Its repair log ends on the packet FIFO's
``free_map`` and the stream output ports. The clock tree stage and the rest
of the chip's layout were not run to their end in this run, so the chip's
figures elsewhere still come from top_views.
