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
  for {set round 0} {$round < $antenna_rounds && [check_antennas -report_file $build/${stage}_antennas.rpt]} \
      {incr round} {
    eco_diodes $stage
    detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  }
  check_antennas -report_file $build/${stage}_antennas.rpt

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# repair_antennas stops with a segmentation fault on the mended engine's ECO, placing a diode for an SRAM
# pin, so each gate that the check names gets an sg13g2_antennanp of its own beside the pin, and its net is
# routed again
proc eco_diodes {stage} {
  global build
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set gates {}
  set file [open $build/${stage}_antennas.rpt]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} {
      dict set gates $pin $net
    }
  }
  close $file

  global_route -start_incremental
  set diodes {}
  set nets {}
  dict for {pin net_name} $gates {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string map {\\ {}} [string range $pin [expr {$slash + 1}] end]]]
    set net [$block findNet $net_name]
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $master eco_diode_[llength $diodes]_$stage]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes $diode
    dict set nets $net_name $net
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: [llength $diodes] diodes at the gates of [dict size $nets] nets: [dict keys $nets]"
  global_route -end_incremental
}
