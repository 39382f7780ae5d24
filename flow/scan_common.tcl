# Scan chain helpers

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
}

# Follow a clock net back through clock gates and buffers to its port
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set upstream NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match ICG* $cell]} {
        set upstream [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        set upstream [[$inst findITerm A] getNet]
      }
    }
    set net $upstream
  }
  return ""
}
