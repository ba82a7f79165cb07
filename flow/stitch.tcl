# scan chains stitched in placement order

set block [ord::get_db_block]
# lockup latches: the kit's latch that is transparent while its gate is low, its reset tied off
set lockup_latch sg13g2_dllrq_1
set lockup_tie sg13g2_tiehi
set lockup_count 0

# a port stands for the core side of its pad, where there is one
proc chain_end {name direction} {
  set block [ord::get_db_block]
  if {[string first / $name] >= 0} {
    set slash [string last / $name]
    set pattern *[string range $name 0 [expr {$slash - 1}]]
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      }
    }
    error "no instance for scan chain end $name"
  }
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "PAD_INPUT" && $direction eq "in"} {
      return [$inst findITerm p2c]
    }
    if {[string match PAD_OUTPUT* [[$inst getMaster] getType]] && $direction eq "out"} {
      return [$inst findITerm c2p]
    }
  }
  return $bterm
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# a lockup latch where a chain leaves one clock tree for another: transparent while the launching flop's clock
# is low, it holds the bit through the high phase, so the next tree may clock up to half a period late
proc lockup {data_net launching chain} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name lockup_${chain}_[incr ::lockup_count]
  set latch [odb::dbInst_create $block [$db findMaster $::lockup_latch] $name]
  set tie [odb::dbInst_create $block [$db findMaster $::lockup_tie] ${name}_tie]
  lassign [$launching getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set release [odb::dbNet_create $block ${name}_release]
  [$tie findITerm L_HI] connect $release
  [$latch findITerm RESET_B] connect $release
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$launching findITerm CLK] getNet]
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  puts "lockup latch $name after [$launching getName] in chain $chain"
  return $out
}

proc attach {term net} {
  $term disconnect
  $term connect $net
}

set enable [[chain_end scan_en in] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

# The chain runs up and down vertical strips in turn, and along each row of a strip in alternating directions, so
# that neighbours in the chain stay near each other. Rows of the whole width had joined flops on either side of a
# memory, and such hops left register outputs over the capacitance limit.
set row_height_dbu [ord::microns_to_dbu $row_height]
set strip_width_dbu [ord::microns_to_dbu $scan_strip_width]
set snake {}
foreach flop $flops {
  lassign $flop inst x y
  set strip [expr {$x / $strip_width_dbu}]
  set row [expr {$y / $row_height_dbu}]
  lappend snake [list $inst $strip [expr {$strip % 2 ? -$row : $row}] [expr {$row % 2 ? -$x : $x}]]
}
set snake [lsort -integer -index 3 $snake]
set snake [lsort -integer -index 2 $snake]
set ordered [lmap item [lsort -integer -index 1 $snake] {lindex $item 0}]

# each asynchronous domain is stitched as one run between two runs of core flops, so that every hop out of a
# domain goes to or from the core clock, where the crossing bounds hold; a hop between two asynchronous
# domains would be a path without a bound. A flop that an asynchronous clock reaches belongs to its domain.
set domains {}
foreach clock [all_clocks] {
  if {[get_name $clock] eq $core_clock} continue
  foreach register [all_registers -clock $clock -cells] {
    dict set domains [[sta::sta_to_db_inst $register] getName] [get_name $clock]
  }
}
set groups {}
set core {}
foreach inst $ordered {
  if {[dict exists $domains [$inst getName]]} {
    dict lappend groups [dict get $domains [$inst getName]] $inst
  } else {
    lappend core $inst
  }
}
set step [expr {([llength $core] + [dict size $groups]) / ([dict size $groups] + 1)}]
set ordered [lrange $core 0 [expr {$step - 1}]]
set index 1
dict for {clock members} $groups {
  puts "scan domain $clock: [llength $members] flops"
  lappend ordered {*}$members {*}[lrange $core [expr {$index * $step}] [expr {($index + 1) * $step - 1}]]
  incr index
}
lappend ordered {*}[lrange $core [expr {$index * $step}] end]

set count [llength $scan_chains]
set length [expr {([llength $ordered] + $count - 1) / $count}]
set report [open $build/scan_chains.rpt w]
for {set chain 0} {$chain < $count} {incr chain} {
  lassign [lindex $scan_chains $chain] head tail
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # a synchroniser's first stage never ends a chain
  set last [lindex $members end]
  if {[string match *first_stage* [$last getName]] && [llength $members] > 1} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
  }

  set net [[chain_end $head in] getNet]
  set previous_domain ""
  foreach inst $members {
    set domain [expr {[dict exists $domains [$inst getName]] ? [dict get $domains [$inst getName]] : $core_clock}]
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set net [lockup $net $previous_flop $chain]
    }
    attach [$inst findITerm SCE] $enable
    attach [$inst findITerm SCD] $net
    set net [output_net [$inst findITerm Q]]
    puts $report "$chain [$inst getName]"
    set previous_domain $domain
    set previous_flop $inst
  }
  # a chain that goes on into an engine enters the engine's own tree
  if {[string first / $tail] >= 0 && [info exists previous_flop]} {
    set net [lockup $net $previous_flop $chain]
  }
  set tail_term [chain_end $tail out]
  set old [$tail_term getNet]
  attach $tail_term $net
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old
  }
  puts "scan chain $chain from $head to $tail: [llength $members] flops"
}
close $report
