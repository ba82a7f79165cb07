make signoff from a clean checkout, current flow
================================================

Run signoff_clean is ``make signoff`` from a fresh clone of commit 8638af5
with an empty build folder, started at 23:30 (UTC) on this machine. It is the
first such run with the chip's floorplan and the engine's ECO in a repeatable
order (commit df585f5) and with the clock tree check that measures a pad
clock from the pad's core-side pin (commit 8638af5, runs/clock_duty_cycle.rst).
The commits after 8638af5 change records and documents only. The clone stood
beside the lock folder, so every sign-off run compared the locked limits
(``PASS lock 2 of 2 items passed``).

Beside it ran one test command in another clone (``.ci/run`` with an empty
home, 23:30 to 23:44, exit 0), a short read of the chip's final clock arrivals
after its GDS was written, and, from 01:09, a drc-only run of the kit's full
deck (below). Nothing else ran.

``make signoff`` ended after 137 minutes (``make signoff: 137 minutes of wall
time``) with exit status 2. Every part of the target ran: all four sign-off
runs and both sets of the project's own checks reached their end, and the
status comes from the own checks that miss (``build/own_checks.status: exit
status 2``, ``build/own_checks_eco.status: exit status 2``), the pending rows
clock_tree.similaun_tr and utilization.similaun_tr. Release 1.0's run took 278
minutes with other work beside it and did not reach the ECO's own checks
(runs/release_1_0.rst).

.. list-table::
   :header-rows: 1

   * - step
     - end (start 23:30)
     - result
   * - engine to GDS and views
     - 00:02
     - sign-off figures equal to release 1.0's (setup +0.488 ns, hold
       +0.093 ns, 21,153 cells, 27.85 mW)
   * - engine sign-off
     - 00:22
     - SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and faults
       not applicable)
   * - engine's ECO to GDS and views
     - 00:26
     - 192 cells laid in, 68 cells of the old cones removed
   * - ECO engine sign-off
     - 00:44
     - SIGNOFF PASS, 31 checks passed: setup +0.314 ns, hold +0.097 ns, 341
       cells added, 69 removed, none moved
   * - chip floorplan, placement, clock tree, global route
     - 00:02, 00:03, 00:08, 00:13
     - global route repair: -0.029 ns after round 1, +0.006 ns after round 2
   * - chip detailed route, balance, hold
     - 00:40, 00:47, 00:57
     - 0 router violations at the end, 0 antenna nets; balance: worst setup
       +0.011 ns; hold: 205 delay cells ahead of 196 pins, worst setup
       +0.049 ns
   * - chip GDS, ECO chip GDS
     - 01:08
     - 98 minutes from the start
   * - chip sign-off
     - 01:44
     - SIGNOFF OPEN, 30 checks passed, routing open on its top layer only
       (the pending row similaun_tr:routing); setup +0.033 ns, hold
       +0.090 ns, 36,844 cells after synthesis, 98.78 mW, DRC 3 of 3 with
       the main deck, LVS 25 of 25, gate simulation 24 of 24
   * - ECO chip sign-off
     - 01:45
     - SIGNOFF OPEN, 29 checks passed; open: frozen and goals ('tool:'
       rows) and routing, as pending; 99.20 mW with the ECO engines
   * - own checks, frozen and ECO
     - 01:46, 01:47
     - all pass but the chip's clock tree at the slow corner and its
       utilization

The engine's ECO now removes the dead cones in the order of their net names.
Its figures are those of run eco_engine (341 cells added) and differ from
release 1.0's (339 added, setup +0.294 ns), whose sweep went in the order of
the nets' handles.

Own checks
----------

.. code-block:: text

   PASS flat_timing.slice_engine.slow setup_wns=0.483ns,setup_tns=0.000ns,hold_wns=0.271ns,hold_tns=0.000ns
   PASS flat_timing.slice_engine.fast setup_wns=3.736ns,setup_tns=0.000ns,hold_wns=0.098ns,hold_tns=0.000ns
   PASS clock_tree.slice_engine.slow core_clk_skew=0.225ns,core_clk_insertion=1.738ns
   PASS clock_tree.slice_engine.fast core_clk_skew=0.100ns,core_clk_insertion=0.709ns
   PASS utilization.slice_engine start=62.62%,placed=64.13%,final=66.23%
   PASS scan_shift.slice_engine chain0=1420,chain1=1420,falling=0/0 cycles, each pattern out after exactly that many edges
   PASS four_state.slice_engine 0/4 outputs unknown over 1000 cycles after reset
   PASS current_density.slice_engine 0.121 of the limit at worst, on Metal1
   PASS flat_timing.similaun_tr.slow setup_wns=0.024ns,setup_tns=0.000ns,hold_wns=0.285ns,hold_tns=0.000ns
   PASS flat_timing.similaun_tr.fast setup_wns=2.238ns,setup_tns=0.000ns,hold_wns=0.092ns,hold_tns=0.000ns
   FAIL clock_tree.similaun_tr.slow core_clk_skew=0.578ns,core_clk_insertion=4.564ns,core_clk_pad_duty=0.653ns,
        ts_a_clk_skew=0.227ns,...,ts_b_clk_skew=0.266ns,...,spi_sclk_skew=0.079ns,...,ts_out_clk_skew=0.042ns,... skew of core_clk above 0.3 ns
   PASS clock_tree.similaun_tr.fast core_clk_skew=0.245ns,core_clk_insertion=1.933ns,core_clk_pad_duty=0.273ns,...
   FAIL utilization.similaun_tr start=52.72%,placed=54.35%,final=57.92% start outside 51.5% to 52.5%
   PASS scan_shift.similaun_tr chain0=2988,chain1=2987,chain2=2988,chain3=2985,falling=0/1/0/0 cycles, ...
   PASS four_state.similaun_tr 0/15 outputs unknown over 1000 cycles after reset
   PASS current_density.similaun_tr 0.301 of the limit at worst, on Metal1
   PASS ir_sum VDD=12.74mV,VSS=13.11mV limit 32.4 mV

The ECO's own checks read the same for the chip's clock tree, pass the
engine's (0.230 ns at the slow corner), and give an IR sum of 12.83 and
13.18 mV.

Clock spread
------------

Measured from the pad's core-side pin, both byte clocks (0.227 and 0.266 ns),
``spi_sclk`` (0.079 ns) and the output clock (0.042 ns) are now within the
0.3 ns. The core clock is not. Its registers, the engines' included, take the
rising edge 2.825 to 3.185 ns after the pad's ``p2c`` pin (3.334 to 3.694 ns
after the ``core_clk`` pin), a spread of 0.360 ns. The latest sink is the
lockup latch ``lockup_0_3`` at 3.403 ns from the pad for the falling edge. It
hangs on the same leaf as the host registers ``drop_count_b`` at 3.180 ns, so
the tree's own buffers make the falling edge 0.22 ns later than the rising one
on that path. The earliest registers are the rate controller's counts behind
the clock gate of ``g_slot[0].g_count[12]``, and the latest rising-edge ones lie
on leaves that the clock tree stage lifted with a buffer (``cliftbuf_0_*``),
which the routed wires then made late. The medians of the top's registers and
of the two engines' lie at 3.451, 3.449 and 3.549 ns. The fast corner reads
0.245 ns and passes.

The chip's layout was changed after this run (balance stage, run top_lifts,
runs/top_lifts.rst), and the chip's figures in the README come from there.

The kit's full deck
-------------------

A drc-only run of the full deck on this build's chip GDS started at 01:09,
beside the two chip sign-offs, with the kernel's first claim to stop it
(``oom_score_adj`` 1000). The kernel stopped it at 01:32, when memory ran
short, and the sign-offs went on. A second start at 02:07, beside the
record runs of the engine levels and the chip, was stopped
by hand at 02:19, when the chip was laid out again. The full deck then ran on
the new chip (runs/top_lifts.rst).
