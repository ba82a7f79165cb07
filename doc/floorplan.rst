Floorplan and clocking
======================

The die is 3,112 um square and holds 68 pads, two hardened slice engines, the
top's own logic and two SRAMs of the top. The core is an L: a box of 2,412 um
with its northeast sixth left empty for the clock synthesizer and video DAC of
the next revision. All coordinates below are in um from the die's lower left
corner, and a macro's place is the lower left corner of its outline.

Outline
-------

The outline follows from a starting utilization of 52% of the L, counting the
standard cells and SRAMs of both levels at the start of placement. The cell
areas are those of the synthesized netlists after buffer removal, tie cells
and scan replacement, as the databases 4_pdn.odb of runs engine_block_4 and
top_outline_4 hold them (runs/synthesis.rst).

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` (416.64 x 336.46)
     - 7
     - 981,279
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 x 191.34)
     - 2
     - 159,440
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (596.48 x 118.78)
     - 1
     - 70,850
   * - standard cells of the two engines
     - 2 x 22,576
     - 695,898
   * - standard cells of the top's own logic
     - 32,447
     - 601,494
   * - total
     -
     - 2,508,961

At 52% the L covers 4,824,925 um2. The L is five sixths of its box, so the box
covers 5,789,910 um2 and its side is 2,406.2 um, rounded up to 2,410 um. The
layouts before RTL freeze used that box. At RTL freeze the same rule gives a
box of 2,412 um (doc/plan.rst, section Outline at RTL freeze), and the
coordinates below are those of the frozen outline.

Around the box, each side has a 30 um gap to the pads, the 180 um pad cells,
the 70 um bond pads and 70 um to the seal ring, so the die is 2,412 + 2 x 350 =
3,112 um. The L's box runs from 350 to 2,762 in both directions. Its outer
30 um hold the supply ring, so the standard-cell rows run from 379.68 to
2,731.68 in x and from 378.0 to 2,729.16 in y, on the site grid.

The notch is the east half and the north third of the box: x from 1,556 and y
from 1,958 to 2,762. It holds no cell, SRAM, ring, strap or wire. A
placement blockage and a routing obstruction on every routing layer cover it,
and the rows end at its west edge. Pad nets beside the notch run in the gap
between the pad ring and the core.

Placement of the blocks
-----------------------

The box is read as two columns and three rows. Engine 0 takes the upper part
of the west column's upper two rows, and engine 1 the east column's lower two
rows, above a strip of top logic along the south edge. The top's own logic and
its two SRAMs take the southwest cell, the strip and the channel between the
columns, next to the pads of both inputs and to both engines.

Both engines are one hardened block, placed unrotated, so both get the same
size. Engine 1 stands on the strip, which is 140 um of rows above the ring
margin, plus the engine's 40 um halo, and the engine ends one halo below the
notch. On the outline before RTL freeze that left 1,956.67 - 40 - 560 =
1,356.67 um, rounded down to 358 rows of 3.78 um, so the block is 1,353.24 um
tall. The frozen outline raises the notch by 1.33 um, which the block leaves
unused. Its width was chosen from an
estimate that puts the engine's rows and the top's own rows near 50% at the
start of placement: 1,000.32 um, or 2,084 sites. Global placement then found
the engine's free rows 52% full (347,949 of 667,387 um2) and the top's 44%
(601,494 of 1,353,076 um2), in runs engine_block_4 and top_outline_4. The
difference stays with the top, whose nets reach both engines and the pads. A
block as wide as its column (a half box less the ring margin and half of an
80 um channel, 1,135 um) would leave the engine's rows about 40% full and the
top's about 71%, because the top's own logic synthesized to 3.4 times its
planned size.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - pins facing
   * - ``u_engine0``
     - 380.16, 1,367.10
     - R0
     - south, the top's logic below
   * - ``u_engine1``
     - 1,729.92, 560.28
     - R0
     - south, the strip
   * - ``u_contexts``
     - 380.0, 380.0
     - MX
     - north, the context arbiter
   * - ``u_packet_fifo``
     - 1,056.48, 380.0
     - MX
     - north, the packet FIFO's ports

The engines' origins lie on the routing tracks (multiples of 0.48 um in x and
0.42 um in y), so that their pins do too. At 380.0, 1,366.76 the router found
no access point for the first pin of either engine. Engine 0 ends 41.66 um
below the box's north edge and engine 1 31.76 um inside its east edge.

The two top SRAMs stand side by side on the south edge, 80 um apart, with
their pins facing north. The southwest cell above them is free of SRAMs up to
engine 0, so that the nets between the top's logic and engine 0's pins run
straight. When ``u_contexts`` stood below engine 0, those nets had to pass
around it, and global routing of the top took the pad ring as a detour. The
input B pads' nets pass the SRAMs at their ends or through the gap between
them. The channel between the columns is 349 um wide between the engines
(269 um of rows inside their halos). It carries the north pads' nets and holds
the host interface. Its arm beside the notch reaches only to the north and the
south, so a partial blockage holds placement there below 30% density. The
engines block Metal2 to Metal5 over their whole outline, so every route
between the southwest cell and the arm passes the channel's waist between the
engines; a second partial blockage holds the waist below 30% density too
(runs/top_frozen_pass.rst). The
strip carries engine 1's top-side port registers, the output stage and the
stream to the east pads. The output stage's pin side (a ``sg13g2_buf_16``
driver on each of the eleven pad nets, the output registers, the divided
clock's register, its clock mux and the forwarded clock's inverter and delay
cell) is placed by the floorplan at the strip's east end, below engine 1's
halo (``stream_region`` in the chip's settings), once the rows are cut at the
macros, and held there. Placed before the cut, its cells kept three rows whole
under the top's two memories, whose Metal1 rails then crossed the memories. The pad nets
are kept from repair: each runs east into the gap between the core and the
pad ring and north to its pad, since a repeater on the straight line would
stand on the engine.

Every macro keeps a halo of 40 um: the rows end 40 um from its outline, and a
placement blockage covers the halo so that global placement keeps out too.
Signals cross an SRAM only on Metal5, since the SRAMs block Metal1 to Metal4.

Inside the engine
-----------------

The engine's four SRAMs stand in its four corners, with their pins facing the
band of logic across the middle of the block. Vertical routes therefore cross
the block on its full width, and only the two 167 um channels between the
upper and the lower pair of SRAMs are narrow. The signal pins lie on the south
edge in the lower channel, from 424 to 576 um, on Metal2 and Metal4 at a
spacing of at least 1 um, above the rows that hold the port registers. The
supply pins are the TopMetal1 straps. The four SRAMs keep their Metal4 supply
pins upright, so none is turned by 90 degrees. An SRAM's pins lie on its
south edge in R0 and on its north edge in MX.

.. list-table::
   :header-rows: 1

   * - instance
     - place in the block
     - orientation
     - pins facing
   * - ``u_input_buffer``
     - 0.0, 1,016.78
     - R0
     - south, the fetch and decoder
   * - ``u_matrix``
     - 583.68, 1,161.90
     - R0
     - south, the requantizer
   * - ``u_code_table``
     - 0.0, 0.0
     - MX
     - north, the encoder
   * - ``u_output_buffer``
     - 583.68, 0.0
     - MX
     - north, the packer

Data flows from the pins up the lower channel to the input buffer in the
northwest, through the decoder in the west of the middle band, the
requantizer below the matrix, and the encoder above the code table, to the
packer and the output buffer in the southeast, whose reads return to the pins
through the lower channel. The middle band is 600 um tall between the SRAMs'
halos. The region from 500.0, 800.0 to 1,000.32, 1,121.90, below the matrix
and on the requantizer's side of the code table, is held below 60% density for
the late change. A partial blockage steers global placement there, and the
floorplan check measures the density after placement.

A first arrangement with the code table in the middle of an east column left
a west column of 543 um as the only way between the block's north and south
halves. 1,923 nets crossed it, global routing overflowed at the kit's usual
layer adjustments, and detailed routing ended at 37,950 violations
(runs/engine_backend_route.rst).

Pads
----

Pads are placed one by one at 90 um centres, so that an I/O filler stands
between every two pads, since some supply pads break the kit's rules where they
abut another pad. Each side has room for pad centres from 360 to 2,750. The
positions below are pad centres along the side, from the die's west or south
edge. Corners and fillers complete the ring, and every pad
has its bond pad.

.. list-table::
   :header-rows: 1

   * - side
     - centres (um)
     - pads in that order
   * - west
     - 400, 490
     - VSS, VDD
   * - west
     - 610 to 1,690
     - ``ts_a_data[0]`` to ``[7]``, ``ts_a_valid``, ``ts_a_start``,
       ``ts_a_clk``, ``core_clk``, ``rst_n``
   * - west
     - 2,400, 2,490
     - VDD, VSS
   * - south
     - 430, 520
     - VDD, VSS
   * - south
     - 790 to 1,690
     - ``ts_b_data[0]`` to ``[7]``, ``ts_b_valid``, ``ts_b_start``,
       ``ts_b_clk``
   * - south
     - 2,050, 2,140, 2,560, 2,650
     - VDD, VSS, VDD, VSS
   * - east
     - 400, 490, 580, 670
     - VSS, VDD, IOVSS, IOVDD
   * - east
     - 760 to 1,660
     - ``ts_out_data[0]`` to ``[3]``, ``ts_out_clk``, ``ts_out_data[4]`` to
       ``[7]``, ``ts_out_valid``, ``ts_out_start``
   * - east
     - 1,750, 1,840
     - IOVDD, IOVSS
   * - north
     - 400, 490
     - IOVSS, IOVDD
   * - north
     - 580 to 1,840
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq_n``,
       ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[3]``,
       ``scan_out[0]`` to ``[3]``

Input A's pads lie beside the southwest cell that holds its capture logic, and
``core_clk`` sits between that cell and engine 0. Input B's pads face the
southwest cell and the strip. The stream output starts at the south end of the
east side, next to the output stage in the strip, with its clock among its data
pads and two I/O supply pairs for the eleven 16 mA outputs. No core supply pad
faces the notch: the east side's core pair sits at its south end, and the north
side has only the I/O pair. The scan outputs, from 1,570 on the north side,
face the notch, and their nets run west in the pad gap to the channel between
the columns. The upper west pair feeds engine 0, and the two southern pairs on
the south side feed the strip and engine 1.

Power grid
----------

The static IR-drop limit of 3% a rail is shared as 2% for the top, from the
pads, and 1% for each engine, from its pins.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - shape
   * - engine
     - Metal1
     - rails on every row, 0.44 um
   * - engine
     - Metal5
     - straps across each SRAM, 2.2 um at a 20 um pitch, joined to its Metal4
       supply pins and to TopMetal1
   * - engine
     - TopMetal1
     - straps of 2.2 um at a 75.6 um pitch, joined to the rails; the block's
       supply pins
   * - top
     - TopMetal1, TopMetal2
     - ring of 10 um a net with 2 um spacing, 4 um inside the box edge, fed by
       the core supply pads, and closed along both edges of the notch
   * - top
     - TopMetal2
     - VDD and VSS pairs at a 37.8 um pitch across the whole L, joined to the
       engines' TopMetal1 pins
   * - top
     - Metal1, TopMetal1
     - rails and 2.2 um straps at a 75.6 um pitch in the top's own region
   * - top
     - Metal5
     - straps across the two top SRAMs, as in the engine

The ring's sides along the notch run 4 um inside the L, so the TopMetal2 pairs
are offset to leave them room. The engines' TopMetal1 straps stop short of the
halo around each engine SRAM and continue over it in short pieces, which the
top's TopMetal2 pairs cross at least twice each.

Routing
-------

Signals use Metal1 to Metal5, and supplies Metal5, TopMetal1 and TopMetal2.
Tracks lie on the cells' grid, 0.48 um apart in x and 0.42 um in y on Metal1 to
Metal5.

Wire estimates and repair
-------------------------

Sign-off extracts the slow corner with the extraction rules' maximum wire
resistance and capacitance and the fast corner with their minimum, and the
flow's nominal extraction of the routed engine read 12% less capacitance than
sign-off's slow corner (runs/engine_floorplan.rst). Every estimate of the flow
therefore scales the platform's per-layer resistance and capacitance by 1.12
at the slow corner and 0.88 at the fast one (``set_corner_rc`` in
``flow/common.tcl``), and every extraction writes the nominal wires and a copy
scaled to each corner (``flow/parasitics.tcl``). The ECO stages, the views and
the flat timing check read the copy of their corner.

Each of the engine's ports meets one buffer beside its pin, placed after
global placement, so that the chip drives one known load and each output
leaves from a known driver. The engine repairs design rules and timing after
the clock tree with placement's estimates, and again at global route, where
design repair keeps 20% under the capacitance and slew limits. Repair at
global route runs in up to three rounds, each legalized inside an incremental
global route that routes again only the nets whose cells moved. There is
no timing repair after detailed routing: a stage that resized cells on the
extracted wires was tried and withdrawn (runs/engine_closure.rst).

The chip repairs at global route the same way, in up to two rounds. An
earlier chip stage that rerouted the whole die after each repair had not ended
its first pass after 15 minutes (runs/top_backend.rst), while the incremental
route reroutes only the moved nets. A round that leaves the worst slack lower
than the round before ends the repair at either level.

Antennas
--------

The router's antenna check sees a memory or an engine only through its
abstract, which gives a pin's gate or diffusion area but none of the metal
behind it. The kit's rule counts a driver or diode only from the metal layer
that joins it to the gate, so a net into an engine's gates or out of an
engine's driver can break it in the GDS while the check passes. Before global
routing, every input pin of an SRAM or engine therefore gets an
``sg13g2_antennanp`` of its own in the rows past the halo on the pin's side,
and so does every gate that an SRAM or engine output drives, at the nearest
free site beside its pin (``flow/macro_diodes.tcl``). Each diode records its
pin, and every later stage that changes connections (clock leaf cuts, balance,
skew, hold and the ECO) gives a pin that is now on a net without its diode a
new one. The router's own repair then handles the nets between standard
cells.

The project's ``antenna`` check runs the kit's antenna deck on the chip's
final GDS, engines included, with the diode term moved into each layer's
ratio, so that a diode or driver counts only from the layer that joins it
(``scripts/antenna_strict.py``). A gate fails above a ratio of 220, and gates
between the technology LEF's 200 and 220 are listed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - mode
   * - ``core_clk``
     - port ``core_clk``
     - 9.259
     - func
   * - ``ts_a_clk``, ``ts_b_clk``
     - their ports
     - 37.037
     - func
   * - ``spi_sclk``
     - port ``spi_sclk``
     - 40.0
     - func
   * - ``ts_out_clk``
     - generated on the clock mux after the divider in ``ts_output``,
       ``core_clk`` divided by 4
     - 37.036
     - func
   * - ``ts_out_pin``
     - ``ts_out_clk`` inverted, generated on output port ``ts_out_clk``
     - 37.036
     - func, shift
   * - ``scan_clk``
     - port ``core_clk``
     - 40.0
     - shift

Every clock has an uncertainty of 0.3 ns for setup and 50 ps for hold, and
every cell and net delay a derate of 5%, early and late. In mode ``shift``,
``test_mode`` and ``scan_en`` are held high and ``scan_clk`` reaches every
domain through the ``clock_mux`` wrappers. In mode ``func`` both are held low.
Placement repairs setup with both held low, since shift paths are no setup
paths of mode ``func``. Hold repair after the clock tree leaves ``scan_en``
free, so that shift paths get it as well.

The engines have trees of their own, built in their own layout from the
``clk`` port. In the engine the tree builder's own tree serves. Two steps
after it even out the arrivals. A clock gate whose registers' median arrival
lies more than 0.08 ns after the engine's median moves one level up its tree,
to the net that feeds its buffer, because the builder hangs each gate on a leaf
and builds the gated tree below it. Each leaf whose earliest register lies
more than 0.2 ns before the late registers (the 99.5th percentile of the
arrivals, taken once) then gets one ``sg13g2_buf_8`` at its root, in up to
three rounds. The chip takes the same two steps, but holds its leaves to the
median arrival (a leaf 0.12 ns early is lifted), since its late tail is long.
After routing, the engine measures its registers again on the extracted wires
(``flow/skew.tcl``). A clock gate whose earliest register lies more than
0.26 ns before the engine's latest gets ``sg13g2_buf_1`` stages ahead of its
clock pin, while its own latest register stays before the engine's latest.
In run engine_skew one buffer moved the requantizer's third-stage gate, and
the engine's registers spread 0.225 ns at the slow corner (1.513 to
1.738 ns, counted from the ``clk`` port with its driving cell).

The chip's core clock has a designed trunk (``flow/clock_trunk.tcl``,
points and regions in ``flow/similaun_tr/settings.tcl``). The core clock pad
sits on the west side at y = 1,600 um, beside engine 0, and the L reaches
2.4 mm east along the south strip. Its registers and clock gates are split
into ten regions, each with a tap buffer at the centre of its loads.

.. list-table::
   :header-rows: 1

   * - trunk point
     - position (um)
     - fed from
     - feeds
   * - ``west``
     - 420, 1320
     - the pad
     - taps of the south-west block's west third
   * - ``middle``
     - 900, 1320
     - ``west``
     - taps of the middle third
   * - ``east``
     - 1450, 1320
     - ``middle``
     - tap of the east third's upper half, ``channel``, ``centre``
   * - ``channel``
     - 1555, 1650
     - ``east``
     - taps of the channel between the engines and of the arm beside the
       notch
   * - ``centre``
     - 1450, 900
     - ``east``
     - tap of the east third's lower half, ``strip``
   * - ``strip``
     - 2100, 470
     - ``centre``
     - taps of the south strip's two halves
   * - ``engine0``
     - 834, 1340
     - the pad, by a branch of its own
     - engine 0's ``clk`` pin
   * - ``engine1``
     - 2183, 535
     - the pad, by a branch of its own along the south-west block's north
       edge and the channel
     - engine 1's ``clk`` pin

Trunk points and taps are ``sg13g2_buf_16``, with repeaters wherever an edge
is longer than 400 um. The tree builder then builds a tree below each tap, and
below every clock gate, clock mux and the stream output's divider. Engine 1
lies about 2.9 mm of wire from the pad, so its pin cannot be reached before
about 2.2 ns at the slow corner, and its registers come about 1.46 ns later
(the engine's median latency from its Liberty view). The top's registers are
therefore placed at that arrival: each tap, and engine 0's pin, gets
``sg13g2_buf_8`` stages at its input (about 0.1 ns each) until its registers'
median, or for an engine the pin's arrival plus the engine's latency, comes
within 0.06 ns of the latest. The steps for clock gates and leaves follow.

The multiplexer's ring registers sit beside the logic that reads them, so the
gated leaves of a ring can span over 600 um. On the routed chip a stage
(``flow/leaf_split.tcl``) therefore cuts every leaf whose slowest pin sees more
than 0.17 ns of slew at the slow corner (about 115 ps at the typical corner,
against the limit of 150 ps there). The leaf is halved along its longer side
until each part spans at most 300 um. Its buffer moves to the centre of the
part nearest it, and each other part gets a copy of the buffer at its centre,
fed from the same net. Only the leaves near the limit are cut, since each
copy loads the net above. In run clock_leaves 22 leaves took 38 copies, and
in run mark_arrival 22 leaves took 45. A
later lift of a leaf driven by ``sg13g2_buf_16`` is a ``sg13g2_buf_16`` too,
since it drives the leaf's whole wire.

The routed wires move the taps: in run top_routed they lay 0.45 ns apart at
the slow corner, and the top's core clock registers spread from 2.765 to
3.642 ns. A stage on the routed wires (``flow/balance.tcl``) therefore
measures them again with the extracted wires and evens them out in three
steps. Each tap whose fifth percentile lies more than 0.26 ns before the top's
latest register gets ``sg13g2_buf_8`` stages at its input, while its own
latest register stays before the top's. Each clock net whose earliest register
still lies that far before the 99th percentile then gets one ahead of its
registers, in up to five rounds. The buffers that such a net also feeds stay
ahead of it, so that their subtrees are not delayed along with it. A core
clock lockup latch whose falling edge, less half a period and the pad's
duty-cycle skew, still comes after the top's latest register then moves to the
net that feeds its leaf buffer, at most two levels up and only onto a net with
fewer than eight loads (runs/top_lifts.rst). Last, ``sg13g2_buf_8`` stages go
ahead of each engine's pin until its registers meet the top's median to within
half a buffer's delay. The same stage gives the driver of every pin over its
Liberty slew limit at the slow corner on the routed wires the next drive
strength of its kind, since placement can leave a weak gate at the far end of
a wire shorter than the 500 um bound of design repair.
In run top_routed the steps took 21 tap buffers, 344 leaf buffers and five at
engine 1, and the top's registers then lay from 3.374 to 3.642 ns, with the
engines' medians 0.022 ns before and 0.054 ns after the top's. In run
top_lifts they took 21 tap buffers, 257 register lifts, two latch moves and
four buffers at engine 1, and the top's registers lay from 3.339 to 3.605 ns
as the stage measured them. In run clock_leaves, on the cut leaves, they took
23 tap buffers, 691 leaf lifts and seven buffers at the engines, and the
top's registers lay from 3.474 to 3.901 ns as the stage measured them. In
run mark_arrival they took 49 tap buffers, 853 leaf lifts and eleven buffers
at the engines, and the top's registers lay from 3.708 to 4.100 ns. The
balance holds at one corner only: the engines' trees and the top's differ in depth and
wire, so the offset changes with the corner (runs/top_balance.rst,
runs/top_views.rst, runs/top_routed.rst).

Each clock pad delays a falling edge 0.63 to 0.66 ns more than a rising one
at the slow corner (``sg13g2_IOPadIn`` in the kit's Liberty, measured in
runs/clock_duty_cycle.rst). The sinks that take the falling edge are the scan
chains' lockup latches, which act in mode ``shift`` only, and the SPI slave's
MISO register. The clock tree check therefore measures the skew of a pad
clock from the pad's ``p2c`` pin, each edge from its own arrival there, and
reports the pad's duty-cycle skew beside it.

Hold is repaired after the clock tree in mode ``func``, and once more on the
routed chip in both modes at every corner (``flow/hold.tcl``), each mode and
corner timed in a session of its own with the extracted wires. In mode
``shift`` the stream inputs' synchronizers run on ``scan_clk`` through the
byte clocks' muxes and trees, about 1.2 ns after the core registers whose
pointers they take, so their first stages get delay cells
(``sg13g2_dlygate4sd3_1``) ahead of ``D``. The cells add no cycle in
operation, where the pointers are Gray-coded and limited by a maximum delay.

Port budgets
------------

The pads are timed at their pins against the clock at its own pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside, min and max (ns)
     - load
   * - ``ts_a_*``, ``ts_b_*`` in
     - rising ``ts_a_clk``, ``ts_b_clk``
     - 2.0, 29.037
     - 
   * - ``ts_out_data*``, ``ts_out_valid``, ``ts_out_start``
     - falling ``ts_out_pin``, on the launching edge
     - 3.0, -3.0
     - 10 pF
   * - ``ts_out_clk``
     - a clock source, no path ends there
     -
     - 10 pF
   * - ``spi_mosi``
     - falling ``spi_sclk``
     - 0.0, 5.0
     - 
   * - ``spi_miso``
     - rising ``spi_sclk``
     - 0.0, 5.0
     - 10 pF
   * - ``scan_in*``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 0.2, 4.63
     - 
   * - ``irq_n``, ``scan_out*``
     - ``core_clk``
     - 0.0, 0.0
     - 2 pF

In mode ``shift`` the chip's pads follow the tester's timing on the 40 ns
``scan_clk``. Every input is driven 10 ns after the rising edge, and every
output is strobed 5 ns before the next one, with the loads above. The SPI
output register launches on the falling edge, and a 10 pF load takes its pad
about 8 ns at the slow corner, so a strobe at half the period could never be
met. Inputs held from the edge itself would miss hold by the 3 ns or so of the
scan clock's latency into the stream input and SPI domains.

The engine's ports are registered on both sides, so each side gets half the
period: inputs 0.2 to 4.6295 ns and outputs 0 to 4.6295 ns outside, against the
mean clock arrival at the engine's registers, with an ``sg13g2_buf_4`` driver
and a 20 fF load. In mode ``shift`` every port gets half of the 40 ns.

The interrupt is a level that the host samples on its own clock, and it leaves
a flop, so it only has to settle within one core period. A 4 mA pad alone
takes about 4 ns into 2 pF at the slow corner. The scan outputs are held low
by ``scan_en`` in mode ``func``, so no functional path reaches their pads.

The 16 mA output pads drive 10 pF, beyond their Liberty capacitance limit of
about 2 pF but within their tables, so sign-off lists their pins as macro
pins. The stream output registers are clocked by ``ts_out_clk``, and the pin
``ts_out_clk`` carries the same clock inverted, so the data and the forwarded
clock are compared on the launching edge (a multicycle of 0 for setup and -1
for hold). A 16 mA pad rises into 10 pF about 3 ns slower than it falls, and
the data rise while the clock falls, so six ``sg13g2_dlygate4sd3_1`` between
the inverter and the pad hold the clock back by about 1.7 ns at the slow
corner. They are inserted at the chip's floorplan, after the removal of
synthesis buffers. The layout flow propagates both clocks from placement on,
and drops hold checks into ``ts_out_clk``, whose latency it mixes between the
corners; sign-off checks them one corner at a time.

Crossings
---------

``ts_a_clk``, ``ts_b_clk`` and ``spi_sclk`` are asynchronous to ``core_clk``
and to each other. Every path between one of them and ``core_clk`` is bounded
by one core period, 9.259 ns, without clock latency, and has no hold check,
since a ``sync_cell`` takes it. ``rst_n`` is bounded the same way, because each
domain releases it through its own ``reset_sync``. ``spi_cs_n`` is bounded by
40 ns, the master's lead from chip select to the first SCLK edge, which is the
recovery margin of the SPI shift logic.

Scan
----

Every register is a scan flop, with an asynchronous reset where the kit's scan
flops have one. The flow swaps each flip-flop for its scan twin before the
grid is built and stitches the chains after global placement, in rows of
alternating direction, so that neighbours in a chain stand near each other. No
chain ends on a synchroniser's first stage.

The flops of each clock other than ``core_clk`` (``ts_a_clk``, ``ts_b_clk``,
``spi_sclk`` and the divided ``ts_out_clk``, with 366, 366, 113 and 10 flops)
are stitched as one run between two runs of core flops. Every hop between
domains then goes to or from ``core_clk``, whose crossing bounds cover it in
mode ``func``, because the timer keeps the setup check on a scan flop's
``SCD`` pin whatever its scan enable holds.

.. list-table::
   :header-rows: 1

   * - chain
     - from
     - through
     - to
   * - 0, 1
     - ``scan_in[0]``, ``scan_in[1]``
     - top flops, then engine 0 chain 0, 1
     - ``scan_out[0]``, ``scan_out[1]``
   * - 2, 3
     - ``scan_in[2]``, ``scan_in[3]``
     - top flops, then engine 1 chain 0, 1
     - ``scan_out[2]``, ``scan_out[3]``

Inside each engine the flops are split in two chains of equal length, from
``scan_in[k]`` to ``scan_out[k]``.
