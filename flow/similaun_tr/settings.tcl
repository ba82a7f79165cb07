# synthesis
set top similaun_tr
set blackboxes {slice_engine}

# floorplan
set io_ring 1
# the routed engine's views, written by flow/views.tcl one corner a session
set block_views {build/slice_engine/slice_engine}
# the outline at RTL freeze (doc/plan.rst, section Outline at RTL freeze)
set die_area {0 0 3112 3112}
# the L's bounding box is 350 to 2762, its outer 30 um hold the ring, and the rows lie on the site grid
set outline_box {350 350 2762 2762}
set core_area {379.68 378.0 2731.68 2729.16}
# the notch is the box's east half above two thirds of its height
set notch {1556 1958 2762 2762}
set macro_masters {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
# the top's memories stand on the south edge, so that nothing blocks the way from the logic up to engine 0's pins
# the engines' origins lie on the routing tracks (0.48 by 0.42 um), so that their pins do too
set macro_places {
  u_engine0     380.16  1367.10 R0
  u_engine1     1729.92 560.28  R0
  u_contexts    380.0   380.0   MX
  u_packet_fifo 1056.48 380.0   MX
}
# the channel's arm beside the notch connects only to the north and the south
set narrow_region {1421.0 1958.0 1556.0 2729.16}
set narrow_density 30
# the channel's waist between the engines, inside their halos: against the routed engines' views every route
# between the south-west block and the arm passes here, so it holds little logic (runs/top_frozen_pass.rst)
set waist_region {1420.5 1367.1 1689.9 1913.5}
set waist_density 30

# pad ring, 140 um from the die edge (bond pad and seal ring)
set pad_offset 140
set pad_depth 180
set pads {
  west 400 vss
  west 490 vdd
  west 610 ts_a_data[0]
  west 700 ts_a_data[1]
  west 790 ts_a_data[2]
  west 880 ts_a_data[3]
  west 970 ts_a_data[4]
  west 1060 ts_a_data[5]
  west 1150 ts_a_data[6]
  west 1240 ts_a_data[7]
  west 1330 ts_a_valid
  west 1420 ts_a_start
  west 1510 ts_a_clk
  west 1600 core_clk
  west 1690 rst_n
  west 2400 vdd
  west 2490 vss
  south 430 vdd
  south 520 vss
  south 790 ts_b_data[0]
  south 880 ts_b_data[1]
  south 970 ts_b_data[2]
  south 1060 ts_b_data[3]
  south 1150 ts_b_data[4]
  south 1240 ts_b_data[5]
  south 1330 ts_b_data[6]
  south 1420 ts_b_data[7]
  south 1510 ts_b_valid
  south 1600 ts_b_start
  south 1690 ts_b_clk
  south 2050 vdd
  south 2140 vss
  south 2560 vdd
  south 2650 vss
  east 400 vss
  east 490 vdd
  east 580 iovss
  east 670 iovdd
  east 760 ts_out_data[0]
  east 850 ts_out_data[1]
  east 940 ts_out_data[2]
  east 1030 ts_out_data[3]
  east 1120 ts_out_clk
  east 1210 ts_out_data[4]
  east 1300 ts_out_data[5]
  east 1390 ts_out_data[6]
  east 1480 ts_out_data[7]
  east 1570 ts_out_valid
  east 1660 ts_out_start
  east 1750 iovdd
  east 1840 iovss
  north 400 iovss
  north 490 iovdd
  north 580 spi_sclk
  north 670 spi_cs_n
  north 760 spi_mosi
  north 850 spi_miso
  north 940 irq_n
  north 1030 test_mode
  north 1120 scan_en
  north 1210 scan_in[0]
  north 1300 scan_in[1]
  north 1390 scan_in[2]
  north 1480 scan_in[3]
  north 1570 scan_out[0]
  north 1660 scan_out[1]
  north 1750 scan_out[2]
  north 1840 scan_out[3]
}
set supply_masters {
  vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss
}

# core clock trunk: points {name x y parent} from the clock pad's pin east along engine 0's south edge, then into
# the channel and down to the south strip, and a branch of its own from the pad to each engine's clock pin, where
# the engine's tree starts; repeaters go in along edges longer than the repeater distance
set clock_trunk {
  west    420 1320 pad
  middle  900 1320 west
  east    1450 1320 middle
  channel 1555 1650 east
  centre  1450 900 east
  strip   2100 470 centre
  engine0_west 430 1330 pad
  engine0 834 1340 engine0_west
  engine1_west 440 1300 pad
  engine1_east 1600 1300 engine1_west
  engine1_south 1600 520 engine1_east
  engine1 2183 535 engine1_south
}
set clock_block_points {u_core.u_engine0 engine0 u_core.u_engine1 engine1}
# regions of the core clock's registers and clock gates {name box trunk point}: the south-west block in six, the
# channel, the arm beside the notch and the south strip in two
set clock_regions {
  west_low     {380 380 830 870}      west
  west_high    {380 870 830 1367}     west
  middle_low   {830 380 1280 870}     middle
  middle_high  {830 870 1280 1367}    middle
  east_low     {1280 380 1730 870}    centre
  east_high    {1280 870 1730 1367}   east
  channel      {1380 1367 1730 1958}  channel
  arm          {1380 1958 1556 2729}  channel
  strip_west   {1730 378 2230 560}    strip
  strip_east   {2230 378 2732 560}    strip
}

# forwarded byte clock
# six delay cells centred the data after placement, but after the clock tree, timed one corner at a time, the
# clock came 1.6 ns too late at the slow corner; one cell leaves about 1.5 ns of margin at each end of the window
set forward_delay_cells 1
# the stream output's pin side: a box at the south strip's east end, below engine 1's halo, and the drivers of
# its pad nets (flow/similaun_tr/floorplan.tcl)
set stream_region {2540.0 385.0 2725.0 515.0}
set stream_gap 8.0
set stream_driver_cell sg13g2_buf_16
set stream_ports {ts_out_data[0] ts_out_data[1] ts_out_data[2] ts_out_data[3] ts_out_data[4] ts_out_data[5]
  ts_out_data[6] ts_out_data[7] ts_out_valid ts_out_start ts_out_clk}

# power grid
set ring_width 10.0
set ring_spacing 2.0
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set join_pitch 37.8
set join_spacing 2.0
set memory_strap_pitch 20.0
set memory_strap_offset 10.0

# scan: each chain runs from its pad through the top's own flops into an engine
set scan_chains {
  {scan_in[0] u_engine0/scan_in[0]}
  {scan_in[1] u_engine0/scan_in[1]}
  {scan_in[2] u_engine1/scan_in[0]}
  {scan_in[3] u_engine1/scan_in[1]}
}
