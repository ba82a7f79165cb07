Diodes at the blocks' pins
==========================

The chip's GDS of commit 14ef83a broke the kit's antenna rule on eight nets
from engine 0's outputs to the top's registers, with ratios of 263 to 387
against the technology LEF's 200, on Metal3 and Metal4. The sign-off
command's antenna check passed, and so does the kit's antenna deck, since
both count the engine's output driver as a diode on every layer, while it
joins the top's wire only through the metal of the engine's pin. The
router's antenna check sees the engine and the SRAMs only through their
LEFs, which give a pin's gate or diffusion area but none of the metal behind
it.

Fix
---

Before global routing, every input pin of an SRAM or engine now gets an
``sg13g2_antennanp`` of its own in the rows past the halo, and every gate that
an SRAM or engine output drives gets one at the nearest free site
(``flow/macro_diodes.tcl``). Each diode names its pin in a property. The
later stages that change connections (leaf split, balance, skew, hold and the
dead zone ECO) give a pin that has moved to a net without its diode a new one,
since a hold buffer ahead of an SRAM input takes the pin off the net of its
first diode. The project's own ``antenna`` check runs the kit's antenna deck
on the chip's GDS with the diode term moved into each layer's ratio
(``scripts/antenna_strict.py``). Its bad input, three inverters with long
input wires, fails on the one without a diode and on the one whose diode
joins only through Metal4, which the kit's own deck passes, and passes the
one whose diode joins on the wire's own layer.

The first chip trial stopped at global route: its check put 114 diodes
beyond the reach that it then allowed (30 um from a register, 90 um from a
memory pin). The packet FIFO's 158 input pins fill four rows past its halo,
and its read registers are packed, so the nearest free sites lay up to
124 um from a memory pin and 75 um from a register. The reach is now the halo
plus 100 um and 80 um. The first ECO trial legalized one new diode 367 um
from ``u_matrix.u_macro/A_DIN[24]``, below the dead zone region: it had taken
the name of a removed diode, so the fence's group took it for an old cell.
A cell now counts as new there unless its name, master and place are as
before.

Diodes
------

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - diodes added
     - farthest from its pin
   * - engine
     - global route
     - 758 (630 SRAM inputs, 128 registers of SRAM data)
     - 73.3 um
   * - engine
     - skew, hold
     - 4, 78 (hold buffers ahead of SRAM inputs)
     - 71.2 um
   * - ECO engine
     - dead zone, hold
     - 7, 5
     - 69.1 um
   * - chip
     - global route
     - 751
     - 124.3 um
   * - chip
     - leaf split, balance, hold
     - 0, 2, 39
     - 104.9 um

The router's own repair then added 34 diodes in the engine and 65 in the
chip at global route. The engine has 888 diodes in all and the chip's top
907. The engine's cell area rose from 401,773 to 408,118 um2.

Results
-------

Both levels were laid out from synthesis with the diodes, and the dead zone
ECO was applied on the new engine. The frozen check's list of the cells that
the ECO removes was brought up to the new engine's hold buffer names
(commit 251aae0), since its first sign-off failed there with 8 removed cells
unlisted.

.. list-table::
   :header-rows: 1

   * - level
     - mark_arrival
     - macro_diodes
   * - engine
     - SIGNOFF PASS, setup +0.310 ns, hold +0.090 ns
     - SIGNOFF PASS, setup +0.298 ns, hold +0.092 ns
   * - chip
     - SIGNOFF OPEN (routing), setup +0.024 ns, hold +0.094 ns
     - SIGNOFF OPEN (routing), setup +0.074 ns, hold +0.086 ns
   * - ECO engine
     - SIGNOFF PASS, setup +0.235 ns, hold +0.097 ns, 313 added
     - SIGNOFF PASS, setup +0.165 ns, hold +0.100 ns, 313 added, 871 nets
   * - ECO chip
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF OPEN, 28 passed (frozen and goals 'tool:' rows, routing)
   * - antenna, chip's GDS
     - eight nets at 263 to 387
     - no gate at or over 200
   * - flat timing, chip
     - +0.020 ns, +0.091 ns
     - +0.070 ns, +0.089 ns
   * - core clock spread, chip
     - 0.581 ns
     - 0.689 ns (missed)
   * - IR sum, VDD and VSS
     - 13.08 and 13.91 mV
     - 13.08 and 13.90 mV

The own antenna check on the chip's GDS::

   antenna: 0 gates at or over 200, 0 over 220, 0 items of other rules; worst ratio 0
   PASS antenna.similaun_tr: worst ratio 0, 0 gates between 200 and 220

The ECO chip's GDS gave the same two lines, and so did the engine's and the
ECO engine's GDS alone, each in about eleven minutes; a chip takes about 35
minutes. ``make own-checks-bad`` then showed every own check failing on its
bad input, the antenna check with the four gates of the two failing
inverters::

   FAIL antenna.bad: 4 gates over 220 (worst 497), 0 items of other rules

The check's first run inside the build folder wrote no report, since the
deck takes a relative report path from the GDS's folder. The check now gives
the deck absolute paths.

The core clock spread rose from 0.581 to 0.689 ns between the same kind of
sinks: the lockup latch ``lockup_3_12`` on the falling edge stays on its leaf
as before, and the earliest register is now ``g_ring[1].counter[4]`` in the
multiplexer. It stays pending.

Not run: the kit's full deck on the new chip GDS, and an uninterrupted
clean-checkout ``make signoff``; the stages and sign-offs of this run were
started in several make invocations in one checkout from an empty build
folder.
