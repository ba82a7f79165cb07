source flow/common.tcl
source flow/backend_settings.tcl
load_stage 6_detail {test_mode scan_en}
source flow/routing.tcl

# memories leave the tree while it is built, or the builder gives them a macro tree of their own with a skew of its own
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $memory_clock_pin]
    if {$pin eq "NULL"} continue
    lappend memory_pins $pin
    $pin disconnect
  }
}

source flow/clock_sinks.tcl

# the builder stops on its dummy loads (CTS-0118, no physical master for sg13g2_inv_4), so it goes without them
repair_clock_inverters
if {[llength $clock_trunk]} {
  source flow/clock_trunk.tcl
} else {
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -balance_levels \
    -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance
}

# the builder gives a few small gated trees a first stage of 16 buffers, so such a stage is split by position
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  if {[llength $loads] <= $cts_cluster_size} continue
  set groups [expr {([llength $loads] + $cts_cluster_size - 1) / $cts_cluster_size}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 1 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]) / [llength $members]}]
    set y [expr {([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]]) / [llength $members]}]
    insert_buffer -buffer_cell $cts_split_buffer -net [$net getName] \
      -load_pins [get_pins [lmap member $members {lindex $member 0}]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clksplit_${group}_[$inst getName] -net_name clksplit_${group}_[$net getName]
  }
  puts "[$inst getName] drove [llength $loads] buffers, now $groups"
}

# leaf nets of the free-running tree, found from the clock port through its buffers
# nets that feed clock gates are skipped, since the builder clocks the gates early
if {[string match */* $clock_root]} {
  set clock_net [[$block findITerm $clock_root] getNet]
} else {
  set clock_net [[$block findBTerm $clock_root] getNet]
}
set leaves {}
set open [list $clock_net]
while {[llength $open]} {
  set net [lindex $open 0]
  set open [lrange $open 1 end]
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf* [$master getName]]} {
      lappend open [[[$iterm getInst] findITerm X] getNet]
      set leaf 0
    } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
      set leaf 0
    }
  }
  if {$leaf} {
    lappend leaves $net
  }
}

# each memory hangs on the nearest leaf that has room under the fanout limit
foreach pin $memory_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads >= $cts_cluster_size} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $pin connect $best
  puts "[[$pin getInst] getName] clock from [$best getName], [format %.0f [ord::dbu_to_microns $best_distance]] um away"
}

# hold into the stream output registers
# behind the divider their clock comes up to 1.9 ns after the core clock. With both corners loaded, the flow sees
# the slow corner's divider latency at the fast corner too and would over-repair, so fixed delay cells go in here
# instead; sign-off checks the result one corner at a time.
if {$stream_hold_cells} {
  foreach register [all_registers -clock ts_out_clk -cells] {
    set data [get_pins -of_objects $register -filter "lib_pin_name == D"]
    for {set index 0} {$index < $stream_hold_cells} {incr index} {
      set name stream_hold_${index}_[regsub -all {[^A-Za-z0-9_]} [get_full_name $register] _]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $data -buffer_name $name -net_name $name
    }
  }
}

# The builder hangs a clock gate on a leaf of the tree and builds the gated tree below it, so the gated registers
# come late. A gate whose registers' median lies more than the allowance after the core clock's median moves one
# level up the tree, to the net that feeds its buffer, where that net has room.
for {set round 0} {$round < $clock_gate_rounds} {incr round} {
  estimate_parasitics -placement
  set register_arrivals {}
  foreach pin [all_registers -clock [get_clocks $core_clock] -clock_pins] {
    if {$core_clock ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict set register_arrivals [sta::sta_to_db_pin $pin] $arrival
    }
  }
  set values [lsort -real [dict values $register_arrivals]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  set hoisted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set arrivals {}
    foreach iterm [clock_sinks [[$inst findITerm GCLK] getNet]] {
      if {[dict exists $register_arrivals $iterm]} {
        lappend arrivals [dict get $register_arrivals $iterm]
      }
    }
    if {![llength $arrivals]} continue
    set arrivals [lsort -real $arrivals]
    if {[lindex $arrivals [expr {[llength $arrivals] / 2}]] <= $median + $clock_gate_allowance} continue
    set clock_pin [$inst findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[llength [$upper getITerms]] > $cts_cluster_size} continue
    $clock_pin disconnect
    $clock_pin connect $upper
    incr hoisted
  }
  puts [format "clock gates round %d: median register %.3f ns, %d gates moved up" $round $median $hoisted]
  if {!$hoisted} break
}

# the builder balances gated branches coarsely: in the engine they came up to 0.35 ns after its earliest leaves.
# Each leaf whose earliest register lies more than the bound before a clock's late registers (a high percentile,
# so that a few stragglers do not set it) gets a buffer at its root, over a few rounds.
set references {}
for {set round 0} {$round < $clock_leaf_rounds} {incr round} {
  estimate_parasitics -placement
  set lifted 0
  foreach clock [all_clocks] {
    set earliest {}
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_name $clock] -clock_pins] {
      # all_registers passes the test clock muxes that case analysis closes
      if {[get_name $clock] ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {![string is double -strict $rise] || ![string is double -strict $fall]} continue
      set arrival [expr {min($rise, $fall)}]
      lappend arrivals $arrival
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $earliest $net] || $arrival < [dict get $earliest $net]} {
        dict set earliest $net $arrival
      }
    }
    if {![llength $arrivals]} continue
    # the reference is taken in the first round only, since the lifted leaves would raise it
    if {!$round} {
      set arrivals [lsort -real $arrivals]
      dict set references [get_name $clock] [lindex $arrivals [expr {int($clock_leaf_reference * ([llength $arrivals] - 1))}]]
    }
    set latest [dict get $references [get_name $clock]]
    dict for {net arrival} $earliest {
      if {$arrival >= $latest - $clock_leaf_bound} continue
      set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
      set name cliftbuf_${round}_$lifted
      insert_buffer -buffer_cell $clock_leaf_buffer -net $net -load_pins $loads -buffer_name $name -net_name $name
      incr lifted
    }
    puts [format "%s round %d: latest register %.3f ns, %d leaves lifted" [get_name $clock] $round $latest $lifted]
  }
  if {!$lifted} break
}

estimate_parasitics -placement
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# placement held scan_en constant and left its net unbuffered, so it is repaired here with the enable free
unset_case_analysis [get_ports scan_en]
repair_design {*}$repair_design_options

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $max_displacement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 6_1_cts
save_stage 6_1_cts
