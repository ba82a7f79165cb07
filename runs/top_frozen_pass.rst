Chip pass on the frozen RTL
===========================

The chip was laid out again from the frozen RTL (commit e054d46) on the
outline at freeze (die 3,112 um, box 2,412 um), against the routed engine's
views. The engine's layout scripts did not change; the engine was rebuilt from
RTL on a new machine (run engine_rebuild) and gave the figures of run
engine_corners_2 again: the flow's final report (``6_final.rpt``, setup
-0.851 ns, hold -0.011 ns, 103,216 instances), its sign-off run (SIGNOFF OPEN,
27 checks passed; antenna, slack and electrical open, with setup -1.490 ns and
6 antenna nets, as before), and every own check's result line. The chip's
clock tree stage also repeated the previous attempt's figures exactly.

Changes from the first pass
---------------------------

* Scan stitching inserts a lockup latch (``sg13g2_dllrq_1``, reset tied
  high) where a chain leaves one clock tree for another. Each chain enters and
  leaves one run of byte-clock, SCLK or output-clock flops and then goes on into
  an engine, so it holds three latches::

     scan domain ts_out_clk: 10 flops
     scan domain ts_b_clk: 366 flops
     scan domain spi_sclk: 112 flops
     scan domain ts_a_clk: 366 flops
     lockup latch lockup_0_1 after u_core.u_mux.g_ring\[0\].counter\[5\]$_DFF_PN0_ in chain 0
     ...
     scan chain 3 from scan_in[3] to u_engine1/scan_in[1]: 1461 flops

* The flow did not propagate the core clock after the tree in the stages that
  follow it, so the first pass's global route and final reports were timed with
  an ideal core clock. The chip's constraints now propagate every clock once the
  tree is built.
* Design repair after the tree buffers every net over 500 um (1,665 nets,
  2,426 buffers), since the chip's global route stage has no repair and the
  router takes nets round the engines.
* The engine's LEF abstract (``write_abstract_lef``) gives its pins no antenna
  values, so the chip's antenna check saw no gate behind an engine input and
  would pass any length of top-level wire into it. The views now write into
  each signal pin the gate area (inputs) and diffusion area (outputs) of the
  cells that its net reaches inside the engine, from the cells' and memories'
  own LEFs (``flow/pin_antennas.tcl``): 150 of the engine's 152 signal pins
  got values; ``ring_release_words[6]`` and ``test_mode`` reach no gate inside.
* Laying the chip out against the routed engine made ``make ci`` route the
  engine first, over an hour. ``make ci`` now lays the chip out through
  placement against views written from the engine's placed database
  (``ENGINE_VIEWS_FROM=6_detail``, placement parasitics), and ``make
  signoff`` keeps the routed engine's. A trial of ``.ci/run`` on a fresh clone
  took 20 minutes and passed.
* The chip's detailed routing runs on twelve threads, the engine's still on
  eight; each level's count is fixed, so its results repeat.

Clock tree
----------

Timed one corner at a time after the tree (placement parasitics), the first
attempt showed two faults that the flow's two-corner figures hide:

* The tree builder took no account of the engines' own insertion delay
  (1.69 ns at the slow corner, from the engine's view). Their clock pins were
  reached at 2.87 and 2.94 ns, so the engines' registers came about 1.3 ns
  after the top's (median 2.94 ns).
* The stream outputs missed hold by 1.60 ns at the slow corner, with setup
  slack of 4.94 ns: the six delay cells in the forwarded clock, sized after
  placement, held the clock back too far once the data registers had their
  own tree. The stream output registers also missed hold by 1.46 ns (slow) and
  0.65 ns (fast) from the core-clock staging registers, because their divided
  clock comes later. The flow cannot repair that hold, since with both corners
  loaded it sees the slow corner's divider latency at the fast corner too.

``flow/block_clocks.tcl`` now gives each engine's clock pin a buffer of its
own, fed from the tree net that brings it closest to the median arrival less
the engine's insertion delay. One delay cell stays in the forwarded clock, and
four delay cells go ahead of each stream output register's data input.

.. list-table::
   :header-rows: 1

   * - after the tree, slow corner
     - first attempt
     - final
   * - engine 0 clock pin (target 1.25 ns)
     - 2.87 ns
     - 1.21 ns
   * - engine 1 clock pin (target 1.25 ns)
     - 2.94 ns
     - 2.04 ns
   * - setup WNS, core clock
     - -0.175 ns
     - -0.217 ns (TNS -1.33 ns)
   * - hold WNS, slow and fast
     - -1.60 and -0.65 ns
     - +0.08 and +0.04 ns

Engine 1 lies over 2 mm from the clock pad, and the earliest tree net within
reach still brings its pin 0.79 ns late, so engine 1's registers are clocked
about 0.8 ns after the top's. Engine 0 is within 0.05 ns. The stream output
registers' four delay cells also went ahead of one lockup latch, which the
output clock drives too; that path is a scan path with ample slack.

The scan shift check (``scripts/scan_shift.py``) ran on the netlist of the
clock-tree database with the engine's final netlist and passed with the
latches in place: ``PASS scan_shift.similaun_tr
chain0=2877,chain1=2876,chain2=2876,chain3=2873,falling=0/0/1/0``.

Global route: the engines block the channel
-------------------------------------------

Global routing of the clock-tree database did not converge. The first attempt
was ended by a machine stop at its 26th extra iteration. The second
(top_frozen_grt) ran all 49 extra iterations, and the router then took the
non-default rule off a clock net and started another 50; it was stopped at the
22nd of those, after 1 hour 55 minutes. The router prints no overflow figure
between iterations, so a diagnostic run of the same stage with three extra
iterations (top_frozen_grt_diag, ``scripts/grt_congestion.tcl``) wrote the
congestion report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          461002        152516           33.08%             1 /  9 / 6861
   Metal3          759351        206675           27.22%             8 /  1 / 7227
   Metal4          995139        239963           24.11%             1 / 12 / 3933
   Metal5         1152675         85564            7.42%             6 /  2 / 424
   Total          3368167        684718           20.33%            16 / 24 / 18445

Of its 10,665 overflowing routing cells, 9,676 lie over the engines, where
the capacity is zero (5,244 over engine 0, 4,432 over engine 1), and most of
the other 989 lie in the channel between them (x 1,380 to 1,730 um, y 1,200
to 1,700 um). The picture below (generated by ``make
runs/similaun_tr_congestion.png``: ``scripts/layout_picture.py`` with the
congestion report) draws each overflowing cell in red over the placement:

.. image:: similaun_tr_congestion_before_waist.png

(This picture was made with that target's commands on the floorplan of
commit f287163, before the waist blockage below; the target now draws the
layout with the blockage.)

Two kinds of net cross the engines:

* nets between the south-west block and the channel's narrow arm, such as
  ``net10494`` from a repeater at (960, 1,323) under engine 0 to one at
  (1,421, 1,977) in the arm, which leave the channel's waist over engine 0's
  south-east quarter;
* the stream output pads on the east edge, beside engine 1, such as
  ``ts_out_data[7]`` at (2,792, 1,440) from a buffer at (1,678, 1,482), which
  run straight across engine 1.

The engine's views now come from its routed database, whose abstract
(``write_abstract_lef -bloat_occupied_layers``) blocks Metal2 to Metal5 over
the whole engine, since the engine routes signals on all four. The first pass
had been laid out against views written after the engine's clock tree, when
only its grid was drawn, so its router was free to use Metal2 to Metal4 over
the engines; it converged after about 30 extra iterations, and its wires over
the engines would cross the engines' own routing in the GDS. The 10 shorts in
the first pass's sign-off trace and the 5 in its LVS may come from these; that
was not checked. With the engines closed to it, all traffic between the
south-west block and the arm must pass the channel's waist, about 270 um of
rows between the engines' halos, and the channel is itself full of logic.

Fixes tried at global route, from the same clock-tree database or from the
floorplan, with three extra iterations each to compare:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - total overflow after three extra iterations
   * - top_frozen_grt_diag
     - none (Metal2 0.5, Metal3 0.3)
     - 18,445
   * - top_frozen_grt_adjust
     - global-route adjustments of 0.3 on Metal2 and 0.15 on Metal3
     - 7,205 (3,931 of 4,699 overflowing cells over the engines)
   * - top_frozen_waist_grt
     - a partial placement blockage of 30% over the channel's waist between the
       engines' halos (x 1,420.5 to 1,689.9 um, y 1,367.1 to 1,913.5 um), as over
       the arm; floorplan to global route again
     - 1,251, all on Metal3 over engine 1
   * - top_frozen_waist_adjust
     - the waist blockage and the lower adjustments together
     - 1,251, the same cells

With the waist blockage, the overflow left is nine nets of capacity-zero cells
across engine 1, 139 cells each: the stream output pad nets (``core_ts_out_clk``
and eight repeater nets of the stream outputs) running straight from the
output stage west of engine 1 to the pads on the east edge. Everything else
routes:

.. image:: similaun_tr_congestion.png

The blockage costs timing. After the tree, one corner at a time with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - slow corner
     - top_frozen_cts
     - top_frozen_waist_cts
   * - setup WNS, TNS
     - -0.217 ns, -1.33 ns
     - -1.238 ns, -171.2 ns
   * - worst path
     - core clock
     - ``u_core.u_dispatcher.g_parser[1].u_parser.chunk_bytes[0]`` to
       ``u_core.chunk_data[39]``, the engines' chunk interface
   * - hold, slow and fast
     - +0.08 and +0.04 ns
     - +0.11 and +0.04 ns

The chunk interface registers that placement had put in the waist now lie
further from the engine pins. The blockage stays in the floorplan
(``waist_region`` and ``waist_density`` in the chip's settings), since a
global route that converges comes before timing; its density was not tuned.

The stream output beside the east pads
--------------------------------------

The architecture's strip under engine 1 carries the output stream to the east
pads, but placement had put the output stage in the channel west of engine 1,
and its pad nets' repeaters (``repair_design`` at a maximum wire length of
500 um) stood on the engine's west edge, from where the nets could only cross
it. The floorplan now places the stream output's pin side at the south strip's
east end (``stream_region``, x 2,540 to 2,725 um, y 385 to 515 um, below
engine 1's halo): a ``sg13g2_buf_16`` driver on each of the eleven pad nets,
the output registers or the delay cell before each driver, the divided
clock's register, its clock mux and the forwarded clock's inverter, 25 cells
on every other row with 8 um between them, held FIRM. A region for the global
placer was tried first; it counts every fixed cell of the core into the
region's area and diverges (GPL-0304). The pad nets are kept from repair
(``set_dont_touch``), so that each runs from its driver east into the gap
between the core and the pad ring and north to its pad.

Run top_frozen_stream, floorplan to global route, the waist blockage kept:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - output window at 6_detail, one corner at a time (placement parasitics)
     - setup +1.596 ns (slow) and +1.689 ns (fast), hold +1.951 ns and
       +2.471 ns; with both corners loaded the flow reads -1.412 ns at
       ``ts_out_start``, the divided clock's mixed latency
   * - after the tree, one corner at a time (placement parasitics)
     - setup -0.958 ns (TNS -134.6 ns) at the slow corner, worst
       ``u_core.engine_ready[1]`` to ``u_core.chunk_data[48]``, a path of
       about 40 cells through the dispatcher's selection into the chunk
       register; hold +0.10 ns (slow) and +0.03 ns (fast)
   * - global route
     - no overflow after 1 min 34 s of routing; 313 antenna violations, none
       after five rounds of jumpers and diodes
   * - after global route, one corner at a time (global-route parasitics)
     - setup -1.74 ns (TNS -482.9 ns) at the slow corner, hold +0.13 ns (slow)
       and -0.03 ns (fast); the stage has no repair (flow/global_route_chip.tcl)

The detail stage's repair again strung rebuffers: on the worst path of
6_detail (``u_core.engine_ready[0]`` to ``u_core.chunk_data[29]``) 32
``sg13g2_buf_1`` rebuffers in a row take 3.5 ns. The stage removes such chains
once and repairs again, and the second repair built this one. The worst path
after the tree (above) has no rebuffer on it.

Detailed route, final database and GDS
--------------------------------------

The route stage (12 threads, nine passes, then one round of antenna repair
and nine passes again) ran from 10:48 to 12:42 on this machine. The first
routing ended at 87 violations; the antenna check then found 251 nets, and
265 diodes went in; the second routing ended at 126 markers (78 Metal2
spacing, 36 Metal2 shorts, 5 Metal3 spacing, 6 Metal3 shorts, 1 Metal4
short). Wire length 4,638,702 um, 365,806 vias. The final database has
44,275 instances without fill and decap. The GDS was streamed with the pads',
bond pads' and engines' layouts (313 cells, no error), given the kit's seal
ring and its metal fill (Metal1 to Metal5; Activ and GatPoly fill left out as
on the first pass). The chip's views were written one corner a session; the
view step first stopped in ``open_pins``, which is for a partition's pins on
its south edge, and now runs only for partitions.

.. image:: similaun_tr_routed.png

(``make runs/similaun_tr_routed.png``: the final GDS with the kit's layer
colours, fill left out.)

Sign-off of the frozen pass
---------------------------

``signoff run`` ran on the chip as five parallel runs with ``--only``, each
with its own folder: the function checks; the logic checks; the layout,
timing and project checks; drc; lvs. The stale rows of ``signoff/pending``
that these runs reported (equiv, rtl, gatesim, clocks) were removed, and
equiv, rtl, gatesim and clocks were run again without them.

.. list-table::
   :header-rows: 1

   * - check
     - result (run top_frozen_stream)
   * - lock, design, bench, coverage, placement, macros, grid, power, ir,
       parasitics, corners, sdc, constrained, exceptions, crossings,
       structure
     - pass
   * - equiv, rtl, gatesim
     - pass; equivalence now holds the engines' scan inputs at 0
       (``[[inserted]]``), and the first pass's gate-level and RTL misses
       are gone with its intermediate RTL
   * - clocks
     - pass
   * - setup, slow corner, mode func
     - -3.072 ns, 995 endpoints, -1,131 ns in all, worst
       ``u_core.context_address[31]`` to
       ``u_core.u_packet_fifo_control.free_map[20]`` (-16.009 ns on the first
       pass)
   * - hold, mode func
     - -0.031 ns at the fast corner (9 endpoints), -0.012 ns at the typical
       one, into scan data pins; the stream output registers' hold misses of
       the first pass are gone
   * - mode shift
     - output setup -11.291 ns at ``spi_miso`` (slow), recovery -0.345 ns,
       removal -2.251 ns from ``rst_n`` into the SPI slave (136 endpoints),
       input hold -3.212 ns from ``ts_b_start`` (32 endpoints); not analysed
   * - electrical
     - 37 pins over the slew limit at the slow corner: 5 pad pins of
       scan_out and irq_n, whose 2 pF board load is beyond their Liberty
       limit, and 32 pins of 16 long nets inside the core (worst 4.14 ns
       against 2.51 ns), which keep placement's drivers since the global
       route stage has no repair; one register output at 329.3 fF
   * - routing
     - 12 Metal2 spacing, 7 Metal2 shorts, 3 Metal3 shorts with VDD, 7 shorts
       in the trace; 50 port nets on TopMetal2 at the bond pads
   * - antenna
     - 6 nets, worst ratio 390.73 on Metal4
   * - static IR drop
     - VSS 1.056% (12.7 mV), VDD 0.937% (11.2 mV), both worst over engine 1,
       fed at the supply pads
   * - power at the workload
     - 97.25 mW, each engine counted with its own run's 30.14 mW
   * - size
     - 30,725 cells over the locked bound of 30,000 (pending)
   * - levels, record
     - open: the engine's run is OPEN; no whole run with ``--record``
   * - goals
     - not judged here: the goal's figure comes from the bench, which ran in
       another of the parallel runs (it passes in a run with the bench)
   * - lvs
     - 22 of 25 items: the 5 shorts where the router left markers, and 2,837
       and 4,085 faults at the edges of the top's two memories, where the
       grid's Metal1 rails touch their inner Metal1 (see below)
   * - drc
     - 10 of 13 items fail, in 5,513 s: 5,820 M1.b and 1,760 M1.e (Metal1
       spacing) and 3 NW.b1 at y 388 to 404 um beside the memories, on the
       uncut rows (see below); 11 M2.b at the router's markers; Activ and
       GatPoly density (their fill is left out) and Metal2, Metal3 and Metal5
       coverage under 25% in 16, 10 and 9 windows of 800 um; 805 markers
       where a bond pad meets its pad cell are not counted by the check

The memories' faults come from the floorplan's new step. The rows that carry
the stream output's FIRM cells (``ROW_2``, ``ROW_4`` and ``ROW_6``, y 385.56
to 404.46 um) are not cut at the memories by ``cut_rows``, which runs after
the chip's own floorplan script, while every other row there starts at
1,513.44 um. Those rows span the core's whole width, and the grid's Metal1
rails that follow them (y 389.34 and 400.68 um, read from the final DEF) run
across ``u_contexts`` and ``u_packet_fifo``. The stream output's cells have to
be placed after the rows are cut; this pass was not laid out again.

Own checks on the final databases (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan_shift.similaun_tr
     - PASS: chains of 2,877, 2,875, 2,877 and 2,873 cycles
   * - four_state.similaun_tr
     - PASS: no control output unknown over 1,000 cycles after reset
   * - flat_timing.similaun_tr
     - FAIL: setup -2.222 ns (TNS -622.3 ns) and hold -0.157 ns at the slow
       corner; hold -0.044 ns at the fast corner, setup +2.231 ns
   * - clock_tree.similaun_tr
     - FAIL at the slow corner: the core clock's sinks spread 1.501 ns (2.202
       to 3.703 ns, the latest a lockup latch); PASS at the fast corner, which
       the check does not bound
   * - utilization.similaun_tr
     - FAIL: start 52.01% (bound 51.57% to 52%), placed 53.58%, final 57.49%;
       the eleven stream output drivers are counted from the floorplan on
   * - ir_sum
     - PASS: VDD 12.79 mV and VSS 13.35 mV with the engine's own drop, against
       32.4 mV
   * - current_density.similaun_tr
     - PASS: 0.327 of the limit at worst, on Metal1

The chip's flat timing and clock tree checks first stopped on the new
netlist: the engine's clock buffer at the top, ``clkblock_u_core.u_engine0``,
also ends in the engine's instance name. The checks now take only instances
of ``slice_engine``.

For the next pass
-----------------

* Place the stream output's cells after ``cut_rows``, so that the rows under
  the top's memories are cut and the Metal1 rails stay off them (lvs).

* Repair timing on the routed chip by a scripted ECO stage on the routed
  database (setup -3.072 ns; the global route stage has none), and remove the
  rebuffer chains that the detail stage's repair builds again.
* List the scan_out and irq_n pads' 2 pF load as macro pins, as the stream
  output pads are.
* Analyse the shift mode's misses (``spi_miso``, the SPI slave's reset, the
  stream inputs' hold).
* Tune the waist's density between 30% and the rows' natural fill, judged at
  global route and after the tree, against the chunk interface's setup.
