# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Read the constraints with the built tree, ahead of the parasitics, because
# a load set after read_spef is timed wrongly
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)

# Time with the extracted parasitics of the sign-off run, one file a corner
set parasitics $::env(ECO_PARASITICS)
foreach {corner names} {slow {SS WC slow} fast {FF BC fast}} {
  set spef ""
  foreach name $names {
    if {[file exists $parasitics/$name.spef]} {
      set spef $parasitics/$name.spef
      break
    }
  }
  if {$spef eq ""} {
    error "ECO: no $corner parasitics in $parasitics"
  }
  puts "ECO: $corner corner from $spef"
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Note every cell's master and place and every net's pins before the repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair setup and hold with the routed wires of untouched nets
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Bar the cells that the flow's stages bar. load_design applies no dont-use
# list, so without this the repair below took the kit's delay cells as
# buffers: r15 split a scan-enable net with an HB1xp67, whose new wire then
# had 379 ps of slew at SS in sign-off, and r14's ECO buffer drove 24.3 fF
# against a 23.0 fF limit. The hold cells are freed again after it.
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew and capacitance on these wires first. Before routing, the flow's
# wire estimates let a few high-fanout nets through that the extracted wires
# put over the slew limit (r08: 35 pins of two nets in the command queue at
# SS). The 10% margin keeps the new wires inside the limit after extraction.
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Repair hold only where it misses. The routed block meets hold at sign-off,
# and at the flow's 15 ps margin the r08 ECO added 518 hold buffers and lost
# 3 ps of setup on an input path.
set ::env(HOLD_SLACK_MARGIN) 0
source [file join [file dirname [info script]] hold_cells.tcl]
repair_timing_helper

# Legalize new and resized cells around the others, which stay where they are
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Remove the wires of every net whose pins changed or moved
set touched_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
    dict set touched_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $nets_before [$net getName]]
    || [dict get $nets_before [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $touched_cells] cells added, resized or moved, $rerouted nets to reroute"

# Clear the cells on whose pins an earlier attempt's router stopped
# On a routed block the router can stop on a pin that has no access point
# (DRT-1231, r17: the scan enable pin of a register). A second route in the
# same session then kept 68 shorts, so the stage starts again with the wires
# of that cell's nets removed as well.
set blocked_file $::env(REPORTS_DIR)/eco_blocked_cells.txt
if {[file exists $blocked_file]} {
  set in [open $blocked_file]
  foreach blocked_name [split [string trim [read $in]] \n] {
    set blocked [$block findInst $blocked_name]
    if {$blocked eq "NULL"} {
      error "ECO: no cell $blocked_name, listed in $blocked_file"
    }
    set cleared 0
    foreach iterm [$blocked getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "ECO: $cleared nets of $blocked_name to reroute, after an earlier attempt"
  }
  close $in
}

# Route the changed nets
global_route -end_incremental
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
set route_output [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+)/[^/\s]+ does not have access point} $route_output -> blocked_name]} {
    set out [open $blocked_file a]
    puts $out $blocked_name
    close $out
    puts "ECO: the router stopped on a pin of $blocked_name, written to $blocked_file for the next attempt"
  }
  error $message
}

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "ECO: written $::env(RESULTS_DIR)/6_1_fill.odb"
