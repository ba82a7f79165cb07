# the hardened blocks' clocks on the routed chip: each block's registers are brought level with the top's
# median arrival at the slow corner, by buffers between the block's own clock buffer and its clock pin. The tree
# stage balanced them to the views' latency with placement's parasitics; after routing, engine 0's registers
# came 0.524 ns and engine 1's 0.207 ns before the top's median (runs/engine_fill.rst).
source flow/common.tcl
source flow/backend_settings.tcl
set ::clock_tree_built 1
set flow_corners {slow}
load_stage 6_3_route {test_mode scan_en}
source flow/routing.tcl
set_thread_count $route_threads

# the routed wires, extracted in a session of their own, since extraction drops the router's patches from the
# database in memory
exec env STAGE=6_3_route openroad -no_init -exit flow/extract.tcl > $build/6_3_extract.log 2>@1
read_spef $build/6_3_route.spef

# each block's median clock arrival at its own registers, from its routed database
set block_latency {}
foreach view $block_views {
  set master [file tail $view]
  set file $build/${master}_slow.latency
  exec env LEVEL=$master BUILD=[file dirname $view] CORNER=slow OUT=$file \
    openroad -no_init -exit flow/block_latency.tcl > $build/${master}_latency.log 2>@1
  set channel [open $file]
  dict set block_latency $master [string trim [read $channel]]
  close $channel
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

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# only the plain fill cells go, for room; remove_fillers would take the decap cells too (class CORE SPACER),
# which the route stage placed for the grid's drop and the router routed round
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# buffers go in one at a time beside the block's clock buffer, each measured, until the pin is within half a
# buffer's delay of its target; a block that is late already is only reported
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $block_latency $master]} continue
  set name [$inst getName]
  set pin [get_pins $name/$block_clock_pin]
  set target [expr {$median - [dict get $block_latency $master]}]
  set arrival [get_property $pin arrival_max_rise]
  set start $arrival
  set source [$block findInst clkblock_$name]
  if {$source eq "NULL"} {
    error "no clock buffer clkblock_$name for $name"
  }
  lassign [$source getLocation] x y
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

# only the new buffers move into place
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of every new or moved cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "balance: [dict size $touched] nets routed again: [dict keys $touched]"
global_route -end_incremental -congestion_report_file $build/6_4_balance_congestion.rpt
detailed_route -output_drc $build/6_4_balance_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $build/6_4_balance_antennas.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 6_4_balance
