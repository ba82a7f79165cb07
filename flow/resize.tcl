# Setup on the routed wires: a gate that takes more than the bound on a failing path, and the path's slowest gate,
# get the next drive strength of their kind, for a few rounds. The resizer's own repair is not run on extracted
# wires, where it stopped with a segmentation fault (run top_views).
proc stronger {master} {
  if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> kind strength]} {
    return ""
  }
  foreach candidate {2 4 8 16} {
    if {$candidate > $strength && [llength [get_lib_cells -quiet */${kind}_$candidate]]} {
      return ${kind}_$candidate
    }
  }
  return ""
}

proc resize_slow_gates {} {
  global route_resize_rounds route_resize_paths route_resize_delay
  for {set round 0} {$round < $route_resize_rounds} {incr round} {
    set slow {}
    foreach end [find_timing_paths -path_delay max -group_path_count $route_resize_paths -endpoint_path_count 1 \
        -slack_max 0.0] {
      set previous {}
      set slowest {}
      set longest 0.0
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set cell [get_cells -of_objects $pin]
          set delay [expr {$arrival - $previous}]
          if {$delay > $route_resize_delay} {
            dict set slow [get_full_name $cell] $cell
          }
          if {$delay > $longest && [stronger [get_property $cell ref_name]] ne ""} {
            set slowest $cell
            set longest $delay
          }
        }
        set previous $arrival
      }
      # and the slowest stage that has a stronger kind, where no stage is over the bound
      if {$slowest ne ""} {
        dict set slow [get_full_name $slowest] $slowest
      }
    }
    set count 0
    dict for {name cell} $slow {
      set master [stronger [get_property $cell ref_name]]
      if {$master eq ""} continue
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      incr count
    }
    puts [format "resize round %d: worst setup %.3f ns, %d gates stronger" $round [sta::worst_slack -max] $count]
    if {!$count} break
  }
  puts [format "resize: worst setup %.3f ns" [sta::worst_slack -max]]
}
