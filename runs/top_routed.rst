Chip routed on the pipelined RTL
================================

Run top_routed lays the chip out from synthesis of the pipelined RTL to its
final database and GDS, against the views of the engine of run engine_skew.
The stages up to global route ran with the flow of commit 4bbc0ca, and from
the balance stage on with that of commit 0809335. Times are wall times beside
the engine's sign-off and an ECO run, on this machine's 15 cores.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detail placement
     - 6 min
     - 36,866 cells of the top's own; core clock met, stream output pins
       -1.656 ns with both corners in one session (their clock has no tree yet)
   * - clock tree (designed trunk)
     - 5 min
     - taps and engine pins within 0.06 ns at placement's estimates
   * - global route with repair
     - 8 min
     - no overflow; core clock +0.002 ns after one round
   * - detailed route
     - 72 min
     - 17,716 violations at the first pass, 0 at the eighth; antenna nets
       14, then 1, then 0 after two rounds of diodes
   * - balance on the routed wires
     - 25 min
     - see below
   * - hold on the routed wires
     - 30 min
     - 254 delay cells ahead of 251 pins, 30 gates stronger, routed clean

Routed wires moved the clock
----------------------------

Extracted at the slow corner, the routed chip missed setup by 0.753 ns
(``u_core.free_slot[8]``, TNS -3.53 ns). The path launched at 3.473 ns from a
register below the middle of the west block and was captured at 2.861 ns in
the east, so the clock alone took 0.6 ns of it. The trunk had balanced its
taps with placement's estimates. On the routed wires its taps lay 0.45 ns
apart, and the top's core clock registers spread from 2.765 to 3.642 ns, with
the south strip earliest:

.. code-block:: text

   taps: clktap_strip_east from 2.786 ns, 6 buffers, now 3.368 to 3.614 ns
   taps: clktap_strip_west from 3.049 ns, 4 buffers, now 3.427 to 3.506 ns
   taps: clktap_arm from 3.013 ns, 4 buffers, now 3.401 to 3.600 ns

The balance stage now works on the extracted wires in three steps before the
engines. Each tap whose fifth percentile lies more than 0.26 ns before the
top's latest register gets delay buffers at its input while its own latest
register stays before the top's. Then each leaf whose earliest register still
lies that far before the 99th percentile gets a buffer at its root, for up to
five rounds. Last, every gate that takes more than 0.25 ns on a failing path,
and each failing path's slowest gate, gets the next drive strength of its
kind. The same resize step runs again in the hold stage, after its delay
cells.

.. list-table::
   :header-rows: 1

   * - figure, slow corner, extracted wires
     - after routing
     - after balance
   * - top's core clock registers
     - 2.765 to 3.642 ns
     - 3.374 to 3.642 ns
   * - engines' clock pins (median of their registers, from the views)
     - 2.077 and 1.598 ns
     - 2.077 and 2.125 ns
   * - core clock setup
     - -0.753 ns
     - +0.001 ns
   * - cells added
     -
     - 21 tap buffers, 344 leaf buffers, 5 at engine 1, 75 gates stronger

The balance stage routed 801 nets again (2,676 violations at its first pass, 0
at its sixth). A first balance that moved only the engines' pins was stopped
in its hold stage, and so was a first hold stage without the resize step,
whose final database read -0.054 ns (``pack[14]`` of parser 1 behind two
fanout buffers of size 1) in the flow's own report and in flat timing.

Gate simulation
---------------

The first sign-off run on this database failed gate simulation in all 24
runs at the first clock edge:

.. code-block:: text

   [5000] %Error: engine_packer.sv:496: Assertion failed in similaun_tr_tb.dut.u_u_core.u_engine1.u_packer: 'assert' failed.

The testbench held ``rst_n`` low from time zero, so no asynchronous reset saw
a falling edge. The gate models act on that edge, and the top's reset
registers kept their random start values up to the first clock edge, where
the engine's assertion sampled a released reset. The testbench now starts
``rst_n`` high and lowers it at 1 ns, before the first clock edge. Gate
simulation then passed 24 of 24 (``--only gatesim``), and the RTL benches
pass as before.

Project checks
--------------

.. code-block:: text

   PASS flat_timing.similaun_tr.slow setup_wns=0.005ns,setup_tns=0.000ns,hold_wns=0.226ns,hold_tns=0.000ns
   PASS flat_timing.similaun_tr.fast setup_wns=2.242ns,setup_tns=0.000ns,hold_wns=0.089ns,hold_tns=0.000ns
   PASS scan_shift.similaun_tr chain0=2988,chain1=2987,chain2=2988,chain3=2985,falling=0/1/0/0 cycles, each pattern out after exactly that many edges
   PASS four_state.similaun_tr 0/15 outputs unknown over 1000 cycles after reset
   FAIL utilization.similaun_tr start=52.72%,placed=54.36%,final=57.99% start outside 51.5% to 52.5%
   FAIL clock_tree.similaun_tr.slow core_clk_skew=1.021ns,core_clk_insertion=4.385ns,ts_a_clk_skew=0.876ns,...
   PASS clock_tree.similaun_tr.fast core_clk_skew=0.464ns,core_clk_insertion=1.878ns,...

The clock tree check takes every sink of a clock. At the slow corner the
core clock's latest sinks are the scan chains' lockup latches (up to
4.385 ns at ``GATE_N``), and so are the byte clocks'. The same script with
the lockup latches left out, run once by hand, reads 0.350 ns for the core
clock (engine 0's ``u_requantizer.alternate_scan`` at 3.363 ns to the rate
controller's counts at 3.714 ns), 0.213 and 0.204 ns for the byte clocks, and
0.748 ns for ``spi_sclk``, whose falling-edge MISO register is its latest
sink. The engines' medians lie 0.022 ns before and 0.054 ns after the top's.
The check itself was not changed, and the row stays in signoff/pending.

The starting utilization of the L is 52.72%, because the pipelined RTL has
36,866 cells of the top's own against 35,396 at the freeze, and the outline
fixed at the freeze stays.

Sign-off
--------

A whole ``signoff run --record`` (``-j 12``, 58 minutes) on the final
database ends:

.. code-block:: text

   SIGNOFF FAIL similaun_tr (not signed off): 28 passed; failed: drc; open: routing; not applicable: frozen, rebuilt, faults, record
   fail rule/M4Fil.h: 4 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) ...
   fail top_layer: 50 nets above Metal5: core_clk on TopMetal2 at 105.000 1600.000 um, ...

.. list-table::
   :header-rows: 1

   * - figure
     - top_views (frozen RTL)
     - top_routed
   * - setup, worst mode and corner
     - -2.930 ns
     - +0.013 ns
   * - hold, worst mode and corner
     - +0.085 ns
     - +0.085 ns
   * - antenna, electrical
     - 2 nets over the ratio; 24 slew pins, 3 pins over 300 fF
     - pass, pass
   * - router violations, LVS
     - 6 markers, a Metal3 short; LVS 24 of 25 items
     - 0; LVS 25 of 25 items
   * - DRC
     - M2.b at a router marker
     - M4Fil.h in four 800 um windows
   * - static IR drop (VDD, VSS), both levels added
     - 1.06%
     - 12.74 and 13.11 mV against 32.4 mV (``ir_sum``)
   * - grid current density
     - 0.340 of the limit
     - 0.348 of the limit, on Metal1

Gate simulation, equivalence, crossings, structure, the benches (18 of 18),
coverage, mutants and levels pass. The routing check's one failing item is
its top layer: the pads' 50 port nets join their bond pads on TopMetal2,
which the locked limit of Metal5 does not allow for, so that item stays
pending.

The chip's own fill covered Activ, GatPoly, Metal2, Metal3 and Metal5, and
left Metal4 to the kit's fill, which reaches under 25% in four windows over
the middle of the L. Metal4 now joins the chip's own fill
(``flow/backend.mk``). That change came after the recorded run, and a
sign-off of a GDS with it had not finished when this record was written.
