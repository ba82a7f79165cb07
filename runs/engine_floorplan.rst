Engine floorplan for routing
============================

With the code table in the middle of an east column, the engine's global route
overflowed at the kit's usual layer adjustments and its detailed route ended
at 37,950 violations after two iterations (runs/engine_backend_congestion.rst,
runs/engine_backend_route.rst). 1,923 nets crossed the 543 um west column,
the only way between the block's north and south halves.

The SRAMs now stand in the block's four corners, their pins facing a band of
logic 600 um tall across the middle (doc/floorplan.rst, section Inside the
engine). The code table moved from 583.68, 536.46 to 0.0, 0.0, and the pins
moved into the 167 um channel between the two lower SRAMs. The placed picture
(runs/slice_engine_placed.png) shows the cells in the middle band and in the
two channels.

Global route
------------

The same clock-tree database was routed globally with four sets of layer
adjustments (Metal2, Metal3, Metal4, Metal5). The first two were stopped while
still iterating on overflow::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 17/50

.. list-table::
   :header-rows: 1

   * - adjustments
     - result
     - Metal2 demand
     - Metal4 demand
     - Metal5 demand
   * - 0.65, 0.5, 0.15, 0.15
     - stopped after 9 extra iterations, overflowing
     -
     -
     -
   * - 0.5, 0.3, 0.15, 0.15
     - stopped after 17 extra iterations, overflowing
     -
     -
     -
   * - 0.1, 0.1, 0, 0
     - no overflow
     - 118,736
     - 72,933
     - 1,915
   * - 0.3, 0.2, 0, 0
     - no overflow after 2 extra iterations
     - 96,903
     - 94,608
     - 6,112

Detailed routing from the 0.3, 0.2 route started at 17,632 violations and
fell only to 11,203 in its third pass, 6,859 of them Metal2 shorts::

   Viol/Layer        Via1 Metal2 Metal3 Metal4 Metal5
   Metal Spacing        0   3367     92    114      3
   Short                0   6859    401    352     14

That run was stopped, and three changes went into the next one:

* The pins were placed by script, one every 0.96 um, alternately on Metal2
  and Metal4. place_pins had stacked a Metal4 pin over a Metal2 pin
  (``scan_out[1]`` over ``chunk_command[0]``), and the top's router found no
  access point for the lower one (DRT-0073). No pin lies under a TopMetal1
  strap, because its via stack down to the bottom rail would cross it
  (PDN-0179 otherwise).
* Global placement targets a density of 0.50 instead of 0.60 and is
  routability driven. The cells fill under half of the rows that the SRAMs
  leave, and at 0.60 they packed into three quarters of them.
* Global routing uses 0.5 on Metal2 and 0.3 on Metal3. On the new placement it
  needed 4 extra iterations and then had no overflow, with Metal2 demand at
  73,330, Metal4 at 117,489 and Metal5 at 15,733.

The incremental global route during repair stopped once with an edge usage of
65535 (GRT-0228), so repair now runs on the first route and the design is
routed again from scratch afterwards.

Detailed route
--------------

On the new placement the router started at 17,940 violations in its first
pass and ended the stage with none, after one round of antenna repair. The
log of this run was written into the same file as that of the earlier run,
whose router had not stopped, so only the first and last counts are given
here; the stage's marker file (``6_3_route_drc.rpt``) is empty.

Sign-off of the routed engine
-----------------------------

The first whole sign-off run of the engine (on ``6_3_route`` through
``finish.tcl``) passed routing, DRC, LVS, the gate-level benches, equivalence,
crossings, the grid and IR drop. It failed on timing and on a few items that
the next stage addresses::

   fail setup/func/slow_1p08V_125C: -1.4903 ns, packer_context[175]$_DFFE_PN0P_/Q to u_packer.record_data[14]$_DFF_P_/D
   fail recovery/func/slow_1p08V_125C: -0.21838 ns, rst_n to u_packer.release_pointer[60]$_DFFE_PN0P_/RESET_B
   fail hold/func/fast_1p32V_m40C: -0.029646 ns, matrix_write_data[31]$_DFF_P_/Q to u_matrix.u_macro/A_DIN[31]
   fail nets: 6 nets break an antenna rule: u_encoder.clear_count[9] on Metal4 (ratio 415.98, at most 200.00)
   fail capacitance/func/slow_1p08V_125C: 27 pins over; worst ring_read_data[30]$_DFFE_PN0P_/Q 377.4 fF (at most 300)

The worst setup path ends in a ``sg13g2_nand3_1`` and a ``sg13g2_o21ai_1``
driving 118 and 79 fF of wire, 2.6 ns together. Repair at global route had
left -0.509 ns, and OpenROAD's own extraction of the routed engine read
-0.851 ns, 0.64 ns better than sign-off, which raises the slow corner's
capacitance by 12%.

Repair on the routed wires
--------------------------

The stage ``flow/eco.tcl`` reads the routed engine's parasitics (extracted in a
session of its own, since extraction drops the router's patches from the
database in memory), repairs design rules and timing with a setup margin of
0.65 ns and a load margin of 15% for the difference to sign-off's slow corner,
gives the reset tree larger buffers, and routes again every net of a new,
resized or moved cell. Three attempts failed before the stage ran through:

* Taking the reset tree out with ``remove_buffers`` inside the incremental
  global route stopped the router (GRT-0703, no segment connects to the pin
  position). The tree's 131 buffers are now resized to ``sg13g2_buf_8`` in
  place.
* The diode round after the router stopped on guides that the diodes had made
  stale (DRT-0352, input route guides are congested). Diodes now go in inside
  an incremental global route, and their nets lose their wires.

.. list-table::
   :header-rows: 1

   * - figure (OpenROAD's extraction, slow corner)
     - routed
     - after repair, before routing again
     - final database
   * - setup, core clock (ns)
     - -0.851
     - +0.454
     - -1.187, a path into ``u_input_buffer`` whose nets were routed again
   * - recovery from ``rst_n`` (ns)
     - -1.758
     -
     - -0.567
   * - hold (ns)
     - -0.011
     - +0.054
     - +0.065
   * - nets routed again
     -
     - 1,316
     -
   * - router violations
     - 0
     -
     - 0

Repair saw the routes of the changed nets only as the global router's
estimate, so the routed result fell back on the paths whose nets were routed
again. Sign-off of the repaired engine was worse than that of the routed one,
so the final database is made from routing (``6_3_route``) and the repair
stage stays out of the chain until it converges. A second round of the same
repair was not run.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - routed (``6_3_route``)
     - repaired (``6_4_eco``)
   * - setup, slow (ns)
     - -1.490, 161 endpoints
     - -2.092, 71 endpoints
   * - recovery, slow (ns)
     - -0.218, 16 endpoints
     - -0.920, 203 endpoints
   * - hold, fast (ns)
     - -0.030
     - met
   * - antenna nets
     - 6
     - 1
   * - pins over the capacitance limit, slow
     - 27
     - 29, and 57 over the slew limit
