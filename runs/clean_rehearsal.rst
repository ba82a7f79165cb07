Clean-checkout rehearsal of make signoff
========================================

``make signoff`` ran from a fresh clone of commit f629673 with an empty
build folder, started at 11:03, to measure its wall time and to see whether
a rebuild from the committed flow gives the recorded layouts. The machine ran
other sign-off runs beside it all the while (the chip's and its ECO's, a
full-deck DRC), so its times are upper bounds. It ended after 272 minutes
(``make signoff: 272 minutes of wall time``, exit status 2), with the ECO
chip's sign-off stopped and the own checks run too early (below); the
figures are from its build folder.

.. list-table::
   :header-rows: 1

   * - step
     - end (start 11:03)
     - result
   * - engine to GDS and views
     - 11:58 (55 min)
     - route 25 min, skew 6 min, hold 13 min
   * - engine sign-off
     - 12:38
     - SIGNOFF PASS, 29 checks: setup +0.488 ns, hold +0.093 ns, cell area
       396,290 um2, as in run engine_skew
   * - engine's ECO to GDS and views, beside the chip
     - 13:08
     - its ECO stage ran from 12:33
   * - ECO engine sign-off
     - 13:44
     - SIGNOFF PASS, 30 checks: setup +0.294 ns (run eco_engine: +0.194 ns),
       hold +0.092 ns, wire length 1,447,200 um (1,447,140 um)
   * - chip synthesis to detail placement
     - 12:07
     - the top's synthesized netlist equal, byte for byte, to the one of run
       top_routed (``cmp``)
   * - chip clock tree, global route
     - 12:15, 12:31
     - global route repair: -0.029 ns after round 1 and +0.005 ns after
       round 2 (run top_routed: +0.002 ns after one round)
   * - chip detailed route, balance, hold
     - 13:33, 13:47, 14:05
     - 0 violations, 0 antenna nets; 240 delay cells ahead of 236 pins
   * - chip GDS
     - 14:23
     - 3 hours 20 minutes from the start
   * - chip sign-off
     - 15:35 (72 min)
     - SIGNOFF FAIL, 28 passed: setup +0.013 ns, hold +0.075 ns, LVS 25 of
       25, DRC's four items clean; it fails only on the pending row for drc
       that f629673 still had (``nothing fails under the pending row
       similaun_tr:drc: remove the row``), which main has since removed;
       routing open for its top layer as in run top_signoff

The engine came out the same as in run engine_skew: its ``6_final.odb`` and
final netlist are equal to that run's byte for byte (``cmp``). The
chip did not: its global route needed a second repair round, since the flow
changed after the stages of run top_routed up to global route had run (they
ran with the flow of commit 4bbc0ca). Its own checks, on the rehearsal's
databases:

.. code-block:: text

   PASS flat_timing.similaun_tr.slow setup_wns=0.018ns,setup_tns=0.000ns,hold_wns=0.293ns,hold_tns=0.000ns
   PASS flat_timing.similaun_tr.fast setup_wns=2.205ns,setup_tns=0.000ns,hold_wns=0.080ns,hold_tns=0.000ns
   FAIL clock_tree.similaun_tr.slow core_clk_skew=0.913ns,core_clk_insertion=4.265ns,ts_a_clk_skew=0.888ns,...
   FAIL utilization.similaun_tr start=52.72%,placed=54.36%,final=57.95% start outside 51.5% to 52.5%
   PASS scan_shift.similaun_tr chain0=2988,chain1=2987,chain2=2988,chain3=2985,...
   PASS four_state.similaun_tr 0/15 outputs unknown over 1000 cycles after reset

Two faults of the ``signoff`` target of f629673 showed, both mended in the
Makefile since:

* its own checks started as soon as the chip's GDS was built, before the
  chip's sign-off had written the IR reports that ``ir_sum`` and
  ``current_density`` read (``No rule to make target
  'build/signoff/similaun_tr/report.json'``); they now wait for that run;
* the chip's ECO was signed off without the pending rows that its ECO
  database needs, which came later; that run was stopped at 14:24 to free
  memory.

What the rehearsal says about the five hours of the specification: the
target ended after 4 hours 32 minutes, but without two of its parts. The ECO
chip's sign-off runs beside the chip's (it was stopped after two minutes
here), and the own checks of both databases follow the chip's sign-off, some
15 minutes each, so the whole target should end near 5 hours; this is an
estimate, not a measurement.
