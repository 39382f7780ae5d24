# Metal-only ECO with spare cells

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start_time [clock milliseconds]
set step_time $start_time

proc report_step {label} {
  set now [clock milliseconds]
  puts [format "metal: %s, %.1f s (%.1f s in all)" $label \
    [expr {($now - $::step_time) / 1000.0}] [expr {($now - $::start_time) / 1000.0}]]
  set ::step_time $now
}

# Read the database
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time with the extracted parasitics of the sign-off run, one file a corner
set parasitics $::env(METAL_ECO_PARASITICS)
foreach {corner name} {slow SS fast FF} {
  set spef $parasitics/$name.spef
  if {![file exists $spef]} {
    error "metal: $spef does not exist"
  }
  log_cmd read_spef -corner $corner $spef
}

# Read the constraints after the parasitics, as the recovery does
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts [format "metal: before the fix, setup %+.1f ps, hold %+.1f ps (func, sign-off parasitics)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_step "database and parasitics read"

# Note every cell's master, place and orientation
set cells_before {}
set fillers_before 0
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers_before
  }
}

# Patch commands
# A patch names cells and nets as the database does, and asks for spares by
# kind: the master's name up to its drive strength, for example NAND2, INV or
# SDFH.
proc cell_kind {master_name} {
  if {[regexp {^([A-Za-z0-9]+?)x(p?[0-9])} $master_name -> kind]} {
    return $kind
  }
  return $master_name
}

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no cell $name"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_cell $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $name has no pin $pin"
  }
  return $iterm
}

proc center {name} {
  set box [[find_cell $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance between two cells, or from a cell to the center of several, along
# x plus y (um)
proc distance {name near} {
  lassign [center $name] x y
  set near_x 0
  set near_y 0
  foreach other $near {
    lassign [center $other] other_x other_y
    incr near_x $other_x
    incr near_y $other_y
  }
  set count [llength $near]
  return [expr {(abs($x - $near_x / $count) + abs($y - $near_y / $count)) / double($::dbu)}]
}

# Find a register by its RTL name, for example u_sequencer/state[2]
proc register {rtl_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} name
    if {$name eq $rtl_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "metal: register $rtl_name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

# List the cells of a kind whose names begin with a prefix
proc cells_of_kind {kind prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $prefix* [$inst getName]] && [cell_kind [[$inst getMaster] getName]] eq $kind} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc pin_net {name pin} {
  set net [[find_iterm $name $pin] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Loads of a net as {cell pin} pairs
proc loads {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal: no net $net_name"
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# Worst setup slack through a pin at the slow corner (ps)
proc setup_slack {name pin} {
  set sta_pin [sta::find_pin "$name/$pin"]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    error "metal: timing has no pin $name/$pin"
  }
  set slack [sta::pin_property $sta_pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

# Tell whether a pin sits on a tie cell's net, and at which level
proc tie_level {name pin} {
  set net [[find_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  switch [cell_kind [[[$driver getInst] getMaster] getName]] {
    TIELO {return low}
    TIEHI {return high}
  }
  return ""
}

# Take the nearest free spare of a kind, free meaning every input still on
# its tie and every output open
set spares_used {}
proc spare {kind near} {
  set best ""
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [dict exists $::spares_used $name]
        || [cell_kind [[$inst getMaster] getName]] ne $kind} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [tie_level $name [[$iterm getMTerm] getName]] eq ""} {
        set free 0
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set spare_distance [distance $name $near]
    if {$spare_distance < $best_distance} {
      set best $name
      set best_distance $spare_distance
    }
  }
  if {$best eq ""} {
    error "metal: no free $kind spare"
  }
  dict set ::spares_used $best [list $kind $best_distance [join $near " "]]
  puts [format "metal: spare %s (%s) for %s, %.1f um away" $best \
    [[[find_cell $best] getMaster] getName] [join $near " "] $best_distance]
  return $best
}

# Make a net of the fix, with a number added if the name is taken
proc new_net {stem} {
  set name $stem
  set index 0
  while {[$::block findNet $name] ne "NULL"} {
    set name ${stem}_[incr index]
  }
  odb::dbNet_create $::block $name
  dict set ::nets_touched $name 1
  return $name
}

# Move a pin onto a net, noting both nets as touched
# Spares are dont_touch, which odb's connect refuses (ODB-0370), so the flag
# is lifted for the edit and set again after it.
set nets_touched {}
set pins_changed 0
proc connect {name pin net_name} {
  set inst [find_cell $name]
  set iterm [find_iterm $name $pin]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal: no net $net_name"
  }
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::nets_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set ::nets_touched $net_name 1
  incr ::pins_changed
}

# Find the clock leaf for a new sink: the leaf net of the flop nearest to it
# behind the same clock gate or port as a reference flop, through buffers
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[cell_kind [[$inst getMaster] getName]] ne "BUF"} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc clock_leaf {name reference} {
  set source [clock_source [[find_iterm $reference CLK] getNet]]
  set best ""
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    set flop [$inst getName]
    if {![[$inst getMaster] isSequential] || [string match spare_* $flop]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set flop_distance [distance $flop [list $name]]
    if {$flop_distance < $best_distance && [clock_source [$clock getNet]] eq $source} {
      set best [[$clock getNet] getName]
      set best_distance $flop_distance
    }
  }
  if {$best eq ""} {
    error "metal: no clock leaf behind $source"
  }
  puts [format "metal: clock leaf %s (from %s) for %s, nearest sink %.1f um away" $best $source $name $best_distance]
  return $best
}

# Start incremental routing before the edits
source $::env(FASTROUTE_TCL)
global_route -start_incremental
report_step "incremental global route started"

# Apply the patch
set patch $::env(METAL_ECO_PATCH)
puts "metal: applying $patch"
source $patch
report_step "patch applied, $pins_changed pins moved"

# Check that every cell stayed, with its master and place, fill too
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed "$name is new"
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
    lappend changed "$name changed from [dict get $cells_before $name]"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  lappend changed "[expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
  puts "metal: [join [lrange $changed 0 9] "\nmetal: "]"
  error "metal: a metal-only fix must keep every cell as it is"
}

# Check that every spare taken now drives a load
foreach name [dict keys $spares_used] {
  set driving 0
  foreach iterm [[find_cell $name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set driving 1
    }
  }
  if {!$driving} {
    error "metal: spare $name was taken but drives nothing"
  }
}

# Remove the wires of every touched net
set rerouted 0
foreach net_name [lsort [dict keys $nets_touched]] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  set state unrouted
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
    set state rerouted
  }
  puts [format "metal: net %-40s %-8s %3d pins" $net_name $state \
    [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
}
puts "metal: [dict size $nets_touched] nets touched, $rerouted of them had wires"

# Clear the cells on whose pins an earlier attempt's router stopped
# On a routed block the router can stop on a pin without access point
# (DRT-1231) on a net that the fix did not touch. A second route in the same
# session left shorts (r17), so make starts the stage again, and the wires of
# that cell's nets are removed as well.
set blocked_file $::env(REPORTS_DIR)/metal_eco_blocked_cells.txt
if {[file exists $blocked_file]} {
  set in [open $blocked_file]
  foreach blocked_name [split [string trim [read $in]] \n] {
    foreach iterm [[find_cell $blocked_name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set nets_touched [$net getName] 1
        incr rerouted
        puts "metal: net [$net getName] of $blocked_name routed again, after an earlier attempt"
      }
    }
  }
  close $in
}

# Route the touched nets
global_route -end_incremental
report_step "global route"

# Take the flow's detailed routing settings
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}

# Route, and note the cell of a pin without access point for the next attempt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_route_drc.rpt -verbose 1 {*}$route_args} message]
set route_output [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+)/[^/\s]+ does not have access point} $route_output -> blocked_name]} {
    set out [open $blocked_file a]
    puts $out $blocked_name
    close $out
    puts "metal: the router stopped on a pin of $blocked_name, written to $blocked_file for the next attempt"
  }
  error $message
}
report_step "detailed route"

# Check antennas without repair, because a diode is a new cell
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas.log]
puts "metal: $antennas antenna violations"
if {![design_is_routed]} {
  error "metal: the design has unrouted nets"
}

# Count the fill again
set fillers_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers_after
  }
}
if {$fillers_after != $fillers_before} {
  error "metal: $fillers_before filler cells before the fix, $fillers_after after"
}

# Summarize the spares used
puts "metal: spares used"
puts [format "metal:   %-24s %-6s %-20s %9s  %s" spare kind master "away (um)" "logic"]
dict for {name use} $spares_used {
  lassign $use kind away near
  puts [format "metal:   %-24s %-6s %-20s %9.1f  %s" $name $kind [[[find_cell $name] getMaster] getName] $away $near]
}
puts "metal: [dict size $spares_used] spares, $pins_changed pins moved, [dict size $nets_touched] nets routed\
  ($rerouted of them routed again), $fillers_after filler cells kept"

# Write the database with the start's constraints
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
report_step "written $::env(RESULTS_DIR)/6_1_fill.odb"
