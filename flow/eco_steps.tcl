source flow/macro_diodes.tcl

# the edits of an ECO stage on the routed chip go between these two: the cells' places are noted and the plain fill
# cells go, for room. remove_fillers would take the decap cells too (class CORE SPACER), which the route stage
# placed for the grid's drop and the router routed round.
proc eco_begin {} {
  global fill_cells eco_before
  set eco_before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
}

# only new and resized cells move into place, and the nets of every new, resized or moved cell are routed again,
# with the given number of antenna repair rounds, each another routing pass
proc eco_finish {stage antenna_rounds} {
  global build eco_before max_displacement route_end_iteration fill_cells antenna_margin
  set block [ord::get_db_block]
  # a cell that the stage put on a block's net gets its diode too
  macro_diodes 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $eco_before $name]
        && [dict get $eco_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_macro_diodes 0

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq $now} continue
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
  puts "$stage: [dict size $touched] nets routed again: [dict keys $touched]"
  global_route -end_incremental -congestion_report_file $build/${stage}_congestion.rpt
  detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  }
  check_antennas -report_file $build/${stage}_antennas.rpt

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
