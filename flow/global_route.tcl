source flow/common.tcl
source flow/backend_settings.tcl
set ::clock_tree_built 1
load_stage 6_1_cts {test_mode scan_en}
source flow/routing.tcl
source flow/macro_diodes.tcl

macro_diodes

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $build/6_2_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global-route parasitics; cells that repair adds or resizes are legalized inside an incremental route,
# which routes again only the nets that legalization moved. A round that leaves the core clock's slack worse than
# the one before ends the repair; the chip's stream output pins are left out of that, since with both corners
# loaded the flow times their launch at the slow corner against the forwarded clock at the fast one.
proc core_slack {} {
  set ends [find_timing_paths -path_delay max -path_group $::core_clock]
  return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e9 : 0.0}]
}
set previous [core_slack]
for {set round 1} {1} {incr round} {
  repair_design -cap_margin $grt_load_margin -slew_margin $grt_load_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental -congestion_report_file $build/6_2_congestion_repair.rpt
  estimate_parasitics -global_routing
  set slack [core_slack]
  puts "global route repair round $round: core clock setup slack [format %.3f $slack] ns"
  if {$slack < $previous} {
    puts "global route repair round $round: slack fell from [format %.3f $previous] ns, repair ends"
    break
  }
  if {$slack >= 0.0 || $round >= $grt_repair_rounds} break
  set previous $slack
}

# diodes go in while the rows still have room, ahead of decap
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
global_connect
check_placement -verbose
check_antennas -report_file $build/6_2_antennas.rpt

estimate_parasitics -global_routing
report_stage 6_2_grt
save_stage 6_2_grt
