# a hardened block's median clock arrival at its own registers, from its routed database and extracted wires at
# one corner, with the clock port driven ideally and no constraint but the clock and its derating. The Liberty
# view gives only the tree's shortest and longest paths, and those count the block's input driving cell
# (sg13g2_buf_4) on the clock port too, about 0.17 ns at the slow corner, where the level above drives the port
# with its own sg13g2_buf_16.
source flow/common.tcl
source flow/backend_settings.tcl
set flow_corners [list $::env(CORNER)]
read_db $build/6_final.odb
read_libs
create_clock -name $core_clock -period 10.0 [get_ports $clock_root]
# the same derating as every level's constraints, so that the figure compares with the level above's arrivals
source constraints/variation.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
set arrivals {}
foreach pin [all_registers -rise_clock $core_clock -clock_pins] {
  if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {![llength $arrivals]} {
  error "no register of $level is clocked by $core_clock"
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set file [open $::env(OUT) w]
puts $file [format %.4f $median]
close $file
puts "$level: median clock arrival [format %.4f $median] ns at [llength $arrivals] registers, $::env(CORNER) corner"
