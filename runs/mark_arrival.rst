Initialize mark and arrival stamp
=================================

Two faults were seen at the chip's pins with legal input. Both lay in the
dispatcher's parser of each input (``input_parser``), and both were mended
in the RTL, each with chip bench tests that fail before the mend. The engine
did not change. The chip was then laid out again from synthesis, the dead
zone ECO was applied again on the new sources, and both levels and both ECO
databases were signed off.

Initialize mark
---------------

After a ``PROGRAM`` change, a program starts with the initialize mark at the
first packet of its new PID and input. The mark was one register for the
input, set by the program's start and cleared only by the close of a chunk.
A starting packet that closed no chunk (an adaptation field without a PCR,
or a payload whose bytes were all held back for a start code) left it set,
so the next chunk that the parser closed carried it, whichever program it
belonged to. That program's counters restarted and its slice was cut, while
the changed program's own first chunk came without the mark, so the engine
and ``ts_mux`` went on with its old PID and counters. On the RTL before the
mend:

.. code-block:: text

   pid_change_adaptation: PID 00000e20 packet 8: byte 4 is ac, expected 0e
   pid_change_adaptation: PID 00000e10: packet 8 beyond the 7 expected
   pid_change_held:       PID 00000e20 packet 9: byte 4 is 93, expected 49
   input_move_adaptation: PID 00000e20 packet 23: byte 3 is 30, expected 37
   input_move_held:       PID 00000e20 packet 8: byte 1 is 0e, expected 4e

The mark is now saved in bit 47 of the program's second parse word when its
packet's state is saved, and the input's register is cleared there. The
program's next packet loads it back, except a packet that closes the old
entry's ring, which starts the program afresh or passes through. The four
cases move program 2 from PID 0x0E10 to 0x0E11 on either input, or from one
input to the other, with a first packet of each kind, while program 5 runs
on PID 0x0E20. The model gave the specified output without change.

Arrival stamp
-------------

Arrival was stamped when the parser took the sync byte. The parser waits
there for the matrix and parameter chunks that a region's end sends, for the
packet FIFO, for the context memory and for engine credits, and only the
32-byte input FIFO bounded the wait. Case ``pcr_after_matrices`` sends, on
both inputs at 27 MHz, a sequence header loading both matrices whose start
code ends a packet, followed at once by a PCR packet of the same program. On
the RTL before the mend:

.. code-block:: text

   PID 00000310 packet 1: PCR' - PCR is 619 ticks, but its sync byte on B line 188 took 641.3

That is 22.3 periods of 27 MHz (825 ns) short. Each input now toggles a
register on every byte clock edge, passes it through a ``sync_cell`` and
keeps the core time of the last two edges that it shows. The input FIFO
reports each entry once as it becomes visible at its read side, and one
cycle after the sync byte shows, the sampling edge is the newer stored edge
if the writing edge shows in that cycle and the older one otherwise. The
parser takes that stamp with the byte after the sync byte. The bench's
restamp rule no longer allows two byte periods and 19 periods of wait: PCR'
must fall short of PCR plus the pin-to-pin time by less than 3 periods and
never exceed it, as the interface specification (section Output stream) now
states.

.. list-table:: Largest shortfall of a restamped PCR in the twelve bench runs
   :header-rows: 1

   * - RTL
     - largest shortfall
     - largest excess
   * - before the mend
     - 600.8 ns (workload), 825.1 ns (``pcr_after_matrices`` alone)
     - 0
   * - after the mend
     - 63.7 ns
     - 0

Ordinary PCRs came 3.2 to 3.7 periods short before the mend as well, since
the stamp trailed the pins by the capture register, the FIFO write, the
synchronizer and the parser's step.

Layout
------

The engine's sources did not change, so its stages kept their keys and its
routed database, views and GDS of run signoff_mends stand. The chip was laid
out again from synthesis, with the flow of run clock_leaves, in the checkout
that holds that run's build (not a clean checkout). The mends added 633 cells
to the top's own logic, among them the two inputs' 186 arrival stamp
registers.

.. list-table:: Chip stages, slow corner as the flow measures it
   :header-rows: 1

   * - stage
     - clock_leaves (RTL before these mends)
     - mark_arrival
   * - cells of the top after synthesis
     - 39,537
     - 40,170
   * - global route repair, core clock setup
     - +0.006 ns after two rounds
     - -0.006 ns after one round, 0.000 ns after two
   * - detail route violations
     - 0
     - 0
   * - clock leaves cut for slew (copies)
     - 22 (38)
     - 22 (45)
   * - top registers after the balance stage
     - 3.474 to 3.901 ns
     - 3.708 to 4.100 ns
   * - hold stage
     - 589 delay cells ahead of 583 pins
     - 457 delay cells ahead of 451 pins, worst setup +0.030 ns after it

The top's latest register before the balance stage came at 4.100 ns (3.901 ns
in run clock_leaves), under tap ``clktap_east_high``, whose registers span
3.262 to 4.100 ns, so every other tap was delayed further to meet it.

First sign-off of the new chip
------------------------------

The first chip sign-off on this layout was stopped after 33 minutes, with
two checks failed:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 113 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _58094_/A1 2.648 ns (at most 2.507), _58089_/Y 2.648 ns (at most 2.507)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core.u_rate_control.g_slot[1].g_count[12].entry_clk/X 9 (at most 8)
   FAIL  gatesim      0 of 24 items passed, 1947 s
           fail synth/test=state,...: fails from seed3: %Error: engine_rate.sv:285: Assertion failed in similaun_tr_tb.dut.u_u_core.u_engine1.u_rate: 'assert' failed.

A ``sg13g2_nor4_1`` that placement left 420 um from its one load drove that
wire with 2.648 ns of slew at the slow corner, and design repair's wire
length bound (500 um) let it stand. The balance stage had moved lockup latch
``lockup_3_12`` one level up, onto the net of ``clkbuf_0`` of a rate
controller count's gated clock, which already drove eight buffers. The
balance stage now moves a latch only onto a net with fewer than eight loads,
and gives the driver of every pin over its Liberty slew limit on the routed
wires the next drive strength of its kind (here ``sg13g2_nor4_2``). The chip
was laid out again from that stage, about 40 minutes.

Every gate-level run from the random start values of seed 3 stopped at 5 ns.
The engines are simulated as RTL inside the chip's netlist, and engine 1's
reset port was low from time zero, so its units' reset registers never saw a
falling edge and kept random values until the first clock edge, where the
rate port's assertions sampled them. The same runs passed on the netlists of
run clock_leaves, whose random start values differed. The chip bench now
holds ``test_mode`` high while ``rst_n`` falls, rises and falls again, all
before the first clock edge, so that every reset comes straight from
``rst_n`` and every asynchronous reset register sees a falling edge. The
seed 3 and ones runs of ``soft_reset`` and ``basic,resets`` on the final
netlist, and ``soft_reset`` on the synthesized one, then passed.

The engine's GDS written again
------------------------------

The chip's stages stream and fill the engine's GDS again whenever
``scripts/gds.py`` or ``scripts/fill.py`` is newer than that file, as it is in
a new checkout. The engine's sign-off of the morning had been run on the GDS
before that, whose hash no longer matched, so the second chip sign-off
found no report for the engine and checked inside it:

.. code-block:: text

   ERROR lvs          25 of 26 items passed, 2730 s
           error inside/slice_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  drc          3 of 4 items passed, 2956 s
           fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' ...

The DRC markers lie in the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``, which has
1,024 Metal1 pin shapes off the 5 nm grid in every engine GDS of the project,
the ECO engine's included. The engine was signed off again on its present
GDS, and the chip's sign-off was repeated after it.

Sign-off
--------

Each level and each ECO database was signed off with ``--record`` in that
checkout. The engine's database is run signoff_mends', and the ECO engine
came out of its stages as in run clock_leaves (313 cells added, 11 of them
antenna diodes, 67 removed, none moved, 845 nets routed again). The ECO
engine's synthesis from the patched sources, repeated after the bench
changes, gave the same netlist byte for byte, so its stages were not run a
third time.

.. list-table:: Results, slow corner unless stated
   :header-rows: 1

   * - item
     - clock_leaves
     - mark_arrival
   * - chip sign-off
     - SIGNOFF OPEN, 29 passed, routing open
     - SIGNOFF OPEN, 29 passed, routing open
   * - chip setup, hold (sign-off, every mode and corner)
     - +0.012 ns, +0.092 ns
     - +0.024 ns, +0.094 ns
   * - chip flat timing, setup (slow) and hold (fast)
     - +0.006 ns, +0.091 ns
     - +0.020 ns, +0.091 ns
   * - core clock tree skew, chip
     - 0.450 ns
     - 0.581 ns (``lockup_3_12``, falling edge)
   * - starting utilization
     - 54.32%
     - 54.71%
   * - IR drop of both levels, VDD and VSS
     - 12.84 mV, 13.69 mV
     - 13.08 mV, 13.91 mV
   * - grid current density, chip
     - 0.367 of the limit
     - 0.351 of the limit
   * - engine sign-off
     - SIGNOFF PASS, setup +0.310 ns, hold +0.090 ns
     - SIGNOFF PASS, setup +0.310 ns, hold +0.090 ns
   * - ECO engine sign-off
     - SIGNOFF PASS, setup +0.235 ns, hold +0.097 ns
     - SIGNOFF PASS, setup +0.235 ns, hold +0.097 ns
   * - ECO chip sign-off
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF OPEN, 28 passed (frozen and goals as 'tool:' rows, routing)
   * - chip bench, largest PCR shortfall
     - 600.8 ns (workload)
     - 63.7 ns

The core clock's tree spreads further than in run clock_leaves, from the
later top registers above and from ``lockup_3_12``, whose move the fanout
limit now stops: it opens at 4.960 ns from the pin with the pad's duty-cycle
skew, against ring 27's ``counter[2]`` at 3.726 ns.

Not run or not checked: the clean-checkout ``make signoff`` (the engine's
stages were not run again, and the chip's stages ran in the checkout of run
clock_leaves); the kit's full deck on the new chip GDS; ``scripts/scan_shift.py``
against the mutant of the arrival stamp's clock gate; the restamp bound at a
byte clock slower than 27 MHz, which no case drives.
