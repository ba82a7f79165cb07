# the dead zone on the routed engine of the frozen RTL. eco/dead_zone_patch.py writes the functional patch from the
# two synthesized netlists: the cones that differ and the new registers, as calls to the procs below. New cells go
# into the sparse region below u_matrix, apart from the buffers that take long nets off old drivers; outline, pins,
# macros and every other cell stay where they are.
source flow/common.tcl
source flow/backend_settings.tcl
set ::clock_tree_built 1
set flow_corners {slow}

read_db $::env(FROZEN)
read_libs
read_constraints
set_corner_rc
set_case_analysis 0 [get_ports {test_mode scan_en}]
source flow/routing.tcl
source flow/eco_steps.tcl
source flow/eco_diodes.tcl
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set db [ord::get_db]
set created {}
set freed {}
set ties {}

# patch primitives
# the database keeps the brackets of a flattened name escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# registers become their scan twins, as in the scan stage. Synthesis's own buffers in the copied cones drive wires
# of the region, which are longer than the placement that synthesis had in mind, so they get the strongest size.
proc eco_cell {master name} {
  global created
  regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_ master
  regsub {^sg13g2_buf_1$} $master sg13g2_buf_4 master
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [db_name $name]]
  lappend created $inst
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] [db_name $name]
}

proc eco_net_named {name} {
  if {[[ord::get_db_block] findNet [db_name $name]] eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return [db_name $name]
}

proc eco_leaf {cell pin} {
  return [[[eco_pin [eco_inst $cell] $pin] getNet] getName]
}

proc eco_port {name} {
  return [[[[ord::get_db_block] findBTerm $name] getNet] getName]
}

proc eco_tie {value} {
  global ties
  if {![dict exists $ties $value]} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    eco_cell $master eco_dead_zone_tie_$value
    set net [eco_net eco_dead_zone_tie_net_$value]
    [eco_pin [eco_inst eco_dead_zone_tie_$value] $pin] connect $net
    dict set ties $value [$net getName]
  }
  return [dict get $ties $value]
}

proc eco_connect {name pin net} {
  [eco_pin [eco_inst $name] $pin] connect [eco_find_net $net]
}

# nets come by their database names, or by the patch's own, which have no brackets
proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_reconnect {name pin net} {
  global freed
  set iterm [eco_pin [eco_inst $name] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend freed $old
  }
  $iterm connect [eco_find_net $net]
}

# a new register starts on the nets of its reference registers; once placed, it moves to nearby nets of the same
# trees (eco_register_nets) and into the scan chain next to it (eco_chain)
proc eco_register {name clock_reference reset_reference chain} {
  global registers chained
  set inst [eco_inst $name]
  [eco_pin $inst CLK] connect [[eco_pin [eco_inst $clock_reference] CLK] getNet]
  [eco_pin $inst RESET_B] connect [[eco_pin [eco_inst $reset_reference] RESET_B] getNet]
  [eco_pin $inst SCE] connect [[eco_pin [eco_inst $clock_reference] SCE] getNet]
  lappend registers $inst
  if {$chain} {
    lappend chained $inst
  }
}

proc eco_replace_register {old new} {
  global freed
  set old_inst [eco_inst $old]
  set new_inst [eco_inst $new]
  set old_output [[eco_pin $old_inst Q] getNet]
  set new_output [[eco_pin $new_inst Q] getNet]
  foreach iterm [$old_output getITerms] {
    if {[$iterm getInst] ne $old_inst} {
      $iterm disconnect
      $iterm connect $new_output
    }
  }
  foreach pin {SCD SCE} {
    [eco_pin $new_inst $pin] connect [[eco_pin $old_inst $pin] getNet]
  }
  lappend freed [[eco_pin $old_inst D] getNet]
  odb::dbInst_destroy $old_inst
  puts "eco: $new replaces $old"
}

# a cell of the old cones without a load goes, and with it the antenna diodes on its nets; the nets that lose a
# load lose their wires too, so that they are routed again
proc eco_sweep {nets} {
  global physical_cells
  set block [ord::get_db_block]
  set removed 0
  set trimmed {}
  # nets go by name, in name order, so that the cells and nets go in the same order in every session (an order by
  # handle follows one session's memory addresses); a net that an earlier step removed is found no more
  set names [lsort -unique [lmap net $nets {$net getName}]]
  while {[llength $names]} {
    set next {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set loads 0
      set driver {}
      set diodes {}
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "sg13g2_antennanp"} {
          lappend diodes [$iterm getInst]
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$driver eq ""} continue
      set master_name [[$driver getMaster] getName]
      if {$loads || [llength [$net getBTerms]] || [regexp {sdf|dfr|dll|slgcp|lgcp|RM_IHPSG13} $master_name]
          || $master_name in $physical_cells} {
        lappend trimmed [$net getName]
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [[$iterm getNet] getName]
        }
      }
      foreach diode $diodes {
        odb::dbInst_destroy $diode
      }
      puts "eco: [$driver getName] removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set names [lsort -unique $next]
  }
  foreach name [lsort -unique $trimmed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $removed
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc eco_region {} {
  global sparse_region
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $sparse_region {expr {round($value * $unit)}}]
}

proc eco_clip {point box} {
  lassign $point x y
  lassign $box left bottom right top
  return [list [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]]
}

# pins that join a register to its trees and its chain pull no cell towards them
set tree_pins {CLK RESET_B SCE SCD}

# New cells are placed inside the sparse region below u_matrix. Each goes to the mean of the nets that it shares
# with other cells, new cells at their last place, for some rounds. Most of the old logic they join lies south and
# west of the region, so these places crowd its southwest edge: the cells are then spread over bins of the region,
# each taking new cells up to a small share of its area and only while its cells stay under the fill limit.
set place_rounds 40
set place_bin 25.0
set place_bin_share 0.15
set place_bin_fill 0.70

proc eco_place {insts} {
  global tree_pins place_rounds place_bin place_bin_share place_bin_fill
  set block [ord::get_db_block]
  set region [eco_region]
  lassign $region left bottom right top
  set new {}
  foreach inst $insts {
    dict set new $inst 1
  }

  # each cell's nets: the old pins' sum and count, and the other new cells; a memory's pins lie on one edge
  set links {}
  foreach inst $insts {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}
          || [[$iterm getMTerm] getName] in $tree_pins} continue
      set sum_x 0
      set sum_y 0
      set count 0
      set others {}
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [[$other getMTerm] getName] in $tree_pins} continue
        if {[dict exists $new $cell]} {
          lappend others $cell
        } else {
          set box [$other getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count || [llength $others]} {
        lappend nets [list $sum_x $sum_y $count $others]
      }
    }
    dict set links $inst $nets
  }

  set middle [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
  set place {}
  foreach inst $insts {
    dict set place $inst $middle
  }
  for {set round 0} {$round < $place_rounds} {incr round} {
    set next {}
    foreach inst $insts {
      set x 0.0
      set y 0.0
      set nets [dict get $links $inst]
      foreach entry $nets {
        lassign $entry sum_x sum_y count others
        foreach other $others {
          lassign [dict get $place $other] other_x other_y
          set sum_x [expr {$sum_x + $other_x}]
          set sum_y [expr {$sum_y + $other_y}]
        }
        set pins [expr {$count + [llength $others]}]
        set x [expr {$x + double($sum_x) / $pins}]
        set y [expr {$y + double($sum_y) / $pins}]
      }
      if {[llength $nets]} {
        dict set next $inst [eco_clip [list [expr {round($x / [llength $nets])}] [expr {round($y / [llength $nets])}]] $region]
      } else {
        dict set next $inst [dict get $place $inst]
      }
    }
    set place $next
  }

  # bins: the area of old cells in each, and what new cells may still take
  set unit [$block getDbUnitsPerMicron]
  set size [expr {round($place_bin * $unit)}]
  set columns [expr {int(ceil(double($right - $left) / $size))}]
  set rows [expr {int(ceil(double($top - $bottom) / $size))}]
  set used {}
  foreach inst [$block getInsts] {
    if {[dict exists $new $inst]} continue
    lassign [eco_center $inst] x y
    if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} continue
    set master [$inst getMaster]
    dict incr used [expr {($x - $left) / $size}],[expr {($y - $bottom) / $size}] \
      [expr {[$master getWidth] * [$master getHeight]}]
  }
  set room {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set box [list [expr {$left + $column * $size}] [expr {$bottom + $row * $size}] \
        [expr {min($left + ($column + 1) * $size, $right)}] [expr {min($bottom + ($row + 1) * $size, $top)}]]
      set area [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
      set old [expr {[dict exists $used $column,$row] ? [dict get $used $column,$row] : 0}]
      dict set room $column,$row [list $box [expr {max(0.0, min($place_bin_share * $area, $place_bin_fill * $area - $old))}]]
    }
  }

  # registers first, then the rest, each into the nearest bin with room
  set order [lsort -command {apply {{first second} {
    expr {[[$second getMaster] getWidth] - [[$first getMaster] getWidth]}
  }}} $insts]
  foreach inst $order {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set target [dict get $place $inst]
    set best {}
    set best_distance {}
    dict for {bin entry} $room {
      lassign $entry box free
      if {$free < $area} continue
      set distance [eco_distance $target [eco_clip $target $box]]
      if {$best eq {} || $distance < $best_distance} {
        set best $bin
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      error "eco: no bin of the region has room for [$inst getName]"
    }
    lassign [dict get $room $best] box free
    dict set room $best [list $box [expr {$free - $area}]]
    lassign $box bin_left bin_bottom bin_right bin_top
    set inner [list $bin_left $bin_bottom [expr {max($bin_left, $bin_right - [$master getWidth])}] \
      [expr {max($bin_bottom, $bin_top - [$master getHeight])}]]
    lassign [eco_clip [list [expr {[lindex $target 0] - [$master getWidth] / 2}] \
      [expr {[lindex $target 1] - [$master getHeight] / 2}]] $inner] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# the net that drives a buffer tree, traced up through its buffers, and the number of buffers on the way
proc eco_tree_root {net} {
  set depth 0
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} {
      return [list $net $depth]
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
}

proc eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

proc eco_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_center [$iterm getInst]]
    }
  }
  return {}
}

# The references sit in their own units, far from the region, and a tree's last nets have no load to spare for
# six registers (the Liberty's fanout limit is 8). Each new register takes its clock, reset and scan enable from
# the nearest net of the same buffer tree, as many buffers deep, with a load to spare. A clock net higher in the
# tree came 0.8 ns early to the requantizer's new registers and cost 0.5 ns of setup.
set max_fanout 8
set clock_reach [ord::microns_to_dbu 100]

proc eco_register_nets {insts} {
  global max_fanout clock_reach clock_leaves clock_median
  set block [ord::get_db_block]
  set new {}
  foreach inst $insts {
    dict set new $inst 1
  }
  foreach pin {CLK RESET_B SCE} {
    set roots {}
    set trees {}
    foreach inst [$block getInsts] {
      if {[dict exists $new $inst]} continue
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {![dict exists $roots $net]} {
        lassign [eco_tree_root $net] root depth
        dict set roots $net [list $root $depth]
        dict lappend trees $root [list $net $depth]
      }
    }
    foreach inst $insts {
      set iterm [$inst findITerm $pin]
      set current [$iterm getNet]
      lassign [dict get $roots $current] root depth
      set here [eco_center $inst]
      set best {}
      set best_rank {}
      set nearest {}
      set nearest_distance {}
      foreach entry [dict get $trees $root] {
        lassign $entry net net_depth
        set distance [eco_distance $here [eco_driver_center $net]]
        if {$net_depth == $depth && ($nearest eq {} || $distance < $nearest_distance)} {
          set nearest $net
          set nearest_distance $distance
        }
        if {[eco_loads $net] >= $max_fanout} continue
        # another depth only where none of this depth has room, as in the reset tree
        set rank [list [expr {$net_depth != $depth}] [eco_distance $here [eco_driver_center $net]]]
        if {$best eq {} || [lindex $rank 0] < [lindex $best_rank 0]
            || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
          set best $net
          set best_rank $rank
        }
      }

      # The nearest clock leaf with room came late in the tree and made the new register dead_zone[4] the
      # engine's latest (run signoff_mends). Of the leaves with room no more than the reach further than the
      # nearest one, the one whose registers' mean arrival on the frozen wires lies nearest the registers' median
      # takes the register. A net that also feeds buffers is left, since its load delays their subtrees.
      if {$pin eq "CLK" && $best ne {}} {
        set reach [expr {[lindex $best_rank 1] + $clock_reach}]
        set best_offset {}
        foreach entry [dict get $trees $root] {
          set net [lindex $entry 0]
          set name [string map {\\ {}} [$net getName]]
          if {[eco_loads $net] >= $max_fanout || ![dict exists $clock_leaves $name]
              || [eco_distance $here [eco_driver_center $net]] > $reach} continue
          set feeds_buffers 0
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && [string match sg13g2_buf* [[[$load getInst] getMaster] getName]]} {
              set feeds_buffers 1
            }
          }
          if {$feeds_buffers} continue
          set offset [expr {abs([lindex [dict get $clock_leaves $name] 0] - $clock_median)}]
          if {$best_offset eq {} || $offset < $best_offset} {
            set best $net
            set best_offset $offset
          }
        }
        if {$best_offset ne {}} {
          puts [format "eco: %s/CLK on %s, %.3f ns from the median register" [$inst getName] [$best getName] \
            $best_offset]
        }
      }
      # A full reset or scan enable net takes the register anyway, and eco_fanout then splits it. A clock
      # net is not split that way.
      if {$best eq {} && $pin ne "CLK" && $nearest ne {}} {
        puts "eco: [$inst getName]/$pin joins the full net [$nearest getName]"
        set best $nearest
      }
      if {$best eq {}} {
        error "eco: no net of the tree of [$current getName] has a load to spare for [$inst getName]/$pin"
      }
      $iterm disconnect
      $iterm connect $best
    }
  }
}

# each register that joins a chain goes between the nearest two registers linked in one
proc eco_chain {insts} {
  set block [ord::get_db_block]
  set links {}
  foreach inst [$block getInsts] {
    set input [$inst findITerm SCD]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
        lappend links [list [$iterm getInst] $input]
      }
    }
  }
  foreach inst $insts {
    set here [eco_center $inst]
    set best {}
    set best_distance {}
    foreach link $links {
      lassign $link previous input
      set distance [expr {[eco_distance $here [eco_center $previous]] + [eco_distance $here [eco_center [$input getInst]]]}]
      if {$best eq {} || $distance < $best_distance} {
        set best $link
        set best_distance $distance
      }
    }
    lassign $best previous input
    set output [[$previous findITerm Q] getNet]
    if {[[eco_pin $inst Q] getNet] eq "NULL"} {
      [eco_pin $inst Q] connect [eco_net [$inst getName]_q]
    }
    $input disconnect
    $input connect [[eco_pin $inst Q] getNet]
    [eco_pin $inst SCD] connect $output
    set index [lsearch -exact $links $best]
    set links [lreplace $links $index $index [list $previous [eco_pin $inst SCD]] [list $inst $input]]
    puts "eco: [$inst getName] joins a scan chain after [$previous getName]"
  }
}

# Nets that join the region to the old logic are long, and their drivers were sized for the frozen loads: without
# buffers the input buffer's write selects took 1.6 ns through a nor2_1, and 139 endpoints missed setup by up to
# 1.5 ns after routing. Where a net crosses between old and new cells and one of the far side's loads lies farther
# than the bound from the driver, those loads go behind a buffer next to the driver. For an old driver that buffer
# lies outside the region, beside the old logic.
set drive_bound 100.0
set drive_buffer sg13g2_buf_4

proc eco_drive {} {
  global eco_before tree_pins drive_bound drive_buffer
  set block [ord::get_db_block]
  set bound [expr {round($drive_bound * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver {}
    set old_loads {}
    set new_loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] getName] ne "sg13g2_antennanp" && [[$iterm getMTerm] getName] ni $tree_pins} {
        if {[dict exists $eco_before [$inst getName]]} {
          lappend old_loads $iterm
        } else {
          lappend new_loads $iterm
        }
      }
    }
    if {$driver eq {} || [regexp {^sg13g2_tie} [[$driver getMaster] getName]]} continue
    set moved [expr {[dict exists $eco_before [$driver getName]] ? $new_loads : $old_loads}]
    set origin [eco_center $driver]
    set far 0
    foreach iterm $moved {
      if {[eco_distance $origin [eco_center [$iterm getInst]]] > $bound} {
        set far 1
      }
    }
    if {!$far} continue
    set pins [lmap iterm $moved {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set name eco_dead_zone_drive_$count
    insert_buffer -buffer_cell $drive_buffer -net [$net getName] -load_pins $pins \
      -location [lmap value $origin {ord::dbu_to_microns $value}] -buffer_name $name -net_name $name
    incr count
  }
  puts "eco: $count long nets of new cells driven by buffers"
}

# Copied cones keep synthesis's fanout, and old nets gain their loads. Where a net of a new cell has more loads
# than the limit, the farthest from its driver, new cells first, go behind a buffer in the region.
set fanout_buffer sg13g2_buf_2

proc eco_fanout {} {
  global eco_before max_fanout fanout_buffer
  set block [ord::get_db_block]
  set region [eco_region]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver {}
    set loads {}
    set touched 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $eco_before [$inst getName]]} {
        set touched 1
      }
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    set excess [expr {[llength $loads] + [llength [$net getBTerms]] - $max_fanout}]
    if {!$touched || $driver eq {} || $excess <= 0} continue
    set origin [eco_center $driver]
    set ranked [lsort -real -decreasing -index 0 [lmap iterm $loads {
      set inst [$iterm getInst]
      list [expr {[eco_distance $origin [eco_center $inst]] + ([dict exists $eco_before [$inst getName]] ? 0 : 1e9)}] $iterm
    }]]
    set moved [lmap entry [lrange $ranked 0 $excess] {lindex $entry 1}]
    set x 0
    set y 0
    foreach iterm $moved {
      lassign [eco_center [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set place [eco_clip [list [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]] $region]
    set pins [lmap iterm $moved {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set name eco_dead_zone_fanout_$count
    insert_buffer -buffer_cell $fanout_buffer -net [$net getName] -load_pins $pins \
      -location [lmap value $place {ord::dbu_to_microns $value}] -buffer_name $name -net_name $name
    puts "eco: [llength $moved] loads of [$net getName] behind $name"
    incr count
  }
}

# each clock net's arrival on the frozen wires, and the registers' median
exec env FROZEN=$::env(FROZEN) OUT=$build/clock_leaves.txt openroad -no_init -exit flow/eco_clock_leaves.tcl \
  > $build/clock_leaves.log 2>@1
set clock_leaves {}
set file [open $build/clock_leaves.txt]
foreach line [split [string trim [read $file]] \n] {
  dict set clock_leaves [lindex $line 0] [lrange $line 1 end]
}
close $file
set values {}
dict for {net entry} $clock_leaves {
  lappend values {*}[lrepeat [lindex $entry 1] [lindex $entry 0]]
}
set values [lsort -real $values]
set clock_median [lindex $values [expr {[llength $values] / 2}]]

eco_begin
set registers {}
set chained {}
source $::env(PATCH)
set swept [eco_sweep [lsort -unique $freed]]
puts "eco: [llength $created] cells added, $swept cells of the old cones removed"

eco_place $created
eco_register_nets $registers
eco_chain $chained
eco_drive
eco_fanout

# the memory pins that the patch put on new nets get their diodes here, so that those facing the region are
# legalized inside its fence with the new cells
macro_diodes 0

# legalizing moved 24 cells of the crowded edge rows up to a row outside the region, so a fence holds the new
# cells of the region inside it while they are legalized. A new cell can take the name of a removed one, so a cell
# counts as new unless its name, master and place are as before.
set fence [odb::dbRegion_create $block eco_dead_zone]
odb::dbBox_create $fence {*}[eco_region]
set group [odb::dbGroup_create $fence eco_dead_zone]
lassign [eco_region] left bottom right top
foreach inst [$block getInsts] {
  lassign [eco_center $inst] x y
  set name [$inst getName]
  set old [expr {[dict exists $eco_before $name]
    && [dict get $eco_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
  if {!$old && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
    $group addInst $inst
  }
}

eco_finish 6_6_dead_zone 3
odb::dbGroup_destroy $group
odb::dbRegion_destroy $fence
save_stage 6_6_dead_zone
report_stage 6_6_dead_zone
