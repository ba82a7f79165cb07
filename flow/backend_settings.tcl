# clock tree
# the kit's Liberty allows a fanout of 8, and the tree's own buffers are held to it too
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_split_buffer sg13g2_buf_8
# a designed trunk (flow/clock_trunk.tcl) places its buffers this far apart at most, and delays the taps nearer the
# pad until their registers' median comes within the tolerance of the latest tap's; each delay buffer adds about
# the step at the slow corner
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_repeat 400
set clock_tap_delay sg13g2_buf_8
set clock_tap_step 0.1
set clock_tap_tolerance 0.06
set clock_tap_rounds 3
# a clock gate whose registers' median comes more than the allowance after the core clock's moves up the tree
set clock_gate_allowance 0.08
set clock_gate_rounds 3
# leaves more than the bound before a clock's reference (this percentile of its registers' arrivals, taken once)
# get a buffer at their root, for a few rounds. The engine's registers lie within 0.3 ns apart from a few early
# leaves, which its late registers then set the level for; the chip's late tail is long, so its leaves are held
# to its median instead, and its late branches go to the clock gates' step.
set clock_leaf_bound [dict get {slice_engine 0.2 similaun_tr 0.12} $level]
set clock_leaf_reference [dict get {slice_engine 0.995 similaun_tr 0.5} $level]
set clock_leaf_buffer sg13g2_buf_8
set clock_leaf_rounds 3
set memory_clock_pin A_CLK
# a hardened block's clock pin
set block_clock_pin clk
# after routing, a block's clock pin gets buffers of this kind, each about this much delay at the slow corner
# beside a buffer of the tree, until its registers' median meets the top's (flow/balance.tcl)
set balance_buffer sg13g2_buf_8
set balance_step 0.1
set balance_max_buffers 10
# and the top's registers on the routed wires are held within the skew bound of this percentile of their arrivals
set clock_route_reference 0.99
set clock_route_rounds 5
# setup on the routed chip: gates slower than the bound on a failing path are made stronger, in rounds
set route_resize_rounds 4
set route_resize_paths 500
set route_resize_delay 0.25
# after routing, a clock gate whose earliest register lies more than the bound before the level's latest register
# gets buffers of this kind ahead of its clock pin, each about the step at the slow corner (flow/skew.tcl); the bound
# keeps 0.04 ns of the clock tree check's 0.3 ns for the sign-off extraction
set skew_bound 0.26
set skew_buffer sg13g2_buf_1
set skew_step 0.08
set skew_max_buffers 3
# delay cells for hold on the routed chip (flow/hold.tcl), and the least that each adds at each corner: about 0.62,
# 0.41 and 0.29 ns at a light load, less the early derating
set hold_cell sg13g2_dlygate4sd3_1
set hold_cell_delay {slow 0.55 typ 0.36 fast 0.25}
# and the most it adds at the slow corner, with the late derating and a slow input
set hold_cell_late 0.75
# sign-off's extraction gave the stream inputs' synchronizers up to 0.06 ns less hold slack than the flow's
set eco_hold_margin 0.1
# the stage whose database becomes the final one: hold is repaired in both modes after routing, at both levels
set final_from 6_5_hold
# the engine's tree starts at its port, the chip's at the clock pad's core side
set clock_root [dict get {slice_engine clk similaun_tr u_pad_west_core_clk/p2c} $level]

# repair after the tree
# the chip's router takes nets round the engines, up to a block's width longer than placement estimates them, so
# long nets get repeaters here already
set repair_design_options [dict get {slice_engine {} similaun_tr {-max_wire_length 500}} $level]
# four delay cells ahead of each stream output register: 1.5 ns of hold were missing at the slow corner and 0.65 ns
# at the fast one, and each cell adds about 0.6 and 0.24 ns
set stream_hold_cells [dict get {slice_engine 0 similaun_tr 4} $level]

# global route
# the router fills Metal2 first, where the cells' pins are, so Metal2 and Metal3 are derated to move vertical
# demand to Metal4. In the engine, 0.5 and 0.3 route without overflow after 4 extra iterations and leave a
# quarter less demand on Metal2 than 0.3 and 0.2; the kit's usual 0.65 and 0.5 with 0.15 above still
# overflowed after 17 extra iterations.
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.0 Metal5 0.0}
# repair at global route in rounds, each legalized inside an incremental route, for at most this many rounds
set grt_repair_rounds [dict get {slice_engine 3 similaun_tr 2} $level]
# design repair at global route keeps this margin (%) under the capacitance and slew limits: on the routed engine,
# register outputs that repair had left under the limit carried up to 19% over it at sign-off's slow corner
set grt_load_margin 20
set antenna_iterations 5
set antenna_margin 10

# detailed route
# the router's results repeat only at one thread count, so it is fixed here for each level as for every other
# stage; the chip's routing is the longest stage of the flow and gets twelve of the machine's fifteen cores
set route_threads [dict get {slice_engine 8 similaun_tr 12} $level]
# The chip's router stopped at the eighth pass and left 6 markers through the later stages, a Metal3 short among
# them (run top_views); the passes after the first few work only where markers remain, so both levels go on to
# the twentieth, and more where the chip's markers remain
set route_end_iteration [dict get {slice_engine 20 similaun_tr 30} $level]
# the engine's one round left 6 nets over the ratio (runs/engine_floorplan.rst), and a round there takes minutes;
# the chip's one round left 2 (run top_views). A round runs only while a net is over the ratio.
set antenna_rounds [dict get {slice_engine 3 similaun_tr 3} $level]

# decap and fill
# decap goes in before detailed routing, where the router sees its Metal1; plain fill takes the rest after
# capacitance from the gate area of each cell's two devices at about 14 fF/um2
set decap_cells {sg13g2_decap_8 40e-15 sg13g2_decap_4 20e-15}
set decap_target 300e-12
set supply_voltage 1.08
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set physical_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8}

# views
set extraction_rules $platform/rcx_patterns.rules
