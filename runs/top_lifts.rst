Chip's clock spread: stacked lifts and late latches
===================================================

After run signoff_clean the chip's core clock tree spread 0.578 ns at the slow
corner, measured from the clock pad's core-side pin (runs/signoff_clean.rst).
Run top_lifts found two causes on that build's final database and laid the
chip out again from its balance stage on the routed wires, in the working
copy's build (a copy of signoff_clean's), with the flow of commit 169d2f4.
The engine, the chip's floorplan, placement, tree and routing are those of
signoff_clean.

Causes
------

The latest register, ``u_core.u_host_regs.irq_enable[7]`` at 3.694 ns, sat
below five lift buffers in a row: two that the clock tree stage added
(``cliftbuf_0_788235``, ``cliftbuf_1_78298``), two from the balance stage
(``clkroutelift_0_16210023``, ``clkroutelift_1_410108``) and one at its own
leaf. The net above them feeds four leaf buffers and two registers
(``drop_count_b[3]`` and ``[8]``). Those two registers were early, and each
step lifted the whole net, the four leaves' subtrees with it, so the subtrees
came about 0.4 ns late and got no lift of their own. A trace of the path at
the slow corner (rise arrival from the ``core_clk`` pin, and how much later
the fall is, less half a period):

.. code-block:: text

   u_pad_west_core_clk/p2c                       r 0.509  fall later by 0.653
   clktap_west_high/X (after 14 delay buffers)   r 2.447               0.814
   clkbuf_4_13__f_clktap_west_high_clk_regs/X    r 2.995               0.831
   cliftbuf_0_788235/X ... clkroutelift_1_410108 r 3.436               0.865
   clkbuf_leaf_54_clktap_west_high_clk_regs/X    r 3.574               0.868
   u_core.u_host_regs.irq_enable[7]/CLK          r 3.694               0.875

The same trace shows the second cause. Each ``sg13g2_buf_8`` makes the fall
about 9 ps later than the rise, so a lockup latch, which opens on the falling
edge, comes 0.22 ns after the registers on its own leaf (``lockup_0_3`` at
3.403 ns from the pad's pin, the host registers beside it at 3.180 ns).

Changes
-------

* The balance stage (``flow/balance.tcl``) lifts only the registers of a
  clock net. The buffers that the net also feeds stay ahead of the new
  buffer.
* After the lifts, a core clock lockup latch whose falling edge, less half a
  period and the pad's share, still comes after the top's latest register is
  connected to the net that feeds its leaf buffer, at most two levels up.
  Two latches moved one level (``lockup_2_7`` from 3.614 to 3.470 ns,
  ``lockup_0_3`` from 3.679 to 3.553 ns, against the latest register at
  3.605 ns).

The clock tree stage's own lifts (``flow/cts.tcl``) lift whole nets in the
same way. That script also builds the engine's tree, and a change there would
lay the engine out again, so it was left as it is.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - signoff_clean
     - registers only
     - and latches moved (top_lifts)
   * - top's registers after balance (ns)
     - 3.339 to 3.668
     - 3.339 to 3.605
     - 3.339 to 3.605
   * - worst setup after balance, after hold (ns)
     - +0.011, +0.049
     - +0.036, +0.032
     - +0.036, +0.031
   * - hold delay cells
     - 205
     - 160
     - 161
   * - core clock tree skew, ``clock_tree`` (ns)
     - 0.578
     - 0.345
     - 0.281
   * - latest sink
     - ``lockup_0_3`` (latch)
     - ``lockup_0_3`` (latch)
     - ``lockup_2_9`` (latch), with the rate controller's counts at the
       same 3.113 ns
   * - earliest sink
     - rate controller counts, 2.825 ns
     - engine 1's ``alternate_scan``, 2.832 ns
     - engine 1's ``alternate_scan``, 2.833 ns

The middle column is the first pass, with the registers-only lifts alone,
taken to its final database and measured, and then replaced by the second.

.. code-block:: text

   PASS clock_tree.similaun_tr.slow core_clk_skew=0.281ns,core_clk_insertion=4.275ns,core_clk_pad_duty=0.653ns,
        ts_a_clk_skew=0.227ns,...,ts_b_clk_skew=0.265ns,...,spi_sclk_skew=0.102ns,...,ts_out_clk_skew=0.042ns,...

The check passes with 19 ps to spare. The engines' medians lie 0.025 ns
before and 0.001 ns before the top's.

Sign-off
--------

Both chip configurations ran whole with ``--record`` on the new databases
(``signoff run signoff/similaun_tr.toml --record -j 6`` and the same for
``similaun_tr_eco``, side by side, 35 minutes), followed by the project's own
checks of both:

.. code-block:: text

   SIGNOFF OPEN similaun_tr (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN similaun_tr_eco (not signed off): 28 passed; open: frozen, routing, goals; not applicable: rebuilt, faults, record
   figures: ... cell_area_um2=8.0282e+05 wire_length_um=3.2292e+06 power_mw=98.743 period_ns=9.259 setup_slack_ns=0.029821 hold_slack_ns=0.088966 ...

   PASS flat_timing.similaun_tr.slow setup_wns=0.030ns,setup_tns=0.000ns,hold_wns=0.285ns,hold_tns=0.000ns
   PASS flat_timing.similaun_tr.fast setup_wns=2.238ns,setup_tns=0.000ns,hold_wns=0.099ns,hold_tns=0.000ns
   PASS clock_tree.similaun_tr.slow core_clk_skew=0.281ns,core_clk_insertion=4.275ns,core_clk_pad_duty=0.653ns,...
   PASS clock_tree.similaun_tr.fast core_clk_skew=0.138ns,core_clk_insertion=1.822ns,core_clk_pad_duty=0.273ns,...
   FAIL utilization.similaun_tr start=52.72%,placed=54.35%,final=57.90% start outside 51.5% to 52.5%
   PASS scan_shift.similaun_tr chain0=2988,chain1=2987,chain2=2988,chain3=2985,falling=0/1/0/0 cycles, ...
   PASS four_state.similaun_tr 0/15 outputs unknown over 1000 cycles after reset
   PASS current_density.similaun_tr 0.301 of the limit at worst, on Metal1
   PASS ir_sum VDD=12.74mV,VSS=13.11mV limit 32.4 mV

Routing is open on its top layer only (the pending row similaun_tr:routing),
and the ECO chip's frozen and goals items are the 'tool:' rows as before.
Setup is +0.030 ns and hold +0.089 ns in both modes at every corner (run
signoff_clean: +0.033 and +0.090 ns). The ECO's own checks all pass (chip's
clock tree 0.280 ns at the slow corner, IR sum 12.83 and 13.18 mV). The
engine's checks are those of run signoff_clean. The recorded figures renew
runs/signoff.csv for both chip configurations.

This chip was not built by a clean-checkout ``make signoff``: its build is
signoff_clean's copied, and only the stages from balance on ran with the new
flow. The stages before balance have equal inputs in both commits.

The kit's full deck (``signoff/similaun_tr_full_deck.toml``, ``--only drc
-j 3``) ran on the GDS of the first pass above (registers-only lifts, before
the latch moves), 02:52 to 03:48:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3336 s
           note: not counted: 805 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

All parts of the deck ran, the extra rules' six parts included. ``extra5``
wrote six markers (``M2.d`` once, ``M3.d`` five times) at x = 2,724 to
2,727 um, inside engine 1's outline, where the engine's own sign-off passes the
extra rules. The final GDS differs from that one by the two latches' moved
clock connections and their nets routed again.

A second full-deck run, on the final GDS, started at 04:13 and was stopped
unfinished at 05:10. By then the front-end, wells, density and five of the six
extra-rule parts had ended with no marker outside engine 1 (``extra5`` with
the same six markers inside it), and ``extra0`` and the back-end part were
still running.
