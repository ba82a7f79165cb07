# The abstracts of the memories and of a hardened block carry none of the metal inside them, and a driver inside
# one joins a top-level net only through the metal of its pin. check_antennas then passes nets that break the
# rule in the GDS, where the kit's rule counts a driver or diode only from the metal layer that joins it to the
# gate. Every input of a block (memory or hardened partition) and every gate that a block drives therefore gets an
# sg13g2_antennanp of its own beside it, on the gate's side of any route. Each diode names its pin in a property,
# and a pin counts as served while its diode is on its net, so that a later stage or an ECO that puts the pin on
# a new net gives it a new diode. A block's pin lies inside its halo, so its diode stands past the halo, and a
# memory's 150 or so pins along one edge fill three or four rows there. Among the chip's packed registers beside
# its packet FIFO the nearest free site lay up to 75 um from a register's pin.
set diode_master sg13g2_antennanp
set diode_reach 80.0
set diode_block_reach [expr {$macro_halo + 100.0}]

proc diode_reach {iterm} {
  global diode_reach diode_block_reach
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [ord::microns_to_dbu $diode_block_reach]
  }
  return [ord::microns_to_dbu $diode_reach]
}

# the gates that blocks drive and the blocks' inputs
proc macro_diode_pins {} {
  global diode_master
  set gates {}
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $diode_master} {
            lappend gates $load
          }
        }
      }
    }
  }
  return [list $gates $inputs]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a memory's or block's pin lies on its edge, so its diode starts just past the halo on that side
proc diode_start {iterm} {
  global macro_halo row_height
  lassign [iterm_center $iterm] x y
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set away [ord::microns_to_dbu [expr {$macro_halo + $row_height}]]
  set sides [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $away}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $away}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $away}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $away}]]]
  set nearest [lindex [lsort -integer -index 0 -stride 2 $sides] 1]
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {min(max([lindex $nearest 0], [$core xMin]), [$core xMax])}] \
               [expr {min(max([lindex $nearest 1], [$core yMin]), [$core yMax])}]]
}

# the new diodes are legalized here, before routing, or else by the caller's own legalization, which holds the
# routed cells; every diode of the session is checked against its pin
set macro_diode_targets {}
proc macro_diodes {{legalize 1}} {
  global diode_master max_displacement macro_diode_targets
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]

  set added 0
  set served 0
  set count 0
  foreach iterm [concat {*}[macro_diode_pins]] {
    set net [$iterm getNet]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set served_here 0
    foreach other [$net getITerms] {
      set property [odb::dbStringProperty_find [$other getInst] macro_diode_pin]
      if {$property ne "NULL" && [$property getValue] eq $pin} {
        set served_here 1
        break
      }
    }
    if {$served_here} {
      incr served
      continue
    }
    while {[$block findInst macro_diode_$count] ne "NULL"} {
      incr count
    }
    set diode [odb::dbInst_create $block $master macro_diode_$count]
    $diode setLocation {*}[diode_start $iterm]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode macro_diode_pin $pin
    dict set macro_diode_targets $diode $iterm
    incr added
  }

  puts "macro diodes: $added added, $served pins already served"
  if {$legalize} {
    detailed_placement -max_displacement $max_displacement
    global_connect
    check_macro_diodes 1
  }
}

# Each new diode must have come to rest within the reach of its pin. Before routing that is an error. A stage on
# the routed database holds the routed cells and can find the nearest free site farther away, so there the far
# diodes are listed and the GDS's antenna check judges them.
proc check_macro_diodes {strict} {
  global macro_diode_targets
  set targets $macro_diode_targets
  set far 0
  set farthest 0
  dict for {diode iterm} $targets {
    lassign [iterm_center [$diode findITerm A]] diode_x diode_y
    lassign [iterm_center $iterm] x y
    set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > [diode_reach $iterm]} {
      puts "macro diodes: [$diode getName] lies [format %.1f [ord::dbu_to_microns $distance]] um from [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr far
    }
  }
  puts "macro diodes: farthest [format %.1f [ord::dbu_to_microns $farthest]] um from its pin"
  if {$far && $strict} {
    error "macro diodes: $far diodes beyond the reach of their pins"
  }
}
