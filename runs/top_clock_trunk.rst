Chip clock trunk
================

The chip's last routed pass (top_views) spread the core clock's registers by
1.043 ns at the slow corner, with the latest at 3.741 ns, and the byte clocks
by 1.183 ns (``ts_a_clk``), 0.746 ns (``ts_b_clk``) and 0.755 ns
(``spi_sclk``). The tree came from the builder alone, with each engine's pin
hung afterwards on the tree net whose arrival suited it best.

These runs took the chip's detail-placed database of the RTL before the
pipelining changes (commit 134ac21, against the engine views of
engine_incremental) through the clock tree stage only, with placement's wire
estimates at the slow corner. They judge the tree, not the chip's timing.

Builder's tree (run top_tree_probe)
-----------------------------------

Built as in top_views, without repair. The core clock passed 13 buffer levels
on its way to a median register, most of them two-way branches of
``sg13g2_buf_8`` at about 0.15 ns each, after 1.4 ns from the pad to the
tree's root in the middle of the L::

   clkbuf_0_core_core_clk_regs     sg13g2_buf_16  (1512, 1226) arrival 1.564
   clkbuf_1_0_0_core_core_clk_regs sg13g2_buf_8   (1323, 1226) arrival 1.716
   ...
   clkbuf_leaf_152_core_core_clk_regs sg13g2_buf_8 (1050, 1064) arrival 3.313

The top's registers came between 3.0 and 4.1 ns, the south strip's latest
(3.6 to 3.9 ns). Engine 1's pin, 2.9 mm of wire from the pad, could not be
reached before 2.18 ns, 0.42 ns after the arrival that would level its
registers with the top's.

Trunk (run top_trunk)
---------------------

``flow/clock_trunk.tcl`` places trunk buffers along engine 0's south edge,
into the channel and down to the south strip, one tap at the centre of each
of ten regions, and a branch of its own from the pad to each engine's pin.
The builder then makes a tree below each tap. The first try balanced the taps
alone and hung the engines on tree nets as before: the taps' medians spread
from 2.03 to 3.43 ns, and engine 1 was hung on a trunk net 1.2 mm away, which
slowed the shared net. With each engine's pin on the end of its own branch,
and the taps and engine 0's pin delayed until every tap's median and each
engine's pin plus its view latency meet, three rounds gave::

   clock trunk round 2: clktap_west_low/A 3.685 ns
   clock trunk round 2: clktap_middle_low/A 3.643 ns
   clock trunk round 2: clktap_strip_east/A 3.698 ns
   clock trunk round 2: u_core.u_engine0/clk 3.632 ns
   clock trunk round 2: u_core.u_engine1/clk 3.681 ns

Engine 1 sets the level: its registers cannot come before about 3.68 ns, so
the west taps carry up to 16 ``sg13g2_buf_8`` delay stages (1.6 ns).

Whole clock tree stage (run top_trunk_cts)
------------------------------------------

With the clock gates moved up their trees where their registers came more
than 0.12 ns late (24, 4 and 2 gates in three rounds), the leaves lifted that
came more than 0.24 ns before the 98th percentile (142, 116 and 43 leaves, the
percentile taken anew each round), and the stage's repair. The committed
settings are tighter (0.08 ns, 0.2 ns before the 99.5th percentile, taken
once), after the engine's runs showed the percentile creeping up as lifted
leaves joined the late ones; the chip has not been run with them.

.. list-table::
   :header-rows: 1

   * - clock
     - builder's tree (before repair)
     - trunk (after repair)
   * - ``core_clk``, top's registers
     - 3.0 to 4.1 ns
     - 3.47 to 3.95 ns, 98% within 3.625 to 3.875 ns; two at 2.22 ns
   * - engines' pins plus latency
     - engine 1 0.42 ns late
     - 3.632 and 3.681 ns against the top's median of 3.668 ns
   * - ``ts_a_clk``
     - 1.79 to 2.26 ns
     - 2.00 to 2.20 ns
   * - ``ts_b_clk``
     - 1.40 to 1.78 ns
     - 1.56 to 1.81 ns
   * - ``spi_sclk``
     - 2.07 to 2.09 ns
     - 3.06 to 3.09 ns

The core clock's top registers still spread 0.48 ns, above the check's
0.3 ns, from a few late gated branches and early leaves in the strip and the
multiplexer. Hold after the stage read -3.656 ns on the stream output pins at
the fast corner, where the layout flow, with both corners loaded, gives the
divided clock the slow corner's latency; sign-off times one corner at a time.
Setup read -2.498 ns on the previous RTL's dispatcher paths.

Not run: global route, routing and the own ``clock_tree`` check on this tree.
The chip was not laid out again in this pass.
