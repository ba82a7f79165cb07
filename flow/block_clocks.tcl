set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# the blocks' own median latency at the slow corner, from their views
set block_latency {}
foreach view $block_views {
  dict set block_latency [file tail $view] [view_latency $view]
}

# the top's registers' median arrival
set arrivals {}
foreach pin [all_registers -clock [get_clocks $core_clock] -clock_pins] {
  if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts "top registers: [llength $arrivals], median arrival [format %.3f $median] ns"

# the tree's buffered nets, with their drivers' arrivals
proc tree_nets {root_net} {
  set found {}
  set open [list $root_net]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        lappend found [list [$output getNet] $inst]
        lappend open [$output getNet]
      }
    }
  }
  return $found
}
if {[string match */* $clock_root]} {
  set root_net [[$block findITerm $clock_root] getNet]
} else {
  set root_net [[$block findBTerm $clock_root] getNet]
}

# each block hangs on its own buffer, fed from the tree net whose arrival suits it best
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $block_latency $master]} continue
  set clock_pin [$inst findITerm $block_clock_pin]
  set target [expr {$median - [dict get $block_latency $master]}]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set candidates {}
  foreach item [tree_nets $root_net] {
    lassign $item net driver
    if {[llength [$net getITerms]] > $cts_cluster_size} continue
    lassign [$driver getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > $block_clock_reach} continue
    set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
    set estimate [expr {$arrival + $block_clock_allowance + $block_clock_wire_delay * $distance / 1000.0}]
    lappend candidates [list $net [expr {abs($estimate - $target)}]]
  }
  if {![llength $candidates]} {
    error "no tree net within $block_clock_reach um of [$inst getName]/$block_clock_pin"
  }

  # the first few candidates are tried, and the one whose arrival lands nearest the target is kept
  set name clkblock_[$inst getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
  $buffer setLocation $pin_x [expr {$pin_y - [ord::microns_to_dbu 10.0]}]
  $buffer setPlacementStatus PLACED
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  set block_net [odb::dbNet_create $block ${name}_clk]
  $block_net setSigType CLOCK
  $clock_pin connect $block_net
  [$buffer findITerm X] connect $block_net
  set best ""
  set best_error 1e9
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 7] {
    lassign $candidate net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$inst getName]/$block_clock_pin] arrival_max_rise]
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  # a tree buffer left without a load goes
  set stub [[lindex [$old_net getITerms] 0] getInst]
  if {[llength [$old_net getITerms]] == 1 && [string match sg13g2_buf* [[$stub getMaster] getName]]} {
    odb::dbInst_destroy $stub
    odb::dbNet_destroy $old_net
  }
  estimate_parasitics -placement
  set arrival [get_property [get_pins [$inst getName]/$block_clock_pin] arrival_max_rise]
  puts "[$inst getName] clock from [$best getName]: [format %.3f $arrival] ns at the pin, target [format %.3f $target] ns"
}
