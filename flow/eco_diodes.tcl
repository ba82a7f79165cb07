# repair_antennas stops with a segmentation fault (RepairAntennas::setDiodeLoc) on the mended engine's ECO,
# whose antenna nets include two SRAM data pins. An ECO stage sources this file after flow/eco_steps.tcl, and
# its antenna rounds then give each gate that check_antennas names an sg13g2_antennanp of its own beside the
# pin and route its net again.
proc eco_diodes {} {
  global build
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set report $build/eco_diodes.rpt
  check_antennas -report_file $report
  set gates {}
  set file [open $report]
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
    # an earlier ECO stage's diodes keep their names
    while {[$block findInst eco_diode_$::eco_diode_count] ne "NULL"} {
      incr ::eco_diode_count
    }
    set diode [odb::dbInst_create $block $master eco_diode_$::eco_diode_count]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes $diode
    dict set nets $net_name $net
  }

  # only the diodes move into place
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
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $diodes] diodes at the gates of [dict size $nets] nets: [dict keys $nets]"
  global_route -end_incremental
}

set eco_diode_count 0
rename repair_antennas router_repair_antennas
proc repair_antennas {args} {
  eco_diodes
}
