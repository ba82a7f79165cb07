Own sign-off checks on the final databases
==========================================

The project's own checks (``make -f flow/signoff.mk own-checks``) were run on
the engine's final database of 23:02, written again from the clean route of
21:37. It is the same file, byte for byte, as the first final of 21:40.
Two ECO databases of the engine (22:10 and 22:49) were checked in between and
then replaced. The chip was being rebuilt at the same time, so its checks ran
on its clock-tree netlist where that was enough, and the rest waits for its
final database.

Engine
------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result line
   * - ``flat_timing.slice_engine.slow``
     - ``6_final.v``, ``6_final.spef`` (23:02)
     - ``FAIL setup_wns=-0.851ns,setup_tns=-2.892ns,hold_wns=-0.011ns,hold_tns=-0.011ns``
   * - ``flat_timing.slice_engine.fast``
     - ``6_final.v``, ``6_final.spef`` (23:02)
     - ``FAIL setup_wns=2.592ns,setup_tns=0.000ns,hold_wns=-0.008ns,hold_tns=-0.008ns``
   * - ``clock_tree.slice_engine.slow``
     - ``6_final.v``, ``6_final.spef`` (23:02)
     - ``FAIL core_clk_skew=0.302ns,core_clk_insertion=1.810ns``
   * - ``clock_tree.slice_engine.fast``
     - ``6_final.v``, ``6_final.spef`` (23:02)
     - ``PASS core_clk_skew=0.164ns,core_clk_insertion=0.830ns``
   * - ``scan_shift.slice_engine``
     - ``6_final.v`` (23:02), ``scan_chains.rpt`` (20:30)
     - ``PASS chain0=1413,chain1=1412,falling=0/0``
   * - ``four_state.slice_engine``
     - ``6_final.v`` (23:02)
     - ``PASS 0/4 outputs unknown over 1000 cycles after reset``
   * - ``utilization.slice_engine``
     - ``4_pdn.odb``, ``5_place.odb`` (20:30), ``6_final.odb`` (23:02)
     - ``PASS start=62.69%,placed=64.08%,final=66.35%``
   * - ``current_density.slice_engine``
     - ``6_final.odb`` (23:02) and the currents of its sign-off run
       (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, 23:13)
     - ``PASS 0.099 of the limit at worst, on Metal1``

The engine misses setup by 0.851 ns at ``u_packer.record_data[14]``, hold by
11 ps at the input of ``u_matrix.u_macro``, and the slow clock tree spreads
2 ps beyond the 0.3 ns of setup uncertainty. These are misses of the design,
and the bounds stay. The worst data path has two gates that drive a net of
0.10 pF (``_15106_``)::

   1.233    9.590 v _20617_/Y (sg13g2_nand3_1)
   1.154   10.744 ^ _20618_/Y (sg13g2_o21ai_1)
  -0.851   slack (VIOLATED)

The ECO databases gave these figures. Scan shift and four-state passed on
both:

.. list-table::
   :header-rows: 1

   * - check
     - 22:10
     - 22:49
   * - setup, slow
     - -1.758 ns (recovery, ``rst_n`` to ``u_packer.ratio[3]``)
     - -1.187 ns (``u_control.state[1]`` to ``u_input_buffer.u_macro``)
   * - hold, slow and fast
     - 0.131 ns and 0.062 ns
     - 0.128 ns and 0.066 ns
   * - clock tree skew, slow
     - 0.287 ns, PASS
     - 0.290 ns, PASS
   * - final utilization
     - 66.44%
     - 66.60%

Chip
----

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result line
   * - ``scan_shift.similaun_tr``
     - ``6_1_cts.odb`` (22:12) written out as Verilog, ``scan_chains.rpt``
       (22:02), the engine's ``6_final.v`` (23:02)
     - ``PASS chain0=2877,chain1=2876,chain2=2876,chain3=2873,falling=0/0/1/0``
   * - ``four_state.similaun_tr``
     - the same netlists
     - ``PASS 0/15 outputs unknown over 1000 cycles after reset``
   * - ``utilization.similaun_tr``
     - ``4_pdn.odb`` (22:01), ``5_place.odb`` (22:03), ``6_2_grt.odb``
       (23:11) in place of the final database
     - ``FAIL start=52.09%,placed=53.65%,final=56.47% start outside 51.57% to 52%``

These are previews. The clock-tree netlist has the final chains and clock
structure, and the start of placement will not change, so the utilization
miss stands. The chip's contents at the start of placement are 2,520,976 um2
of the 4,840,087 um2 L, 0.09 points above the 52% at which the outline was
fixed. Every check of the chip is to be repeated on its ``6_final.*``.

Falling-edge flops in the scan chains
-------------------------------------

Chain 2 of the chip holds ``core_spi_miso``, the SPI output register, which is
clocked on the falling edge. The check used to expect one cycle per flop,
and with that count the chip's clock-tree netlist of 21:54 shifts one edge
short::

   chain 2: length 2861, the single one out after 2860 edges, 50 of 128 bits wrong
   SCAN FAIL

The check now drives ``scan_in`` 10 ns after each rising edge, inside the
input window of the shift constraints, and strobes ``scan_out`` 2 ns before
the next rising edge. A falling-edge flop behind a rising-edge flop takes its
bit half a cycle later and hands it on at the next rising edge, so it adds no
cycle. The same holds at the head of a chain, because ``scan_in`` changes after
the rising edge. Only a falling-edge flop that follows another one adds a
cycle. The edge of each flop is read from the netlist by following its clock
pin back through buffers, inverters, clock gates, input pads and the
``test_mode`` muxes to the scan clock port. A flop that is not in the netlist,
or whose clock cannot be followed to that port, fails the check.

The rule was tested on the chip's clock-tree netlist and on a copy of the
engine's netlist with clock inverters in front of five chain flops
(``own-check-falling_edges``):

.. list-table::
   :header-rows: 1

   * - netlist
     - lengths given to the bench
     - result
   * - chip, clock tree of 21:54, every flop counted
     - 2861, 2860, 2861, 2860
     - FAIL, chain 2 out after 2860 edges
   * - chip, clock tree of 21:54, edge rule
     - 2861, 2860, 2860, 2860
     - PASS
   * - engine copy, every flop counted
     - 1413, 1412
     - FAIL
   * - engine copy, a falling-edge head counted as a cycle
     - 1412, 1410
     - FAIL
   * - engine copy, edge rule
     - 1411, 1410
     - PASS
   * - engine copy with one flop added to chain 0 and one bypassed in chain 1
     - 1411, 1410
     - FAIL, out after 1412 and 1409 edges

Engine scan outputs in the four-state check
-------------------------------------------

The engine's ``scan_out`` is the Q of the last flop of each chain, which has no
reset, so it was unknown after reset. The chip ands both engines' scan outputs
with ``scan_en`` (``similaun_core``), so the chip's pins are known outside
shift. The engine's bench no longer counts ``scan_out`` as a control output,
and the chip's bench still checks ``scan_out`` at the pads. The engine went
from ``FAIL`` (``scan_out`` unknown) to ``PASS`` with 0 of 4 outputs unknown.

Flat timing against a plain OpenSTA run
---------------------------------------

A plain OpenSTA session on the engine's ``6_final.v`` and ``6_final.spef``,
with the same libraries and the func constraints read with the clock tree
built, gives the same figures and paths as ``flat_timing.tcl``:

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup path
     - setup
     - worst hold path
     - hold
   * - slow
     - ``packer_context[175]`` to ``u_packer.record_data[14]``
     - -0.851 ns
     - ``matrix_write_data[31]`` to ``u_matrix.u_macro``
     - -0.011 ns
   * - fast
     - ``rst_n`` to ``u_packer.release_pointer[60]`` (recovery)
     - 2.592 ns
     - ``matrix_write_data[31]`` to ``u_matrix.u_macro``
     - -0.008 ns

Both find 2 drivers without parasitics, none of them loaded. The two agreed on
the ECO databases of 22:10 and 22:49 as well. The flow's ``6_final.rpt`` of
21:40 gave +0.828 ns setup and -0.540 ns hold. The same OpenSTA session
without the SPEF gives exactly these two figures, so that report was timed
without wires. The report of 23:02 gives -0.851 ns and -0.011 ns, as flat
timing does. Both sign-off runs on this database, with their own extraction
at maximum RC, gave -1.490 ns on the same setup path.

``flat_timing.tcl`` now refuses a SPEF whose ``*DESIGN`` names another design.
A copy of the engine's SPEF renamed to ``similaun_tr`` fails with
``FAIL flat_timing.slice_engine.slow - ... is not the SPEF of slice_engine``.
At the chip, the engine's SPEF is read under each instance of
``slice_engine`` (``u_core.u_engine0`` and ``u_core.u_engine1``), and a loaded
net without parasitics in either one fails the check.

Bad inputs
----------

``make -f flow/signoff.mk own-checks-bad`` was run on the engine's final views
of 23:02, and every bad input failed with a non-zero status:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - SPEF without its first loaded net
     - ``FAIL flat_timing.slice_engine.slow - _26386_/Y drives loads and has no full parasitics``
   * - clock leaf with a hundred times its capacitance
     - ``FAIL clock_tree.slice_engine.slow core_clk_skew=0.892ns,core_clk_insertion=2.400ns``
   * - scan input of a flop tied low
     - ``FAIL scan_shift.slice_engine ... chain 1 loses the single one with 33 bits wrong``
   * - falling-edge flops, one flop added and one bypassed
     - ``FAIL scan_shift.slice_engine ... chain 0 shifts in 1412 edges ..., chain 1 shifts in 1409 edges ...``
   * - ``chunk_credit`` undriven
     - ``FAIL four_state.slice_engine 1/4 unknown: chunk_credit``
   * - a fifth 1024x32 memory
     - ``FAIL utilization.slice_engine start=62.69%,placed=64.08%,final=76.70% final above 70%``
   * - drops written by hand
     - ``FAIL ir_sum VDD=32.90mV,VSS=21.00mV VDD above 32.4 mV``
   * - grid currents times a thousand
     - ``FAIL current_density.slice_engine 98.977 above the limit on Metal1, ...``

The falling-edge copy without the damage passed with 1,411 and 1,410 cycles.

Not run yet
-----------

The chip's final database did not exist by the end of these runs (its
detailed route had started at 23:12). ``flat_timing`` and ``clock_tree`` of
the chip need its netlist and SPEF, and ``scan_shift``, ``four_state`` and
``utilization`` have only the previews above. ``ir_sum`` and
``current_density.similaun_tr`` need the chip's sign-off run, which comes
after its final database. The reading of the engine's SPEF under both engine
instances is therefore not yet shown on a routed chip.

Chip, final database of the first pass
---------------------------------------

The chip's own checks ran on its final database of 00:19 (an RTL before commit e054d46),
with the drop analysis of its sign-off run of 00:34 (the supply fed at the
pads), through ``make -f flow/signoff.mk own-checks``.

.. list-table::
   :header-rows: 1

   * - check
     - result line
   * - ``ir_sum``
     - ``PASS ir_sum VDD=12.79mV,VSS=13.55mV limit 32.4 mV``
   * - ``scan_shift.similaun_tr``
     - ``PASS chain0=2877,chain1=2876,chain2=2876,chain3=2873,falling=0/0/1/0``
   * - ``four_state.similaun_tr``
     - ``PASS 0/15 outputs unknown over 1000 cycles after reset``
   * - ``utilization.similaun_tr``
     - ``FAIL start=52.09%,placed=53.65%,final=56.50% start outside 51.57% to 52%``
   * - ``current_density.similaun_tr``
     - ``FAIL - 3136 segments lie on no supply shape of the database``
   * - ``flat_timing.similaun_tr``, ``clock_tree.similaun_tr``
     - ``FAIL - core_clk drives loads and has no full parasitics``

Flat timing and the clock tree check stop, as they must, on the pad net
``core_clk``, which the chip's SPEF leaves out. The current density check
does not find 3,136 of the drop analysis's segments among the database's
supply shapes, the first on Metal2 in the top's southern memory row, so it
judges nothing; the cause was not traced.

Engine rebuilt from RTL (engine_rebuild)
----------------------------------------

The engine was rebuilt from RTL on a new machine with the same scripts, and
its own checks ran again on the new final database and the drop analysis of
its new sign-off run. Every result line equals the one above:

.. list-table::
   :header-rows: 1

   * - check
     - result line
   * - ``flat_timing.slice_engine.slow``
     - ``FAIL setup_wns=-0.851ns,setup_tns=-2.892ns,hold_wns=-0.011ns,hold_tns=-0.011ns``
   * - ``flat_timing.slice_engine.fast``
     - ``FAIL setup_wns=2.592ns,setup_tns=0.000ns,hold_wns=-0.008ns,hold_tns=-0.008ns``
   * - ``clock_tree.slice_engine.slow``
     - ``FAIL core_clk_skew=0.302ns,core_clk_insertion=1.810ns``
   * - ``clock_tree.slice_engine.fast``
     - ``PASS core_clk_skew=0.164ns,core_clk_insertion=0.830ns``
   * - ``scan_shift.slice_engine``
     - ``PASS chain0=1413,chain1=1412,falling=0/0``
   * - ``four_state.slice_engine``
     - ``PASS 0/4 outputs unknown over 1000 cycles after reset``
   * - ``utilization.slice_engine``
     - ``PASS start=62.69%,placed=64.08%,final=66.35%``
   * - ``current_density.slice_engine``
     - ``PASS 0.099 of the limit at worst, on Metal1``

The chip's pass on the frozen RTL has no final database (its global route
does not converge, runs/top_frozen_pass.rst), so its checks were not run
again; the chip's lines above are those of the first pass. Only the scan shift
check ran on the frozen pass's clock-tree netlist, with the lockup latches in
the chains, and passed with the same chain lengths as the first pass. The bad
inputs were not run again in this rebuild.

Chip on the frozen RTL (top_frozen_stream)
------------------------------------------

The chip's own checks ran on the final database of run top_frozen_stream
(routed against the routed engine's views) and on the drop analysis of its
sign-off run (the run of the layout, timing and project checks, whose folder
stands in for the chip's in ``build/signoff``). The engine's lines are those
above.

.. list-table::
   :header-rows: 1

   * - check
     - result line
   * - ``flat_timing.similaun_tr.slow``
     - ``FAIL setup_wns=-2.222ns,setup_tns=-622.290ns,hold_wns=-0.157ns,hold_tns=-0.157ns``
   * - ``flat_timing.similaun_tr.fast``
     - ``FAIL setup_wns=2.231ns,setup_tns=0.000ns,hold_wns=-0.044ns,hold_tns=-0.418ns``
   * - ``clock_tree.similaun_tr.slow``
     - ``FAIL core_clk_skew=1.501ns,core_clk_insertion=3.703ns,ts_a_clk_skew=1.177ns,...`` (skew of core_clk,
       ts_a_clk, ts_b_clk and spi_sclk above 0.3 ns)
   * - ``clock_tree.similaun_tr.fast``
     - ``PASS core_clk_skew=0.692ns,core_clk_insertion=1.687ns,...`` (the check bounds skew at the slow corner)
   * - ``scan_shift.similaun_tr``
     - ``PASS chain0=2877,chain1=2875,chain2=2877,chain3=2873,falling=0/1/0/0``
   * - ``four_state.similaun_tr``
     - ``PASS 0/15 outputs unknown over 1000 cycles after reset``
   * - ``utilization.similaun_tr``
     - ``FAIL start=52.01%,placed=53.58%,final=57.49% start outside 51.57% to 52%``
   * - ``ir_sum``
     - ``PASS VDD=12.79mV,VSS=13.35mV limit 32.4 mV``
   * - ``current_density.similaun_tr``
     - ``PASS 0.327 of the limit at worst, on Metal1``

Flat timing and the clock tree check take the 50 port nets from a port to its
pad cell without parasitics and print them; every other loaded driver has
them. Both first stopped on this netlist with ``2 instances of slice_engine
match u_engine0``: the top's clock buffer for engine 0,
``clkblock_u_core.u_engine0``, ends in the same name. They now keep only
instances of ``slice_engine``. The bad inputs of flat timing and the clock
tree check (the engine's views with a dropped parasitic net and a loaded clock
leaf) were run again after that change and still fail; no bad input exercises
the chip's search for its engines. The utilization check's start figure now
counts the eleven stream output pad drivers that the floorplan inserts.


Chip with the rows cut under the memories (top_rows)
----------------------------------------------------

The chip's checks ran again on the final database of run top_rows and on the
drop analysis of its layout, timing and project run. The engine's lines are
those above.

.. list-table::
   :header-rows: 1

   * - check
     - result line
   * - ``flat_timing.similaun_tr.slow``
     - ``FAIL setup_wns=-2.191ns,setup_tns=-592.933ns,hold_wns=-0.198ns,hold_tns=-0.231ns``
   * - ``flat_timing.similaun_tr.fast``
     - ``FAIL setup_wns=2.235ns,setup_tns=0.000ns,hold_wns=-0.069ns,hold_tns=-0.633ns``
   * - ``clock_tree.similaun_tr.slow``
     - ``FAIL core_clk_skew=1.502ns,core_clk_insertion=3.698ns,ts_a_clk_skew=1.178ns,...`` (skew of core_clk,
       ts_a_clk, ts_b_clk and spi_sclk above 0.3 ns)
   * - ``clock_tree.similaun_tr.fast``
     - ``PASS core_clk_skew=0.683ns,core_clk_insertion=1.674ns,...``
   * - ``scan_shift.similaun_tr``
     - ``PASS chain0=2877,chain1=2875,chain2=2877,chain3=2873,falling=0/1/0/0``
   * - ``four_state.similaun_tr``
     - ``PASS 0/15 outputs unknown over 1000 cycles after reset``
   * - ``utilization.similaun_tr``
     - ``FAIL start=52.01%,placed=53.58%,final=57.48% start outside 51.57% to 52%``
   * - ``ir_sum``
     - ``PASS VDD=12.79mV,VSS=13.35mV limit 32.4 mV``
   * - ``current_density.similaun_tr``
     - ``PASS 0.334 of the limit at worst, on Metal1``

The bad inputs ran again after this pass (``own-check-bad-*`` and
``own-check-falling_edges``), and each check failed on its own::

   FAIL flat_timing.slice_engine.slow - _26386_/Y drives loads and has no full parasitics
   FAIL clock_tree.slice_engine.slow core_clk_skew=0.892ns,core_clk_insertion=2.400ns skew of core_clk above 0.3 ns
   FAIL scan_shift.slice_engine chain0=1413,chain1=1412,falling=0/0 chain 1 loses the single one with 33 bits wrong
   FAIL scan_shift.slice_engine chain0=1411,chain1=1410,falling=3/2 chain 0 shifts in 1412 edges with 51 bits wrong, ...
   FAIL four_state.slice_engine 1/4 unknown: chunk_credit
   FAIL utilization.slice_engine start=62.69%,placed=64.08%,final=76.70% final above 70%
   FAIL ir_sum VDD=32.90mV,VSS=21.00mV VDD above 32.4 mV
   FAIL current_density.slice_engine 98.977 above the limit on Metal1, Via1, Via2, Via3, Metal4, Via4, Metal5, TopVia1

The falling-edge copy without the damage passed with 1,411 and 1,410 cycles.
No bad input exercises the chip's own runs of these checks.

Clock tree check: blocks against the top (engine_fill)
------------------------------------------------------

``scripts/clock_tree.tcl`` now also prints, for each clock whose sinks lie
both in the level itself and in a hardened block, the median arrival at each
group, so that the top tree's balance to the engines can be read. Pass and
fail are as before. It ran again on the routed chip of run top_rows and on
the routed engine, at both corners:

.. list-table::
   :header-rows: 1

   * - check
     - added line
   * - ``clock_tree.similaun_tr.slow``
     - ``core_clk: median arrival 2.877 ns at the level's own 5009 sinks, 2.353 ns at u_core.u_engine0's 2829
       (-0.524 ns), 2.670 ns at u_core.u_engine1's 2829 (-0.207 ns)``
   * - ``clock_tree.similaun_tr.fast``
     - ``core_clk: median arrival 1.269 ns at the level's own 5009 sinks, 1.064 ns at u_core.u_engine0's 2829
       (-0.205 ns), 1.272 ns at u_core.u_engine1's 2829 (+0.003 ns)``
   * - ``clock_tree.slice_engine.slow`` and ``.fast``
     - none (no block inside); the result lines are unchanged

The result lines of all four runs equal those recorded earlier in this file. The check's bad input
ran again and failed as before: ``FAIL clock_tree.slice_engine.slow
core_clk_skew=0.892ns,core_clk_insertion=2.400ns skew of core_clk above 0.3 ns``.
The new line prints on no bad input, since the bad input is an engine.

Chip after the clock balance stage (top_balance)
------------------------------------------------

Every own check of the chip ran again on the final database of run
top_balance: the clock tree's slow corner skew fell from 1.502 to 1.044 ns
with the engines' medians at +0.059 and -0.042 ns against the top's, flat
hold at the slow corner from -0.198 to -0.050 ns, and the other figures
stayed within a few picoseconds or millivolts. The table with each result
line is in runs/top_balance.rst. The engine's own checks were not run again,
since its database did not change.

Chip after the hold stage (top_views)
-------------------------------------

Every own check of the chip ran again on the final database of run
top_views. Flat hold at the slow corner is met (+0.019 ns), and the fast
corner's -0.006 ns lies inside the engines; the core clock's skew stays at
1.043 ns with the engines' medians within 0.031 ns of the top's. The table
with each result line is in runs/top_views.rst.

Engine of run engine_incremental
--------------------------------

The engine's own checks ran again on the final database of run
engine_incremental (runs/engine_closure.rst). ``flat_timing`` and
``clock_tree`` now read each level's extracted wires scaled to their corner
(``6_final_slow.spef``, ``6_final_fast.spef``), which the flow writes beside
the nominal ones; before, they read the nominal extraction at both corners.

.. list-table::
   :header-rows: 1

   * - check
     - result line
   * - ``flat_timing.slice_engine.slow``
     - ``FAIL setup_wns=-1.170ns,setup_tns=-3.505ns,hold_wns=0.144ns,hold_tns=0.000ns negative slack``
   * - ``flat_timing.slice_engine.fast``
     - ``PASS setup_wns=2.697ns,setup_tns=0.000ns,hold_wns=0.040ns,hold_tns=0.000ns``
   * - ``clock_tree.slice_engine.slow``
     - ``FAIL core_clk_skew=0.351ns,core_clk_insertion=1.968ns skew of core_clk above 0.3 ns``
   * - ``clock_tree.slice_engine.fast``
     - ``PASS core_clk_skew=0.211ns,core_clk_insertion=0.847ns``
   * - ``scan_shift.slice_engine``
     - ``PASS chain0=1413,chain1=1412,falling=0/0 cycles, each pattern out after exactly that many edges``
   * - ``four_state.slice_engine``
     - ``PASS 0/4 outputs unknown over 1000 cycles after reset``
   * - ``utilization.slice_engine``
     - ``PASS start=62.69%,placed=64.25%,final=66.58%``

The flat timing check's slow corner equals the flow's final report and lies
within 7 ps of sign-off's -1.1771 ns. The bad inputs of both checks, now
damaged copies of the slow corner's file, still fail:
``FAIL flat_timing.slice_engine.slow - _26386_/Y drives loads and has no full parasitics`` and
``FAIL clock_tree.slice_engine.slow core_clk_skew=0.684ns,core_clk_insertion=2.301ns skew of core_clk above 0.3 ns``.
The chip's own checks were not run again: the chip has not been laid out
against this engine. ``current_density.slice_engine`` and ``ir_sum`` read
sign-off's report of the engine: ``PASS current_density.slice_engine 0.118
of the limit at worst, on Metal1``. ``ir_sum`` adds the chip's drop and was
not run again.

``clock_tree`` judges the spread against 0.3 ns at the slow corner only; at
the fast corner it prints the figures and passes without judging them
(``scripts/clock_tree.tcl``). The routed chip's core clock spreads 0.457 ns
there with its lockup latches (run eco_chip's own checks), which that line
does not flag.
