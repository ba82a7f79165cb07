source flow/common.tcl
source flow/backend_settings.tcl
set ::clock_tree_built 1
load_stage 6_1_cts {test_mode scan_en}
source flow/routing.tcl

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $build/6_2_congestion.rpt -allow_congestion -verbose

# no repair on global-route parasitics here: on the chip every repeater reroutes its net over the whole die,
# and design repair had not ended its first pass after 15 minutes; the chip's timing stands as the tree left it
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# diodes go in while the rows still have room, ahead of decap
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
global_connect
check_placement -verbose
check_antennas -report_file $build/6_2_antennas.rpt

estimate_parasitics -global_routing
report_stage 6_2_grt
save_stage 6_2_grt
