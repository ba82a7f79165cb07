# core clock trunk: buffers at fixed points from the clock pad across the L, one tap for each region of registers,
# and a tree from the builder below each tap
set buffer_master [[ord::get_db] findMaster $clock_trunk_buffer]
set root_net [[$block findITerm $clock_root] getNet]

proc place_buffer {name x y input_net} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  return $output
}

# a trunk edge longer than the repeater distance gets repeaters along its path, first across, then up or down
proc trunk_edge {name from_x from_y to_x to_y input_net} {
  global clock_trunk_repeat
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int(ceil($length / $clock_trunk_repeat)) - 1}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    set across [expr {abs($to_x - $from_x)}]
    if {$along <= $across} {
      set x [expr {$from_x + ($to_x > $from_x ? $along : -$along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($along - $across)}]
    }
    set net [place_buffer ${name}_repeat_$index $x $y $net]
  }
  return $net
}

# trunk points, each fed from its parent (the pad's pin for the first)
lassign [[$block findITerm $clock_root] getAvgXY] found pad_x pad_y
set points [dict create pad [list [ord::dbu_to_microns $pad_x] [ord::dbu_to_microns $pad_y] $root_net]]
foreach {name x y parent} $clock_trunk {
  lassign [dict get $points $parent] parent_x parent_y parent_net
  set input [trunk_edge clktrunk_$name $parent_x $parent_y $x $y $parent_net]
  dict set points $name [list $x $y [place_buffer clktrunk_$name $x $y $input]]
}

# the root net's loads go to the region that holds them, or else to the nearest region's centre
set members {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match clktrunk_* [$inst getName]]} continue
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set chosen ""
  set nearest 1e9
  foreach {region box parent} $clock_regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set chosen $region
      break
    }
    set distance [expr {abs($x - ($x1 + $x2) / 2.0) + abs($y - ($y1 + $y2) / 2.0)}]
    if {$distance < $nearest} {
      set nearest $distance
      set chosen $region
    }
  }
  dict lappend members $chosen [list $iterm $x $y]
}

# each region's tap stands at its loads' centre, fed from its trunk point
set tap_nets {}
foreach {region box parent} $clock_regions {
  if {![dict exists $members $region]} continue
  set loads [dict get $members $region]
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
  lassign [dict get $points $parent] parent_x parent_y parent_net
  set input [trunk_edge clktap_$region $parent_x $parent_y $x $y $parent_net]
  set tap_net [place_buffer clktap_$region $x $y $input]
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  puts [format "clock region %s: %d loads, tap at (%.0f, %.0f)" $region [llength $loads] $x $y]
}

# the builder makes a tree only below the nets that it is given: the taps, and every other net that clocks registers
# or clock gates (behind the gates, the test clock muxes and the stream output's divider)
set tree_nets $tap_nets
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK GATE_N}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[string match clktrunk_* $name] || $name eq [$root_net getName] || $name in $tree_nets} continue
    lappend tree_nets $name
  }
}
puts "clock trunk: [dict size $points] points, [llength $tap_nets] taps, [llength $tree_nets] nets for the builder"

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -balance_levels \
  -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -clk_nets [join $tree_nets " "]

# each hardened block's clock pin hangs on the end of its own trunk branch
set block_latency {}
foreach view $block_views {
  dict set block_latency [file tail $view] [view_latency $view]
}
foreach {instance point} $clock_block_points {
  set clock_pin [[$block findInst $instance] findITerm $block_clock_pin]
  $clock_pin disconnect
  $clock_pin connect [lindex [dict get $points $point] 2]
}

# The taps and block pins nearer the pad get delay buffers at their input, as many as the gap to the latest one
# takes, until each comes within the tolerance. A tap counts with its registers' median arrival, a block with its
# pin's arrival and the block's own latency from its view.
for {set round 0} {$round < $clock_tap_rounds} {incr round} {
  estimate_parasitics -placement
  set register_arrivals {}
  foreach pin [all_registers -clock [get_clocks $core_clock] -clock_pins] {
    dict set register_arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  set arrivals_at {}
  foreach tap_net $tap_nets {
    set arrivals {}
    foreach iterm [clock_sinks [$block findNet $tap_net]] {
      if {[dict exists $register_arrivals $iterm] && [string is double -strict [dict get $register_arrivals $iterm]]} {
        lappend arrivals [dict get $register_arrivals $iterm]
      }
    }
    set arrivals [lsort -real $arrivals]
    set tap [[[$block findNet $tap_net] getFirstOutput] getInst]
    dict set arrivals_at [$tap findITerm A] [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  }
  foreach {instance point} $clock_block_points {
    set inst [$block findInst $instance]
    set clock_pin [$inst findITerm $block_clock_pin]
    set arrival [get_property [get_pins $instance/$block_clock_pin] arrival_max_rise]
    dict set arrivals_at $clock_pin [expr {$arrival + [dict get $block_latency [[$inst getMaster] getName]]}]
  }
  set latest [lindex [lsort -real [dict values $arrivals_at]] end]
  set delayed 0
  dict for {input arrival} $arrivals_at {
    set name [[$input getInst] getName]/[[$input getMTerm] getName]
    puts [format "clock trunk round %d: %s %.3f ns" $round $name $arrival]
    if {$arrival >= $latest - $clock_tap_tolerance} continue
    set count [expr {max(1, int(($latest - $arrival) / $clock_tap_step))}]
    for {set index 0} {$index < $count} {incr index} {
      set delay clkdelay_${round}_${index}_[[$input getInst] getName]
      insert_buffer -buffer_cell $clock_tap_delay -net [[$input getNet] getName] -load_pins [get_pins $name] \
        -buffer_name $delay -net_name $delay
    }
    incr delayed
  }
  if {!$delayed} break
}
