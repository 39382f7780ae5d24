# Scan chain stitching

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 16

source [file join [file dirname [info script]] scan_common.tcl]

# Place the cells without pins first where the flow skipped that step
# because every pin is fixed. The chains are ordered by place, so unplaced
# flops would give random scan nets.
set unplaced 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "Scan: $unplaced scan flops are unplaced, placing the cells without pins"
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Cut a set of flops into groups of equal size, across the longer side first
proc split_groups {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $flops]
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $flops] * $first_count / $count}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Order flops in horizontal bands, left to right and back, so that every SI
# wire stays short. The band count minimizes the sum of both directions.
proc serpentine {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set band_count [expr {max(1, round(sqrt([llength $flops] * $height / (3.0 * $width))))}]
  set bands [lrepeat $band_count {}]
  foreach flop $flops {
    set band [expr {min($band_count - 1, int(([lindex $flop 2] - $bottom) * $band_count / double($height)))}]
    lset bands $band [concat [lindex $bands $band] [list $flop]]
  }
  set order {}
  set band 0
  foreach members $bands {
    set sorted [lsort -integer -index 1 $members]
    if {$band % 2} {
      set sorted [lreverse $sorted]
    }
    set order [concat $order $sorted]
    incr band
  }
  return $order
}

# Collect every scan flop with its place and clock domain
set sources {}
set flops {}
set first_stages 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name [$clock_net getName]
  if {![dict exists $sources $clock_name]} {
    dict set sources $clock_name [clock_source $clock_net]
  }
  set domain [dict get $sources $clock_name]
  if {$domain ni {clk cfg_clk}} {
    error "Scan: [$inst getName] is clocked from '$domain', neither clk nor cfg_clk"
  }
  # A synchronizer's first stage may not drive scan_out, or the crossing check fails.
  set first_stage [regexp {_sync[./]first_stage} [$inst getName]]
  incr first_stages $first_stage
  lappend flops [list $inst {*}[center $inst] $domain $first_stage]
}
set flop_count [llength $flops]
puts "Scan: $flop_count scan flops, [llength [lsearch -all -index 3 $flops cfg_clk]] on cfg_clk,\
  $first_stages synchronizer first stages"
if {$flop_count < $chain_count} {
  error "Scan: $flop_count scan flops cannot fill $chain_count chains"
}

# Cut the placement into one group of flops for each chain
set groups [split_groups $flops $chain_count]

# Gather the cfg_clk flops into the group that holds most of them
set home 0
set home_count -1
set index 0
foreach group $groups {
  set count [llength [lsearch -all -index 3 $group cfg_clk]]
  if {$count > $home_count} {
    set home $index
    set home_count $count
  }
  incr index
}
set moved 0
for {set index 0} {$index < $chain_count} {incr index} {
  if {$index == $home} {
    continue
  }
  foreach stray [lsearch -all -inline -index 3 [lindex $groups $index] cfg_clk] {
    set home_group [lindex $groups $home]
    set nearest -1
    set nearest_distance inf
    foreach position [lsearch -all -index 3 $home_group clk] {
      set span [distance $stray [lindex $home_group $position]]
      if {$span < $nearest_distance} {
        set nearest $position
        set nearest_distance $span
      }
    }
    if {$nearest < 0} {
      error "Scan: the cfg_clk flops do not fit in one chain"
    }
    set group [lindex $groups $index]
    lset groups $index [lsearch -exact -inline -all -not $group $stray]
    lset groups $index end+1 [lindex $home_group $nearest]
    lset groups $home $nearest $stray
    incr moved
  }
}

# Order each group, with the cfg_clk flops as one run at its start
# Every chain then ends on a clk flop, so no scan output leaves the block
# from the cfg_clk domain in functional mode.
set chains {}
foreach group $groups {
  set core_part [serpentine [lsearch -all -inline -index 3 $group clk]]
  set cfg_part [lsearch -all -inline -index 3 $group cfg_clk]
  if {[llength $cfg_part] == 0} {
    lappend chains $core_part
    continue
  }
  set cfg_part [serpentine $cfg_part]
  if {[llength $core_part] == 0} {
    lappend chains $cfg_part
    continue
  }
  set best {}
  set best_distance inf
  foreach core [list $core_part [lreverse $core_part]] {
    foreach cfg [list $cfg_part [lreverse $cfg_part]] {
      set span [distance [lindex $cfg end] [lindex $core 0]]
      if {$span < $best_distance} {
        set best [concat $cfg $core]
        set best_distance $span
      }
    }
  }
  lappend chains $best
}

# Match chains to scan ports from left to right once the pins are placed
set ports_placed 1
for {set index 0} {$index < $chain_count} {incr index} {
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "Scan: the design has no port $port"
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} {
      set ports_placed 0
    }
  }
}
if {$ports_placed} {
  set port_places {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set places {}
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      set box [[$block findBTerm $port] getBBox]
      lappend places [list $port [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend port_places [list $index {*}$places]
  }
  set chain_places {}
  set index 0
  foreach chain $chains {
    set xs [lmap flop $chain {lindex $flop 1}]
    lappend chain_places [list $index [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    incr index
  }
  set ordered_chains [lrepeat $chain_count {}]
  foreach port [lsort -real -index {1 1} $port_places] chain_place [lsort -real -index 1 $chain_places] {
    lassign $port index scan_in scan_out
    set chain [lindex $chains [lindex $chain_place 0]]
    set forward [expr {[distance $scan_in [lindex $chain 0]] + [distance [lindex $chain end] $scan_out]}]
    set backward [expr {[distance $scan_in [lindex $chain end]] + [distance [lindex $chain 0] $scan_out]}]
    if {$backward < $forward} {
      set chain [lreverse $chain]
    }
    lset ordered_chains $index $chain
  }
  set chains $ordered_chains
}

# Keep synchronizer first stages off the chain ends
set index 0
foreach chain $chains {
  if {[lindex $chain end 4]} {
    set last [expr {[llength $chain] - 1}]
    set swap [expr {$last - 1}]
    while {$swap >= 0 && ([lindex $chain $swap 4] || [lindex $chain $swap 3] ne [lindex $chain end 3])} {
      incr swap -1
    }
    if {$swap < 0} {
      error "Scan: chain $index can only end on a synchronizer first stage"
    }
    set synchronizer [lindex $chain end]
    lset chain end [lindex $chain $swap]
    lset chain $swap $synchronizer
    lset chains $index $chain
    puts "Scan: chain $index ended on [[lindex $synchronizer 0] getName], now on [[lindex $chain end 0] getName]"
  }
  incr index
}

# Stitch each chain from scan_in to scan_out, with a lockup latch at a domain change
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set report_lines [list "chain\telement\tinstance\tcell\tclock"]
set lengths {}
set latches {}
set wire_length 0
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous_net
  }
  set previous {}
  set element 0
  set changes 0
  foreach flop $chain {
    lassign $flop inst x y domain
    # The latch is transparent while the launching clock is low, so the next
    # domain takes the old bit on the shared edge whatever the skew between trees.
    if {$previous ne {} && [lindex $previous 3] ne $domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index\_$changes"]
      set latch_net [odb::dbNet_create $block "scan_lockup_$index\_$changes\_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]
      $latch setPlacementStatus PLACED
      lappend latches $latch
      lappend report_lines "$index\t$element\t[$latch getName]\t[$latch_master getName]\t[lindex $previous 3]"
      set previous_net $latch_net
      incr element
      incr changes
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_chain_$index\_$element"]
      $output connect $previous_net
    }
    if {$previous ne {}} {
      set wire_length [expr {$wire_length + [distance $previous $flop]}]
    }
    lappend report_lines "$index\t$element\t[$inst getName]\t[[$inst getMaster] getName]\t$domain"
    set previous $flop
    incr element
  }

  # Move scan_out from its tie cell to the last flop
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  $scan_out disconnect
  $scan_out connect $previous_net
  lappend lengths [llength $chain]
  puts [format "Scan: chain %2d  %4d flops  %d domain changes  ends on %s" $index [llength $chain] $changes \
    [[lindex $chain end 0] getName]]
  incr index
}

# Remove tie cells and nets that drive nothing now
set ties_removed 0
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr ties_removed
  }
}

# Power the latches and legalize them around the cells already placed
global_connect
if {[llength $latches]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $latches} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # Before pin placement the legalizer warns once for every port.
  suppress_message DPL 387
  detailed_placement
  unsuppress_message DPL 387
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Summarize and write the chain report
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "Scan: %d chains of %d to %d flops (spread %.1f%% of the longest)" $chain_count $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $longest}]]
puts [format "Scan: %d lockup latches, %d tie cells removed, %d cfg_clk flops swapped into one group" \
  [llength $latches] $ties_removed $moved]
puts [format "Scan: SI wires %.0f um by Manhattan distance, %.2f um a flop" [expr {$wire_length / $dbu}] \
  [expr {$wire_length / $dbu / $flop_count}]]
if {!$ports_placed} {
  puts "Scan: scan ports are not placed yet, so pin placement follows the chain ends"
}
set report_file $::env(REPORTS_DIR)/scan_chains.txt
set channel [open $report_file w]
puts $channel [join $report_lines \n]
close $channel
puts "Scan: chain order written to $report_file"
