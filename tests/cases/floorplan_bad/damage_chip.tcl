# a placed chip with four faults the floorplan check must find: the first lockup latch bypassed, the second
# clocked from another tree, a row laid across the first macro, and the two supply pads at the top of the west
# side in each other's place
read_db $::env(DATABASE)
set block [ord::get_db_block]

set latches [lsort [lmap inst [$block getInsts] {
  expr {[string match sg13g2_dllrq* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $latches] < 2} {
  error "fewer than two lockup latches in $::env(DATABASE)"
}

set bypassed [$block findInst [lindex $latches 0]]
set data [[$bypassed findITerm D] getNet]
set out [[$bypassed findITerm Q] getNet]
foreach load [$out getITerms] {
  if {[$load isInputSignal]} {
    $load disconnect
    $load connect $data
  }
}
puts "bypassed [$bypassed getName]"

set moved [$block findInst [lindex $latches 1]]
set gate [$moved findITerm GATE_N]
set own [$gate getNet]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [$clock getNet] ne $own} {
    $gate disconnect
    $gate connect [$clock getNet]
    puts "[$moved getName] now clocked from [[$clock getNet] getName]"
    break
  }
}

set macro [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}] 0]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set box [$macro getBBox]
set sites [expr {[$box getDX] / [$site getWidth]}]
odb::dbRow_create $block ROW_ACROSS_MACRO $site [$box xMin] [$box yMin] R0 HORIZONTAL $sites [$site getWidth]
puts "row ROW_ACROSS_MACRO laid across [$macro getName]"

set die [$block getDieArea]
set west_supplies {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "PAD_POWER" && [$box getDX] > [$box getDY] && [$box xMax] < [$die xMax] / 2} {
    lappend west_supplies [list [$box yMin] $inst]
  }
}
lassign [lmap item [lrange [lsort -integer -decreasing -index 0 $west_supplies] 0 1] {lindex $item 1}] top next
set top_place [$top getLocation]
set next_place [$next getLocation]
foreach {inst place} [list $top $next_place $next $top_place] {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$place
  $inst setPlacementStatus $status
}
puts "supply pads [$top getName] and [$next getName] swapped"

write_db $::env(DAMAGED)
