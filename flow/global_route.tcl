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

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global-route parasitics, then route again from scratch
# the incremental router stopped on an edge usage of 65535 (GRT-0228) while repair moved cells
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $max_displacement
global_route -congestion_report_file $build/6_2_congestion_repair.rpt -allow_congestion

# diodes go in while the rows still have room, ahead of decap
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
global_connect
check_placement -verbose
check_antennas -report_file $build/6_2_antennas.rpt

estimate_parasitics -global_routing
report_stage 6_2_grt
save_stage 6_2_grt
