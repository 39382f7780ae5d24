# Hold gap tables

proc fail {message} {
  puts stderr "hold gap: $message"
  exit 1
}

if {$argc != 2} {
  fail "usage: tclsh hold_gap_tables.tcl HOLD_GAP_TSV SIGNOFF_TIMING_DIR"
}
lassign $argv flow_file timing_dir
set corners {slow SS fast FF}
set modes {func shift}
set classes {"scan link" "register data" "SRAM input" "clock gate enable" "output port"}
set decisive 30.0

# Read the flow's slacks
if {![file readable $flow_file]} {
  fail "cannot read $flow_file"
}
set flow {}
set flow_classes {}
set unit ""
set stream [open $flow_file]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    database - constraints - parasitics {
      puts "hold gap: flow [lindex $fields 0] [lindex $fields 1]"
    }
    unit {
      set unit [lindex $fields 1]
    }
    endpoint {
      if {[llength $fields] != 7} {
        fail "$flow_file:$number: [llength $fields] fields, not 7"
      }
      lassign $fields kind name class slow_slack slow_start fast_slack fast_start
      if {$class ni $classes && $class ne "other"} {
        fail "$flow_file:$number: unknown class $class"
      }
      dict set flow_classes $name $class
      foreach {corner slack start} [list slow $slow_slack $slow_start fast $fast_slack $fast_start] {
        if {$slack eq "-"} {
          continue
        }
        if {![string is double -strict $slack]} {
          fail "$flow_file:$number: slack $slack is no number"
        }
        dict set flow $corner $name [list $slack $start]
      }
    }
    default {
      fail "$flow_file:$number: cannot parse: $line"
    }
  }
}
close $stream
if {$unit ne "ps"} {
  fail "$flow_file gives no unit ps"
}
foreach {corner label} $corners {
  if {![dict exists $flow $corner]} {
    fail "$flow_file has no slack at the $corner corner"
  }
  puts "hold gap: flow $label, [dict size [dict get $flow $corner]] endpoints"
}

# Read sign-off's hold slacks of every mode
# Slacks are in ns. A hold line of a kind not known here stops the run, so
# that no check is dropped unseen.
set signoff {}
foreach mode $modes {
  foreach {corner label} $corners {
    set file [file join $timing_dir $mode $label sta.tsv]
    if {![file readable $file]} {
      fail "cannot read $file"
    }
    set stream [open $file]
    set number 0
    set count 0
    while {[gets $stream line] >= 0} {
      incr number
      if {![string match "slack\tmin\t*" $line]} {
        continue
      }
      set fields [split $line \t]
      if {[llength $fields] != 7} {
        fail "$file:$number: [llength $fields] fields, not 7"
      }
      lassign $fields kind side check port slack endpoint startpoint
      if {$check ni {hold "output hold"} || $port ni {0 1} || ![string is double -strict $slack] || $endpoint eq ""} {
        fail "$file:$number: cannot parse: $line"
      }
      set slack [expr {1000.0 * $slack}]
      set key [list $mode $label]
      if {![dict exists $signoff $key $endpoint] || $slack < [lindex [dict get $signoff $key $endpoint] 0]} {
        dict set signoff $key $endpoint [list $slack $startpoint]
      }
      incr count
    }
    close $stream
    if {$count == 0} {
      fail "$file has no hold slack"
    }
    puts "hold gap: sign-off $mode $label, $count hold lines, [dict size [dict get $signoff [list $mode $label]]] endpoints"
  }
}

# Sort a sign-off endpoint into its class by name
proc name_class {name} {
  if {[string first / $name] < 0} {
    return "output port"
  }
  switch -- [file tail $name] {
    SI {return "scan link"}
    D {return "register data"}
    ENA {return "clock gate enable"}
  }
  return "SRAM input"
}

proc percentile {sorted fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

# Print one row of the distribution
proc gap_row {label gaps} {
  if {[llength $gaps] == 0} {
    return [format "%-20s %7d %8s %8s %8s %8s %8s %8s" $label 0 - - - - - -]
  }
  set sorted [lsort -real $gaps]
  set row [format "%-20s %7d %8.1f" $label [llength $sorted] [lindex $sorted 0]]
  foreach fraction {0.5 0.9 0.99 0.999} {
    append row [format " %8.1f" [percentile $sorted $fraction]]
  }
  append row [format " %8.1f" [lindex $sorted end]]
  return $row
}

proc gap_table {title rows} {
  set header [format "%-20s %7s %8s %8s %8s %8s %8s %8s" class count min median p90 p99 p99.9 max]
  set rule [string repeat - [string length $header]]
  puts ""
  puts $title
  puts $rule
  puts $header
  puts $rule
  foreach {label gaps} $rows {
    if {$label eq "all"} {
      puts $rule
    }
    puts [gap_row $label $gaps]
  }
  puts $rule
}

# Join the flow with the worst sign-off mode at each corner
foreach {corner label} $corners {
  set flow_slacks [dict get $flow $corner]
  set worst {}
  set choice {}
  foreach endpoint [lsort -unique [concat [dict keys [dict get $signoff [list func $label]]] \
      [dict keys [dict get $signoff [list shift $label]]]]] {
    set picked ""
    foreach mode $modes {
      set key [list $mode $label]
      if {![dict exists $signoff $key $endpoint]} {
        continue
      }
      set entry [dict get $signoff $key $endpoint]
      if {$picked eq "" || [lindex $entry 0] < [lindex [dict get $worst $endpoint] 0]} {
        set picked $mode
        dict set worst $endpoint $entry
      } elseif {[lindex $entry 0] == [lindex [dict get $worst $endpoint] 0]} {
        set picked both
      }
    }
    set present [expr {[dict exists $signoff [list func $label] $endpoint] + 2 * [dict exists $signoff [list shift $label] $endpoint]}]
    if {$present == 3} {
      set how [dict get {func "func worse" shift "shift worse" both "equal"} $picked]
    } else {
      set how [dict get {1 "func only" 2 "shift only"} $present]
    }
    dict incr choice $how
  }

  set gaps {}
  set decisive_gaps {}
  set mode_gaps {}
  set same_start 0
  set matched {}
  dict for {endpoint entry} $flow_slacks {
    if {![dict exists $worst $endpoint]} {
      continue
    }
    lassign $entry flow_slack flow_start
    lassign [dict get $worst $endpoint] signoff_slack signoff_start
    set gap [expr {$flow_slack - $signoff_slack}]
    set class [dict get $flow_classes $endpoint]
    dict lappend gaps $class $gap
    dict lappend gaps all $gap
    if {$signoff_slack < $decisive} {
      dict lappend decisive_gaps $class $gap
      dict lappend decisive_gaps all $gap
      lappend matched [list $gap $endpoint $flow_slack $signoff_slack]
    }
    foreach mode $modes {
      if {[dict exists $signoff [list $mode $label] $endpoint]} {
        dict lappend mode_gaps $mode [expr {$flow_slack - [lindex [dict get $signoff [list $mode $label] $endpoint] 0]}]
      }
    }
    if {$flow_start eq $signoff_start} {
      incr same_start
    }
  }
  if {![dict exists $gaps all]} {
    fail "$label: no flow endpoint matches a sign-off endpoint"
  }
  set total [llength [dict get $gaps all]]
  puts ""
  puts "hold gap: $label, $total endpoints matched, $same_start of them with the same worst startpoint"
  set counts {}
  dict for {how count} $choice {
    lappend counts "$how $count"
  }
  puts "hold gap: $label, sign-off modes: [join $counts {, }]"

  # Count the endpoints on one side only
  foreach {side names others} [list flow [dict keys $flow_slacks] $worst sign-off [dict keys $worst] $flow_slacks] {
    set missing {}
    foreach name $names {
      if {![dict exists $others $name]} {
        set class [expr {$side eq "flow" ? [dict get $flow_classes $name] : [name_class $name]}]
        dict lappend missing $class $name
      }
    }
    if {[dict size $missing] == 0} {
      puts "hold gap: $label, every $side endpoint matched"
    }
    dict for {class names} $missing {
      puts "hold gap: $label, [llength $names] $class endpoints on the $side side only: [lrange $names 0 3]"
    }
  }

  set rows {}
  set decisive_rows {}
  foreach class [concat $classes other all] {
    if {$class eq "other" && ![dict exists $gaps other]} {
      continue
    }
    lappend rows $class [expr {[dict exists $gaps $class] ? [dict get $gaps $class] : {}}]
    lappend decisive_rows $class [expr {[dict exists $decisive_gaps $class] ? [dict get $decisive_gaps $class] : {}}]
  }
  gap_table "Hold gap at $label, flow minus sign-off (ps), every matched endpoint" $rows
  gap_table "Hold gap at $label, endpoints below $decisive ps at sign-off" $decisive_rows
  set mode_rows {}
  foreach mode $modes {
    lappend mode_rows "$mode alone" [dict get $mode_gaps $mode]
  }
  gap_table "Hold gap at $label against each sign-off mode alone" $mode_rows

  # List the most optimistic of the endpoints below the limit
  puts ""
  puts "Largest gaps at $label below $decisive ps at sign-off (ps): gap, flow, sign-off, endpoint"
  foreach entry [lrange [lsort -real -decreasing -index 0 $matched] 0 9] {
    lassign $entry gap endpoint flow_slack signoff_slack
    puts [format "  %7.1f %7.1f %7.1f  %s" $gap $flow_slack $signoff_slack $endpoint]
  }
}
