Release 1.0: make signoff from a clean checkout
===============================================

``make signoff`` ran once from a fresh clone of commit bf75083 with an empty
build folder, started at 17:12 (UTC) on this machine. The commits after
bf75083 up to the one tagged ``v1.0`` change records and documents
(``runs/``, ``README.md``, ``doc/``, the reasons in ``signoff/pending``) and
one make rule (below) that changes no database, so the build is that of the
tagged commit. Beside it ran, for part of the time,
a drc-only run of the kit's full deck (below), the two ``--release`` runs of
the engine levels, and one run of the test command ``make ci`` (24 minutes,
exit 0).

The clone has no lock folder beside it, so every sign-off run there prints
``N/A lock ... nothing was compared``; ``signoff lock`` in the project's
working copy printed ``LOCK PASS`` (0 of 2 locked files missing or changed)
on the same day.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - end (start 17:12)
     - result
   * - engine to GDS and views
     - 18:18 (66 min)
     - ``6_final.odb`` and the final netlist equal, byte for byte, to those of
       run engine_skew (``cmp``)
   * - engine sign-off
     - 18:58
     - SIGNOFF PASS, 29 checks passed (lock, frozen, rebuilt, levels and
       faults not applicable): setup +0.488 ns, hold +0.093 ns, 21,153 cells
       after synthesis, 27.85 mW; DRC 3 of 3 items with the kit's extra
       rules, LVS 11 of 11
   * - engine's ECO to GDS and views
     - 19:25
     -
   * - ECO engine sign-off
     - 20:05
     - SIGNOFF PASS, 30 checks passed: setup +0.294 ns, hold +0.092 ns, 339
       cells added and 69 removed against the frozen engine, none moved
       (run eco_engine: setup +0.194 ns, 341 added; the ECO stage's inputs
       changed after that run)
   * - chip synthesis, floorplan, placement
     - 17:14, 18:18, 18:24
     - synthesized netlist equal to run top_routed's (``cmp``)
   * - chip clock tree, global route
     - 18:31, 18:43
     - global route repair: -0.018 ns after round 1 and +0.005 ns after
       round 2
   * - chip detailed route, balance, hold
     - 19:38, 19:54, 20:18
     - 0 router violations, 0 antenna nets; balance: worst setup +0.023 ns;
       hold: 269 delay cells ahead of 269 pins, worst setup +0.008 ns
   * - chip GDS
     - 20:38
     - 3 hours 26 minutes from the start
   * - chip sign-off
     - 21:47
     - SIGNOFF OPEN, 29 checks passed, routing open on its top layer only
       (50 port nets on TopMetal2, the pending row similaun_tr:routing);
       setup +0.030 ns and hold +0.095 ns in both modes at every corner,
       DRC 3 of 3 items with the main deck, LVS 25 of 25, antenna,
       electrical (19 of 19), gate simulation (24 of 24), 36,844 cells
       after synthesis, 99.75 mW
   * - ECO chip sign-off
     - stopped at 21:16
     - the kernel stopped it when memory ran out (exit status 137), after
       its ir check had passed; see below
   * - own checks of the frozen levels
     - 21:50
     - all pass but the chip's ``utilization`` and its slow-corner
       ``clock_tree`` (below)
   * - own checks of the ECO
     - not reached
     - the ECO chip's sign-off had not passed

``make signoff`` ended after 278 minutes (``make signoff: 278 minutes of
wall time``) with exit status 2: ``build/signoff_similaun_tr_eco.status:
exit status 137``, ``build/own_checks.status: exit status 2`` and
``build/own_checks_eco.status: not reached``.

Its chip is not the chip of run top_routed, nor the rehearsal's
(runs/clean_rehearsal.rst): from the floorplan on, its databases differ from
the rehearsal's although every stage's inputs are equal (the stages' content
keys match). The cause is in the chip's floorplan script: the cells of the
stream output's group are placed in the order of ``lsort -unique`` over their
database handles, whose text carries the objects' memory addresses, so the
order changes from one run to the next. This release placed
``stream_driver_ts_out_start`` at x = 2,675.04 um, the rehearsal at
2,696.16 um. Everything after the floorplan follows, and the chip's figures
move by some tens of picoseconds from build to build: global route repair
needed two rounds here as in the rehearsal, but read -0.018 ns after the
first (rehearsal -0.029 ns); sign-off setup is +0.030 ns here, +0.013 ns in
the rehearsal and in run top_signoff. Sorting the group by instance name
would make the chip repeat; it changes the chip's layout, so it is left for
the next revision and listed in the README.

Own checks of the frozen levels
-------------------------------

.. code-block:: text

   PASS flat_timing.slice_engine.slow setup_wns=0.483ns,setup_tns=0.000ns,hold_wns=0.271ns,hold_tns=0.000ns
   PASS flat_timing.slice_engine.fast setup_wns=3.736ns,setup_tns=0.000ns,hold_wns=0.098ns,hold_tns=0.000ns
   PASS clock_tree.slice_engine.slow core_clk_skew=0.225ns,core_clk_insertion=1.738ns
   PASS clock_tree.slice_engine.fast core_clk_skew=0.100ns,core_clk_insertion=0.709ns
   PASS utilization.slice_engine start=62.62%,placed=64.13%,final=66.23%
   PASS scan_shift.slice_engine chain0=1420,chain1=1420,falling=0/0 cycles, each pattern out after exactly that many edges
   PASS four_state.slice_engine 0/4 outputs unknown over 1000 cycles after reset
   PASS current_density.slice_engine 0.121 of the limit at worst, on Metal1
   PASS flat_timing.similaun_tr.slow setup_wns=0.018ns,setup_tns=0.000ns,hold_wns=0.216ns,hold_tns=0.000ns
   PASS flat_timing.similaun_tr.fast setup_wns=2.231ns,setup_tns=0.000ns,hold_wns=0.098ns,hold_tns=0.000ns
   FAIL clock_tree.similaun_tr.slow core_clk_skew=1.130ns,core_clk_insertion=4.590ns,ts_a_clk_skew=0.889ns,...
   PASS clock_tree.similaun_tr.fast core_clk_skew=0.484ns,core_clk_insertion=1.945ns,...
   FAIL utilization.similaun_tr start=52.72%,placed=54.35%,final=58.04% start outside 51.5% to 52.5%
   PASS scan_shift.similaun_tr chain0=2988,chain1=2987,chain2=2988,chain3=2985,falling=0/1/0/0 cycles, ...
   PASS four_state.similaun_tr 0/15 outputs unknown over 1000 cycles after reset
   PASS current_density.similaun_tr 0.350 of the limit at worst, on Metal1
   PASS ir_sum VDD=12.82mV,VSS=13.16mV limit 32.4 mV

The chip's core clock spreads 1.130 ns at the slow corner (run top_routed:
1.021 ns), from 3.459 ns at ``u_core.program_pid[154]`` to 4.590 ns at the
lockup latch ``lockup_0_3``; the medians of the top's own registers and of
each engine's lie within 9 ps of each other (3.549, 3.553 and 3.558 ns). The
spread without the lockup latches was not measured on this build. The fast
corner's 0.484 ns passes unjudged, since the check judges skew at the slow
corner only (runs/own_checks.rst).

The ECO chip's sign-off
-----------------------

The ECO chip's sign-off ran beside the chip's, as the target intends. A
drc-only run of the kit's full deck on this release's chip GDS, started at
20:40 beside them, brought the machine's memory to its end at 21:16, and the
kernel stopped the ECO chip's sign-off (``Out of memory: Killed process ...
(python3) ... anon-rss:13588520kB``). The full-deck run was then stopped,
and the ECO chip's sign-off ran again alone in the same build folder from
21:29.

Release bars
------------

``signoff run --release`` ran on the two levels that pass, from the release
build, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - ``signoff run signoff/slice_engine.toml --release -j 3``
     - 19:46 to 20:07
     - SIGNOFF PASS, 29 checks passed; not applicable: lock (no lock folder
       beside the clone), frozen, rebuilt, levels, faults
   * - ``signoff run signoff/slice_engine_eco.toml --release -j 3``
     - 20:12 to 20:37
     - SIGNOFF PASS, 30 checks passed; not applicable: lock, rebuilt,
       levels, faults

The chip and its ECO, open on the locked routing limit, get no
``--release`` run.

The kit's full deck
-------------------

``signoff/similaun_tr_full_deck.toml`` (the chip's configuration with the
kit's extra rules on) ran drc alone (``--only drc -j 3``) to its end on the
chip GDS of the clean-checkout rehearsal, a build of the same flow and the
same synthesized netlist as this release's, which differs from it only by
the floorplan's order above:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6973 s
           note: black boxes, not checked inside: slice_engine (passed in build/signoff/slice_engine/report.json)
           note: not counted: 805 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

All six parts of the extra rules, the front-end, back-end, wells and density
parts ran (17:39 to 19:35). One part of the extra rules
(``extra5``, the metal and fill rules) wrote 7 markers, ``M2.d`` twice and
``M3.d`` five times, all inside engine 1's outline, which the run does not
count, since the engine is a black box whose own sign-off (with the extra
rules, no marker) stands for its inside. The same run on this release's own
GDS was stopped after 48 minutes (above), so the full deck has run to its
end on a chip GDS of the release's flow, not on the release's GDS itself.

Verdict
-------

Release 1.0 is the engine and its ECO signed off (SIGNOFF PASS, and
``--release`` passes on both), and the chip and its ECO not signed off: the
chip ends SIGNOFF OPEN on the locked routing limit, its own checks miss on
the core clock's spread and on the starting utilization, and the target ran
in 278 minutes, within the five hours, but did not end clean, since one of
its runs was stopped by the memory that a run beside it took.

Tool rows tried again
---------------------

The frozen check of the chip's ECO ran again with signoff 1.6d
(``signoff run signoff/similaun_tr_eco.toml --only frozen``, on the ECO chip
of run eco_chip) and stopped as before: ``error run: frozen.start is the
final layout itself``. The rows similaun_tr_eco:frozen and
similaun_tr_eco:goals stay as 'tool:' rows.

A rule that a clean build could not reach
-----------------------------------------

The ECO's own checks were ``not reached`` for a second cause too: at its
start the target printed ``No rule to make target
'build/slice_engine/scan_chains.rpt', needed by
'build/slice_engine_eco/scan_chains.rpt'``. The engine's placement stage
writes that report beside ``5_place.odb``, but no rule names it, so a build
that starts empty has no way to make the ECO engine's chains. The rule in
``eco/eco.mk`` now depends on ``build/slice_engine/5_place.odb`` instead
(``make -n build/own_checks_eco.status`` in an empty clone: ``No rule`` before,
the ``scripts/eco_chains.py`` command after). This is the one change after
bf75083 that is not a record or a document, and it changes no database.
In the release build the ECO engine's chains were then made by that rule
(``17 registers joined the chains and 1 replaced a register, 2857 in all``),
and the ECO's own checks ran by hand after the ECO chip's second sign-off.

The ECO chip's second sign-off and the ECO's own checks
-------------------------------------------------------

``signoff run signoff/similaun_tr_eco.toml -j 6``, alone in the release
build from 21:29 to 22:40: SIGNOFF OPEN, 28 checks passed; open: frozen,
routing and goals, the pending rows similaun_tr_eco:frozen and
similaun_tr_eco:goals ('tool:') and similaun_tr_eco:routing. Setup +0.030 ns
and hold +0.095 ns as on the release's frozen chip, LVS, DRC, gate
simulation and mutants pass, 100.16 mW with the ECO engines.

The ECO's own checks (``make own-checks-eco``, in three parts as the reports
became available, 21:59 to 22:42):

.. code-block:: text

   PASS flat_timing.slice_engine.slow setup_wns=0.289ns,setup_tns=0.000ns,hold_wns=0.258ns,hold_tns=0.000ns
   PASS flat_timing.slice_engine.fast setup_wns=3.737ns,setup_tns=0.000ns,hold_wns=0.100ns,hold_tns=0.000ns
   PASS clock_tree.slice_engine.slow core_clk_skew=0.225ns,core_clk_insertion=1.748ns
   PASS clock_tree.slice_engine.fast core_clk_skew=0.095ns,core_clk_insertion=0.712ns
   PASS scan_shift.slice_engine chain0=1434,chain1=1423,falling=0/0 cycles, each pattern out after exactly that many edges
   PASS four_state.slice_engine 0/4 outputs unknown over 1000 cycles after reset
   PASS current_density.slice_engine 0.121 of the limit at worst, on Metal1
   PASS flat_timing.similaun_tr.slow setup_wns=0.018ns,setup_tns=0.000ns,hold_wns=0.216ns,hold_tns=0.000ns
   PASS flat_timing.similaun_tr.fast setup_wns=2.231ns,setup_tns=0.000ns,hold_wns=0.098ns,hold_tns=0.000ns
   FAIL clock_tree.similaun_tr.slow core_clk_skew=1.130ns,core_clk_insertion=4.590ns,...
   PASS clock_tree.similaun_tr.fast core_clk_skew=0.476ns,core_clk_insertion=1.945ns,...
   PASS scan_shift.similaun_tr chain0=3002,chain1=2990,chain2=3002,chain3=2988,falling=0/1/0/0 cycles, ...
   PASS four_state.similaun_tr 0/15 outputs unknown over 1000 cycles after reset
   PASS current_density.similaun_tr 0.352 of the limit at worst, on Metal1
   PASS ir_sum VDD=12.83mV,VSS=13.23mV limit 32.4 mV

So every part of ``make signoff`` has now run on the release build, but not
in one clean pass of the target: its 278 minutes do not include the ECO
chip's second sign-off (71 minutes) or the ECO's own checks.
