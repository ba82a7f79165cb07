set level $::env(LEVEL)
set database $::env(DATABASE)
source flow/settings.tcl
source flow/$level/settings.tcl
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
}

read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "fail: $message"
  incr failures
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[um [$box xMax]] > $x1 && [um [$box xMin]] < $x2 && [um [$box yMax]] > $y1 && [um [$box yMin]] < $y2}
}

# macros: place, orientation and pins on an edge that faces logic
set core [$block getCoreArea]
set macros {}
foreach {pattern x y orientation} $macro_places {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match "*$pattern*" [$inst getName]]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {abs([um [$box xMin]] - $x) > 0.01 || abs([um [$box yMin]] - $y) > 0.01} {
      fail "[$inst getName] at [um [$box xMin]] [um [$box yMin]], not at $x $y"
    }
    if {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is [$inst getOrient], not $orientation"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "[$inst getName] is turned, so its Metal4 supply pins run along the Metal5 straps"
    }
  }
}
if {[llength $macros] != [llength $macro_places] / 4} {
  fail "[llength $macros] macros found for [expr {[llength $macro_places] / 4}] places"
}

# halos: no standard cell within the halo of a macro
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[um [$box xMin]] - $macro_halo + 0.01}]
  set y1 [expr {[um [$box yMin]] - $macro_halo + 0.01}]
  set x2 [expr {[um [$box xMax]] + $macro_halo - 0.01}]
  set y2 [expr {[um [$box yMax]] + $macro_halo - 0.01}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      fail "[$inst getName] lies within the halo of [$macro getName]"
      break
    }
  }
}

# rows: none runs under a macro, since each row carries the grid's Metal1 rails
foreach macro $macros {
  set box [$macro getBBox]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
      fail "row [$row getName] runs under [$macro getName]"
    }
  }
}

# the notch holds no cell, no supply shape and no wire
if {[info exists notch]} {
  lassign $notch x1 y1 x2 y2
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE BLOCK} && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      fail "[$inst getName] lies in the notch"
    }
  }
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[overlaps $box $x1 $y1 $x2 $y2]} {
          fail "a [$net getName] shape on [[$box getTechLayer] getName] enters the notch"
        }
      }
    }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {abs([um [$box xMin]] - $x1) < 0.01 && abs([um [$box yMin]] - $y1) < 0.01} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0 && [$layer getName] ni $blocked} {
      fail "no routing obstruction over the notch on [$layer getName]"
    }
  }
}

# utilization of the placeable area, standard cells and macros together
set placeable 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set placeable [expr {$placeable + [um [$box dx]] * [um [$box dy]]}]
}
# a hardened block counts with its own cells and memories
set contents {}
foreach view $block_views {
  set file [open $view.area]
  dict set contents [file tail $view] [string trim [read $file]]
  close $file
}
set cells 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE"} {
    set cells [expr {$cells + $area}]
  } elseif {[dict exists $contents [$master getName]]} {
    set macro_area [expr {$macro_area + [dict get $contents [$master getName]]}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
lassign $outline_box x1 y1 x2 y2
set outline [expr {($x2 - $x1) * ($y2 - $y1)}]
if {[info exists notch]} {
  lassign $notch x1 y1 x2 y2
  set outline [expr {$outline - ($x2 - $x1) * ($y2 - $y1)}]
}
set utilization [expr {($cells + $macro_area) / $outline}]
if {$utilization > $max_outline_utilization} {
  fail [format "the outline is %.1f%% full, above %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_outline_utilization}]]
}
set row_utilization [expr {$cells / $placeable}]
puts [format "utilization %.1f%% of the outline, rows %.1f%% full" [expr {100 * $utilization}] [expr {100 * $row_utilization}]]
if {$row_utilization > $max_row_utilization} {
  fail [format "rows are %.1f%% full, above %.0f%%" [expr {100 * $row_utilization}] [expr {100 * $max_row_utilization}]]
}

# the region kept for the late change
if {[info exists sparse_region]} {
  lassign $sparse_region x1 y1 x2 y2
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set dx [expr {min([um [$box xMax]], $x2) - max([um [$box xMin]], $x1)}]
    set dy [expr {min([um [$box yMax]], $y2) - max([um [$box yMin]], $y1)}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + $dx * $dy}]
    }
  }
  set room 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min([um [$box xMax]], $x2) - max([um [$box xMin]], $x1)}]
    set dy [expr {min([um [$box yMax]], $y2) - max([um [$box yMin]], $y1)}]
    if {$dx > 0 && $dy > 0} {
      set room [expr {$room + $dx * $dy}]
    }
  }
  if {$room == 0} {
    fail "the region for the late change has no rows"
  } else {
    puts [format "late-change region %.1f%% full" [expr {100.0 * $used / $room}]]
    if {100.0 * $used / $room > $sparse_density} {
      fail [format "the region for the late change is %.0f%% full" [expr {100.0 * $used / $room}]]
    }
  }
}

# pins of the engine: signals on the south edge within their span, supplies on TopMetal1
if {[info exists pin_span]} {
  lassign $pin_span from to
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          continue
        }
        set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        if {[um [$box yMin]] > 0.01 || $centre < $from || $centre > $to} {
          fail "pin [$bterm getName] is not on the south edge between $from and $to um"
        }
        if {[lsearch $signal_layers $layer] < 0 && $layer ni {Metal3 Metal4}} {
          fail "pin [$bterm getName] is on $layer"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    set found 0
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          incr found
        }
      }
    }
    if {!$found} {
      fail "$net has no TopMetal1 pin"
    }
  }
}

# pads: each on its side at its place, and no core supply pad faces the notch
if {[info exists pads]} {
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} continue
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss} && [info exists notch]} {
      lassign $notch x1 y1
      if {($y > [um [$die yMax]] - $pad_offset - $pad_depth && $x + 40 > $x1) || ($x > [um [$die xMax]] - $pad_offset - $pad_depth && $y + 40 > $y1)} {
        fail "core supply pad [$inst getName] faces the notch"
      }
    }
  }
  foreach {side position name} $pads {
    if {[string match {*io*} $name] || $name in {vdd vss}} continue
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isPad]} continue
      set box [$inst getBBox]
      set along [expr {$side in {north south} ? ([um [$box xMin]] + [um [$box xMax]]) / 2 : ([um [$box yMin]] + [um [$box yMax]]) / 2}]
      set edge [dict get {north yMax south yMin east xMax west xMin} $side]
      set distance [expr {abs([um [$box $edge]] - [um [$die $edge]])}]
      if {abs($along - $position) > 0.5 || $distance > $pad_offset + $pad_depth} {
        fail "pad of $name is not on the $side side at $position um"
      }
    }
  }
}

# package map: the pin table of the integration notes against the placed pads
if {$io_ring} {
  set sides {west south east north}
  set supply_signals {}
  dict for {kind master} $supply_masters {
    dict set supply_signals $master [string toupper $kind]
  }

  # pads in pin order, counter-clockwise from the top of the west side
  set die [$block getDieArea]
  set placed_pads {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getType] eq "PAD_SPACER"} continue
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set gaps [list west [expr {$x - [um [$die xMin]]}] south [expr {$y - [um [$die yMin]]}] \
      east [expr {[um [$die xMax]] - $x}] north [expr {[um [$die yMax]] - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    set along [dict get [list west [expr {-$y}] south $x east $y north [expr {-$x}]] $side]
    if {[dict exists $supply_signals [$master getName]]} {
      set signal [dict get $supply_signals [$master getName]]
    } else {
      set signal ""
      set pad_pin [$inst findITerm pad]
      if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
        foreach bterm [[$pad_pin getNet] getBTerms] {
          set signal [$bterm getName]
        }
      }
    }
    lappend placed_pads [list [lsearch $sides $side] $along $side $signal [$master getName] [$inst getName]]
  }
  set placed_pads [lsort -real -index 1 $placed_pads]
  set placed_pads [lsort -integer -index 0 $placed_pads]

  # the table's rows, header first, from the list table of its section
  set package_map doc/integration.rst
  set rows {}
  if {[catch {open $package_map} file]} {
    fail "package map: $package_map cannot be read"
  } else {
    set lines [split [read $file] \n]
    close $file
    set start -1
    for {set index 0} {$index < [llength $lines] - 1} {incr index} {
      if {[string trim [lindex $lines $index]] eq "Package map" && [regexp {^-+$} [lindex $lines $index+1]]} {
        set start [expr {$index + 2}]
        break
      }
    }
    set in_table 0
    for {set index $start} {$start >= 0 && $index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      if {[regexp {^\S} $line] && [regexp {^[-=~]+$} [lindex $lines $index+1]]} break
      if {[regexp {^\.\. list-table::} $line]} {
        if {$in_table} break
        set in_table 1
      } elseif {!$in_table} {
        continue
      } elseif {[regexp {^\s+\* - (.*)$} $line -> cell]} {
        lappend rows [list [string trim $cell]]
      } elseif {[regexp {^\s+- (.*)$} $line -> cell] && [llength $rows]} {
        lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
      } elseif {[regexp {^\s+(\S.*)$} $line -> more] && [llength $rows] && ![string match :* $more]} {
        lset rows end end "[lindex $rows end end] $more"
      } elseif {[regexp {^\S} $line]} {
        break
      }
    }
    if {$start < 0} {
      fail "package map: $package_map has no section Package map"
    } elseif {[llength $rows] < 2} {
      fail "package map: no pin table in section Package map of $package_map"
    }
  }

  set columns {}
  foreach heading {pin side signal {pad cell}} {
    set column [lsearch -exact [lindex $rows 0] $heading]
    if {[llength $rows] >= 2 && $column < 0} {
      fail "package map: the pin table has no column \"$heading\""
    }
    lappend columns $column
  }
  if {-1 in $columns} {
    set rows {}
  }
}

# each row against the pad at its place in the order; a table that could not be read has failed above
if {$io_ring && [llength $rows]} {
  set listed {}
  set claimed {}
  set expected 0
  foreach row [lrange $rows 1 end] {
    lassign [lmap column $columns {string map {`` ""} [lindex $row $column]}] pin side signal cell
    incr expected
    if {![string is integer -strict $pin] || $pin != $expected} {
      fail "pin $pin ($signal) stands where pin $expected belongs"
      continue
    }
    if {[dict exists $listed $signal] && $signal ni [dict values $supply_signals]} {
      fail "pin $pin: $signal is listed again, after pin [dict get $listed $signal]"
      continue
    }
    dict set listed $signal $pin
    if {$signal in [dict values $supply_signals]} {
      set index [expr {$pin - 1}]
      if {$index >= [llength $placed_pads]} {
        fail "pin $pin ($signal): the die has only [llength $placed_pads] pads"
        continue
      }
      lassign [lrange [lindex $placed_pads $index] 3 end] found found_master found_inst
      if {$found ne $signal} {
        fail "pin $pin ($signal): the pad there is $found ($found_inst, $found_master)"
        dict set claimed $index 1
        continue
      }
    } else {
      set index [lsearch -exact -index 3 $placed_pads $signal]
      if {$index < 0} {
        fail "pin $pin: no pad on the die carries $signal"
        continue
      }
      if {$index != $pin - 1} {
        fail "pin $pin ($signal): its pad is pin [expr {$index + 1}] in counter-clockwise order"
      }
    }
    dict set claimed $index 1
    lassign [lrange [lindex $placed_pads $index] 2 end] found_side found found_master found_inst
    if {$found_side ne $side} {
      fail "pin $pin ($signal): pad $found_inst is on the $found_side side, not the $side side"
    }
    if {$found_master ne $cell} {
      fail "pin $pin ($signal): pad $found_inst is $found_master, not $cell"
    }
  }
  for {set index 0} {$index < [llength $placed_pads]} {incr index} {
    if {![dict exists $claimed $index]} {
      lassign [lrange [lindex $placed_pads $index] 2 end] found_side found found_master found_inst
      fail "pin [expr {$index + 1}]: pad $found_inst ($found, $found_master, $found_side side) is missing from the package map"
    }
  }
  puts "package map: [expr {[llength $rows] - 1}] pins listed, [llength $placed_pads] pads on the die"
}

# scan: every flip-flop is a scan flop on one chain, chains are balanced and end on no synchroniser's first stage
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} {
    fail "[$inst getName] is a flip-flop without scan"
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set enable_net [[[$block findBTerm scan_en] getNet] getName]
# the next scan flop after a net, through repair buffers and lockup latches; else the net where the chain leaves.
# Latches passed on the way are collected in ::latches.
proc follow {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list [$iterm getInst] $net]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
      set result [follow [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_dllrq* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend ::latches $inst
      set result [follow [[$inst findITerm Q] getNet]]
    } else {
      continue
    }
    if {[lindex $result 0] ne ""} {
      return $result
    }
  }
  return [list "" $net]
}

# the net where a flop's clock tree starts, above its buffers and clock gates
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
}

# a lockup latch is transparent while the launching flop's clock is low, so it takes that flop's clock net
proc check_latches {launching head} {
  foreach latch $::latches {
    if {$launching eq ""} {
      fail "lockup latch [$latch getName] in the chain from $head follows no flop"
    } elseif {[[$latch findITerm GATE_N] getNet] ne [[$launching findITerm CLK] getNet]} {
      fail "lockup latch [$latch getName] is not clocked like [$launching getName], which launches into it"
    }
  }
}

# whether a net, through repair buffers and a pad, reaches the chain's end
proc reaches {net tail} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $tail} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set full "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[string range $full end-[expr {[string length $tail] - 1}] end] eq $tail} {
      return 1
    }
    if {[string match sg13g2_dllrq* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      if {[reaches [[$inst findITerm Q] getNet] $tail]} {
        return 1
      }
    } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|IOPadOut)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] || [[$output getMTerm] getName] eq "pad"} {
          if {[$output getNet] ne "NULL" && [reaches [$output getNet] $tail]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set visited {}
set lengths {}
foreach chain $scan_chains {
  lassign $chain head tail
  set length 0
  set net [[$block findBTerm $head] getNet]
  if {[info exists pads]} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set net [[[$iterm getInst] findITerm p2c] getNet]
      }
    }
  }
  set last ""
  set chain_latches 0
  while {1} {
    set ::latches {}
    lassign [follow $net] next net_end
    check_latches $last $head
    incr chain_latches [llength $::latches]
    if {$next eq ""} {
      set net $net_end
      break
    }
    if {$last ne "" && ![llength $::latches] && [clock_root $last] ne [clock_root $next]} {
      fail "the chain from $head passes from [$last getName] to [$next getName], on another clock tree, without a lockup latch"
    }
    if {[dict exists $visited [$next getName]]} {
      fail "[$next getName] is on two chains"
      break
    }
    dict set visited [$next getName] 1
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    fail "chain from $head ends on a synchroniser's first stage"
  }
  if {![reaches $net $tail]} {
    fail "chain from $head does not end at $tail"
  }
  # an engine's chain runs on the engine's own tree
  if {[string first / $tail] >= 0 && ![llength $::latches]} {
    fail "chain from $head enters $tail without a lockup latch"
  }
  lappend lengths $length
  puts "chain from $head to $tail: $length flops, $chain_latches lockup latches"
}
if {[dict size $visited] != [llength $flops]} {
  fail "[expr {[llength $flops] - [dict size $visited]}] scan flops are on no chain"
}
# chains are cut to one length and the last takes what remains, so lengths differ by less than their number
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] >= [llength $lengths]} {
  fail "chain lengths $lengths differ by [llength $lengths] or more"
}
foreach inst $flops {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] has no scan enable"
    break
  }
}

# routing: signals stay on Metal1 to Metal5
set top_signal [lindex $signal_layers end]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach {layer} [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]} {
      fail "net [$net getName] is routed on $layer"
    }
  }
}
if {[[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel] > [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]} {
  fail "the flow routes signals up to $top_signal"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL $level: $failures failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS $level"
