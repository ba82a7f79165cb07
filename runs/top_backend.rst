Chip clock tree and routing
===========================

The chip's first pass from placement to GDS ran on an intermediate state of
the RTL, with the dispatcher's corrected state handling in an earlier form
than the frozen RTL of commit e054d46 (``rtl/input_parser.sv`` changed again
after the pass had started). The engines
are the hardened block's views after its clock tree
(``build/slice_engine/abstract/``), with windows in their obstructions over
the pins.

Floorplan changes
-----------------

Three faults of the floorplan showed before the first global route:

* ``u_contexts`` stood between the southwest logic and engine 0's pins, and
  the earlier global route detoured through the pad ring
  (runs/top_strip_route.rst). Both top SRAMs now stand on the south edge.
* The router found no access point for ``u_engine0/chunk_command[0]``
  (DRT-0073). Moving the engine by a track or swapping the two engines left
  the fault with ``u_engine0``, so it was not the place. The cause is the
  abstract's obstruction, which covers every pin of the block
  (``write_abstract_lef -bloat_occupied_layers``); ``flow/open_pins.tcl`` now
  opens a window one track around each pin on its layer.
* The forwarded byte clock reached its pad 1.0 ns ahead of the data after
  placement, because the 16 mA pad rises into 10 pF about 3 ns slower than
  it falls. Six ``sg13g2_dlygate4sd3_1`` (0.24 to 0.42 ns each) now hold the
  clock back; the stream outputs then met the window at +0.034 ns.

Clock tree
----------

The tree from the clock pad holds the top's 2,632 registers, 119 clock gates
and both engines. With both corners in one session, the flow gives the divided
byte clock the slow corner's latency up to its divider at the fast corner too,
so it reported hold misses of 2.3 ns into the stream output registers that do
not exist at any single corner. Hold repair then delayed the reset tree and
left recovery misses of 1.4 ns. The layout flow now drops hold checks into
that clock; sign-off checks them one corner at a time. For the same reason the
flow's figures for the stream outputs after the tree are not used.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - 6_detail (ideal core clock, byte clock propagated)
     - -0.510
     - -3.448
     - -4.610
   * - 6_1_cts
     - -3.140 (stream outputs; core clock -0.715)
     - -28.397
     - -7.633 (stream outputs, both corners mixed)
   * - 6_2_grt, global-route parasitics
     - -17.222
     - -2609.268
     - -4.704

Global route
------------

Global routing reached no overflow after about 30 extra iterations::

   Metal2          457442        171126           37.41%             0 /  0 /  0
   Metal4          981893        287677           29.30%             0 /  0 /  0
   Total          3324722        823191           24.76%             0 /  0 /  0

Design repair on global-route parasitics had not ended its first pass after
15 minutes: every repeater reroutes its net over the whole die
(``FastRouteCore::getOverflow2Dmaze`` under ``updateDirtyRoutes`` in the
process's stack). The chip's global route stage (``flow/global_route_chip.tcl``)
therefore repairs nothing, and the nets that global routing takes around the
engines keep the drivers that placement gave them. The worst path after global
routing runs from ``u_core.u_mux.engine`` through an ``sg13g2_o21ai_1`` and an
``sg13g2_nor3_1`` of 9.9 and 12.3 ns.

Placement of the frozen RTL
---------------------------

The frozen RTL (commit e054d46) was placed through detailed placement in a
separate checkout with the same scripts and the engine views above, to time
the corrected dispatcher. After detailed placement, at the slow corner with
an ideal core clock::

   Endpoint: u_core.u_dispatcher.g_parser[1].u_parser.adaptation_control[0]$_DFFE_PN0P_  -0.277 slack (VIOLATED)
   Endpoint: ts_out_data[2] (output port clocked by ts_out_pin)                           -0.347 slack (VIOLATED)

Both are within 5% of the period (0.46 ns). The stream outputs are timed with
their two clocks propagated and the six delay cells in the forwarded clock.

.. list-table::
   :header-rows: 1

   * - RTL
     - setup WNS, core clock (ns)
     - stream outputs (ns)
     - TNS (ns)
     - cells
   * - before e054d46 (first pass)
     - -0.510
     - -0.094
     - -3.448
     - 38,921
   * - frozen (e054d46)
     - -0.277
     - -0.347
     - -1.688
     - 38,876

Detailed route
--------------

The chip's router stops after nine passes (``route_end_iteration`` 8), since
its first passes take most of an hour. The diode round then reopened the
layout, and the second routing ended at 102 violations, all on Metal2 to
Metal4::

   violations by pass: 30832 11305 10960 1054 349 170 98 65 55
   after 207 antenna nets got diodes: 7294 898 704 176 130 119 114 102 102

   Viol/Layer      Metal2 Metal3 Metal4
   Metal Spacing       45      3      0
   Short               39     13      2

The final database (``finish.tcl``, OpenROAD's extraction) reads setup
-13.554 ns, TNS -2,836 ns and hold -4.416 ns with both corners loaded, the
latter two mixed by the divided clock's latency as above. The GDS was
streamed with the engines' and the pads' layouts (313 cells, no cell without
layout), given the kit's seal ring on the die's edge, and filled with the
kit's metal fill. Activ and GatPoly fill were left out, because that step
does not end in reasonable time on a die of this size.

Sign-off of the first pass
--------------------------

The chip's checks ran as four parallel sign-off runs (drc; lvs; the benches,
coverage, mutants, gate-level runs and rtl; everything else), and grid, power,
IR drop and crossings ran again once the supply pads' feed points and the
crossings of the final netlist's names were in ``signoff/similaun_tr.toml``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, slow
     - -16.009 ns, 1,667 endpoints, -4,413 ns in all
   * - hold
     - -5.692 ns (slow), -1.275 ns (fast), staging registers into the stream
       output registers
   * - recovery and removal
     - -1.169 ns and -3.749 ns
   * - pin slew and capacitance, slow
     - 1,950 pins over the slew limit, 497 over 300 fF
   * - routing
     - 38 markers in sign-off's check, 10 shorts in its trace
   * - antenna
     - 6 nets, worst ratio 423
   * - static IR drop
     - 1.07% (12.9 mV), fed at the supply pads; with the engine's own drop
       13.55 mV against 32.4 mV (``ir_sum``)
   * - power at the workload
     - 95.8 mW, each engine counted with its own run's 30.1 mW
   * - benches, coverage, mutants, grid, crossings, equivalence of the
       engines' ports aside
     - pass
   * - gate-level runs
     - soft_reset and reset_sending fail on the first pass's netlists, which
       predate the last dispatcher change

The setup misses come from nets that global routing takes round the engines
and that keep placement's small drivers, since the chip's global route stage
has no repair. The hold misses into the stream output registers are real at
every corner: ``ts_out_clk`` leaves a divider register at a leaf of the core
tree and passes the clock mux and a tree of its own, so it arrives about 3 ns
after the core clock at the staging registers.

LVS of the filled GDS passed 23 of 25 items: Magic's extraction finds 5
shorts, where the router left its markers, and the engine inside is not taken
as clean, because the engine's own run marked its drc and lvs checks failed on
stale rows of ``signoff/pending`` although every rule and comparison passed.
DRC with the kit's main rules was started on the filled GDS; a first run with
the extra rules too was stopped, since on a die of this size they take over an
hour.
