Engine views without driving cells, and hold on the routed chip
===============================================================

Run top_views lays the chip out again from its floorplan, against engine
views written without the engine's input driving cells, and adds a second
ECO stage on the routed wires, ``6_5_hold`` (``flow/hold.tcl``), after the
balance stage of run top_balance. The engine's layout is that of
engine_rebuild with the fill of engine_fill; only its views were written
again.

Views
-----

The engine's constraints give every input, the clock port too, an
``sg13g2_buf_4`` driving cell. ``write_timing_model`` counts a port's driving
cell into every arc from that port, and ``set_drive 0`` on the clock port
after the constraints did not take it out. The chip then times its own
buffer into the pin once more. ``flow/views.tcl`` now reads the engine's
constraints with ``set_driving_cell`` held back, writes the Liberty view, and
applies the held calls only before the slow corner's session writes the
hand-off SDC, which keeps them. The clock tree paths of the view
(rise and fall averaged, ns):

.. list-table::
   :header-rows: 1

   * - corner
     - before, shortest and longest
     - now, shortest and longest
   * - slow
     - 1.425, 1.691
     - 1.167, 1.449
   * - typical
     - 0.919, 1.108
     - 0.780, 0.977
   * - fast
     - 0.632, 0.776
     - 0.555, 0.698

The view gives the longest path at the late derating and the shortest at
the early one. Taken at the late derating (1.05 / 0.95), the shortest path is
1.290 ns, and the mean of the two is 1.3695 ns, against 1.3693 ns for the
median register arrival measured on the routed engine with an ideal clock
port (top_balance). The clock tree stage (``flow/block_clocks.tcl``) and the
balance stage now both take that mean from the view, through ``view_latency``
in ``flow/common.tcl``; the balance stage's own measurement on the engine's
routed database (``flow/block_latency.tcl``) was dropped. Run again on the
routed database of top_balance, the balance stage placed the same buffers.

Layout
------

The chip ran from its floorplan to its GDS on the committed flow, with the
synthesized netlist of top_rows (its inputs did not change) and the engine's
database of engine_rebuild. Floorplan to placement took 3 minutes, the detail
stage 29, the tree 20, global route 9, detailed route 75 (12 threads), the
balance stage 28, the hold stage 44, and the final database and GDS 24.

The tree stage now aims each engine's pin at 1.690 ns (the top's median of
3.059 ns with placement's parasitics, less 1.369 ns), where top_rows aimed at
1.368 ns with the views' longest path. Engine 0 came to 1.660 ns; engine 1
hangs on the root net itself and came to 2.019 ns, the earliest that its
place allows. Setup of the core clock after the tree and after global route
was -0.958 and -1.834 ns (top_rows: -0.96 and -1.97); global route had no
overflow. The route stage's first detailed route ended at 25 markers (top_rows:
82), its diode round took 245 antenna nets to 4, and it ended at 28 markers.

With the routed wires the top's median came to 2.932 ns, and the balance stage
added 2 buffers ahead of engine 0 (1.285 to 1.528 ns) and 1 ahead of engine 1
(1.367 to 1.514 ns), against a target of 1.562 ns; top_balance had needed 5
and 1. Its router again began at 1,037 violations that the route stage had not
reported, and ended at 3 markers.

Hold stage
----------

``flow/hold.tcl`` extracts the balanced database, then times it in six
sessions of ``flow/hold_paths.tcl``, one for each mode and corner, each with
the mode's constraints as sign-off reads them and the clocks propagated. Every
data pin with less than 0.1 ns of hold slack gets
``sg13g2_dlygate4sd3_1`` cells ahead of it, as many as the worst mode and
corner need at 0.55, 0.36 and 0.25 ns a cell (slow, typical, fast), unless its
setup slack in mode func is under 0.75 ns a cell; none was. The margin is
0.1 ns because sign-off's extraction gave the synchronizers up to 0.06 ns less
slack than the flow's. From ``build/similaun_tr/hold.log``::

   hold: 392 delay cells ahead of 386 pins

A first version, run on the routed database of top_balance, placed 311 cells
ahead of 305 pins. Sign-off on that trial (``--only crossings,slack``) found
hold met in both modes at every corner, at +0.067 ns at worst, and crossings
still passed with the cells ahead of the synchronizers' first stages. Its
rerouted nets broke the antenna rule on 32 nets, where the route stage had
left 8, and one antenna round on that database took them to 1 in 16 minutes;
the stage now ends with one round. A first version of the sessions without
propagated clocks had found none of the synchronizers in mode shift, since
``constraints/similaun_tr/shift.sdc`` leaves the clocks ideal. The sessions
now propagate every clock through the built tree.

In this run the hold stage's first detailed route ended at 3 markers and 46
antenna nets, and its round took them to 2 nets and 6 markers.

Results
-------

Sign-off of the chip, as --only runs with --record (``logic``, ``main``, then
``drc`` and ``lvs`` on the new GDS). The ``function`` run of top_rows reads
only the RTL and the design description, which did not change, and was not
run again.

.. list-table::
   :header-rows: 1

   * - check
     - top_balance
     - top_views
   * - logic
     - pass but size (30,725 cells over 30,000)
     - the same: gatesim 24 of 24, equiv, rtl, structure, crossings pass
   * - slack
     - setup -2.891 ns (1,006 endpoints); hold func -0.034 ns fast (17
       endpoints, into scan data pins); shift -0.462 ns slow (8, the
       synchronizers' first stages)
     - setup -2.930 ns (1,018 endpoints, 1,158 ns in all, worst
       ``u_core.context_address[31]`` to
       ``u_core.u_packet_fifo_control.free_map[20]``); hold met in both modes
       at every corner, +0.085 ns at worst
   * - routing
     - 1 Metal2 short (VDD with ``_15444_``)
     - 1 Metal3 short, VDD with ``_25854_`` at (1543.20, 1137.78) um, and 2
       Metal2 spacing errors between a gated clock net and a register output
       of ``u_dispatcher.g_entry[11]`` at (1233.05, 1271.75) um
   * - antenna
     - 8 nets, worst 403.93
     - 2 nets, 201.87 and 211.22, both on Metal2
   * - electrical
     - 25 slew pins, two register outputs over 300 fF
     - 24 slew pins (worst 4.575 ns against 2.507 ns), the same two register
       outputs (337.6 and 318.8 fF)
   * - power, ir
     - 97.31 mW; pass
     - 97.31 mW; pass
   * - placement, macros, grid, parasitics, corners, clocks, sdc,
       constrained, exceptions, bench, goals
     - pass
     - pass
   * - levels
     - open: the engine's run is OPEN
     - the same

DRC and LVS ran on the new GDS (stream, seal ring, the kit's metal fill and
``scripts/fill.py``, 24 minutes, with the filled engines of engine_fill):

.. list-table::
   :header-rows: 1

   * - check
     - top_balance
     - top_views
   * - lvs
     - 24 of 25 items: 1 short, VDD with ``_15444_``
     - 24 of 25 items, 2,157 s: 1 short, VDD with ``_25854_`` (the output of
       ``_56066_``) near (1540.3, 1135.9) um, at the router's short
   * - drc
     - 3 of 3 items (591 rules with density)
     - 3 of 4 items, 3,266 s: 1 M2.b at (1233.05, 1271.74) um, at the
       router's spacing marker

Own checks of the chip on the new final database (``make``'s ``own-checks``
targets of the chip, each run again; the engine's were not, since its
database did not change):

.. list-table::
   :header-rows: 1

   * - check
     - top_balance
     - top_views
   * - ``clock_tree.similaun_tr.slow``
     - FAIL, core clock skew 1.044 ns; engines +0.059 and -0.042 ns
     - FAIL, core clock skew 1.043 ns (latest at 3.741 ns); medians 2.960 ns
       at the top, 2.947 ns at engine 0 (-0.013 ns), 2.929 ns at engine 1
       (-0.031 ns)
   * - ``clock_tree.similaun_tr.fast``
     - PASS, core clock skew 0.515 ns; engines +0.038 and +0.065 ns
     - PASS, core clock skew 0.529 ns; medians 1.318 ns at the top, engines
       +0.049 and +0.075 ns
   * - ``flat_timing.similaun_tr.slow``
     - FAIL, setup -2.191 ns (TNS -591.4 ns), hold -0.050 ns
     - FAIL, setup -2.112 ns (TNS -635.9 ns), hold +0.019 ns
   * - ``flat_timing.similaun_tr.fast``
     - FAIL, hold -0.049 ns (TNS -0.624 ns)
     - FAIL, hold -0.006 ns (TNS -0.009 ns), inside both engines
       (``matrix_write_data[31]`` into ``u_matrix`` ``A_DIN[31]``, the
       engine's own hold miss of -0.030 ns in its sign-off)
   * - ``scan_shift.similaun_tr``
     - PASS
     - PASS, ``chain0=2877,chain1=2875,chain2=2877,chain3=2873``
   * - ``four_state.similaun_tr``
     - PASS
     - PASS, 0 of 15 outputs unknown over 1,000 cycles
   * - ``utilization.similaun_tr``
     - FAIL, start 52.01%, final 57.49%
     - FAIL, start 52.01%, final 57.61%
   * - ``ir_sum``
     - PASS, 12.89 and 13.36 mV
     - PASS, 12.79 and 13.36 mV against 32.4 mV
   * - ``current_density.similaun_tr``
     - PASS, 0.334
     - PASS, 0.340 of the limit, on Metal1

The layout picture (``runs/similaun_tr_routed.png``) was drawn again from the
new GDS, with the fill layers hidden.

For the next pass
-----------------

* The router's short with VDD and its Metal2 spacing marker stand, and show
  in routing, DRC and LVS. Setup (-2.930 ns) and the electrical misses wait
  for timing repair on the routed wires.
* The balance and hold stages each begin their detailed route at about 1,040
  violations that the route stage had not reported; their origin was not
  found.
* The chip's stage keys were computed before the hold settings were added to
  ``flow/backend_settings.tcl``, so the run's layout stages were kept with
  make's ``-o``; those stages ran on the committed scripts, and a make from a
  clean checkout runs them again.
