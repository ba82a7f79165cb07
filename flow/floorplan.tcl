source flow/common.tcl

read_lefs
read_libs
read_verilog $build/1_synth.v
link_design $top
read_constraints

initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# synthesis buffers and shared ties
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# memories and blocks, found by instance name
set block [ord::get_db_block]
foreach {pattern x y orientation} $macro_places {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$pattern*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] has no place"
  }
}

source flow/$level/floorplan.tcl

# halos keep cells a channel away from every macro
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
# cells that a level places by hand go on the rows as cut, never on whole rows under a macro
if {[info procs place_after_rows] ne ""} {
  place_after_rows
}

save_stage 2_floorplan
