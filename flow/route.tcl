source flow/common.tcl
source flow/backend_settings.tcl
set ::clock_tree_built 1
load_stage 6_2_grt
source flow/routing.tcl
set_thread_count $route_threads

# decap where the static drop is worst, placed before routing so that the router sees its Metal1
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect
check_placement -verbose

detailed_route -output_drc $build/6_3_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# each antenna repair costs another routing pass, so the rounds are few
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc $build/6_3_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
check_antennas -report_file $build/6_3_antennas.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_3_route
