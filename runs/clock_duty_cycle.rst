Duty cycle of the pad clocks
============================

The clock tree check of release 1.0 read a core clock spread of 1.130 ns at
the slow corner, and every late sink was a scan chain's lockup latch
(``lockup_0_3`` at 4.590 ns, the top's registers from 3.459 ns). The byte
clocks read 0.889 and 0.867 ns for the same reason. Run clock_duty_probe
looked for the cause.

Probe
-----

The chip was built to its clock tree with the flow of commit df585f5,
against the engine's views from detailed placement (``ENGINE_VIEWS_FROM =
6_detail``, as the test command does). The engine has no tree at that stage,
so its views give a latency of about 7 ns, and the trunk put up to 86 delay
buffers ahead of the taps to match it. The arrivals below are therefore not
those of a release build, and the tree was saved before repair. Rise and fall
arrivals were read at the slow corner with placement's parasitics along the
path from the ``core_clk`` pin to the lockup latch ``lockup_2_9``. The fall
is given less half a period, so that both columns are the latency of the edge
they name.

.. list-table::
   :header-rows: 1

   * - pin
     - rise (ns)
     - fall less half a period (ns)
     - fall later by (ns)
   * - ``u_pad_west_core_clk/pad``
     - 0.297
     - 0.246
     - -0.051
   * - ``clktrunk_west/A`` (the pad's ``p2c`` net)
     - 0.607
     - 1.268
     - 0.661
   * - ``clktap_east_high/A``, after the delay buffers
     - 15.077
     - 16.828
     - 1.751
   * - ``lockup_2_9/GATE_N``
     - 15.981
     - 17.749
     - 1.768

The pad cell alone makes the fall 0.66 ns later than the rise. The kit's
Liberty of the pad at the slow corner (``sg13g2_IOPadIn``, arc ``pad`` to
``p2c``) gives the cause. At 0.12 ns of input transition, over loads of 24 to
240 fF, the rise takes 0.128 to 0.365 ns and the fall 0.678 to 0.939 ns. Every
pad clock shows the same offset at the pad's core-side pin:

.. list-table::
   :header-rows: 1

   * - clock
     - fall later than rise at ``p2c`` (ns)
   * - ``core_clk``
     - 0.661
   * - ``ts_a_clk``
     - 0.661
   * - ``ts_b_clk``
     - 0.634
   * - ``spi_sclk``
     - 0.649

The specification allows for this duty-cycle skew (doc/plan.rst, section
Clocks), and the core domain's registers all take the rising edge for that
reason. The lockup latches open on the falling edge of the clock that launches
into them, and they act in scan shift only, at 25 MHz. The SPI slave's MISO
register is the one falling-edge register of a function, by the SPI mode. The
clock tree check compared each falling-edge sink with the rising-edge sinks
from the pin, so the pad's duty-cycle skew counted as skew of the tree. In
the probe the delay chain adds another 1.1 ns of duty-cycle skew, about 12 ps
for each buffer. Without the chain (release 1.0) the latches came about 0.9 ns
after the registers near them, 0.66 ns of it from the pad.

Change
------

The clock tree check (``scripts/clock_tree.tcl``) now takes the skew of a
clock whose source is an input pad from the pad's ``p2c`` pin, each edge from
its own arrival there. The pad's share is reported beside it as
``pad_duty``. Insertion still counts from the pin, and the bound stays 0.3 ns
at the slow corner. The duty-cycle skew that the tree's own buffers add still
counts against a falling-edge sink.

The check's bad input (the engine's SPEF with one clock leaf loaded a hundred
times) has no pad, so it does not reach the new branch. The chip's own
figures come from the clean-checkout run that follows this change
(runs/signoff_clean.rst).
