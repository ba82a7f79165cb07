# the level is read as for flat timing, so that the chip's tree is measured down to the engines' registers
set check clock_tree
source scripts/flat_timing.tcl

# the constraints allow every clock 0.3 ns of setup uncertainty, and the skew of its tree has to fit within it
set skew_bound 0.3

# late arrival of the edge that each sink takes; a sink behind an inverter sees that edge as a fall
set figures {}
set failures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set half [sta::time_sta_ui [$clock time fall]]
  set arrivals {}
  foreach {edge_option shift} [list -rise_clock 0.0 -fall_clock $half] {
    foreach pin [all_registers $edge_option $name -clock_pins] {
      # all_registers passes test clock muxes that case analysis has closed, so a register is only this
      # clock's sink when the clock arrives there
      set arriving [get_property $pin clocks]
      if {![llength $arriving]} {
        fail - "no clock arrival at [get_full_name $pin]"
      }
      if {$name ni [lmap found $arriving {get_name $found}]} continue
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        fail - "no clock arrival at [get_full_name $pin]"
      }

      # of a pin's two edges, the one that the clock's own edge starts arrives first, the other half a period later
      if {$shift == 0.0} {
        set arrival [expr {min($rise, $fall)}]
      } else {
        set arrival [expr {max($rise, $fall) - $shift}]
      }
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $arrivals] < 2} continue

  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %d sinks, insertion %.3f to %.3f ns (%s to %s), skew %.3f ns" \
    $name [llength $arrivals] $earliest $latest $first $last $skew]
  lappend figures [format "%s_skew=%.3fns,%s_insertion=%.3fns" $name $skew $name $latest]

  # median arrival of the level's own sinks and of each hardened block's, which shows how well the top's tree is
  # balanced to the blocks' latency; a block's sinks are the pins named below its instance
  set groups {}
  foreach item $arrivals {
    lassign $item arrival pin
    set parts [split $pin /]
    dict lappend groups [expr {[llength $parts] > 2 ? [lindex $parts 0] : "own"}] $arrival
  }
  if {[dict size $groups] > 1 && [dict exists $groups own]} {
    set medians {}
    dict for {group values} $groups {
      set values [lsort -real $values]
      dict set medians $group [lindex $values [expr {[llength $values] / 2}]]
    }
    set own [dict get $medians own]
    set line [format "%s: median arrival %.3f ns at the level's own %d sinks" $name $own [llength [dict get $groups own]]]
    dict for {group median} $medians {
      if {$group eq "own"} continue
      append line [format ", %.3f ns at %s's %d (%+.3f ns)" $median $group [llength [dict get $groups $group]] \
        [expr {$median - $own}]]
    }
    puts $line
  }
  if {$corner eq "slow" && $skew > $skew_bound} {
    lappend failures $name
  }
}

if {![llength $figures]} {
  fail - "no clock reaches two sinks"
}
set figure [join $figures ,]
if {[llength $failures]} {
  fail $figure "skew of [join $failures {, }] above $skew_bound ns"
}
puts "PASS $check.$level.$corner $figure"
