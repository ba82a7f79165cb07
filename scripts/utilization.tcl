set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
set engine_build [expr {[info exists ::env(ENGINE_BUILD)] ? $::env(ENGINE_BUILD) : "build/slice_engine"}]
source flow/settings.tcl
source flow/$level/settings.tcl

proc fail {figure reason} {
  global level
  puts "FAIL utilization.$level $figure $reason"
  exit 1
}

proc open_database {path} {
  if {![file readable $path]} {
    fail - "missing $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail - "$path: $message"
  }
  return [[$db getChip] getBlock]
}

# standard cells and memories, fill and decap (CORE SPACER) left out; a hardened block counts with its contents
proc contents {block {blocks {}}} {
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $blocks $name]} {
      set area [expr {$area + [dict get $blocks $name]}]
    } elseif {[$master getType] in {CORE CORE_ANTENNACELL} || [$master isBlock]} {
      if {[$master isBlock] && [string match slice_engine* $name]} {
        fail - "no contents for the block [$inst getName]"
      }
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }
  return $area
}

# the L is the outline box less the notch
lassign $outline_box x1 y1 x2 y2
set outline [expr {($x2 - $x1) * ($y2 - $y1)}]
if {[info exists notch]} {
  lassign $notch x1 y1 x2 y2
  set outline [expr {$outline - ($x2 - $x1) * ($y2 - $y1)}]
}

set figures {}
foreach stage {4_pdn 5_place 6_final} {
  set blocks {}
  if {$level eq "similaun_tr"} {
    dict set blocks slice_engine [contents [open_database $engine_build/$stage.odb]]
  }
  set used [contents [open_database $build/$stage.odb] $blocks]
  dict set figures $stage [expr {$used / $outline}]
  puts [format "%s: %.0f of %.0f um2" $stage $used $outline]
}

set start [dict get $figures 4_pdn]
set placed [dict get $figures 5_place]
set final [dict get $figures 6_final]
set figure [format "start=%.2f%%,placed=%.2f%%,final=%.2f%%" [expr {100 * $start}] [expr {100 * $placed}] [expr {100 * $final}]]

# the specification gives the starting utilization as 52%, to two figures, so a start that rounds to 52% meets it
# (doc/plan.rst, section Outline at RTL freeze)
if {$level eq "similaun_tr" && ($start >= 0.525 || $start < 0.515)} {
  fail $figure "start outside 51.5% to 52.5%"
}
if {$final > $max_outline_utilization} {
  fail $figure [format "final above %.0f%%" [expr {100 * $max_outline_utilization}]]
}
puts "PASS utilization.$level $figure"
