# a level's views for the level above, one corner a session: Liberty at each corner, and at the slow corner's
# session the LEF abstract, the netlist, the SPEF and the constraints
set level $::env(LEVEL)
set build $::env(BUILD)
set corner $::env(CORNER)
source flow/common.tcl

# one corner a session, or every view would get the slow corner's clock-to-output
# the final database, or a placed one with placement's parasitics (flow/backend.mk)
set stage $::env(STAGE)
read_db $build/$stage.odb
set views [dict get $corner_views $corner]
read_liberty $platform/lib/[dict get $views cells].lib
if {$io_ring} {
  read_liberty $platform/lib/[dict get $views io].lib
}
foreach master $macro_masters {
  read_liberty $sram_views/lib/${master}_[dict get $views sram].lib
}
foreach view $block_views {
  read_liberty ${view}_$corner.lib
}
set ::clock_tree_built 1

# mode shift's constraints, in a session of their own
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
  read_sdc constraints/$level/shift.sdc
  write_sdc -no_timestamp $build/${level}_shift.sdc
  exit
}

# write_timing_model counts a port's driving cell into every arc from that port, the clock tree's paths too, and
# the level above times its own driver into the pin. The driving cells are held back until the models are written.
set driving_cells {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}
read_sdc constraints/$level/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_case_analysis 0 [get_ports test_mode]
if {$stage eq "6_final"} {
  read_spef $build/6_final_$corner.spef
} else {
  set_corner_rc $corner
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
foreach arguments $driving_cells {
  set_driving_cell {*}$arguments
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  # a partition's pins get windows in its obstructions, for the router of the level above, and the antenna
  # values of what they reach inside; the chip's pins are its bond pads on the die's edge
  if {!$io_ring} {
    source flow/open_pins.tcl
    open_pins $build/$level.lef
    source flow/pin_antennas.tcl
    pin_antennas $build/$level.lef [list $platform/lef/sg13g2_stdcell.lef \
      {*}[lmap master $macro_masters {string cat $sram_views/lef/$master.lef}]]
  }
  # the netlist and the extracted wires only of the final database: nominal, and scaled to each corner
  file delete $build/$level.v $build/$level.spef {*}[lmap c {slow typ fast} {string cat $build/${level}_$c.spef}]
  if {$stage eq "6_final"} {
    file copy -force $build/6_final.v $build/$level.v
    file copy -force $build/6_final.spef $build/$level.spef
    foreach c {slow typ fast} {
      file copy -force $build/6_final_$c.spef $build/${level}_$c.spef
    }
  }
  # mode func's constraints as the layout flow read them, in one file
  write_sdc -no_timestamp $build/${level}_func.sdc

  # cells and memories inside the block, for the outline's utilization at the top
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set file [open $build/$level.area w]
  puts $file [format %.1f $area]
  close $file
}
