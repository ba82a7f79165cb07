Top stream output
=================

With a multicycle of 0 for setup and -1 for hold on the stream outputs, the
worst path of the stand-in top was::

   Endpoint: ts_out_start (output port clocked by ts_out_clk)
   9.729 ^ ts_out_start_core$_DFFE_PN0P_/Q
   -18.518   clock ts_out_clk (fall edge)
   -31.181   slack (VIOLATED)

The timer takes every core edge as a launch of the output registers, and the
closest pair, a core edge one period before a falling edge of ``ts_out_clk``,
moved back by one ``ts_out_clk`` period. The registers change only on the edge
that makes the clock fall, which the timer cannot know. Without the
multicycles the hold check compares the data with that same falling edge and
gives the window's lower bound exactly. The setup check then allows the data
one core period more than the 3 ns window.

A second fault showed once that was fixed: with ``test_mode`` free, the byte
clock inputs reached registers that also see ``core_clk`` through the clock
muxes, and the 9.259 ns crossing bound failed by 21 ns. Placement now holds
``test_mode`` low.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - TNS (ns)
   * - multicycles 0 and -1
     - -31.181
     - -757.108
   * - default relation, test_mode held low in the flow
     - -3.812
     - -12.530

The remaining -3.8 ns is the stand-in engine's scan enable at the top, timed
against the engine's placement-stage view. The exact upper bound of the window
needs a launch clock on the output registers, which is not written.

Launch on the divided clock
---------------------------

The output registers now sit on the divided clock itself. The divider register
in ``ts_output`` feeds a ``clock_mux``, whose output is the generated clock
``ts_out_clk`` and clocks the ten output registers. The pin takes the same net
through an inverter and carries the generated clock ``ts_out_pin``. Core
registers stage each byte at the launch edge, and ``ts_out_clk`` rises one core
cycle later, so the pins now change one core cycle later than before. The
multicycles of 0 and -1 now compare each byte with the edge that launched it,
and an assertion in ``ts_output`` checks in every bench run that the pins
change only as the pin ``ts_out_clk`` falls.

The figures below are from OpenSTA on the synthesized top with the slow
Liberty of the cells, pads and SRAMs, the engine's placed slow view, no
parasitics and ``SIGNOFF_MODE`` set. With ideal clocks the forwarded clock
reaches its pin with no delay while the data carry the 16 mA pad into 10 pF,
so the ideal setup figure is short by about one pad delay::

   Endpoint: ts_out_data[0] (output port clocked by ts_out_pin)
   0.421    0.421 ^ core_ts_out_data[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
   4.588    5.009 ^ u_pad_east_ts_out_data0/pad (sg13g2_IOPadOut16mA)
   0.000    0.000   clock ts_out_pin (fall edge)
  -2.309   slack (VIOLATED)

With propagated clocks both go through equal pads from the mux output, and the
path up to it is credited::

   0.246   24.326 ^ u_core.u_output.u_clock_out.u_cell/X (sg13g2_mux2_2)
   0.206   22.162 v _30241_/Y (sg13g2_inv_1)
   3.851   26.013 v u_pad_east_ts_out_clk/pad (sg13g2_IOPadOut16mA)
   2.370   28.083   clock reconvergence pessimism
   1.490   slack (MET)

.. list-table::
   :header-rows: 1

   * - design and constraints
     - setup, ideal (ns)
     - hold, ideal (ns)
     - setup, propagated (ns)
     - hold, propagated (ns)
   * - enable-based launch on ``core_clk``, default relation (before)
     - 6.924
     - 7.151
     - 10.771
     - 2.314
   * - launch on ``ts_out_clk``, multicycles 0 and -1 (after)
     - -2.309
     - 7.142
     - 1.490
     - 2.369
   * - launch on ``ts_out_clk``, no multicycle
     - 34.727
     - 7.142
     - 38.607
     - 2.518
   * - output registers on the falling edge of the divided clock
     - -20.827
     - 25.660
     - -17.407
     - 21.783

The before figure of 6.924 ns lets the data arrive one core period late, and
the same path against its own edge would read -2.335 ns with ideal clocks. The
third row shows the check one byte period loose without the multicycles, and
the fourth shows it failing when the data leave half a byte period off. A
second wrong design, whose output registers take the staged byte on
``core_clk`` one core cycle after the pin falls, passes all eleven bench runs
with the assertion taken out and fails all eleven with it.

In mode ``shift`` the pin now carries ``core_clk`` inverted, and timed as data
against ``scan_clk`` it failed by 26.7 ns on the fall-to-rise half cycle. The
shift constraints therefore make it the generated clock ``ts_out_pin`` there
too. In mode ``func`` no path reaches the pin, and its two output delays only
keep it off the flow's list of unconstrained endpoints.

The propagated figures come from an unbuffered netlist, in which the core clock
pad alone takes 18 to 20 ns, so only their differences mean anything. No clock
tree, placement or routing was run, nor the fast corner. The paths from the
staged registers to the output registers, and the reset release into them, are
checked for hold on the same core edge, and the tree will need delay there,
because ``ts_out_clk`` arrives after ``core_clk`` by the divider, an inverter
and the mux. With ideal clocks the stream outputs read about -2.3 ns until the
tree is built.
