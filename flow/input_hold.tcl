# Read-channel hold repair

# The general hold repair puts one HB4xp67 on a read-data input that misses
# by a few picoseconds at FF, and that cell costs some 200 ps of the input's
# setup at SS. Here each read-channel input loses its hold cells and gets the
# least delay that meets INPUT_HOLD_MARGIN at every corner: HB1xp67 first,
# then larger cells, then a second cell in series.
set block [ord::get_db_block]
set margin $::env(INPUT_HOLD_MARGIN)
set parasitics [expr {[info exists ::input_hold_parasitics] ? $::input_hold_parasitics : "-placement"}]
set ladder {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
foreach name $ladder {
  if {[get_lib_cells */$name] eq ""} {
    error "Input hold: no library cell $name"
  }
}

proc worst_path_slack {port delay} {
  set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Find the hold cells behind a port, through its input buffer
proc hold_cells_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {(^|/)(input_)?hold[0-9]+$} [$inst getName]]} {
      lappend found [$inst getName]
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[hold_cells_of $output]
    }
  }
  return $found
}

set ports {}
foreach port [get_ports -filter "direction == input" axi_r*] {
  if {[worst_path_slack $port min] ne ""} {
    lappend ports $port
  }
}
if {[llength $ports] == 0} {
  error "Input hold: no timed read-channel input"
}

# Strip the hold cells of the general repair
set old {}
foreach port $ports {
  lappend old {*}[hold_cells_of [[$block findBTerm [get_name $port]] getNet]]
}
if {[llength $old]} {
  remove_buffers {*}$old
}
estimate_parasitics $parasitics

# Add delay at each pin in the smallest steps until hold meets the margin.
# Every round steps each short input once, so the wires are estimated once a
# round. Twelve rounds reach three cells in series, since some inputs need
# more than two HB4xp67 (release 1.2 at the tree, 5 inputs after eight).
set hold_master [[ord::get_db] findMaster [lindex $ladder 0]]
set last_cell [dict create]
set added 0
for {set round 1} {$round <= 12} {incr round} {
  set short {}
  foreach port $ports {
    if {[worst_path_slack $port min] < $margin} {
      lappend short $port
    }
  }
  puts "Input hold: round $round, [llength $short] inputs below the margin"
  if {[llength $short] == 0} {
    break
  }
  foreach port $short {
    set name [get_name $port]
    if {[dict exists $last_cell $name]} {
      set cell [dict get $last_cell $name]
      set next [expr {[lsearch $ladder [get_property $cell ref_name]] + 1}]
      if {$next < [llength $ladder]} {
        replace_cell $cell [lindex [get_lib_cells */[lindex $ladder $next]] 0]
        continue
      }
    }

    # Put a new cell between the pin and its loads, at the first load
    set port_net [[$block findBTerm $name] getNet]
    set loads [$port_net getITerms]
    set cell_name "input_hold[incr added]"
    set inst [odb::dbInst_create $block $hold_master $cell_name]
    set hold_net [odb::dbNet_create $block "${cell_name}_net"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $hold_net
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $hold_net
    $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $inst setPlacementStatus PLACED
    dict set last_cell $name [get_cells $cell_name]
  }
  estimate_parasitics $parasitics
}
global_connect

# Report what the read channel holds now
set masters [dict create]
set worst_hold inf
set worst_setup inf
foreach port $ports {
  foreach held [hold_cells_of [[$block findBTerm [get_name $port]] getNet]] {
    dict incr masters [get_property [get_cells $held] ref_name]
  }
  set worst_hold [expr {min($worst_hold, [worst_path_slack $port min])}]
  set worst_setup [expr {min($worst_setup, [worst_path_slack $port max])}]
}
puts "Input hold: [llength $ports] read-channel inputs, [llength $old] hold cells removed, $added added"
dict for {master count} $masters {
  puts "Input hold:   $count $master"
}
puts [format "Input hold: worst hold %.1f ps against a margin of %.1f ps, worst setup %.1f ps" \
  $worst_hold $margin $worst_setup]
if {$worst_hold < $margin} {
  error "Input hold: the read channel is still short of the margin after twelve rounds"
}
