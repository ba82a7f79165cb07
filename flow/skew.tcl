# Clock spread on the routed wires. The tree stage balances the registers with placement's estimates; on the routed
# engine (run engine_rtl) the registers behind one requantizer clock gate came 0.1 ns before the rest, and the
# spread was 0.322 ns against the 0.3 ns of the constraints' uncertainty. Here, at the slow corner on the extracted
# wires, each clock gate whose earliest register lies more than the bound before the latest register of the level
# gets delay buffers ahead of its clock pin, as many as keep its latest register before the level's latest one.
# The hold stage follows, so that paths into the delayed registers get their hold on the routed wires.
source flow/common.tcl
source flow/backend_settings.tcl
source flow/clock_sinks.tcl
set ::clock_tree_built 1
set flow_corners {slow}

load_stage 6_3_route {test_mode scan_en}
source flow/routing.tcl
source flow/eco_steps.tcl
set_thread_count $route_threads

exec env STAGE=6_3_route openroad -no_init -exit flow/extract.tcl > $build/6_3_route_extract.log 2>@1
read_spef $build/6_3_route_slow.spef

# a register's arrival is that of the edge that the clock's own rising edge starts, as the clock tree check reads it
proc register_arrivals {} {
  global core_clock
  set arrivals {}
  foreach pin [all_registers -rise_clock $core_clock -clock_pins] {
    if {$core_clock ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} continue
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set arrivals $iterm [expr {min($rise, $fall)}]
    }
  }
  return $arrivals
}

proc gate_window {inst arrivals} {
  set values {}
  foreach iterm [clock_sinks [[$inst findITerm GCLK] getNet]] {
    if {[dict exists $arrivals $iterm]} {
      lappend values [dict get $arrivals $iterm]
    }
  }
  if {![llength $values]} {
    return {}
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end] [llength $values]]
}

set block [ord::get_db_block]
set before [register_arrivals]
set values [lsort -real [dict values $before]]
set latest [lindex $values end]
puts [format "skew: %d registers, %.3f to %.3f ns, spread %.3f ns" [llength $values] [lindex $values 0] $latest \
  [expr {$latest - [lindex $values 0]}]]

eco_begin

# one buffer at a time, timed again after each, since a buffer's delay depends on what it drives
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set arrivals $before
  for {set added 0} {$added < $skew_max_buffers} {incr added} {
    set window [gate_window $inst $arrivals]
    if {![llength $window]} break
    lassign $window earliest last sinks
    if {$earliest >= $latest - $skew_bound} break
    if {$last + $skew_step > $latest} {
      puts [format "skew: %s left, %d registers %.3f to %.3f ns, no room before %.3f ns" \
        [$inst getName] $sinks $earliest $last $latest]
      break
    }
    set name skewbuf_$count
    insert_buffer -buffer_cell $skew_buffer -load_pins [sta::find_pin [$inst getName]/CLK] \
      -buffer_name $name -net_name $name
    incr count
    set arrivals [register_arrivals]
    set window [gate_window $inst $arrivals]
    puts [format "skew: %s, %d registers now %.3f to %.3f ns" [$inst getName] $sinks {*}[lrange $window 0 1]]
  }
}
set after [register_arrivals]
set values [lsort -real [dict values $after]]
puts [format "skew: %d buffers; %.3f to %.3f ns, spread %.3f ns, on the routed wires without the new nets' own" \
  $count [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]

eco_finish 6_4_skew $antenna_rounds
save_stage 6_4_skew
