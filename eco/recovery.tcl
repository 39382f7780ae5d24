# Vt recovery on the closed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Keep at least this much setup slack at SS and hold slack at FF on the
# sign-off parasitics, to cover the gap between this session's timing and
# sign-off's (ps)
set setup_margin 10.0
set hold_margin 5.0

# Pick the mode
# OpenSTA can't hold both modes' constraints in one session, because the
# sign-off helper refuses a second input delay on a port with a reference pin.
# The func session raises the cells and writes the database, and the shift
# session reads that database, times it in shift mode and lowers any raised
# cell again that a shift path needs.
set mode func
if {[info exists ::env(RECOVERY_MODE)]} {
  set mode $::env(RECOVERY_MODE)
}
if {$mode ni {func shift}} {
  error "recovery: unknown mode $mode"
}
set swap_list $::env(REPORTS_DIR)/vt_swaps.txt
puts "recovery: $mode mode"

# Read the database
if {$mode eq "func"} {
  log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
} else {
  log_cmd read_db $::env(RESULTS_DIR)/6_1_fill.odb
}
set db [ord::get_db]
set block [ord::get_db_block]

# Time with the extracted parasitics of the sign-off run, one file a corner
set parasitics $::env(RECOVERY_PARASITICS)
foreach {corner name} {slow SS fast FF} {
  set spef $parasitics/$name.spef
  if {![file exists $spef]} {
    error "recovery: $spef does not exist"
  }
  log_cmd read_spef -corner $corner $spef
}

# Read the constraints after the parasitics
# The port delays refer to the register nearest the mean clock arrival, which
# the sign-off helper picks on the clock wires it sees. Read ahead of the
# parasitics, the choice moved the worst setup by 9 ps against sign-off's.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Worst slack of one corner (ps)
proc worst_slack {delay corner} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

proc report_slack {label} {
  global mode
  puts [format "recovery: %-6s %s setup %+.1f ps at SS, hold %+.1f ps at FF" \
    $label $mode [worst_slack max slow] [worst_slack min fast]]
}

# Put the start masters back in shift mode, for the start figures
# The cells that the func session raised go up again below, under the shift
# mode's paths.
set swaps {}
if {$mode eq "shift"} {
  if {![file exists $swap_list]} {
    error "recovery: $swap_list does not exist, run the func mode first"
  }
  set file [open $swap_list]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} {
      lassign $line name from to
      lappend swaps $name $to
      [$block findInst $name] swapMaster [$db findMaster $from]
    }
  }
  close $file
}

# Note the start
# Slew and capacitance violations are counted too, because a weaker driver
# can break them on a long net.
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set start_slew [sta::max_slew_violation_count]
set start_cap [sta::max_capacitance_violation_count]
puts [format "recovery: start %s setup %+.1f ps, hold %+.1f ps, %d slew and %d capacitance violations" \
  $mode $start_setup $start_hold $start_slew $start_cap]

# A start below the margin is kept, never made worse
set setup_floor [expr {min($setup_margin, $start_setup)}]
set hold_floor [expr {min($hold_margin, $start_hold)}]
puts [format "recovery: floors setup %+.1f ps, hold %+.1f ps" $setup_floor $hold_floor]

# Note every cell's master and place and every net's wire
set masters_before {}
set places_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [list {*}[$inst getOrigin] [$inst getOrient]]
}
proc wire_size {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire count] [$wire length]]
}
set wires_before {}
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_size $net]
}

proc flavor {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> suffix]} {
    return [dict get {SL SLVT L LVT R RVT} $suffix]
  }
  return ""
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

# Count the cells of each Vt
# Fill, decap and tap cells are physical only, so they stay out of the mix.
proc vt_mix {} {
  global block
  set counts [dict create SLVT 0 LVT 0 RVT 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set vt [flavor [$master getName]]
    if {$vt ne ""} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc format_mix {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set text {}
  dict for {vt count} $counts {
    lappend text [format "%s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
  }
  return [join $text ", "]
}

# Timing check after each batch
proc timing_holds {} {
  global setup_floor hold_floor start_slew start_cap
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$setup < $setup_floor || $hold < $hold_floor} {
    return 0
  }
  return [expr {[sta::max_slew_violation_count] <= $start_slew
    && [sta::max_capacitance_violation_count] <= $start_cap}]
}

# Find the cells on the paths below the floors, with the other loads of their
# nets, whose input capacitance also moves those paths
# The bound sits just under the floor, or a start path that sets the floor
# would count as failing.
proc cells_on_failing_paths {} {
  global setup_floor hold_floor
  set found {}
  foreach {delay floor} [list max $setup_floor min $hold_floor] {
    foreach path_end [find_timing_paths -path_delay $delay -slack_max [expr {$floor - 0.01}] \
                        -group_path_count 200 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[sta::Pin_is_top_level_port $pin]} {
          continue
        }
        dict set found [[sta::sta_to_db_inst [sta::Pin_instance $pin]] getName] 1
        if {[sta::Pin_is_driver $pin]} {
          foreach load [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            dict set found [[$load getInst] getName] 1
          }
        }
      }
    }
  }
  return $found
}

# Swap a batch, keep it if timing holds, else lower the cells on the failing
# paths, and split what is left in halves when that is not enough
proc swap_masters {swaps} {
  global block db
  foreach {name master} $swaps {
    [$block findInst $name] swapMaster [$db findMaster $master]
  }
}

proc raise_batch {swaps} {
  global batch_start rejected
  swap_masters $swaps
  if {[timing_holds]} {
    return [expr {[llength $swaps] / 2}]
  }

  # Lower the cells on the failing paths
  for {set round 0} {$round < 4} {incr round} {
    set failing [cells_on_failing_paths]
    set kept {}
    set lowered {}
    foreach {name master} $swaps {
      if {[dict exists $failing $name]} {
        lappend lowered $name [dict get $batch_start $name]
        dict set rejected $name 1
      } else {
        lappend kept $name $master
      }
    }
    if {[llength $lowered] == 0} {
      break
    }
    swap_masters $lowered
    set swaps $kept
    if {[llength $swaps] == 0 || [timing_holds]} {
      return [expr {[llength $swaps] / 2}]
    }
  }

  # Split what is left
  set old {}
  foreach {name master} $swaps {
    lappend old $name [dict get $batch_start $name]
  }
  swap_masters $old
  if {[llength $swaps] == 2} {
    dict set rejected [lindex $swaps 0] 1
    return 0
  }
  set half [expr {[llength $swaps] / 4 * 2}]
  set kept [raise_batch [lrange $swaps 0 [expr {$half - 1}]]]
  incr kept [raise_batch [lrange $swaps $half end]]
  return $kept
}

proc raise_all {swaps label} {
  global batch_size batch_start
  set done 0
  set total [expr {[llength $swaps] / 2}]
  set batch 0
  while {$done < $total} {
    set slice [lrange $swaps [expr {2 * $done}] [expr {2 * ($done + $batch_size) - 1}]]
    set count [expr {[llength $slice] / 2}]
    set batch_start {}
    foreach {name master} $slice {
      dict set batch_start $name [[[$::block findInst $name] getMaster] getName]
    }
    set kept [raise_batch $slice]
    incr done $count
    incr batch
    puts [format "recovery: %s batch %d, %d of %d cells kept, %d of %d tried, setup %+.1f ps, hold %+.1f ps" \
      $label $batch $kept $count $done $total \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    # Grow the batch while whole batches pass, and shrink it when they don't
    if {$kept == $count} {
      set batch_size [expr {min(2 * $batch_size, 3200)}]
    } else {
      set batch_size [expr {max($batch_size / 2, 100)}]
    }
  }
}

# Find the next Vt of a cell: the same cell at a higher threshold, with the
# same size and pins
set next_suffix {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set higher {}
proc higher_master {master} {
  global db next_suffix higher
  set name [$master getName]
  if {![dict exists $higher $name]} {
    dict set higher $name [find_higher_master $master]
  }
  return [dict get $higher $name]
}

proc find_higher_master {master} {
  global db next_suffix
  set name [$master getName]
  if {![regexp {^(.*)(_ASAP7_75t_(?:SL|L))$} $name -> base suffix]} {
    return ""
  }
  set target [$db findMaster $base[dict get $next_suffix $suffix]]
  if {$target eq "NULL"
      || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]
      || [llength [get_lib_cells -quiet */[$target getName]]] == 0} {
    return ""
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  set target_pins {}
  foreach mterm [$target getMTerms] {
    lappend target_pins [$mterm getName]
  }
  if {[lsort $pins] ne [lsort $target_pins]} {
    return ""
  }
  return [$target getName]
}

# Worst setup slack through each cell that can go one Vt up, in order
# Cells that drive a clock net, macros, physical cells, dont_touch cells and
# the scan lockup latches, which only the shift mode times, stay as they are.
proc candidates {} {
  global block rejected
  set found {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[dict exists $rejected $name] || [string match scan_lockup_* $name] || [$inst isDoNotTouch]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [flavor [$master getName]] ni {SLVT LVT}} {
      continue
    }
    set target [higher_master $master]
    if {$target eq ""} {
      continue
    }
    set slack 1e30
    set clock 0
    set pins [$cell pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::is_clock $pin]} {
        if {[sta::pin_direction $pin] eq "output"} {
          set clock 1
          break
        }
        continue
      }
      set pin_slack [sta::pin_property $pin slack_max]
      if {[string is double -strict $pin_slack]} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
    $pins finish
    if {!$clock} {
      lappend found [list $name $target $slack]
    }
  }
  return [lsort -real -index 2 $found]
}

set rejected {}
set mix_before [vt_mix]
report_slack before

if {$mode eq "func"} {
  # Raise cells in order of the worst slack through them, one Vt per pass
  foreach pass {1 2} {
    set batch_size 200
    set swaps {}
    set skipped 0
    foreach candidate [candidates] {
      lassign $candidate name target slack
      if {$slack > $setup_floor} {
        lappend swaps $name $target
      } else {
        dict set rejected $name 1
        incr skipped
      }
    }
    puts "recovery: pass $pass, [expr {[llength $swaps] / 2}] cells to try, $skipped without slack"
    raise_all $swaps "pass $pass"
  }
} else {
  set batch_size 200
  puts "recovery: [expr {[llength $swaps] / 2}] cells raised in func mode"
  raise_all $swaps "shift"
}

# Check that no cell moved and no wire changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    puts "recovery: $name is new"
    incr moved
  } elseif {[dict get $places_before $name] ne [list {*}[$inst getOrigin] [$inst getOrient]]} {
    puts "recovery: $name moved from [dict get $places_before $name]"
    incr moved
  }
}
set rewired 0
foreach net [$block getNets] {
  if {![dict exists $wires_before [$net getName]] || [dict get $wires_before [$net getName]] ne [wire_size $net]} {
    puts "recovery: net [$net getName] has new wires"
    incr rewired
  }
}
puts "recovery: $moved cells moved or added, $rewired nets with new wires"
if {$moved || $rewired} {
  error "recovery: a Vt swap must keep every cell and wire"
}

# Summarize the swaps by threshold and unit
set by_change [dict create "SLVT->LVT" 0 "LVT->RVT" 0 "SLVT->RVT" 0]
set by_unit {}
set unit_change {}
set file [open $swap_list.new w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set from [dict get $masters_before $name]
  set to [[$inst getMaster] getName]
  if {$from ne $to} {
    set change "[flavor $from]->[flavor $to]"
    dict incr by_change $change
    dict incr by_unit [unit_of $name]
    dict incr unit_change [list [unit_of $name] $change]
    puts $file [list $name $from $to]
  }
}
close $file
file rename -force $swap_list.new $swap_list

puts "recovery: cells raised by threshold"
dict for {change count} $by_change {
  puts [format "recovery:   %-10s %6d" $change $count]
}
puts "recovery: cells raised by unit"
puts [format "recovery:   %-20s %9s %9s %9s %7s" unit SLVT->LVT LVT->RVT SLVT->RVT total]
foreach unit [lsort [dict keys $by_unit]] {
  set row {}
  foreach change {SLVT->LVT LVT->RVT SLVT->RVT} {
    lappend row [expr {[dict exists $unit_change [list $unit $change]] ? [dict get $unit_change [list $unit $change]] : 0}]
  }
  puts [format "recovery:   %-20s %9d %9d %9d %7d" $unit {*}$row [dict get $by_unit $unit]]
}
puts "recovery: Vt mix before: [format_mix $mix_before]"
puts "recovery: Vt mix after:  [format_mix [vt_mix]]"
report_slack after

# Write the database
# The flow's constraints of the start database stay as they are.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {$mode eq "func"} {
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
puts "recovery: written $::env(RESULTS_DIR)/6_1_fill.odb"
