source flow/common.tcl
source flow/backend_settings.tcl
set ::clock_tree_built 1
load_stage 6_3_route {test_mode scan_en}
source flow/routing.tcl
set_thread_count $route_threads

# the routed wires, not the global route's estimate
exec env STAGE=6_3_route openroad -no_init -exit flow/extract.tcl > $build/6_3_extract.log 2>@1
read_spef $build/6_3_route.spef
report_worst_slack -max
report_worst_slack -min

# cells as routed, to find what repair changes
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# sign-off times the slow corner with the extraction's capacitance raised by 12%, which cost the routed engine
# 0.64 ns against this nominal extraction, so repair here keeps that much in hand
set eco_setup_margin 0.65
set eco_load_margin 15

remove_fillers
global_route -start_incremental

# the engine's reset tree, which design repair built of the smallest buffers, gets larger ones, because recovery
# missed by 1.76 ns through eight levels of sg13g2_buf_1 and timing repair does not work on it
set reset_roots [dict get {slice_engine rst_n similaun_tr {}} $level]
set reset_buffer sg13g2_buf_8
foreach root $reset_roots {
  set tree {}
  set open [list [[$block findBTerm $root] getNet]]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend tree $inst
        lappend open [[$inst findITerm X] getNet]
      }
    }
  }
  puts "eco: $root drives a tree of [llength $tree] buffers"
  foreach inst $tree {
    replace_cell [get_cells [$inst getName]] $reset_buffer
  }
}
repair_design -cap_margin $eco_load_margin -slew_margin $eco_load_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $max_displacement

# nets of every new, resized or moved cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/6_4_congestion.rpt -allow_congestion

detailed_route -output_drc $build/6_4_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# diodes, with the nets that get one routed again; without new guides the router found them congested (DRT-0352)
if {[check_antennas]} {
  global_route -start_incremental
  repair_antennas -ratio_margin $antenna_margin
  global_connect
  set repaired {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set repaired [$net getName] $net
      }
    }
  }
  dict for {name net} $repaired {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: diodes on [dict size $repaired] nets"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build/6_4_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
check_antennas -report_file $build/6_4_antennas.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_4_eco
