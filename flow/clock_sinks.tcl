# registers below a clock net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  set open [list $net]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master] || $master eq "sg13g2_slgcp_1"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend open [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
