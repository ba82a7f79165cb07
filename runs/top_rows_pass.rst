Chip pass with the rows cut under the memories
==============================================

Run top_rows lays the chip out again from the frozen RTL (commit e054d46),
against the routed engine of run engine_rebuild, whose layout and GDS did not
change. It follows run top_frozen_stream (runs/top_frozen_pass.rst), whose
LVS found the grid's Metal1 rails across the top's two memories.

Cause and fix
-------------

The chip's floorplan script placed the stream output's 25 cells FIRM before
the generic floorplan cut the rows at the macros. ``cut_rows`` left the three
rows that held those cells whole, so ``ROW_2``, ``ROW_4`` and ``ROW_6`` (y
385.56 to 404.46 um) spanned the core's width, and their followpin rails crossed
``u_contexts`` and ``u_packet_fifo``. The level's script now defines the
placement as a procedure, which the generic floorplan calls after
``cut_rows``. No row of the new floorplan overlaps a macro.

The floorplan check (``scripts/check_floorplan.tcl``) now fails a row that
runs under a macro. On the last pass's placed database it reports::

   fail: fanout5384 lies within the halo of u_core.u_packet_fifo.u_macro
   fail: row ROW_2 runs under u_core.u_contexts.u_macro
   ...
   fail: row ROW_6 runs under u_core.u_packet_fifo.u_macro
   FLOORPLAN CHECK FAIL similaun_tr: 7 failures

The cell in the halo had been placed on one of the whole rows. The same fault
stopped the project's CI on that commit, where a flop of ``u_input_b`` landed
in the packet FIFO's halo. The damaged chip of ``make check-bad`` now also
carries a row laid across a memory, and the check finds it. The new placed
database passes (``utilization 54.8% of the outline, rows 47.9% full``, four
chains of 1,464, 1,464, 1,464 and 1,461 flops with three lockup latches each).

Other changes for this pass
---------------------------

* Sign-off lists the ``irq_n`` and ``scan_out*`` pads as macro pins, as it
  lists the stream pads, since their 2 pF board load lies beyond the 4 mA
  pad's Liberty limit of 661 fF and within its tables.
* Mode ``shift`` follows a tester's timing on the 40 ns scan clock (inputs
  driven 10 ns into the cycle, outputs strobed 5 ns before its end), in place
  of half the period for every port (doc/floorplan.rst, section Port budgets).
  Timed on the last pass's routed database with the flow's extraction at the
  slow corner, shift then had +6.11 ns setup and +0.02 ns hold; the SPI
  output, which its falling-edge register launches at mid-cycle, had +8.0 ns.
* The chip's GDS gets Activ and GatPoly fill outside every cell, and Metal2,
  Metal3 and Metal5 fill between routes, after the kit's metal fill
  (``scripts/fill.py``, rules from the SG13G2 Layout Rules, sections 5.6, 5.9
  and 5.18). On the last pass's GDS, counted per 800 um window stepped by
  400 um by a KLayout script that is not part of the repository (it agreed
  with the sign-off's density report on the last pass's failing windows),
  Activ went from 27.97% to 36.19% (worst window 0.0% to 29.98%) and
  GatPoly from 8.85% to 17.06%, in 3 minutes. The engines get no fill from the
  top, because their own sign-off covers their GDS as it stands.

Layout
------

The clock tree stage came out close to the last pass, with 43,728 instances
as before; after global route the slow corner read 0.23 ns worse, with a
lower total.

.. list-table::
   :header-rows: 1

   * - stage, one corner at a time
     - run top_frozen_stream
     - run top_rows
   * - after the clock tree (placement parasitics)
     - setup -0.958 ns (TNS -134.6 ns), hold +0.10 ns slow, +0.03 ns fast
     - setup -0.96 ns (TNS -134.7 ns), hold +0.10 ns slow, +0.05 ns fast
   * - after global route (global-route parasitics)
     - setup -1.74 ns (TNS -482.9 ns), hold -0.03 ns fast
     - setup -1.97 ns (TNS -462.7 ns), hold +0.08 ns slow, -0.07 ns fast
   * - global route overflow
     - 0
     - 0

The detail stage's repair again strung rebuffers (97 lines of ``6_detail_setup.rpt`` name
a rebuffer), and the stage took 52 minutes against 23 on
the last pass, with a CI trial and the fill work beside it on the machine.

Detailed route, final database and GDS
--------------------------------------

The route stage (12 threads) ran from 17:14 to 18:54. The first routing ended
at 61 markers after nine passes; the antenna check then found 245 nets, and
257 diodes went in; the second routing ended at 82 markers (126 on the last
pass). Wire length 4,648,010 um, 365,355 vias. The GDS was streamed, sealed
and given the kit's metal fill as before, then the new fill of
``scripts/fill.py`` (2 min 30 s)::

   front end, 4.0 um boxes: 48378 of each, 0.774 mm2 each
   front end, 2.0 um boxes: 5588 of each, 0.022 mm2 each
   Metal2: 0.144 mm2 of fill in 0.543 mm2 free, 30 boxes dropped
   Metal3: 0.152 mm2 of fill in 0.503 mm2 free, 48 boxes dropped
   Metal5: 0.193 mm2 of fill in 0.529 mm2 free, 8 boxes dropped

.. image:: similaun_tr_routed.png

(``make runs/similaun_tr_routed.png``: the final GDS with the kit's layer
colours, fill left out.)

Sign-off
--------

``signoff run`` ran on the chip as five runs with ``--only`` and
``--record``, each with its own folder: the function checks without gatesim
(before the layout ended); the logic checks with gatesim; the layout, timing
and project checks with the bench; drc; lvs. The first three wrote their
figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - run top_frozen_stream
     - run top_rows
   * - lock, design, bench, coverage, mutants, gatesim, equiv, rtl,
       structure, crossings, placement, macros, grid, parasitics, corners,
       clocks, sdc, constrained, exceptions, power, ir, goals
     - pass (goals not judged)
     - pass; power 97.25 mW, IR drop 1.056% (12.67 mV)
   * - setup, slow corner, mode func
     - -3.072 ns, 995 endpoints, -1,131 ns in all
     - -2.891 ns, 1,005 endpoints, -1,108 ns in all, worst
       ``u_parser.credits[2]`` to ``u_core.chunk_data[48]``
   * - hold, mode func
     - -0.031 ns fast (9 endpoints), -0.012 ns typical
     - -0.033 ns fast (15 endpoints), -0.020 ns typical, -0.004 ns slow,
       into scan data pins
   * - mode shift
     - output setup -11.291 ns at ``spi_miso``, recovery -0.345 ns, removal
       -2.251 ns (136 endpoints), input hold -3.212 ns (32 endpoints)
     - met at the ports with the tester's timing; hold -0.460 ns slow, -0.301
       ns typical and -0.208 ns fast, from the stream input FIFOs' read
       pointer registers into their synchronizers' first stages
   * - electrical
     - 37 pins over the slew limit (5 of them the scan_out and irq_n pads),
       one output at 329.3 fF
     - 25 pins over the slew limit at the slow corner (worst 4.209 ns against
       2.507 ns), two register outputs at 333.1 and 322 fF; the pads pass as
       macro pins
   * - routing
     - 12 Metal2 spacing, 7 Metal2 shorts, 3 Metal3 shorts, 7 shorts in the
       trace
     - 4 Metal2 spacing and 8 Metal2 shorts (one with VDD), 3 shorts in the
       trace; 50 port nets on TopMetal2 at the bond pads, as before
   * - antenna
     - 6 nets, worst 390.73
     - 8 nets, worst ``u_core.u_mux.g_prefetch[2].stored[5]`` at 403.93 on
       Metal4
   * - size
     - 30,725 cells over 30,000
     - the same
   * - levels
     - open: the engine's run is OPEN
     - the same
   * - record
     - no recording run
     - recorded by each run; the pending row was removed
   * - lvs
     - 22 of 25 items: 5 shorts at router markers, and 2,837 and 4,085
       faults at the edges of the top's two memories
     - 24 of 25 items, in 2,615 s: 3 shorts at the router's markers (VDD with
       ``_15444_``, and two signal nets with clock nets)
   * - drc
     - 10 of 13 items fail: 5,820 M1.b, 1,760 M1.e and 3 NW.b1 on the uncut
       rows, 11 M2.b, and Activ, GatPoly, Metal2, Metal3 and Metal5 density
     - 4 of 7 items fail, in 4,164 s: 2 M2.b at the router's markers, and
       Metal2, Metal3 and Metal5 coverage under 25% in 7, 4 and 1 windows
       (worst 18.1%, 20.4% and 22.6%, each at (400, 1600) um over engine 0);
       Activ and GatPoly density pass

The drc and lvs runs record no figure of their own, so their ``record``
item reports an error (``the checks that ran gave no figure``); the other
runs' ``record`` items failed only on the pending row, which was then
removed. Every density window that still fails overlaps an engine, where the chip's
fill does not reach and the engines' own GDS has none.

The shift-mode hold misses are paths between the two sides of an
asynchronous FIFO, which in mode ``shift`` share the scan clock through the
byte-clock and core trees. They were hidden behind the stream inputs' hold
misses of the last pass, which were the worst in that mode. The first stages
are scan flops (``sg13g2_sdfrbpq_1``) whose SCE is high in this mode, so they
load SCD; the cell's Liberty checks hold at D with no condition on SCE, and
the sign-off times it.

For the next pass
-----------------

* Repair timing on the routed chip by a scripted ECO stage (setup -2.891 ns;
  the global route stage has none), and remove the rebuffer chains that the
  detail stage's repair builds again.
* Mend the shift-mode hold misses at the stream input FIFOs' synchronizers
  with delay cells on the first stages' data pins.
* Give the engine its own fill (``scripts/fill.py`` fills a block without a
  seal ring inside its outline), and sign it off again: the chip's density
  windows over the engines hold only the engines' own metal.
