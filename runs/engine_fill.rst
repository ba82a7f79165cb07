Engine fill, and the chip's GDS with it
=======================================

Run engine_fill gives the routed engine of run engine_rebuild a fill of its
own, and run top_rows_fill streams the routed chip of run top_rows again with
the filled engines inside. Neither database changed: only the GDS of each
level and the sign-off of what reads it.

Cause
-----

The chip's sign-off DRC of run top_rows failed Metal2, Metal3 and Metal5
coverage (under 25%) in 7, 4 and 1 windows of 800 um, worst 18.1%, 20.4% and
22.6% at (400, 1600) um, and every failing window overlapped an engine. The
chip's fill goes round the engines, and the engines' GDS had none of its own.

Change
------

``flow/backend.mk`` streams the engine to ``6_streamed.gds`` and fills it
into ``6_final.gds`` with ``scripts/fill.py``, on Activ, GatPoly and Metal2 to
Metal5, inside the engine's outline less 2 um, where the chip's wires reach
its pins. The engine's abstract obstructs Metal1 to TopMetal1 over its whole
outline, so the chip routes nothing on those layers over it, and the fill
meets only the engine's own shapes. From ``build/slice_engine/fill_final.log``::

      1.5 s  read build/slice_engine/6_streamed.gds, fill area 1.344 mm2
      4.8 s  front end, 4.0 um boxes: 2069 of each, 0.033 mm2 each
      4.9 s  front end, 2.0 um boxes: 401 of each, 0.002 mm2 each
     26.6 s  Metal2: 0.102 mm2 of fill in 0.330 mm2 free, 26 boxes dropped
     36.3 s  Metal3: 0.137 mm2 of fill in 0.376 mm2 free, 42 boxes dropped
     41.0 s  Metal4: 0.121 mm2 of fill in 0.294 mm2 free, 0 boxes dropped
     49.0 s  Metal5: 0.539 mm2 of fill in 1.094 mm2 free, 2 boxes dropped

The dropped boxes are both boxes of each pair that the fill left closer than
the metal's spacing. A sign-off DRC of an earlier version of the script, which
kept them, found 15 M2Fil.b, 23 M3Fil.b and 2 M5Fil.b markers (fill to fill
under 0.42 um); that run is not otherwise part of these records.

The engine has no seal ring of its own. A seal ring is a closed wall of every
metal and via round its cell; round the engine it would join the chip's wires
that reach the engine's pins and the chip's TopMetal2 straps that cross it.
The chip's seal ring on the die's edge serves both levels.

Engine sign-off (engine_fill)
-----------------------------

A full ``signoff run signoff/slice_engine.toml -j 6 --record`` on the filled
GDS, in 30 minutes: SIGNOFF OPEN, 26 checks pass; antenna, slack and
electrical stay open with the figures of engine_rebuild (setup -1.4903 ns,
hold -0.029653 ns, 6 antenna nets), which the fill does not touch.

* drc: 3 of 3 items, 1,769 s: ``ran 862 KLayout rules``, the kit's extra
  rules with the fill rules among them, no marker. Density is not judged at a
  block.
* lvs: 11 of 11 items, 730 s; 103,216 instances, 26,301 nets and 154 ports
  compared. The fill is not connected and adds no net.

Its record run wrote the same 13 figures to ``runs/signoff.csv`` as before.

Chip GDS (top_rows_fill)
------------------------

The chip's stream, the kit's seal ring and metal fill and ``scripts/fill.py``
ran again on the unchanged routed database, in 19.5 minutes (the kit's filler
about 17 of them). Sign-off ran ``drc`` and ``lvs`` again, each as an --only
run with --record, and ``levels`` once more after the engine's run:

.. list-table::
   :header-rows: 1

   * - check
     - top_rows (engines without fill)
     - top_rows_fill
   * - drc
     - 4 of 7 items fail, 4,164 s: 2 M2.b at the router's markers, and Metal2,
       Metal3 and Metal5 coverage under 25% in 7, 4 and 1 windows
     - 1 of 4 items fails, 3,041 s: the same 2 M2.b at (443.55, 1113.22) and
       (913.54, 738.17) um, where the router left markers; 591 rules with
       density, no density window fails
   * - lvs
     - 24 of 25 items, 2,615 s: 3 shorts at the router's markers
     - 24 of 25 items, 2,193 s: the same 3 shorts
   * - levels
     - open: the engine's run is OPEN
     - the same, against the engine_fill report

The kit's extra rules do not run at the chip (``decks.extra_rules is false
in a design of over 10,000 cells``), and markers inside the kit's black boxes
(805, where each bond pad meets its I/O cell) are not counted, as before.

Engines against the top's tree
------------------------------

The clock tree check (``scripts/clock_tree.tcl``) now also prints each
hardened block's median sink arrival against the level's own. On the routed
chip of run top_rows, with both levels' netlists and SPEFs:

* slow corner: ``core_clk: median arrival 2.877 ns at the level's own 5009
  sinks, 2.353 ns at u_core.u_engine0's 2829 (-0.524 ns), 2.670 ns at
  u_core.u_engine1's 2829 (-0.207 ns)``
* fast corner: ``1.269 ns at the level's own 5009 sinks, 1.064 ns at
  u_core.u_engine0's 2829 (-0.205 ns), 1.272 ns at u_core.u_engine1's 2829
  (+0.003 ns)``

Both engines' registers come early at the slow corner, not late: the README's
earlier statement that engine 1 is clocked about 0.8 ns after the top came
from an earlier pass's clock tree stage (top_frozen_cts) and no longer held
after routing. The check's pass and fail are unchanged (core clock skew 1.502 ns at
the slow corner), and its bad input still fails it.

A probe of the engine's view, in sessions that are not part of the
repository, found one cause. The views script
(``flow/views.tcl``) reads the engine's constraints, which give every input a
``sg13g2_buf_4`` driving cell, the clock included, and its ``set_drive 0`` on
the clock port does not override that driving cell. In a session of the
routed engine at the slow corner with the views script's constraints and
SPEF, the clock reaches the inputs of the engine's two root buffers at 0.272
and 0.211 ns, through the clock port's 0.143 pF wire. Neither ``set_drive 0``
nor ``set_input_transition 0`` on the port changed that; a ``sg13g2_buf_16``
driving cell in place of the buf_4 brought the first to 0.117 ns. In flat
timing the top's ``sg13g2_buf_16`` (``clkblock_u_core.u_engine0``, output at
0.927 ns) reaches the same two pins 0.100 and 0.045 ns later. The view's
clock tree paths (1.436 and 1.724 ns rising at the slow corner) are
therefore about 0.17 ns too long. The top's tree was balanced to them, which
accounts for part of the engines' early arrival. The view's clock-to-output
arcs start from the same clock port and should be late by about as much (not
measured here), so the top's layout flow would see more hold slack from the
engines than flat timing does; flat timing has hold -0.198 ns at the slow
corner from engine 1's ``rc_message_data[3]`` into
``u_core.g_engine_port[1].message_data_q[3]``.
Nothing was changed here: the views feed the chip's layout from its
floorplan on, so the correction belongs to the next pass of the chip.

For the next pass
-----------------

* Write the engine's views with no driving cell on its clock port, and
  balance the top's tree to them again; judge the result with the clock tree
  check's medians.
* The items of runs/top_rows_pass.rst other than the engine's fill stand.
