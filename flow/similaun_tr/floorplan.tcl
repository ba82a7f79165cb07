# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# signal pads by the port they serve, supply pads in name order
set block [ord::get_db_block]
set supplies {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  dict for {kind master} $supply_masters {
    if {[[$inst getMaster] getName] eq $master} {
      dict lappend supplies $kind $inst
    }
  }
}
proc port_pad {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad"
}
foreach {side position name} $pads {
  if {[dict exists $supply_masters $name]} {
    set rest [dict get $supplies $name]
    if {![llength $rest]} {
      error "more $name pads in the table than in the netlist"
    }
    set inst [lindex $rest 0]
    dict set supplies $name [lrange $rest 1 end]
  } else {
    set inst [port_pad $name]
  }
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  place_pad -row IO_[string toupper $side] -location [expr {$position - $width / 2.0}] [$inst getName]
}
dict for {kind rest} $supplies {
  if {[llength $rest]} {
    error "[llength $rest] $kind pads have no place in the table"
  }
}
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set bonded {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend bonded [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 $bonded -offset {5.0 -70.0}
remove_io_rows

# nothing enters the notch: no cells, no straps and no wires
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
set box [lmap value $notch {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    odb::dbObstruction_create $block $layer {*}$box
  }
}
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMax] > [lindex $box 1] && [$bounds xMax] > [lindex $box 0]} {
    set name [$row getName]
    set origin [$row getOrigin]
    set site [$row getSite]
    set sites [expr {([lindex $box 0] - [$bounds xMin]) / [$site getWidth]}]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# little logic in the channel's narrow arm and its waist
create_blockage -region $narrow_region -max_density $narrow_density
create_blockage -region $waist_region -max_density $waist_density

# the data pads rise about 3 ns slower than the clock's pad falls into the board load, so a chain of delay cells
# holds the forwarded clock back and centres the data on the window around its falling edge
set pin_net [get_nets -of_objects [get_pins u_core.u_output.u_clock_pin.u_invert/Y]]
for {set index 0} {$index < $forward_delay_cells} {incr index} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $pin_net -buffer_name forward_delay_$index -net_name forward_delay_$index
}

# The output stage's pin side stands at the south strip's east end, below engine 1 and beside its halo, so that
# the stream's pad nets run north in the gap between the core and the east pads: the routed engine's view closes
# Metal2 to Metal5 over engine 1, and from the channel the nets crossed it (runs/top_frozen_pass.rst). Each pad net
# gets a strong driver there and is kept from repair, which would buffer it along a line across the engine. The
# group holds the drivers, the registers or delay cells before them, the divided clock's register, its clock mux
# and the forwarded clock's inverter and delay cells. They are placed here on a sparse grid and held FIRM, since
# the global placer's regions count every fixed cell of the core into the region's area and diverge (GPL-0304).
set stream_group {}
foreach port $stream_ports {
  set pad [port_pad $port]
  set pad_net NULL
  foreach iterm [$pad getITerms] {
    if {[[$iterm getMTerm] getName] eq "c2p"} {
      set pad_net [$iterm getNet]
    }
  }
  if {$pad_net eq "NULL"} {
    error "pad [$pad getName] of $port has no core-side net"
  }
  set name [$pad_net getName]
  set driver_name [string map {[ _ ] _} stream_driver_$port]
  insert_buffer -buffer_cell $stream_driver_cell -net [get_nets $name] -buffer_name $driver_name -net_name ${driver_name}_in
  set driver NULL
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne $stream_driver_cell} {
    error "no driver was inserted for $port"
  }
  lappend stream_group $driver
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lappend stream_group [$other getInst]
        }
      }
    }
  }
  set_dont_touch [get_nets $name]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match forward_delay_* $name] || [string match u_core.u_output.u_clock_out.* $name] ||
      [string match u_core.u_output.u_clock_pin.* $name] || [string match u_core.u_output.divided_clk* $name]} {
    lappend stream_group $inst
  }
}
# duplicates dropped in the order found (drivers by port, each next to the cells that feed it): an order by handle
# would follow the memory addresses of one session, and the chip would not rebuild the same
set unique_group {}
foreach inst $stream_group {
  if {$inst ni $unique_group} {
    lappend unique_group $inst
  }
}
set stream_group $unique_group

# Every other row, with a gap of stream_gap between cells, so that scan twins and upsizing still fit. The generic
# floorplan calls this after cut_rows: placed FIRM before it, the cells kept their rows whole, and those rows' Metal1
# rails then crossed the two memories at the top's south edge (runs/top_frozen_pass.rst).
proc place_after_rows {} {
  global block stream_region stream_gap stream_group
  lassign [lmap value $stream_region {ord::microns_to_dbu $value}] region_x1 region_y1 region_x2 region_y2
  set gap [ord::microns_to_dbu $stream_gap]
  set stream_rows {}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $region_y1 && [$bounds yMax] <= $region_y2 && [$bounds xMin] <= $region_x1 && [$bounds xMax] >= $region_x2} {
      lappend stream_rows [list [$bounds yMin] $row]
    }
  }
  set stream_rows [lsort -integer -index 0 $stream_rows]
  set placed 0
  set row_index 0
  set rest $stream_group
  foreach entry $stream_rows {
    lassign $entry row_y row
    if {[incr row_index] % 2 == 0 || ![llength $rest]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    set x [expr {$row_x + (($region_x1 - $row_x + $site_width - 1) / $site_width) * $site_width}]
    while {[llength $rest]} {
      set inst [lindex $rest 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $region_x2} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      incr placed
      set rest [lrange $rest 1 end]
      set x [expr {$x + $width + (($gap + $site_width - 1) / $site_width) * $site_width}]
    }
  }
  if {[llength $rest]} {
    error "[llength $rest] of the stream output's cells find no place in $stream_region"
  }
  puts "stream output: $placed cells placed in $stream_region"
}
