# ports in the south channel between the two lower memories, in name order, every other one on Metal4
# A pin on Metal2 right under one on Metal4 left the router at the top no access point (DRT-0073), so the two
# layers take turns along one row of tracks.
lassign $pin_span pins_from pins_to
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
# the vertical tracks share the sites' 0.48 um pitch
set x [expr {ceil($pins_from / $site_width) * $site_width}]
set layer_index 0
# no pin under a TopMetal1 strap, whose via stack down to the bottom rail would cross it
proc under_strap {x} {
  global strap_offset strap_pitch strap_width
  set center [expr {$strap_offset + $strap_width / 2.0}]
  set nearest [expr {$center + round(($x - $center) / $strap_pitch) * $strap_pitch}]
  expr {abs($x - $nearest) < $strap_width / 2.0 + 1.0}
}
foreach name [lsort -dictionary $names] {
  while {[under_strap $x]} {
    set x [expr {$x + $pin_pitch}]
  }
  if {$x > $pins_to} {
    error "[llength $names] pins do not fit between $pins_from and $pins_to um"
  }
  place_pin -pin_name $name -layer [lindex {Metal2 Metal4} $layer_index] -location [list $x 0.36] -pin_size {0.2 0.72}
  set x [expr {$x + $pin_pitch}]
  set layer_index [expr {1 - $layer_index}]
}

# room for the dead zone between the matrix and the code table
create_blockage -region $sparse_region -max_density $sparse_density
