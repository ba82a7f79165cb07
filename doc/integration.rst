Integration notes
=================

Similaun-TR is delivered as a GDS of the whole die with its seal ring and fill,
in a 68-lead QFN. This chapter gives what the board and the package need: the
pad list with its package map, the clocks and resets that the chip expects,
the host's start-up sequence, the board loads, the test modes and scan
chains, the corner of the core kept for the next revision, and the views that
the build writes.

Package map
-----------

Pins are numbered counter-clockwise from the top of the west side, as the die
sits in the package with its north side up. Every signal pad is a 3.3 V kit
pad cell. The order on each side follows the pad placement of the floorplan
(flow/similaun_tr/settings.tcl), where each pad has its own position. The
floorplan check reads this table and compares it with the pads of the placed
chip. Every pad must have one row, on its side, at its place in the
counter-clockwise order and with its pad cell, and a difference or a table
that cannot be read fails the check.

.. list-table::
   :header-rows: 1

   * - pin
     - side
     - signal
     - pad cell
   * - 1
     - west
     - ``VSS``
     - sg13g2_IOPadVss
   * - 2
     - west
     - ``VDD``
     - sg13g2_IOPadVdd
   * - 3
     - west
     - ``rst_n``
     - sg13g2_IOPadIn
   * - 4
     - west
     - ``core_clk``
     - sg13g2_IOPadIn
   * - 5
     - west
     - ``ts_a_clk``
     - sg13g2_IOPadIn
   * - 6
     - west
     - ``ts_a_start``
     - sg13g2_IOPadIn
   * - 7
     - west
     - ``ts_a_valid``
     - sg13g2_IOPadIn
   * - 8
     - west
     - ``ts_a_data[7]``
     - sg13g2_IOPadIn
   * - 9
     - west
     - ``ts_a_data[6]``
     - sg13g2_IOPadIn
   * - 10
     - west
     - ``ts_a_data[5]``
     - sg13g2_IOPadIn
   * - 11
     - west
     - ``ts_a_data[4]``
     - sg13g2_IOPadIn
   * - 12
     - west
     - ``ts_a_data[3]``
     - sg13g2_IOPadIn
   * - 13
     - west
     - ``ts_a_data[2]``
     - sg13g2_IOPadIn
   * - 14
     - west
     - ``ts_a_data[1]``
     - sg13g2_IOPadIn
   * - 15
     - west
     - ``ts_a_data[0]``
     - sg13g2_IOPadIn
   * - 16
     - west
     - ``VDD``
     - sg13g2_IOPadVdd
   * - 17
     - west
     - ``VSS``
     - sg13g2_IOPadVss
   * - 18
     - south
     - ``VDD``
     - sg13g2_IOPadVdd
   * - 19
     - south
     - ``VSS``
     - sg13g2_IOPadVss
   * - 20
     - south
     - ``ts_b_data[0]``
     - sg13g2_IOPadIn
   * - 21
     - south
     - ``ts_b_data[1]``
     - sg13g2_IOPadIn
   * - 22
     - south
     - ``ts_b_data[2]``
     - sg13g2_IOPadIn
   * - 23
     - south
     - ``ts_b_data[3]``
     - sg13g2_IOPadIn
   * - 24
     - south
     - ``ts_b_data[4]``
     - sg13g2_IOPadIn
   * - 25
     - south
     - ``ts_b_data[5]``
     - sg13g2_IOPadIn
   * - 26
     - south
     - ``ts_b_data[6]``
     - sg13g2_IOPadIn
   * - 27
     - south
     - ``ts_b_data[7]``
     - sg13g2_IOPadIn
   * - 28
     - south
     - ``ts_b_valid``
     - sg13g2_IOPadIn
   * - 29
     - south
     - ``ts_b_start``
     - sg13g2_IOPadIn
   * - 30
     - south
     - ``ts_b_clk``
     - sg13g2_IOPadIn
   * - 31
     - south
     - ``VDD``
     - sg13g2_IOPadVdd
   * - 32
     - south
     - ``VSS``
     - sg13g2_IOPadVss
   * - 33
     - south
     - ``VDD``
     - sg13g2_IOPadVdd
   * - 34
     - south
     - ``VSS``
     - sg13g2_IOPadVss
   * - 35
     - east
     - ``VSS``
     - sg13g2_IOPadVss
   * - 36
     - east
     - ``VDD``
     - sg13g2_IOPadVdd
   * - 37
     - east
     - ``IOVSS``
     - sg13g2_IOPadIOVss
   * - 38
     - east
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
   * - 39
     - east
     - ``ts_out_data[0]``
     - sg13g2_IOPadOut16mA
   * - 40
     - east
     - ``ts_out_data[1]``
     - sg13g2_IOPadOut16mA
   * - 41
     - east
     - ``ts_out_data[2]``
     - sg13g2_IOPadOut16mA
   * - 42
     - east
     - ``ts_out_data[3]``
     - sg13g2_IOPadOut16mA
   * - 43
     - east
     - ``ts_out_clk``
     - sg13g2_IOPadOut16mA
   * - 44
     - east
     - ``ts_out_data[4]``
     - sg13g2_IOPadOut16mA
   * - 45
     - east
     - ``ts_out_data[5]``
     - sg13g2_IOPadOut16mA
   * - 46
     - east
     - ``ts_out_data[6]``
     - sg13g2_IOPadOut16mA
   * - 47
     - east
     - ``ts_out_data[7]``
     - sg13g2_IOPadOut16mA
   * - 48
     - east
     - ``ts_out_valid``
     - sg13g2_IOPadOut16mA
   * - 49
     - east
     - ``ts_out_start``
     - sg13g2_IOPadOut16mA
   * - 50
     - east
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
   * - 51
     - east
     - ``IOVSS``
     - sg13g2_IOPadIOVss
   * - 52
     - north
     - ``scan_out[3]``
     - sg13g2_IOPadOut4mA
   * - 53
     - north
     - ``scan_out[2]``
     - sg13g2_IOPadOut4mA
   * - 54
     - north
     - ``scan_out[1]``
     - sg13g2_IOPadOut4mA
   * - 55
     - north
     - ``scan_out[0]``
     - sg13g2_IOPadOut4mA
   * - 56
     - north
     - ``scan_in[3]``
     - sg13g2_IOPadIn
   * - 57
     - north
     - ``scan_in[2]``
     - sg13g2_IOPadIn
   * - 58
     - north
     - ``scan_in[1]``
     - sg13g2_IOPadIn
   * - 59
     - north
     - ``scan_in[0]``
     - sg13g2_IOPadIn
   * - 60
     - north
     - ``scan_en``
     - sg13g2_IOPadIn
   * - 61
     - north
     - ``test_mode``
     - sg13g2_IOPadIn
   * - 62
     - north
     - ``irq_n``
     - sg13g2_IOPadOut4mA
   * - 63
     - north
     - ``spi_miso``
     - sg13g2_IOPadOut16mA
   * - 64
     - north
     - ``spi_mosi``
     - sg13g2_IOPadIn
   * - 65
     - north
     - ``spi_cs_n``
     - sg13g2_IOPadIn
   * - 66
     - north
     - ``spi_sclk``
     - sg13g2_IOPadIn
   * - 67
     - north
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
   * - 68
     - north
     - ``IOVSS``
     - sg13g2_IOPadIOVss

The core supply pads (six VDD, six VSS) are spread over the west, south and
east sides and none faces the empty northeast corner of the core. The north
side, which carries the SPI, interrupt and scan pins, has its own I/O supply
pair, and the east side, with its eleven 16 mA outputs, has two.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``core_clk``
     - 108 MHz in operation, 25 MHz in scan shift; free running from before
       ``rst_n`` rises
   * - ``ts_a_clk``, ``ts_b_clk``
     - up to 27 MHz, any phase; may stop between packets or inside one
   * - ``spi_sclk``
     - up to 25 MHz, only inside frames
   * - ``rst_n``
     - low for at least 16 periods of ``core_clk`` while ``core_clk`` runs;
       its rise may be asynchronous

After ``rst_n`` rises each engine clears its code table and its program
contexts, which takes 1,024 core cycles (9.5 us). Chunks that arrive meanwhile
wait in the engine's queue. The output starts with a null packet.

Host start-up
-------------

#. Read ``ID`` (0x53545201) to check the SPI link.
#. Write the code tables, preferably through ``CODE_TABLE_BOTH`` with the
   entries of ISO/IEC 13818-2, tables B.14 and B.15, in the specification's
   entry format. Entries left unwritten read as zero and select escapes.
#. Write ``CONFIG[p]`` (transrating enable and ratio) for each program.
#. Write ``PROGRAM[p]`` (enable, input, PID). A program starts at its next
   packet with payload_unit_start_indicator set.
#. Write ``IRQ_ENABLE`` and clear ``IRQ_STATUS``.

A soft reset of one input (``CONTROL``) may be used at any time; the other
input is not disturbed. The programs of the reset input restart at their next
PES start after the reset ends (interface specification, section Resets).

Timing at the pins
------------------

.. list-table::
   :header-rows: 1

   * - interface
     - requirement or guarantee
   * - stream inputs
     - data, valid and start set up 8 ns before and held 2 ns after the
       rising edge of the byte clock
   * - stream output
     - data, valid and start change within 3 ns of the falling edge of
       ``ts_out_clk``, driving 10 pF; the board samples on the rising edge
   * - SPI
     - mode 0; ``spi_miso`` valid 15 ns after ``spi_sclk`` falls, driving
       10 pF; at least 40 ns from ``spi_cs_n`` falling to the first rising
       edge of ``spi_sclk``
   * - test pins in operation
     - ``scan_in[3:0]``, ``scan_en`` and ``test_mode`` change 0.2 to 4.63 ns
       after the rising edge of ``core_clk``. Sign-off holds ``scan_en`` and
       ``test_mode`` low
   * - scan shift
     - every input changes 10 ns after the rising edge of ``core_clk``, and
       every output may be strobed from 5 ns before the next rising edge

Board loads
-----------

Sign-off times the pins against the board below, in both modes. Every input
is driven through a model of the kit's ``sg13g2_buf_4`` at its pin.

.. list-table::
   :header-rows: 1

   * - pins
     - load
     - source of the figure
   * - ``ts_out_data[7:0]``, ``ts_out_valid``, ``ts_out_start``,
       ``ts_out_clk``
     - 10 pF
     - specification
   * - ``spi_miso``
     - 10 pF
     - specification
   * - ``irq_n``, ``scan_out[3:0]``
     - 2 pF
     - the design's own assumption, since the specification gives none
   * - every input
     - driven by ``sg13g2_buf_4``
     - the design's own assumption

The 10 pF loads lie beyond the Liberty capacitance limit of the 16 mA output
pads, and 2 pF beyond the 661 fF limit of the 4 mA pads at the slow corner,
but both lie inside the pads' delay tables. The sign-off configuration
therefore lists these pad pins as macro pins, each with its reason, which
holds them to the range of their tables instead of the limit.

Modes and test controls
-----------------------

The chip has two timed modes. In operation (mode ``func``) ``test_mode`` and
``scan_en`` must be held low (tied low on the board). In scan shift (mode
``shift``) both are held high and ``core_clk`` carries the scan clock at
25 MHz (40 ns).

.. list-table::
   :header-rows: 1

   * - pin
     - in operation
     - in test
   * - ``test_mode``
     - low
     - high. The clock muxes put ``core_clk`` on every domain (both byte
       clocks, ``spi_sclk`` and the divided output clock), so ``ts_a_clk``,
       ``ts_b_clk`` and ``spi_sclk`` are not used. Every reset comes from
       ``rst_n`` directly instead of through its synchronizer. The soft
       resets of ``CONTROL`` no longer reach the byte clock logic and the
       engines, and a high ``spi_cs_n`` no longer clears the SPI shift logic
   * - ``scan_en``
     - low
     - high while the chains shift: every scan flop takes its scan input
       and every clock gate is open. Low for a capture cycle
   * - ``scan_in[3:0]``
     - not read
     - chain inputs, read only while ``scan_en`` is high
   * - ``scan_out[3:0]``
     - held low by ``scan_en``
     - chain outputs
   * - ``rst_n``
     - chip reset
     - must be held high while the chains shift, because in test mode it
       drives the asynchronous reset of every register that has one
   * - ``core_clk``
     - 108 MHz
     - scan clock, 25 MHz

Because ``scan_en`` gates the scan outputs, no functional path reaches their
pads, and a board that leaves both test controls low never sees them move.
Sign-off constrains only the two modes above. The capture cycle, with
``test_mode`` high and ``scan_en`` low, has no mode of its own.

Scan chains
-----------

Every register of both levels is a scan flop. The chip has four chains. Each
runs from its scan input pad through a segment of the top's own flops, then
through one chain of an engine, and leaves at its scan output pad through an
AND gate with ``scan_en``.

.. list-table::
   :header-rows: 1

   * - chain
     - enters at
     - passes through
     - leaves at
   * - 0
     - ``scan_in[0]``
     - top segment 0, engine 0 chain 0
     - ``scan_out[0]``
   * - 1
     - ``scan_in[1]``
     - top segment 1, engine 0 chain 1
     - ``scan_out[1]``
   * - 2
     - ``scan_in[2]``
     - top segment 2, engine 1 chain 0
     - ``scan_out[2]``
   * - 3
     - ``scan_in[3]``
     - top segment 3, engine 1 chain 1
     - ``scan_out[3]``

Each level stitches its own chains in its placement stage, after global
placement, in the order in which the flops stand. The die is cut into
vertical strips 100 um wide. The order runs up one strip and down the next,
and along each row of a strip in alternating directions, so that neighbours
in a chain stand close together. In the top, the flops of every clock other
than ``core_clk`` (both byte clocks, ``spi_sclk`` and the divided output
clock) are each taken out of that order and put back as one run between two
runs of core flops. The order is then cut into four segments of equal
length, and the last takes what remains. A segment never ends on the first
stage of a synchronizer. The engine cuts its own order into two chains of
equal length in the same way.

A lockup latch (``sg13g2_dllrq_1`` with its reset tied off) stands wherever a
chain passes from one clock to another, and at the end of each top
segment, because the engine's chain runs on the engine's own tree. The latch
is transparent while the launching flop's clock is low, so the next tree may
clock up to half a period late. A latch adds no shift cycle. Each chain is
therefore shifted once per flop, for its top segment plus its engine chain.
The stitch stage of each level lists every chain's flops in shift order in
``scan_chains.rpt`` in the level's build folder.

Empty northeast corner
----------------------

The northeast corner of the core is left empty for the clock synthesizer and
video DAC of the next revision. It spans x 1,556 to 2,762 um and y 1,958 to
2,762 um (1,206 by 804 um, a sixth of the 2,412 um box of the L) and reaches
the box's north and east edges. Its size is derived in Floorplan and
clocking, section Outline.

In this revision it holds no cell, SRAM, supply shape or wire. A placement
blockage and a routing obstruction on every routing layer, Metal1 to
TopMetal2, cover it, and the rows end at its west edge. The floorplan check
fails on a cell or a supply shape inside it and on a layer without its
obstruction. The fill steps of the GDS take no keep-out for it.

A block of the next revision placed there meets the following at its edges,
as the floorplan and grid scripts build them:

* Along the south edge the core ring's two TopMetal2 bands run the whole
  width of the L, VSS from y 1,927 to 1,937 um and VDD from 1,939 to
  1,949 um. The top's TopMetal1 straps below end 3 to 9 um short of the edge.
* Along the west edge the ring's VDD band runs on TopMetal1 from x 1,537 to
  1,547 um, beside a 2.2 um VSS strap from 1,526.18 to 1,528.38 um, and the
  TopMetal2 pairs of the west column end at these two.
* West of it lies the channel's arm (x 1,421 to 1,556 um), whose top logic a
  partial blockage holds below 30% density. Engine 1, which blocks Metal2 to
  Metal5 over its outline, ends 44.48 um below the south edge.
* The north pads from x 1,570 um are the four scan outputs, whose nets run
  west in the 30 um gap between the box and the pads. The east side's last
  pad is centred at y 1,840 um, and no core supply pad faces the corner.
  Both sides have room there for pad centres from 1,930 to 2,740 um, which
  hold I/O fillers, although all 68 leads of the package are taken.

A block there can take its supplies from the ring's bands along its edges.
No route or supply shape of this revision crosses the corner, so every layer
from Metal1 to TopMetal2 is free inside it once the blockage and the
obstructions are removed.

Views
-----

``make`` writes, for each level, the GDS, the LEF abstract, Liberty at the
slow, typical and fast corners (each from a session of its own), the final
netlist, SPEF and the SDC of each mode. The static IR-drop limit of 3% a
rail is shared between the levels: 2% for the top from the pads, and 1% for
each engine from its TopMetal1 supply pins.

.. list-table::
   :header-rows: 1

   * - view
     - file, in ``build/LEVEL/``
     - make target
   * - GDS with fill (the chip's with its seal ring)
     - ``6_final.gds``
     - ``build/LEVEL/6_final.gds``
   * - LEF abstract
     - ``LEVEL.lef``
     - ``build/LEVEL/7_views.stamp``
   * - Liberty, slow, typical and fast
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``build/LEVEL/7_views.stamp``
   * - netlist
     - ``LEVEL.v``
     - ``build/LEVEL/7_views.stamp``
   * - SPEF, nominal and scaled to each corner
     - ``LEVEL.spef``, ``LEVEL_slow.spef``, ``LEVEL_typ.spef``,
       ``LEVEL_fast.spef``
     - ``build/LEVEL/7_views.stamp``
   * - SDC of modes func and shift
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``build/LEVEL/7_views.stamp``

The engine's ECO writes the same views into ``build/slice_engine_eco/``
(``make eco-final``). The chip's ECO (``make eco-chip``) writes
``build/similaun_tr_eco/6_final.gds``, the frozen chip's layout with the ECO
engine's GDS in the engines' places, sealed and filled as the frozen chip's.
Its database, netlist, SPEF and SDC are the frozen chip's, since the dead zone
changes no cell of the top: the top's netlist from the patched sources and
the ECO engine's LEF abstract are equal to the frozen ones, and
``make eco-chip`` stops if either differs.

Sign-off figures
----------------

Worst slack of each check by mode and corner, and the static IR drop of each
rail, as the sign-off runs of engine_skew (the engine), top_signoff (the
chip, the routed database of run top_routed with its final fill),
eco_engine (the engine's dead zone ECO) and eco_chip (the chip with the ECO
engine) give them. The tables are generated by
``scripts/signoff_figures.py`` from the runs' reports. The chip times the
engines through their Liberty views. Flat timing across both levels (run
top_routed) reads setup +0.005 ns at the slow corner and hold +0.089 ns at
the fast corner, on the frozen and on the ECO engine alike. The drops add up
to 12.74 mV on VDD and 13.11 mV on VSS (12.81 and 13.18 mV with the ECO
engine), against 32.4 mV (3% of 1.08 V).

.. list-table::
   :header-rows: 1

   * - level (run)
     - mode
     - corner
     - setup (ns)
     - hold (ns)
     - recovery (ns)
     - removal (ns)
   * - slice_engine (engine_skew)
     - func
     - slow
     - +0.488
     - +0.272
     - +2.740
     - +0.446
   * - slice_engine (engine_skew)
     - func
     - typical
     - +3.810
     - +0.169
     - +3.373
     - +0.326
   * - slice_engine (engine_skew)
     - func
     - fast
     - +3.988
     - +0.093
     - +3.739
     - +0.265
   * - slice_engine (engine_skew)
     - shift
     - slow
     - +18.836
     - +0.272
     - +12.017
     - +0.446
   * - slice_engine (engine_skew)
     - shift
     - typical
     - +19.180
     - +0.169
     - +15.167
     - +0.326
   * - slice_engine (engine_skew)
     - shift
     - fast
     - +19.358
     - +0.093
     - +16.947
     - +0.265
   * - similaun_tr (top_signoff)
     - func
     - slow
     - +0.013
     - +0.226
     - +1.774
     - +0.961
   * - similaun_tr (top_signoff)
     - func
     - typical
     - +2.608
     - +0.152
     - +4.706
     - +0.559
   * - similaun_tr (top_signoff)
     - func
     - fast
     - +3.223
     - +0.085
     - +6.359
     - +0.339
   * - similaun_tr (top_signoff)
     - shift
     - slow
     - +16.137
     - +0.226
     - +10.201
     - +7.858
   * - similaun_tr (top_signoff)
     - shift
     - typical
     - +17.470
     - +0.152
     - +10.152
     - +8.586
   * - similaun_tr (top_signoff)
     - shift
     - fast
     - +18.253
     - +0.085
     - +10.102
     - +8.970
   * - slice_engine (eco_engine)
     - func
     - slow
     - +0.194
     - +0.267
     - +2.733
     - +0.451
   * - slice_engine (eco_engine)
     - func
     - typical
     - +3.736
     - +0.171
     - +3.369
     - +0.329
   * - slice_engine (eco_engine)
     - func
     - fast
     - +3.986
     - +0.092
     - +3.737
     - +0.267
   * - slice_engine (eco_engine)
     - shift
     - slow
     - +18.839
     - +0.267
     - +11.904
     - +0.451
   * - slice_engine (eco_engine)
     - shift
     - typical
     - +19.177
     - +0.171
     - +15.146
     - +0.329
   * - slice_engine (eco_engine)
     - shift
     - fast
     - +19.356
     - +0.092
     - +16.941
     - +0.267
   * - similaun_tr (eco_chip)
     - func
     - slow
     - +0.013
     - +0.226
     - +1.774
     - +0.961
   * - similaun_tr (eco_chip)
     - func
     - typical
     - +2.613
     - +0.152
     - +4.706
     - +0.559
   * - similaun_tr (eco_chip)
     - func
     - fast
     - +3.223
     - +0.085
     - +6.359
     - +0.339
   * - similaun_tr (eco_chip)
     - shift
     - slow
     - +16.137
     - +0.226
     - +10.201
     - +7.858
   * - similaun_tr (eco_chip)
     - shift
     - typical
     - +17.470
     - +0.152
     - +10.152
     - +8.586
   * - similaun_tr (eco_chip)
     - shift
     - fast
     - +18.253
     - +0.085
     - +10.102
     - +8.970

.. list-table::
   :header-rows: 1

   * - level (run)
     - rail
     - static drop
     - mV
   * - slice_engine (engine_skew)
     - VDD
     - 0.14%
     - 1.74
   * - slice_engine (engine_skew)
     - VSS
     - 0.05%
     - 0.64
   * - similaun_tr (top_signoff)
     - VSS
     - 1.04%
     - 12.50
   * - similaun_tr (top_signoff)
     - VDD
     - 0.92%
     - 11.00
   * - slice_engine (eco_engine)
     - VDD
     - 0.14%
     - 1.71
   * - slice_engine (eco_engine)
     - VSS
     - 0.05%
     - 0.64
   * - similaun_tr (eco_chip)
     - VSS
     - 1.04%
     - 12.50
   * - similaun_tr (eco_chip)
     - VDD
     - 0.92%
     - 11.10

Clock insertion at the slow corner, from ``clock_tree`` of the same runs:
the engine's registers lie 1.513 to 1.738 ns after its ``clk`` port (with
the port's driving cell; 0.234 ns of spread and 1.756 ns of insertion with
the ECO), and the chip's core clock registers, the engines' included, 3.363
to 3.714 ns after the ``core_clk`` pin, with the scan chains' lockup latches
up to 4.385 ns (1.008 ns of spread with the ECO engine).

Sign-off figures of the current build
-------------------------------------

The same figures for the current build, from run macro_diodes
(runs/macro_diodes.rst): both levels laid out from synthesis with an antenna
diode at every SRAM and engine input and at every gate that an SRAM or
engine drives, with the dead zone ECO of both levels. The tables are
generated by ``scripts/signoff_figures.py`` from that run's reports. Release
1.0's own tables are in this document as tagged ``v1.0`` and in
runs/release_1_0.rst. Flat timing across both levels reads setup +0.070 ns
at the slow corner and hold +0.089 ns at the fast corner, and the drops add
up to 13.08 mV on VDD and 13.90 mV on VSS. At the slow corner the chip's
core clock sinks, the engines' included, lie within 0.689 ns of each other,
measured from the clock pad's core-side pin for the edge that each takes,
which misses the 0.3 ns of the specification (``signoff/pending``). Measured
from the ``core_clk`` pin, the sinks take their edges 3.763 to 5.106 ns after
it, the latest a lockup latch on the falling edge.

.. list-table::
   :header-rows: 1

   * - level (run)
     - mode
     - corner
     - setup (ns)
     - hold (ns)
     - recovery (ns)
     - removal (ns)
   * - slice_engine (macro_diodes)
     - func
     - slow
     - +0.298
     - +0.280
     - +3.011
     - +0.521
   * - slice_engine (macro_diodes)
     - func
     - typical
     - +3.725
     - +0.171
     - +3.538
     - +0.362
   * - slice_engine (macro_diodes)
     - func
     - fast
     - +3.945
     - +0.092
     - +3.833
     - +0.281
   * - slice_engine (macro_diodes)
     - shift
     - slow
     - +18.700
     - +0.280
     - +13.283
     - +0.521
   * - slice_engine (macro_diodes)
     - shift
     - typical
     - +19.103
     - +0.171
     - +15.883
     - +0.362
   * - slice_engine (macro_diodes)
     - shift
     - fast
     - +19.315
     - +0.092
     - +17.360
     - +0.281
   * - similaun_tr (macro_diodes)
     - func
     - slow
     - +0.074
     - +0.224
     - +1.826
     - +1.090
   * - similaun_tr (macro_diodes)
     - func
     - typical
     - +2.539
     - +0.148
     - +4.760
     - +0.630
   * - similaun_tr (macro_diodes)
     - func
     - fast
     - +3.168
     - +0.086
     - +6.404
     - +0.375
   * - similaun_tr (macro_diodes)
     - shift
     - slow
     - +16.048
     - +0.282
     - +10.544
     - +6.902
   * - similaun_tr (macro_diodes)
     - shift
     - typical
     - +17.392
     - +0.172
     - +10.398
     - +7.990
   * - similaun_tr (macro_diodes)
     - shift
     - fast
     - +18.196
     - +0.086
     - +10.284
     - +8.577
   * - slice_engine (macro_diodes ECO)
     - func
     - slow
     - +0.165
     - +0.275
     - +3.006
     - +0.525
   * - slice_engine (macro_diodes ECO)
     - func
     - typical
     - +3.698
     - +0.171
     - +3.534
     - +0.365
   * - slice_engine (macro_diodes ECO)
     - func
     - fast
     - +3.942
     - +0.100
     - +3.831
     - +0.283
   * - slice_engine (macro_diodes ECO)
     - shift
     - slow
     - +18.695
     - +0.275
     - +13.246
     - +0.525
   * - slice_engine (macro_diodes ECO)
     - shift
     - typical
     - +19.100
     - +0.171
     - +15.860
     - +0.365
   * - slice_engine (macro_diodes ECO)
     - shift
     - fast
     - +19.313
     - +0.100
     - +17.346
     - +0.283
   * - similaun_tr (macro_diodes ECO)
     - func
     - slow
     - +0.074
     - +0.224
     - +1.826
     - +1.090
   * - similaun_tr (macro_diodes ECO)
     - func
     - typical
     - +2.542
     - +0.148
     - +4.760
     - +0.630
   * - similaun_tr (macro_diodes ECO)
     - func
     - fast
     - +3.183
     - +0.086
     - +6.404
     - +0.375
   * - similaun_tr (macro_diodes ECO)
     - shift
     - slow
     - +16.048
     - +0.282
     - +10.544
     - +6.902
   * - similaun_tr (macro_diodes ECO)
     - shift
     - typical
     - +17.392
     - +0.172
     - +10.398
     - +7.990
   * - similaun_tr (macro_diodes ECO)
     - shift
     - fast
     - +18.196
     - +0.086
     - +10.284
     - +8.577

.. list-table::
   :header-rows: 1

   * - level (run)
     - rail
     - static drop
     - mV
   * - slice_engine (macro_diodes)
     - VDD
     - 0.11%
     - 1.34
   * - slice_engine (macro_diodes)
     - VSS
     - 0.05%
     - 0.61
   * - similaun_tr (macro_diodes)
     - VSS
     - 1.11%
     - 13.30
   * - similaun_tr (macro_diodes)
     - VDD
     - 0.99%
     - 11.90
   * - slice_engine (macro_diodes ECO)
     - VDD
     - 0.11%
     - 1.33
   * - slice_engine (macro_diodes ECO)
     - VSS
     - 0.05%
     - 0.61
   * - similaun_tr (macro_diodes ECO)
     - VSS
     - 1.11%
     - 13.40
   * - similaun_tr (macro_diodes ECO)
     - VDD
     - 0.99%
     - 11.90
