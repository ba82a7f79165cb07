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

  # The kit's input pad delays a fall 0.5 to 0.7 ns more than a rise at the slow corner, so a clock from a pad has
  # that duty-cycle skew before its tree begins. The tree's skew is taken from the pad's core-side pin, each edge
  # from its own arrival there, and the pad's share is reported beside it. Insertion counts from the pin.
  set root_rise 0.0
  set root_fall 0.0
  set duty {}
  foreach source [get_property $clock sources] {
    foreach pad_pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $source]] -filter "lib_pin_name == pad"] {
      set pad [get_cells -of_objects $pad_pin]
      if {[get_property $pad ref_name] ne "sg13g2_IOPadIn"} continue
      set core_side [get_pins [get_full_name $pad]/p2c]
      set root_rise [get_property $core_side arrival_max_rise]
      set root_fall [get_property $core_side arrival_max_fall]
      if {![string is double -strict $root_rise] || ![string is double -strict $root_fall]} {
        fail - "no clock arrival at [get_full_name $core_side]"
      }
      set root_fall [expr {$root_fall - $half}]
      set duty [expr {$root_fall - $root_rise}]
    }
  }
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
        set tree [expr {$arrival - $root_rise}]
      } else {
        set arrival [expr {max($rise, $fall) - $shift}]
        set tree [expr {$arrival - $root_fall}]
      }
      lappend arrivals [list $arrival [get_full_name $pin] $tree]
    }
  }
  if {[llength $arrivals] < 2} continue

  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  set by_tree [lsort -real -index 2 $arrivals]
  lassign [lindex $by_tree 0] - tree_first tree_earliest
  lassign [lindex $by_tree end] - tree_last tree_latest
  set skew [expr {$tree_latest - $tree_earliest}]
  puts [format "%s: %d sinks, insertion %.3f to %.3f ns (%s to %s), spread %.3f ns from the pin" \
    $name [llength $arrivals] $earliest $latest $first $last [expr {$latest - $earliest}]]
  puts [format "%s: tree skew %.3f ns (%s to %s)" $name $skew $tree_first $tree_last]
  set figure [format "%s_skew=%.3fns,%s_insertion=%.3fns" $name $skew $name $latest]
  if {$duty ne ""} {
    append figure [format ",%s_pad_duty=%.3fns" $name $duty]
  }
  lappend figures $figure

  # median arrival of the level's own sinks and of each hardened block's, which shows how well the top's tree is
  # balanced to the blocks' latency; a block's sinks are the pins named below its instance
  set groups {}
  foreach item $arrivals {
    lassign $item arrival pin tree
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
