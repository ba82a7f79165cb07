Engine clocks balanced on the routed chip
=========================================

Run top_balance adds a scripted ECO stage, ``6_4_balance``
(``flow/balance.tcl``), between the chip's detailed route of run top_rows and
its final database. It follows the finding of runs/engine_fill.rst that both
engines' registers were clocked before the top's after routing.

Cause
-----

The clock tree stage hangs each engine's clock pin on a tree net chosen with
placement's parasitics, against the latency that the engine's Liberty view
gives. Two things moved the result:

* The routed wires: the tree stage estimated engine 0's pin at 1.133 ns and
  engine 1's at 1.995 ns (slow corner); with the routed chip's extraction they
  came at 0.964 and 1.277 ns.
* The view: its clock tree paths count a ``sg13g2_buf_4`` driving cell on the
  engine's clock port, about 0.17 ns too long at the slow corner
  (runs/engine_fill.rst).

The clock tree check on run top_rows put engine 0's median register arrival
0.524 ns and engine 1's 0.207 ns before the top's at the slow corner.

The stage
---------

``flow/balance.tcl`` reads the routed chip (``6_3_route``) at the slow corner
with its extracted wires (``flow/extract.tcl`` in a session of its own). The
engine's median register arrival comes from its routed database and SPEF
with the clock port driven ideally and the levels' own derating
(``flow/block_latency.tcl``): 1.369 ns at the slow corner, where the view's
clock tree paths give 1.436 to 1.724 ns. The top's registers' median arrival
is 2.858 ns. Buffers (``sg13g2_buf_8``) then go in one at a time between each
engine's clock buffer (``clkblock_*``) and its clock pin, each measured,
until the pin is within half a buffer's delay of the median less the engine's
latency; a late engine would only be reported. Only the plain fill cells are
removed for room, since ``remove_fillers`` would take the decap cells too
(class CORE SPACER; the repair stage ``flow/eco.tcl`` still calls it). The
existing cells are locked while the new ones are legalized, and the nets of
new or moved cells are routed again. From ``build/similaun_tr/balance.log``::

   top registers: 5865, median arrival 2.858 ns
   u_core.u_engine0: clock pin at 0.964 ns, target 1.489 ns (block median 1.369 ns), 5 buffers, now 1.500 ns
   u_core.u_engine1: clock pin at 1.277 ns, target 1.489 ns (block median 1.369 ns), 1 buffers, now 1.421 ns
   balance: 8 nets routed again: ...

The incremental global route and the detailed router on 12 threads took the
stage's 24.5 minutes. The router's first three passes reported 1,039, 1,038
and 1,038 violations (598 Metal1 and 433 Metal2 spacing, 8 shorts), which the
route stage had not reported after its last pass; the fourth pass brought
them to 31, and the router ended its eighth pass at 2 (one Metal2 spacing, one
short), where the route stage had ended at 82. Where the 1,039 came from was
not found. A first attempt of the stage, with ``remove_fillers``, was
stopped in the router's third pass at the same count.

Results
-------

Own checks, on the new final database with the engine's (``make``'s
``own-checks`` targets of the chip, each run again):

.. list-table::
   :header-rows: 1

   * - check
     - top_rows
     - top_balance
   * - ``clock_tree.similaun_tr.slow``
     - FAIL, core clock skew 1.502 ns; engines -0.524 and -0.207 ns against the
       top's median
     - FAIL, core clock skew 1.044 ns (latest at 3.701 ns); medians 2.875 ns at
       the top, 2.933 ns at engine 0 (+0.059 ns), 2.833 ns at engine 1
       (-0.042 ns)
   * - ``clock_tree.similaun_tr.fast``
     - PASS, core clock skew 0.683 ns; engines -0.205 and +0.003 ns
     - PASS, core clock skew 0.515 ns; medians 1.267 ns at the top, 1.305 ns
       at engine 0 (+0.038 ns), 1.332 ns at engine 1 (+0.065 ns)
   * - ``flat_timing.similaun_tr.slow``
     - FAIL, setup -2.191 ns (TNS -592.9 ns), hold -0.198 ns
     - FAIL, setup -2.191 ns (TNS -591.4 ns), hold -0.050 ns
   * - ``flat_timing.similaun_tr.fast``
     - FAIL, hold -0.069 ns (TNS -0.633 ns)
     - FAIL, hold -0.049 ns (TNS -0.624 ns)
   * - ``scan_shift.similaun_tr``
     - PASS
     - PASS, ``chain0=2877,chain1=2875,chain2=2877,chain3=2873``
   * - ``four_state.similaun_tr``
     - PASS
     - PASS, 0 of 15 outputs unknown over 1,000 cycles
   * - ``utilization.similaun_tr``
     - FAIL, start 52.01%
     - FAIL, start 52.01% (placement unchanged), final 57.49%
   * - ``ir_sum``
     - PASS, 12.79 and 13.35 mV
     - PASS, 12.89 and 13.36 mV against 32.4 mV
   * - ``current_density.similaun_tr``
     - PASS, 0.334
     - PASS, 0.334 of the limit, on Metal1

Sign-off of the chip, as --only runs with --record: ``logic`` (gatesim,
size, equiv, rtl, structure, crossings, frozen) and ``main`` (bench,
placement, macros, grid, routing, antenna, power, ir, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels,
goals, faults), then ``drc`` and ``lvs`` on the new GDS. The ``function``
run of top_rows (lock, design, bench, coverage, mutants) reads only the RTL
and the design description, which did not change, and was not run again.

.. list-table::
   :header-rows: 1

   * - check
     - top_rows
     - top_balance
   * - logic
     - pass but size (30,725 cells over 30,000)
     - the same: gatesim 24 of 24, equiv, rtl, structure, crossings pass
   * - slack
     - setup -2.891 ns (1,005 endpoints); hold func -0.033 ns fast (15),
       -0.020 ns typical, -0.004 ns slow; shift -0.460 ns slow
     - setup -2.8907 ns (1,006 endpoints, 1,107 ns in all); hold func
       -0.0344 ns fast (17 endpoints, into scan data pins), -0.0240 ns typical
       (7), -0.0023 ns slow (2); shift -0.462 ns slow (8), the same
       synchronizer first stages
   * - routing
     - 4 Metal2 spacing errors, 8 Metal2 shorts, 3 shorts in the trace
     - 1 Metal2 short, VDD with ``_15444_`` at (1542.72, 1281.42) um, which is
       also the trace's one short; 50 port nets on TopMetal2 at the bond pads
       as before
   * - antenna
     - 8 nets, worst 403.93
     - 8 nets, worst ``u_core.u_mux.g_prefetch[2].stored[5]`` at 403.93 on
       Metal4
   * - electrical
     - 25 slew pins, two register outputs over 300 fF
     - the same
   * - power, ir
     - 97.25 mW; pass
     - 97.31 mW; pass
   * - placement, macros, grid, parasitics, corners, clocks, sdc,
       constrained, exceptions, bench, goals
     - pass
     - pass
   * - levels
     - open: the engine's run is OPEN
     - the same

DRC and LVS ran on the new GDS (stream, seal ring, the kit's metal fill and
``scripts/fill.py``, 23 minutes, with the filled engines of engine_fill):

.. list-table::
   :header-rows: 1

   * - check
     - top_rows_fill
     - top_balance
   * - lvs
     - 24 of 25 items, 2,193 s: 3 shorts at the router's markers
     - 24 of 25 items, 2,318 s: 1 short, VDD with ``_15444_`` near
       (1543.7, 1279.5) um; the two signal nets shorted to clock nets are
       gone
   * - drc
     - 1 of 4 items fails: 2 M2.b at the router's markers
     - the deck's items pass, 3,133 s (591 rules with density); the run
       failed only on its pending row, which nothing matched any more, and
       the row was removed

A second drc run with the row removed (``--only drc --record``) passed:
``PASS  drc  3 of 3 items passed, 3140 s``. Its record item reports an error,
since drc gives no figure, as in every drc run.

The layout picture (``runs/similaun_tr_routed.png``) was drawn again from the
new GDS, with the fill layers hidden.

For the next pass
-----------------

* The one short (VDD with ``_15444_``), 8 antenna nets and the electrical
  misses stand; timing repair on the routed wires is still to come.
* The views' clock driving cell (runs/engine_fill.rst) is unchanged: fixing it
  changes the chip's layout from its floorplan on.
* ``flow/eco.tcl`` removes the decap cells with ``remove_fillers``; it is not
  part of any final database.
