# Clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold the spare flops now that the tree is built
# The tree builder stops on a dont_touch flop (ODB-0370), so the spare step
# after global placement leaves them free until here.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R"} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "Clock tree: $spare_flops spare flops set dont_touch"

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the buffered register nets of clk, leaving out gated branches
set clock_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr registers
    } elseif {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$registers > 0 && $driver ne "NULL"} {
    lappend clock_nets [list $net [$driver getInst]]
  }
}
puts "Clock tree: [llength $clock_nets] buffered register nets on clk"

# Hang each SRAM clock pin on a BUFx16f of its own, fed from the net one
# level above the nearest leaf buffer. The macro then sees its clock about
# one tree stage before the registers around it, which its 50 ps hold time on
# every input needs, and its read data gets the time. Its 25 fF pin would
# slow a shared leaf buffer.
set sram_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set buffer_count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [box_center [$iterm getBBox]] pin_x pin_y

  set nearest ""
  set nearest_distance inf
  foreach candidate $clock_nets {
    lassign $candidate net leaf
    set input_net [[$leaf findITerm A] getNet]
    if {$input_net eq "NULL"} {
      continue
    }
    lassign [box_center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "Clock tree: no register leaf of clk for $inst_name/$pin_name"
  }

  set feed_net [[$nearest findITerm A] getNet]
  set parent [$feed_net getFirstOutput]
  if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
    set feed_net [[[$parent getInst] findITerm A] getNet]
  }

  set name "sram_clock_buffer_[regsub -all {[^A-Za-z0-9]} $inst_name _]_$pin_name"
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set output_net [odb::dbNet_create $block "${name}_net"]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $output_net
  $iterm connect $output_net

  # Put the buffer a few rows outside the pin edge, and let legalization settle it
  set offset [expr {([$inst getOrient] eq "MY" ? 2 : -2) * $dbu}]
  $buffer setLocation [expr {$pin_x + $offset}] $pin_y
  $buffer setPlacementStatus PLACED
  incr buffer_count
  puts [format "Clock tree: %s/%s fed from %s, above %s (%.1f um away)" $inst_name $pin_name \
    [$feed_net getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}
global_connect

# Delay the clock gates whose registers arrive early
# Arrivals are judged on the platform's clock wire estimate, which the routed
# tree follows more closely than M5's. A gate whose registers arrive more
# than 60 ps before the late registers gets a BUFx2 ahead of it, at most
# three times. The late registers are the 99th percentile of the arrivals,
# not the latest one, because the estimate puts a few far registers 20 ps
# after the rest, and gates delayed to them became the latest registers at
# global route (release 1.2, 12 ps more skew).
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set clock_pins [all_registers -clock [get_clocks clk] -clock_pins]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_count 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "Clock tree: no register arrival on clk"
  }
  set arrivals [lsort -real -decreasing $arrivals]
  set latest [lindex $arrivals [expr {[llength $arrivals] / 100}]]
  set early_gates {}
  foreach gate [get_cells -hierarchical -filter "ref_name == ICGx4_ASAP7_75t_L"] {
    set total 0.0
    set count 0
    set output [get_pins -of_objects $gate -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    if {$count > 0 && $total / $count < $latest - 60.0} {
      lappend early_gates $gate
    }
  }
  puts [format "Clock tree: round %d, late registers at %.1f ps, latest at %.1f ps, %d early clock gates" \
    $round $latest [lindex $arrivals 0] [llength $early_gates]]
  if {[llength $early_gates] == 0} {
    break
  }
  foreach gate $early_gates {
    set gate_inst [sta::sta_to_db_inst $gate]
    set clock_input [$gate_inst findITerm CLK]
    set name "clock_delay_${round}_[incr delay_count]"
    set delay [odb::dbInst_create $block $delay_master $name]
    set delayed_net [odb::dbNet_create $block "${name}_net"]
    $delayed_net setSigType CLOCK
    [$delay findITerm A] connect [$clock_input getNet]
    [$delay findITerm Y] connect $delayed_net
    $clock_input disconnect
    $clock_input connect $delayed_net
    set gate_box [$gate_inst getBBox]
    $delay setLocation [$gate_box xMin] [$gate_box yMin]
    $delay setPlacementStatus PLACED
  }
}
global_connect

# Align the configuration clock with the core clock
# The tester drives both clock ports in phase in shift mode, where the
# register bridge's crossings and the reset inputs are timed as synchronous
# paths. The cfg_clk tree of some 80 registers is two buffers deep and reaches
# them about 250 ps before clk reaches its registers, so cfg_clk gets a chain
# of BUFx2 ahead of its root until the mean register arrivals of the two
# clocks lie within 10 ps, at most four rounds. The arrivals are judged with
# M5's resistance, which the tree is built and routed with. On the platform's
# estimate r08 put cfg_clk 60 ps after clk on the extracted wires.
set_wire_rc -clock -layer M5
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "Clock tree: no register arrival on $clock"
  }
  return [expr {$total / $count}]
}
set cfg_port_net [[$block findBTerm cfg_clk] getNet]
set stage_delay 18.0
set chain_count 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set core_mean [mean_register_arrival clk]
  set cfg_mean [mean_register_arrival cfg_clk]
  set gap [expr {$core_mean - $cfg_mean}]
  puts [format "Clock tree: align round %d, clk registers at %.1f ps, cfg_clk registers at %.1f ps" \
    $round $core_mean $cfg_mean]
  if {$round > 1 && $stages > 0 && $gain > 0.0} {
    set stage_delay [expr {($gain - $gap) / $stages}]
  }
  if {$gap < 10.0} {
    break
  }
  set stages [expr {max(1, int($gap / $stage_delay))}]
  set gain $gap
  # The chain goes between the port's net and its loads, beside the first load
  set loads {}
  foreach iterm [$cfg_port_net getITerms] {
    lappend loads $iterm
  }
  if {[llength $loads] == 0} {
    error "Clock tree: cfg_clk drives nothing"
  }
  set anchor [[lindex $loads 0] getInst]
  lassign [box_center [$anchor getBBox]] anchor_x anchor_y
  set chain_net [odb::dbNet_create $block "cfg_clock_align_net_$round"]
  $chain_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $chain_net
  }
  set driven $chain_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "cfg_clock_align_[incr chain_count]"
    set buffer [odb::dbInst_create $block $delay_master $name]
    [$buffer findITerm Y] connect $driven
    if {$stage == $stages - 1} {
      set input_net $cfg_port_net
    } else {
      set input_net [odb::dbNet_create $block "${name}_net"]
      $input_net setSigType CLOCK
    }
    [$buffer findITerm A] connect $input_net
    $buffer setLocation $anchor_x $anchor_y
    $buffer setPlacementStatus PLACED
    set driven $input_net
  }
  puts "Clock tree: $stages BUFx2 ahead of the cfg_clk root"
}
if {$gap >= 10.0} {
  error [format "Clock tree: cfg_clk registers still %.1f ps before clk's after four rounds" $gap]
}
global_connect

# Stitch the scan chains again along the tree's leaves
source [file join [file dirname [info script]] scan_restitch.tcl]

# Time the built tree and repair against its arrivals. The port budgets
# count from the mean register arrival, so the constraints are read again.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] hold_cells.tcl]
repair_timing_helper
source [file join [file dirname [info script]] input_hold.tcl]

# Legalize the repair and the SRAM clock buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
