run,level,rtl,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
engine_legalization_1,slice_engine,port stand-in,5_place (6_detail failed),,,,,,,4636,engine_legalization.rst
engine_legalization_2,slice_engine,port stand-in,6_detail,0.023,0.000,-0.226,,,583295,4650,engine_legalization.rst
engine_repair_chains_4,slice_engine,port stand-in,6_detail,0.027,0.000,-0.226,,,,,engine_repair_chains.rst
engine_grid_1,slice_engine,port stand-in,3_scan (4_pdn failed),,,,,,,,engine_grid.rst
top_ring_1,similaun_tr,port stand-in,4_pdn,,,,,,,,top_ring.rst
top_repair_buffers_1,similaun_tr,port stand-in,5_place (6_detail failed),,,,,,,1689,top_repair_buffers.rst
top_stream_output_1,similaun_tr,port stand-in,6_detail,-31.181,-757.108,-0.323,,,2395559,1689,top_stream_output.rst
top_stream_output_2,similaun_tr,port stand-in,6_detail,-3.812,-12.530,-1.829,,,2394565,1660,top_stream_output.rst
top_first_synthesis,similaun_tr,rtl (engine as black box),4_pdn (5_place failed),,,,,,545673,36869,top_first_synthesis.rst
engine_first_synthesis,slice_engine,rtl (late declaration allowed),1_synth,,,,,,291797,21009,top_first_synthesis.rst
engine_repair_chains_1,slice_engine,rtl (late declaration allowed) in a scratch block,6_detail,-0.342,-1.044,-0.286,,,852454,24359,engine_repair_chains.rst
engine_repair_chains_2,slice_engine,rtl (late declaration allowed) in a scratch block,6_detail,-0.168,-0.478,-0.286,,,854667,24249,engine_repair_chains.rst
engine_repair_chains_3,slice_engine,rtl (late declaration allowed) in a scratch block,6_detail,-0.082,-0.095,-0.286,,,,24283,engine_repair_chains.rst
engine_block_1,slice_engine,rtl,4_pdn (5_place failed: GPL-0301 at 114.456%),,,,,,,22541,engine_block.rst
engine_block_2,slice_engine,rtl,6_detail,-0.002,-0.002,-0.328,,,868586,25135,engine_block.rst
engine_block_3,slice_engine,rtl,6_detail,0.016,0.000,-0.204,,,868678,25158,engine_block.rst
engine_block_4,slice_engine,rtl,6_detail,0.008,0.000,-0.202,,,865004,24654,engine_block.rst
top_outline_1,similaun_tr,rtl (engine by its placed view),5_place,-10.918,-16941.988,-5.009,,,3560622,38013,top_outline.rst
top_outline_2,similaun_tr,rtl (engine by its placed view),6_detail,-2.151,-16.963,-5.009,,,3555934,36722,top_outline.rst
top_outline_3,similaun_tr,rtl (engine by its placed view),6_detail,-2.151,-4.958,-5.009,,,3553970,36650,top_outline.rst
engine_synthesis,slice_engine,rtl,1_synth,,,,,,299162,21268,synthesis.rst
top_synthesis,similaun_tr,rtl (engine as black box),1_synth,,,,,,534312,34101,synthesis.rst
top_outline_4,similaun_tr,rtl (engine by its placed view),6_detail,-3.299,-9.295,-0.632,,,3553871,36630,top_outline.rst
top_outline_5,similaun_tr,rtl (engine by its placed view),6_detail,0.026,0.000,-0.632,,,3553731,36632,top_outline.rst
engine_block_5,slice_engine,rtl,6_detail,0.016,0.000,-0.204,,,868669,25158,engine_block.rst
top_outline_6,similaun_tr,rtl (engine by its placed view),6_detail,0.027,0.000,-0.632,,,3561522,37696,top_outline.rst
engine_block_6,slice_engine,rtl,6_detail,0.008,0.000,-0.357,,,869197,25167,engine_block.rst
top_outline_7,similaun_tr,rtl (engine by its placed view),6_detail,-0.111,-0.656,-0.631,,,3562307,37745,top_outline.rst
flow_checks_sdc_1,slice_engine,rtl with a constraint on a missing pin,5_place (the check passed it),,,,,,,,flow_checks.rst
flow_checks_sdc_2,slice_engine,rtl with a constraint on a missing pin,4_pdn (5_place stopped: a name matches nothing),,,,,,,,flow_checks.rst
flow_checks_clock,slice_engine,rtl with a flop's clock cut,4_pdn (5_place stopped: unconstrained endpoints),,,,,,,,flow_checks.rst
flow_checks_macro_1,slice_engine,rtl with an SRAM over another,4_pdn (5_place stopped in global placement: GPL-0305),,,,,,,,flow_checks.rst
flow_checks_macro_2,slice_engine,rtl with an SRAM out of the block,4_pdn (5_place stopped: macro not fixed inside the core),,,,,,,,flow_checks.rst
flow_checks_supply,slice_engine,rtl with the VSS connection rule removed,4_pdn (5_place stopped: supply pin unconnected),,,,,,,,flow_checks.rst
top_strip_route,similaun_tr,rtl (engine by its placed view),global route outside the flow (from top_outline_7),,,,68988,,,,top_strip_route.rst
engine_backend_cts_1,slice_engine,engine rtl first synthesis,6_detail (6_1_cts stopped: CTS-0118),,,,,,,,engine_backend_clock_tree.rst
engine_backend_cts_2,slice_engine,engine rtl first synthesis,6_1_cts,-0.069,-0.137,0.051,,,892690,26031,engine_backend_clock_tree.rst
engine_backend_cts_3,slice_engine,engine rtl first synthesis,6_1_cts,-0.008,-0.008,0.050,,,892556,25903,engine_backend_clock_tree.rst
engine_backend_cts_4,slice_engine,engine rtl second synthesis,6_1_cts (scan_en unbuffered),-31.321,-63187.153,0.050,,,887806,25436,engine_backend_clock_tree.rst
engine_backend_grt_1,slice_engine,engine rtl first synthesis,6_2_grt (stopped: no convergence),,,,27326,,,,engine_backend_congestion.rst
engine_backend_grt_2,slice_engine,engine rtl first synthesis,6_2_grt (0.3 on every layer),,,,12166,,,,engine_backend_congestion.rst
engine_backend_grt_3,slice_engine,engine rtl second synthesis,6_2_grt,-0.150,-0.904,0.054,0,,894484,26199,engine_backend_congestion.rst
engine_backend_route_1,slice_engine,engine rtl second synthesis,6_3_route (stopped in iteration 2),,,,0,40298,,,engine_backend_route.rst
engine_backend_route_2,slice_engine,engine rtl second synthesis,6_final (2 iterations),-1.350,-254.4,0.045,0,37950,894484,98516,engine_backend_route.rst
engine_corners_placed,slice_engine,rtl (frozen),6_detail,-0.196,-0.196,-0.290,,,868250,25122,engine_floorplan.rst
engine_corners_1,slice_engine,rtl (frozen),6_3_route (stopped in the fourth pass),,,,0,11203,,,engine_floorplan.rst
engine_corners_2,slice_engine,rtl (frozen),6_final (sign-off),-1.490,-32.82,-0.030,0,0,397870,26424,engine_floorplan.rst
engine_eco_1,slice_engine,rtl (frozen),6_4_eco (sign-off; not used),-2.092,-64.67,0.000,0,0,,,engine_floorplan.rst
top_first_pass_placed,similaun_tr,rtl before e054d46,6_detail,-0.510,-3.448,-4.610,,,3573560,38921,top_backend.rst
top_frozen_placed,similaun_tr,rtl (e054d46),6_detail,-0.347,-1.688,-4.466,,,3572838,38876,top_backend.rst
top_first_pass_grt,similaun_tr,rtl before e054d46,6_2_grt,-17.222,-2609.268,-4.704,0,,3644269,41997,top_backend.rst
top_first_pass,similaun_tr,rtl before e054d46,6_final (sign-off),-16.009,-4413,-5.692,0,38,727094,41925,top_backend.rst
engine_rebuild,slice_engine,rtl (frozen),6_final (sign-off),-1.490,-32.82,-0.030,0,0,397870,26424,top_frozen_pass.rst
top_frozen_cts_1,similaun_tr,rtl (e054d46),6_1_cts (first attempt; one corner at a time),-0.175,,-1.600,,,,,top_frozen_pass.rst
top_frozen_cts,similaun_tr,rtl (e054d46),6_1_cts (one corner at a time),-0.217,-1.33,0.040,,,3689900,43677,top_frozen_pass.rst
top_frozen_grt_1,similaun_tr,rtl (e054d46),6_2_grt (ended by a machine stop at extra iteration 26),,,,,,,,top_frozen_pass.rst
top_frozen_grt,similaun_tr,rtl (e054d46),6_2_grt (stopped: no convergence after 49 and 22 extra iterations),,,,,,,,top_frozen_pass.rst
top_frozen_grt_diag,similaun_tr,rtl (e054d46),6_2_grt (three extra iterations),,,,18445,,,,top_frozen_pass.rst
top_frozen_grt_adjust,similaun_tr,rtl (e054d46),6_2_grt (three extra iterations; Metal2 0.3 and Metal3 0.15),,,,7205,,,,top_frozen_pass.rst
top_frozen_waist_cts,similaun_tr,rtl (e054d46),6_1_cts (waist blockage; one corner at a time),-1.238,-171.24,0.040,,,3692670,43705,top_frozen_pass.rst
top_frozen_waist_grt,similaun_tr,rtl (e054d46),6_2_grt (waist blockage; three extra iterations),,,,1251,,,,top_frozen_pass.rst
top_frozen_waist_adjust,similaun_tr,rtl (e054d46),6_2_grt (waist blockage; Metal2 0.3 and Metal3 0.15; three extra iterations),,,,1251,,,,top_frozen_pass.rst
top_frozen_stream_cts,similaun_tr,rtl (e054d46),6_1_cts (stream output beside the east pads; one corner at a time),-0.958,-134.64,0.030,,,3695123,43728,top_frozen_pass.rst
top_frozen_stream_grt,similaun_tr,rtl (e054d46),6_2_grt (stream output beside the east pads; one corner at a time),-1.74,-482.90,-0.03,0,,3696658,44010,top_frozen_pass.rst
top_frozen_stream,similaun_tr,rtl (e054d46),6_final (sign-off),-3.072,-1131,-0.031,0,22,779720,44275,top_frozen_pass.rst
top_rows_cts,similaun_tr,rtl (e054d46),6_1_cts (rows cut under the memories; one corner at a time),-0.96,-134.73,0.05,,,3695123,43728,top_rows_pass.rst
top_rows_grt,similaun_tr,rtl (e054d46),6_2_grt (rows cut under the memories; one corner at a time),-1.97,-462.65,-0.07,0,,3696598,43999,top_rows_pass.rst
top_rows,similaun_tr,rtl (e054d46),6_final (sign-off),-2.891,-1108,-0.033,0,12,779620,43959,top_rows_pass.rst
engine_fill,slice_engine,rtl (frozen),6_final GDS with the engine's own fill (sign-off; database of engine_rebuild),-1.490,-32.82,-0.030,0,0,397870,26424,engine_fill.rst
top_rows_fill,similaun_tr,rtl (e054d46),6_final GDS with the filled engines (drc and lvs; database of top_rows; drc counts the deck's markers and the routing check's 12 stand),-2.891,-1108,-0.033,0,2,779620,43959,engine_fill.rst
top_balance,similaun_tr,rtl (e054d46),6_final from 6_4_balance (sign-off; engines' clocks balanced on the routed wires),-2.891,-1107,-0.034,0,1,779760,43965,top_balance.rst
top_views_cts,similaun_tr,rtl (e054d46),6_1_cts (engine views without driving cells; core clock group),-0.958,,,,,3694176,43670,top_views.rst
top_views_grt,similaun_tr,rtl (e054d46),6_2_grt (core clock group),-1.834,,,0,,3695624,43936,top_views.rst
top_views,similaun_tr,rtl (e054d46),6_final from 6_5_hold (sign-off; hold repaired on the routed wires),-2.930,-1158,0.085,0,1,785470,44356,top_views.rst
engine_rc,slice_engine,rtl (frozen),6_final (sign-off of slack; electrical; antenna; routing; clocks; wire estimates at the corners' scaling; ports buffered),-0.662,-2.256,0.019,0,0,397546,26237,engine_closure.rst
engine_incremental,slice_engine,rtl (frozen),6_final (sign-off; repair at global route in incremental rounds),-1.177,-2.674,0.045,0,0,398393,26279,engine_closure.rst
top_rc_detail,similaun_tr,rtl (e054d46),6_detail (wire estimates at the corners' scaling; engine views of engine_incremental),-2.095,-596.51,-1.169,,,3577931,39097,engine_closure.rst
top_baseline_detail,similaun_tr,rtl (134ac21),6_detail (the frozen RTL placed again; engine views of engine_incremental),-1.637,-163.18,-0.985,,,3580212,39157,top_pipelined.rst
top_disp_detail,similaun_tr,rtl (dispatcher pipelined),6_detail (core clock met; the rest on the stream output pins),-1.578,-11.08,-1.090,,,3583215,39277,top_pipelined.rst
top_fifo_detail,similaun_tr,rtl (packet FIFO; output; multiplexer pipelined),6_detail (core clock -0.013; the rest on the stream output pins),-1.761,-11.89,-1.001,,,3590636,39720,top_pipelined.rst
top_host_detail,similaun_tr,rtl (host registers; rate controller; with the dispatcher's change),6_detail (21 endpoints below -0.19 ns; none in its units),-1.558,-18.36,-1.074,,,3593040,40181,top_pipelined.rst
top_pipelined_detail,similaun_tr,rtl (494ccb5),6_detail (core clock +0.008; stream output pins -1.789 before their clock tree),-1.789,-12.27,-0.853,,,3612115,40785,top_pipelined.rst
top_trunk_cts,similaun_tr,rtl (134ac21),6_1_cts (designed core clock trunk; core clock registers 3.47 to 3.95 ns at the slow corner),-4.128,-586.78,-3.656,,,3703907,43863,top_clock_trunk.rst
top_pipelined_cts,similaun_tr,rtl (494ccb5),6_1_cts (designed trunk; core clock -0.044; the rest on the stream output pins across corners),-4.401,-39.31,-3.490,,,3743292,45705,top_pipelined.rst
top_pipelined_grt,similaun_tr,rtl (494ccb5),6_2_grt (two repair rounds; core clock -0.542 into engine 1's rst_n against the old engine view),-4.057,-37.95,-3.578,0,,3746823,46125,top_pipelined.rst
engine_rtl,slice_engine,rtl (029970d; hold stage 871d35b),6_final from 6_5_hold (whole sign-off: SIGNOFF PASS),0.489,0.000,0.093,0,0,397227,26246,engine_rtl_closure.rst
engine_skew,slice_engine,rtl (029970d; skew and hold stages 4bbc0ca),6_final from 6_5_hold after 6_4_skew (whole sign-off: SIGNOFF PASS),0.488,0.000,0.093,0,0,396287,26193,engine_skew.rst
eco_engine,slice_engine_eco,rtl with eco/ patches (on engine_skew's final database),6_final from 6_5_hold after 6_6_dead_zone (whole ECO sign-off: SIGNOFF PASS),0.194,0.000,0.092,0,0,400454,,eco_dead_zone.rst
top_routed,similaun_tr,rtl (20aa3e6; layout flow 0809335),6_final from 6_5_hold after 6_4_balance (whole sign-off: SIGNOFF FAIL on drc M4Fil.h; routing open),0.013,0.000,0.085,0,0,807280,36844,top_routed.rst
eco_chip,similaun_tr_eco,rtl with eco/ patches (the frozen chip of top_routed with the ECO engine),6_final copied from top_routed (whole ECO sign-off: SIGNOFF OPEN; frozen and goals pending as tool rows; routing top layer),0.013,0.000,0.085,0,0,807283,36844,eco_dead_zone.rst
top_signoff,similaun_tr,rtl (20aa3e6; layout flow 0809335; fill e71644a),6_final of top_routed with Metal4 in its own fill (whole sign-off: SIGNOFF OPEN; routing top layer pending),0.013,0.000,0.085,0,0,807283,36844,top_signoff.rst
release_1_0,slice_engine,rtl (bf75083 clean checkout),6_final and views (whole sign-off: SIGNOFF PASS; --release PASS),0.488,0.000,0.093,0,0,396287,21153,release_1_0.rst
release_1_0,similaun_tr,rtl (bf75083 clean checkout),6_final from 6_5_hold after 6_4_balance (whole sign-off: SIGNOFF OPEN; routing top layer pending),0.030,0.000,0.095,0,0,809874,36844,release_1_0.rst
release_1_0_eco,slice_engine_eco,rtl with eco/ patches (bf75083 clean checkout),6_final and views (whole ECO sign-off: SIGNOFF PASS; --release PASS),0.294,0.000,0.092,0,0,400449,21237,release_1_0.rst
signoff_clean,slice_engine,rtl (8638af5 clean checkout),6_final and views (whole sign-off: SIGNOFF PASS),0.488,0.000,0.093,0,0,396287,21153,signoff_clean.rst
signoff_clean,similaun_tr,rtl (8638af5 clean checkout),6_final from 6_5_hold after 6_4_balance (whole sign-off: SIGNOFF OPEN; routing top layer pending),0.033,0.000,0.090,0,0,803661,36844,signoff_clean.rst
signoff_clean_eco,slice_engine_eco,rtl with eco/ patches (8638af5 clean checkout),6_final and views (whole ECO sign-off: SIGNOFF PASS),0.314,0.000,0.097,0,0,400471,21237,signoff_clean.rst
signoff_clean_eco,similaun_tr_eco,rtl with eco/ patches (8638af5 clean checkout),frozen chip with the ECO engine (whole ECO sign-off: SIGNOFF OPEN; frozen and goals tool rows; routing top layer pending),0.033,0.000,0.090,0,0,803661,36844,signoff_clean.rst
top_lifts,similaun_tr,rtl (169d2f4; signoff_clean's build up to 6_3_route),6_final from 6_5_hold after 6_4_balance (whole sign-off with --record: SIGNOFF OPEN; routing top layer pending),0.030,0.000,0.089,0,0,802819,36844,top_lifts.rst
top_lifts_eco,similaun_tr_eco,rtl with eco/ patches (169d2f4),frozen chip of top_lifts with the ECO engine of signoff_clean (whole ECO sign-off with --record: SIGNOFF OPEN; frozen and goals tool rows; routing top layer pending),0.030,0.000,0.089,0,0,802819,36844,top_lifts.rst
mends_first,slice_engine,rtl (a3ad7c0 clean checkout),6_2 global route (stopped: setup -4.046 ns into u_rate.held),-4.046,,0.050,,,,,pin_faults.rst
signoff_mends,slice_engine,rtl (4e8d434 clean checkout),6_final and views (whole sign-off with --record: SIGNOFF PASS),0.310,0.000,0.090,0,0,401770,21332,signoff_mends.rst
signoff_mends,similaun_tr,rtl (4e8d434 clean checkout),6_final from 6_5_hold after 6_4_balance (whole sign-off with --record: SIGNOFF FAIL on clocks slew at 4 pins; routing top layer pending),0.020,0.000,0.096,0,0,911036,39537,signoff_mends.rst
signoff_mends_eco,slice_engine_eco,rtl with eco/ patches (4e8d434; ECO stages of commit 8bc0fbf),6_final and views (whole ECO sign-off with --record: SIGNOFF PASS),0.243,0.000,0.095,0,0,405649,21444,signoff_mends.rst
signoff_mends_eco,similaun_tr_eco,rtl with eco/ patches (4e8d434; ECO stages of commit 8bc0fbf),frozen chip of signoff_mends with its ECO engine (whole ECO sign-off with --record: SIGNOFF FAIL on clocks as the frozen chip; frozen and goals tool rows; routing top layer pending),0.020,0.000,0.096,0,0,911036,39537,signoff_mends.rst
clock_leaves_2,similaun_tr,rtl (4e8d434; flow of run clock_leaves on the routed chip of signoff_mends),6_final (stopped: SPEF nets named as cells; registers lifted in chains at their centre),,,,0,,,39537,clock_leaves.rst
clock_leaves_3,similaun_tr,rtl (4e8d434; flow of run clock_leaves on the routed chip of signoff_mends),6_final (flat timing only; tree spread 0.477 ns),-0.013,-0.013,0.234,0,,,39537,clock_leaves.rst
clock_leaves_4,similaun_tr,rtl (4e8d434; flow of run clock_leaves on the routed chip of signoff_mends),6_final (flat timing only; tree spread 0.591 ns),-0.017,-0.040,0.264,0,,,39537,clock_leaves.rst
clock_leaves_5,similaun_tr,rtl (4e8d434; flow of run clock_leaves on the routed chip of signoff_mends),6_final (flat timing only; tree spread 0.732 ns),-0.043,-0.078,0.263,0,,,39537,clock_leaves.rst
clock_leaves_6,similaun_tr,rtl (4e8d434; flow of run clock_leaves on the routed chip of signoff_mends),6_final (flat timing only; tree spread 0.427 ns; clock slew 154 ps),0.032,0.000,0.264,0,,,39537,clock_leaves.rst
clock_leaves,similaun_tr,rtl (4e8d434; stages from 6_3_split of commit 72c3812 on the routed chip of signoff_mends),6_final from 6_5_hold after 6_3_split and 6_4_balance (sign-off with --record: SIGNOFF OPEN; routing top layer pending),0.012,0.000,0.092,0,0,918415,39537,clock_leaves.rst
clock_leaves_eco,slice_engine_eco,rtl with eco/ patches (4e8d434; ECO stages of commit 0d77f2a),6_final and views (whole ECO sign-off with --record: SIGNOFF PASS),0.235,0.000,0.097,0,0,405627,21444,clock_leaves.rst
clock_leaves_eco,similaun_tr_eco,rtl with eco/ patches (4e8d434; ECO stages of commit 0d77f2a),chip of clock_leaves with its ECO engine (whole ECO sign-off with --record: SIGNOFF OPEN; frozen and goals tool rows; routing top layer pending),0.012,0.000,0.092,0,0,918415,39537,clock_leaves.rst
mark_arrival_1,similaun_tr,rtl (33148dc; flow of run clock_leaves),6_final (sign-off stopped: electrical failed on one slew and one fanout; gate simulation failed from seed 3),0.009,0.000,0.091,0,,,40170,mark_arrival.rst
mark_arrival,similaun_tr,rtl (33148dc; balance stage of commit 312ff86; bench of commit 967dc5f),6_final from 6_4_balance (sign-off with --record: SIGNOFF OPEN; routing top layer pending),0.024,0.000,0.094,0,0,944983,40170,mark_arrival.rst
mark_arrival,slice_engine,rtl (4e8d434; database of run signoff_mends; GDS streamed and filled again),6_final and views (sign-off again with --record: SIGNOFF PASS),0.310,0.000,0.090,0,0,401773,21332,mark_arrival.rst
mark_arrival_eco,slice_engine_eco,rtl with eco/ patches (33148dc; ECO stages of commit 0d77f2a),6_final and views (sign-off with --record: SIGNOFF PASS),0.235,0.000,0.097,0,0,405627,21444,mark_arrival.rst
mark_arrival_eco,similaun_tr_eco,rtl with eco/ patches (33148dc; ECO stages of commit 0d77f2a),chip of mark_arrival with its ECO engine (sign-off with --record: SIGNOFF OPEN; frozen and goals tool rows; routing top layer pending),0.024,0.000,0.094,0,0,944983,40170,mark_arrival.rst
macro_diodes_1,slice_engine,rtl (14ef83a; diode script of commit 2eb442a),6_final and views (sign-off stopped when the diode script changed; rebuilt from global route),0.152,0.000,0.090,0,0,,21332,macro_diodes.rst
macro_diodes_1,similaun_tr,rtl (14ef83a; diode script of commit 2eb442a),6_1_cts (6_2_grt stopped: 114 diodes beyond the reach that the script then allowed),,,,,,,40170,macro_diodes.rst
macro_diodes,slice_engine,rtl (14ef83a; flow of commit cce16a4),6_final and views (sign-off with --record: SIGNOFF PASS),0.298,0.000,0.092,0,0,408118,21332,macro_diodes.rst
macro_diodes_eco_1,slice_engine_eco,rtl with eco/ patches (14ef83a; flow of commit cce16a4),6_6_dead_zone (stopped in the hold stage: one diode 367 um from its pin),,,,,,,21444,macro_diodes.rst
macro_diodes_eco,slice_engine_eco,rtl with eco/ patches (14ef83a; dead zone stage of commit 26dc46b; frozen list of commit 251aae0),6_final and views (sign-off with --record: SIGNOFF PASS),0.165,0.000,0.100,0,0,411938,21444,macro_diodes.rst
macro_diodes,similaun_tr,rtl (14ef83a; flow of commit cce16a4),6_final from 6_5_hold (sign-off with --record: SIGNOFF OPEN; routing top layer pending),0.074,0.000,0.086,0,0,948066,40170,macro_diodes.rst
macro_diodes_eco,similaun_tr_eco,rtl with eco/ patches (14ef83a; chip flow of commit cce16a4, ECO engine of commit 26dc46b),chip of macro_diodes with its ECO engine (sign-off with --record: SIGNOFF OPEN; frozen and goals tool rows; routing top layer pending),0.074,0.000,0.086,0,0,948066,40170,macro_diodes.rst
