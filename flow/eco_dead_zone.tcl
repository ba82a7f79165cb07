# the dead zone on the routed engine of the frozen RTL. eco/dead_zone_patch.py writes the functional patch from the
# two synthesized netlists: the cones that differ and the new registers, as calls to the procs below. New cells go
# into the sparse region below u_matrix; outline, pins, macros and every other cell stay where they are.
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

# registers become their scan twins, as in the scan stage
proc eco_cell {master name} {
  global created
  regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_ master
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

proc eco_register {name clock_reference reset_reference chain} {
  set inst [eco_inst $name]
  [eco_pin $inst CLK] connect [[eco_pin [eco_inst $clock_reference] CLK] getNet]
  [eco_pin $inst RESET_B] connect [[eco_pin [eco_inst $reset_reference] RESET_B] getNet]
  set reference [eco_inst $clock_reference]
  [eco_pin $inst SCE] connect [[eco_pin $reference SCE] getNet]
  if {!$chain} return

  # the register follows, in its chain, a register on the same clock net whose output feeds the next one's scan
  # input directly
  set next {}
  foreach candidate [concat [list [eco_pin $reference CLK]] [[[eco_pin $reference CLK] getNet] getITerms]] {
    set previous [$candidate getInst]
    if {$previous eq $inst || [$previous findITerm Q] eq "NULL" || [[$previous findITerm Q] getNet] eq "NULL"} continue
    set output [[$previous findITerm Q] getNet]
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next $iterm
      }
    }
    if {$next ne ""} break
  }
  if {$next eq ""} {
    error "eco: no register on the clock net of $clock_reference has a place for $name"
  }
  if {[[eco_pin $inst Q] getNet] eq "NULL"} {
    [eco_pin $inst Q] connect [eco_net ${name}_q]
  }
  $next disconnect
  $next connect [[eco_pin $inst Q] getNet]
  [eco_pin $inst SCD] connect $output
  puts "eco: $name joins the scan chain after [$previous getName]"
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
  set removed 0
  set trimmed {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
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
      set master [$driver getMaster]
      set name [$master getName]
      if {$loads || [llength [$net getBTerms]] || [regexp {sdf|dfr|dll|slgcp|lgcp|RM_IHPSG13} $name]
          || $name in $physical_cells} {
        lappend trimmed $net
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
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
    set nets [lsort -unique $next]
  }
  foreach net [lsort -unique $trimmed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $removed
}

# new cells start at the middle of the cells that they connect to, inside the sparse region below u_matrix
proc eco_place {insts} {
  global sparse_region
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  lassign [lmap value $sparse_region {expr {round($value * $unit)}}] left bottom right top
  foreach inst $insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[$neighbour getPlacementStatus] in {PLACED FIRM LOCKED}} {
          lassign [$neighbour getLocation] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
    }
    if {$count} {
      set x [expr {$x / $count}]
      set y [expr {$y / $count}]
    }
    $inst setLocation [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]
    $inst setPlacementStatus PLACED
  }
}

eco_begin
source $::env(PATCH)
set swept [eco_sweep [lsort -unique $freed]]
puts "eco: [llength $created] cells added, $swept cells of the old cones removed"
eco_place $created

eco_finish 6_6_dead_zone 3
save_stage 6_6_dead_zone
report_stage 6_6_dead_zone
