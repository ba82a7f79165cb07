# write_abstract_lef -bloat_occupied_layers covers the block's own pins with one obstruction a layer, and the
# top's router then finds no access point for some of them (DRT-0073). The obstruction on a pin's layer is
# rewritten here with a window one track wider than each pin and one track above it, through which the top
# reaches the pin from outside the block.
proc open_pins {lef_file} {
  set block [ord::get_db_block]
  set windows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set pitch [ord::dbu_to_microns [[$box getTechLayer] getPitch]]
        dict lappend windows $layer [list \
          [expr {[ord::dbu_to_microns [$box xMin]] - $pitch}] \
          [expr {[ord::dbu_to_microns [$box xMax]] + $pitch}] \
          [expr {[ord::dbu_to_microns [$box yMax]] + $pitch}]]
      }
    }
  }

  set file [open $lef_file]
  set text [read $file]
  close $file

  set start [string first "\n  OBS" $text]
  if {$start < 0} {
    error "$lef_file has no obstructions"
  }
  set head [string range $text 0 $start-1]
  set text [string range $text $start end]
  dict for {layer boxes} $windows {
    set pattern "(LAYER $layer ;\\s*\\n\\s*RECT)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s*;"
    if {![regexp $pattern $text whole layer_line x1 y1 x2 y2]} {
      error "$lef_file has no single obstruction on $layer"
    }
    set boxes [lsort -real -index 0 $boxes]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    foreach box $boxes {
      if {[lindex $box 2] > [expr {$y1 + 5.0}] || [lindex $box 0] < $x1} {
        error "pin window [join $box] on $layer is not on the south edge"
      }
    }
    set rects [list [list $x1 $top $x2 $y2]]
    set left $x1
    foreach box $boxes {
      lassign $box from to
      if {$from > $left} {
        lappend rects [list $left $y1 $from $top]
      }
      set left [expr {max($left, $to)}]
    }
    lappend rects [list $left $y1 $x2 $top]
    set lines [lmap rect $rects {format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect}]
    set text [string replace $text [string first $whole $text] \
      [expr {[string first $whole $text] + [string length $whole] - 1}] \
      "LAYER $layer ;\n[join $lines \n]"]
  }

  set file [open $lef_file w]
  puts -nonewline $file $head$text
  close $file
}
