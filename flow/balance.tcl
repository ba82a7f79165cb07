# the hardened blocks' clocks on the routed chip: each block's registers are brought level with the top's
# median arrival at the slow corner, by buffers between the block's own clock buffer and its clock pin. The tree
# stage balances them with placement's parasitics, and the routed wires move the top's arrivals.
source flow/common.tcl
source flow/backend_settings.tcl
set ::clock_tree_built 1
set flow_corners {slow}
load_stage 6_3_split {test_mode scan_en}
source flow/routing.tcl
source flow/eco_steps.tcl
set_thread_count $route_threads

# the routed wires, extracted in a session of their own, since extraction drops the router's patches from the
# database in memory
exec env STAGE=6_3_split openroad -no_init -exit flow/extract.tcl > $build/6_3_split_extract.log 2>@1
# the slow corner's scaling of the extracted wires (flow/parasitics.tcl)
read_spef $build/6_3_split_slow.spef

# each block's median latency, from its view
set block_latency {}
foreach view $block_views {
  dict set block_latency [file tail $view] [view_latency $view]
}

source flow/clock_sinks.tcl
set block [ord::get_db_block]

# the top's own registers on the core clock, each at the edge that the clock's rising edge starts
proc register_arrivals {} {
  global core_clock
  set arrivals {}
  foreach pin [all_registers -rise_clock $core_clock -clock_pins] {
    if {$core_clock ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} continue
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {[string is double -strict $rise] && [string is double -strict $fall]} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set arrivals $iterm [expr {min($rise, $fall)}]
      set ::register_pin($iterm) $pin
    }
  }
  return $arrivals
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc tap_window {tap arrivals} {
  set values {}
  foreach iterm [clock_sinks [[$tap findITerm X] getNet]] {
    if {[dict exists $arrivals $iterm]} {
      lappend values [dict get $arrivals $iterm]
    }
  }
  if {![llength $values]} {
    return {}
  }
  set values [lsort -real $values]
  return [list [lindex $values [expr {int(0.05 * ([llength $values] - 1))}]] [lindex $values end]]
}

eco_begin

# The routed trunk reaches the regions' taps up to 0.45 ns apart (run top_routed). A tap whose early registers (the
# fifth percentile) lie more than the skew bound before the top's latest register gets delay buffers at its input,
# one at a time and each measured, while its own latest register stays before the top's.
set values [lsort -real [dict values [register_arrivals]]]
set latest [lindex $values end]
puts [format "taps: top registers %.3f to %.3f ns" [lindex $values 0] $latest]
foreach inst [$block getInsts] {
  if {![string match clktap_* [$inst getName]] || [string match *_repeat_* [$inst getName]]} continue
  set window [tap_window $inst [register_arrivals]]
  if {![llength $window]} continue
  lassign $window early last
  set start $early
  set count 0
  while {$early < $latest - $skew_bound && $last + $balance_step <= $latest && $count < $balance_max_buffers} {
    set input [$inst findITerm A]
    set name clkroute_${count}_[$inst getName]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $clock_tap_delay -net [[$input getNet] getName] \
      -load_pins [get_pins [$inst getName]/A] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name $name
    lassign [tap_window $inst [register_arrivals]] early last
    incr count
  }
  puts [format "taps: %s from %.3f ns, %d buffers, now %.3f to %.3f ns" [$inst getName] $start $count $early $last]
}

# Leaves whose earliest register still lies more than the bound before the top's late registers (a high
# percentile, so that a few stragglers do not set it) get a buffer ahead of their registers, where their own latest
# register has room. A net that also feeds buffers keeps them ahead of the new one: lifted whole, it had carried
# its subtree along and made the latest registers of run signoff_clean (five lifts stacked above them).
set reference [lindex $values [expr {int($clock_route_reference * ([llength $values] - 1))}]]
for {set round 0} {$round < $clock_route_rounds} {incr round} {
  set arrivals [register_arrivals]
  set earliest {}
  set last {}
  set members {}
  dict for {iterm arrival} $arrivals {
    set net [$iterm getNet]
    dict lappend members $net $::register_pin($iterm)
    if {![dict exists $earliest $net] || $arrival < [dict get $earliest $net]} {
      dict set earliest $net $arrival
    }
    if {![dict exists $last $net] || $arrival > [dict get $last $net]} {
      dict set last $net $arrival
    }
  }
  set lifted 0
  dict for {net arrival} $earliest {
    if {$arrival >= $reference - $skew_bound || [dict get $last $net] + $balance_step > $latest} continue
    # a lift drives the leaf's whole wire, so it is as strong as the leaf's own buffer: sg13g2_buf_8 lifts of the
    # rings' sg13g2_buf_16 leaves took the clock slew to 154 ps at the typical corner (run clock_leaves)
    set master [[[$net getFirstOutput] getInst] getMaster]
    set cell [expr {[$master getName] eq "sg13g2_buf_16" ? "sg13g2_buf_16" : $clock_leaf_buffer}]
    set name clkroutelift_${round}_$lifted
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [dict get $members $net] \
      -buffer_name $name -net_name $name
    incr lifted
  }
  puts [format "leaves round %d: reference %.3f ns, latest %.3f ns, %d leaves lifted" $round $reference $latest $lifted]
  if {!$lifted} break
}

# A lockup latch opens on the falling edge, which the tree's buffers delay about 10 ps a stage more than the rising
# edge (runs/clock_duty_cycle.rst). A core clock latch whose falling edge, less half a period and the pad's share,
# still comes after the top's latest register moves up to the net that feeds its leaf buffer, at most two levels,
# while that net has room under the Liberty's fanout limit.
set fanout_limit 8
proc clock_loads {net} {
  llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set iterm
  }]
}
set clock_object [lindex [get_clocks $core_clock] 0]
set half [sta::time_sta_ui [$clock_object time fall]]
set pad_side {}
foreach iterm [[[$block findBTerm $core_clock] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "pad" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
    set pad_side [get_pins [[$iterm getInst] getName]/p2c]
  }
}
if {$pad_side eq ""} {
  error "no input pad on $core_clock"
}
set duty [expr {[get_property $pad_side arrival_max_fall] - $half - [get_property $pad_side arrival_max_rise]}]
set latest [lindex [lsort -real [dict values [register_arrivals]]] end]
foreach inst [$block getInsts] {
  if {![string match lockup_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_dllrq_1"} continue
  set pin [get_pins [$inst getName]/GATE_N]
  if {$core_clock ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} continue
  set gate [$inst findITerm GATE_N]
  set start [expr {[get_property $pin arrival_max_fall] - $half - $duty}]
  set late $start
  set moves 0
  while {$late > $latest && $moves < 2} {
    set driver [[$gate getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
    set lower [$gate getNet]
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[clock_loads $upper] >= $fanout_limit} break
    $gate disconnect
    $gate connect $upper
    foreach net [list $lower $upper] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set late [expr {[get_property $pin arrival_max_fall] - $half - $duty}]
    incr moves
  }
  puts [format "latches: %s falling edge %.3f ns, %d levels up, now %.3f ns (top's latest register %.3f ns)" \
    [$inst getName] $start $moves $late $latest]
}

# the top's registers' median arrival
set arrivals [lsort -real [dict values [register_arrivals]]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "top registers: %d, from %.3f to %.3f ns, median %.3f ns" [llength $arrivals] [lindex $arrivals 0] \
  [lindex $arrivals end] $median]

# buffers go in one at a time beside the buffer that drives the block's clock pin, each measured, until the pin is within half a
# buffer's delay of its target; a block that is late already is only reported
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $block_latency $master]} continue
  set name [$inst getName]
  set pin [get_pins $name/$block_clock_pin]
  set target [expr {$median - [dict get $block_latency $master]}]
  set arrival [get_property $pin arrival_max_rise]
  set start $arrival
  set driver [[[$inst findITerm $block_clock_pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "no driver on the clock pin of $name"
  }
  lassign [[$driver getInst] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set step $balance_step
  set count 0
  while {$target - $arrival > $step / 2.0 && $count < $balance_max_buffers} {
    set net [[$inst findITerm $block_clock_pin] getNet]
    set buffer clkbalance_${count}_$name
    insert_buffer -buffer_cell $balance_buffer -net [$net getName] -load_pins $pin -location $location \
      -buffer_name $buffer -net_name ${buffer}_clk
    # the new net is the pin's; insert_buffer may append a number to the name given
    [[$inst findITerm $block_clock_pin] getNet] setSigType CLOCK
    set now [get_property $pin arrival_max_rise]
    set step [expr {$now - $arrival}]
    set arrival $now
    incr count
  }
  puts [format "%s: clock pin at %.3f ns, target %.3f ns (block median %.3f ns), %d buffers, now %.3f ns" \
    $name $start $target [dict get $block_latency $master] $count $arrival]
}

# setup on the routed wires
source flow/resize.tcl
resize_slow_gates

# Slew on the routed wires: the driver of every pin over its Liberty limit at the slow corner gets the next drive
# strength of its kind. Placement can leave a weak gate at the far end of a wire under the repair's length bound.
# The pads' bond pins face the board and are not judged.
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [split [sta::redirect_string_end] "\n"]
set slow_drivers {}
set section ""
foreach line $report {
  set line [string trim $line]
  if {$line eq "" || [string match "Pin *" $line] || [string match "---*" $line]} continue
  if {$line eq "max slew"} {
    set section $line
    continue
  }
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name] || $section eq ""} {
    error "slew report: unparsed line '$line'"
  }
  set pin [get_pins $name]
  if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  set cell [get_cells -of_objects $pin]
  dict set slow_drivers [get_full_name $cell] $cell
}
dict for {name cell} $slow_drivers {
  set master [stronger [get_property $cell ref_name]]
  if {$master eq ""} {
    puts "slew: $name ([get_property $cell ref_name]) has no stronger kind"
    continue
  }
  puts "slew: $name [get_property $cell ref_name] to $master"
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
}
puts "slew: [dict size $slow_drivers] drivers over the limit"

# antennas wait for the hold stage's round, since each round is another routing pass
eco_finish 6_4_balance 0
save_stage 6_4_balance
