# hold on the routed level, in both modes at every corner: delay cells ahead of each data pin that misses. The tree
# stage repairs hold in mode func only, with placement's parasitics; in the chip mode shift runs the stream inputs'
# synchronizers on the scan clock through their own trees, 1.2 ns after the core registers that feed them, and in
# the engine the router's wires left the packer's write data 0.04 ns short of the output buffer's hold at the fast
# corner.
source flow/common.tcl
source flow/backend_settings.tcl
set ::clock_tree_built 1
set flow_corners {slow}
set hold_from [dict get {slice_engine 6_4_skew similaun_tr 6_4_balance} $level]

load_stage $hold_from {test_mode scan_en}
source flow/routing.tcl
source flow/eco_steps.tcl
set_thread_count $route_threads

exec env STAGE=$hold_from openroad -no_init -exit flow/extract.tcl > $build/${hold_from}_extract.log 2>@1
# the slow corner's scaling of the extracted wires (flow/parasitics.tcl)
read_spef $build/${hold_from}_slow.spef

# the cells each pin needs, at the corner and in the mode that need the most
set needed {}
foreach mode {func shift} {
  foreach corner {slow typ fast} {
    set file $build/6_5_hold_${mode}_$corner.txt
    exec env STAGE=$hold_from MODE=$mode CORNER=$corner OUT=$file openroad -no_init -exit flow/hold_paths.tcl \
      > $build/hold_paths_${mode}_$corner.log 2>@1
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
      if {$line eq ""} continue
      lassign $line pin slack
      set cells [expr {int(ceil(($eco_hold_margin - $slack) / [dict get $hold_cell_delay $corner]))}]
      if {![dict exists $needed $pin] || [dict get $needed $pin] < $cells} {
        dict set needed $pin $cells
      }
      puts [format "hold: %s %s %s %.3f ns, %d cells" $mode $corner $pin $slack $cells]
    }
    close $channel
  }
}

eco_begin

# a pin without the setup slack for its cells in mode func is left
set count 0
set pins 0
dict for {pin cells} $needed {
  set setup [get_property [get_pins $pin] slack_max]
  if {$setup < $cells * $hold_cell_late} {
    puts [format "hold: %s left, %d cells would take more than its setup slack of %.3f ns" $pin $cells $setup]
    continue
  }
  for {set index 0} {$index < $cells} {incr index} {
    set name hold_${count}
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -buffer_name $name -net_name $name
    incr count
  }
  incr pins
}
puts "hold: $count delay cells ahead of $pins pins"

# the delay cells and the extracted wires take setup back below zero on a few paths (run top_routed)
source flow/resize.tcl
resize_slow_gates

# the rerouted nets from the drivers to the new cells broke the antenna rule on 32 nets in a trial, and one round
# of diodes left 2 over the ratio in the chip (run top_views)
eco_finish 6_5_hold $antenna_rounds
save_stage 6_5_hold
