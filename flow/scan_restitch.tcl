# Scan chain restitching on the clock tree

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 16

# Count a link between leaf groups under different parent nets as 4 um more
# wire, so that sibling groups stay together where the detour is short
set parent_penalty [expr {int(4 * $dbu)}]

proc port_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan: the design has no port $name"
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} {
    error "Scan: port $name is not placed"
  }
  set box [$bterm getBBox]
  return [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A piece is a leaf group, or the part of one that falls in a chain. It holds
# the leaf net, center, domain, parent net and flops.
proc make_piece {name domain parent flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  return [list $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $domain $parent $flops]
}

# An empty end point costs nothing to reach
proc link_cost {from to penalty} {
  if {$to eq {}} {
    return 0
  }
  set cost [distance $from $to]
  if {$penalty && [lindex $from 4] ne [lindex $to 4]} {
    incr cost $penalty
  }
  return $cost
}

# Order points from one end point to the other, nearest first, then undo
# crossings by reversing stretches of the path
proc shorten_path {points first last penalty} {
  set path {}
  set here $first
  while {[llength $points]} {
    set nearest 0
    set nearest_cost inf
    set position 0
    foreach point $points {
      set cost [link_cost $here $point $penalty]
      if {$cost < $nearest_cost} {
        set nearest $position
        set nearest_cost $cost
      }
      incr position
    }
    set here [lindex $points $nearest]
    lappend path $here
    set points [lreplace $points $nearest $nearest]
  }

  set nodes [concat [list $first] $path [list $last]]
  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      set before [lindex $nodes [expr {$i - 1}]]
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set head [lindex $nodes $i]
        set tail [lindex $nodes $j]
        set after [lindex $nodes [expr {$j + 1}]]
        set gain [expr {[link_cost $before $head $penalty] + [link_cost $tail $after $penalty]
          - [link_cost $before $tail $penalty] - [link_cost $head $after $penalty]}]
        if {$gain > 0} {
          set nodes [lreplace $nodes $i $j {*}[lreverse [lrange $nodes $i $j]]]
          set improved 1
        }
      }
    }
  }
  return [lrange $nodes 1 end-1]
}

# Walk each chain back from scan_out to scan_in, through buffers and latches
proc trace_chains {chain_count} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set flops {}
    set latches 0
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      set cell [[$inst getMaster] getName]
      switch -regexp -- $cell {
        {^SDFH} {
          set flops [linsert $flops 0 $inst]
          set net [[$inst findITerm SI] getNet]
        }
        {^DLL} {
          incr latches
          set net [[$inst findITerm D] getNet]
        }
        {^(BUF|HB)} {
          set net [[$inst findITerm A] getNet]
        }
        default {
          error "Scan: chain $index passes through [$inst getName] ($cell)"
        }
      }
      if {$net eq "NULL"} {
        error "Scan: chain $index is open at [$inst getName]"
      }
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] < 0} {
      error "Scan: chain $index does not start at scan_in\[$index\]"
    }
    lappend chains [list $flops $latches]
  }
  return $chains
}

# Print the lengths, latches, wire and leaf group crossings of the chains
proc report_chains {label chain_count leaf_parents} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  set latches 0
  set wire 0
  set port_wire 0
  set links 0
  set crossings 0
  set foreign 0
  set index 0
  set chains [trace_chains $chain_count]
  foreach traced $chains {
    lassign $traced flops chain_latches
    incr latches $chain_latches
    lappend lengths [llength $flops]
    set places [lmap inst $flops {list $inst {*}[center $inst]}]
    incr port_wire [distance [port_place "scan_in\[$index\]"] [lindex $places 0]]
    incr port_wire [distance [lindex $places end] [port_place "scan_out\[$index\]"]]
    foreach from [lrange $places 0 end-1] to [lrange $places 1 end] {
      incr wire [distance $from $to]
      incr links
      set from_leaf [[[lindex $from 0] findITerm CLK] getNet]
      set to_leaf [[[lindex $to 0] findITerm CLK] getNet]
      if {$from_leaf ne $to_leaf} {
        incr crossings
        if {[dict get $leaf_parents [$from_leaf getName]] ne [dict get $leaf_parents [$to_leaf getName]]} {
          incr foreign
        }
      }
    }
    incr index
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts [format "Scan: %-6s %d chains of %d to %d flops (spread %.1f%%), %d lockup latches" $label $chain_count \
    $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $latches]
  puts [format "Scan: %-6s SI wires %.0f um by Manhattan distance, %.0f um more to the ports" $label \
    [expr {$wire / double($dbu)}] [expr {$port_wire / double($dbu)}]]
  puts [format "Scan: %-6s %d of %d links cross leaf groups, %d of them between parents" $label $crossings $links $foreign]
  return [lmap traced $chains {lindex $traced 0}]
}

# Remove the nets that drive nothing, with the buffers that drive them, back
# to the first net that still has a load
proc prune_nets {names} {
  set block [ord::get_db_block]
  set buffers 0
  set nets 0
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend names [[[$inst findITerm A] getNet] getName]
      odb::dbInst_destroy $inst
      incr buffers
    }
    odb::dbNet_destroy $net
    incr nets
  }
  return [list $buffers $nets]
}

# Collect the scan flops, leaving out the spare flops
# A spare flop is an SDFHx1_ASAP7_75t_R whose name begins with spare_. It has
# its clock and scan pins tied and belongs to no chain. Any other flop with a
# tied clock still stops the stitching below.
set scan_flops {}
set spare_count 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match SDFH* $cell]} {
    continue
  }
  if {[string match spare_* [$inst getName]] && $cell eq "SDFHx1_ASAP7_75t_R"} {
    incr spare_count
    continue
  }
  lappend scan_flops $inst
}
puts "Scan: $spare_count spare flops left out of the chains"

# Group the scan flops by the clock net on their CLK pin
set leaves {}
set leaf_domains {}
set leaf_parents {}
foreach inst $scan_flops {
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    error "Scan: [$inst getName] has no clock"
  }
  set name [$leaf getName]
  if {![dict exists $leaf_domains $name]} {
    set domain [clock_source $leaf]
    if {$domain ni {clk cfg_clk}} {
      set origin [expr {$domain eq "" ? "no clock port" : "'$domain'"}]
      error "Scan: [$inst getName] is clocked through $name from $origin, neither clk nor cfg_clk"
    }
    dict set leaf_domains $name $domain
    set parent ""
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL"} {
      set driver [$driver getInst]
      set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set parent [[$input getNet] getName]
      }
    }
    dict set leaf_parents $name $parent
  }
  # A synchronizer's first stage may not drive scan_out, or the crossing check fails.
  set first_stage [regexp {_sync[./]first_stage} [$inst getName]]
  dict lappend leaves $name [list $inst {*}[center $inst] [dict get $leaf_domains $name] $first_stage $name]
}
set flop_count [llength $scan_flops]
set cfg_groups {}
set core_groups {}
dict for {name flops} $leaves {
  set piece [make_piece $name [dict get $leaf_domains $name] [dict get $leaf_parents $name] $flops]
  if {[dict get $leaf_domains $name] eq "cfg_clk"} {
    lappend cfg_groups $piece
  } else {
    lappend core_groups $piece
  }
}
set parent_count [llength [lsort -unique [dict values $leaf_parents]]]
puts "Scan: $flop_count scan flops on [dict size $leaves] leaf clock nets ([llength $cfg_groups] of cfg_clk)\
  below $parent_count parent nets"
report_chains before $chain_count $leaf_parents

# Share the flops out evenly, the first chains taking one more
set targets {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend targets [expr {$flop_count / $chain_count + ($index < $flop_count % $chain_count)}]
}

# Cut the groups into one strip for each chain from left to right. The
# cfg_clk flops move as one piece, and a leaf group is cut only where a strip
# is full.
set cfg_flops [concat {*}[lmap group $cfg_groups {lindex $group 5}]]
set items [list [make_piece cfg_clk cfg_clk "" $cfg_flops] {*}$core_groups]
set strips {}
set strip {}
set room [lindex $targets 0]
set waiting {}
foreach item [lsort -integer -index 1 $items] {
  lassign $item name x y domain parent members
  if {$name eq "cfg_clk" && [llength $members] > $room} {
    set waiting $item
    continue
  }
  set members [lsort -integer -index 1 $members]
  while {[llength $members] > $room} {
    if {$room > 0} {
      lappend strip [make_piece $name $domain $parent [lrange $members 0 [expr {$room - 1}]]]
      set members [lrange $members $room end]
    }
    lappend strips $strip
    set strip {}
    set room [lindex $targets [llength $strips]]
    if {$waiting ne {}} {
      lappend strip $waiting
      set room [expr {$room - [llength [lindex $waiting 5]]}]
      set waiting {}
    }
  }
  lappend strip [make_piece $name $domain $parent $members]
  set room [expr {$room - [llength $members]}]
}
lappend strips $strip
if {[llength $strips] != $chain_count || $room != 0 || $waiting ne {}} {
  error "Scan: the leaf groups do not share out into $chain_count chains"
}
set piece_count [llength [concat {*}$strips]]
set cfg_piece_count [llength $cfg_groups]
puts "Scan: [expr {$piece_count - 1 + $cfg_piece_count}] pieces of leaf groups in $chain_count strips,\
  at least [expr {$piece_count - 1 + $cfg_piece_count - $chain_count}] links between groups"

# Match the strips to the scan ports from left to right
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [port_place "scan_in\[$index\]"]
  set scan_out [port_place "scan_out\[$index\]"]
  lappend ports [list $index $scan_in $scan_out [expr {[lindex $scan_in 1] + [lindex $scan_out 1]}]]
}
set ports [lsort -integer -index 3 $ports]

# Order the pieces of each strip, then the flops of each piece, from scan_in
# to scan_out. The cfg_clk groups come first, so a chain ends on a clk flop.
set chains [lrepeat $chain_count {}]
foreach strip $strips port $ports {
  lassign $port index scan_in scan_out
  set order {}
  set start $scan_in
  set cfg_position [lsearch -exact -index 0 $strip cfg_clk]
  if {$cfg_position >= 0} {
    set strip [lreplace $strip $cfg_position $cfg_position]
    set order [shorten_path $cfg_groups $scan_in {} 0]
    set start [lindex $order end]
  }
  lappend order {*}[shorten_path $strip $start $scan_out $parent_penalty]
  set chain {}
  set previous $scan_in
  foreach piece $order next [lrange $order 1 end] {
    set toward [expr {$next eq {} ? $scan_out : $next}]
    set flops [shorten_path [lindex $piece 5] $previous $toward 0]
    lappend chain {*}$flops
    set previous [lindex $flops end]
  }

  # Move a synchronizer first stage off the chain end
  if {[lindex $chain end 4]} {
    set swap [llength $chain]
    while {[incr swap -1] >= 0 && ([lindex $chain $swap 4] || [lindex $chain $swap 3] ne [lindex $chain end 3])} {}
    if {$swap < 0} {
      error "Scan: chain $index can only end on a synchronizer first stage"
    }
    set last [lindex $chain end]
    set chain [lreplace $chain end end [lindex $chain $swap]]
    lset chain $swap $last
    puts "Scan: chain $index ended on [[lindex $last 0] getName], now on [[lindex $chain end 0] getName]"
  }
  lset chains $index $chain
}

# Find where each chain meets its ports. The port buffers stay: the first SI
# goes on the output of the scan_in buffer, and the scan_out buffer moves to
# the last QN.
set heads {}
set tails {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  lappend heads $net
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    lappend tails [[$driver getInst] findITerm A]
  } else {
    lappend tails $bterm
  }
}

# Take every SI and scan_out off its net, and remove the old lockup latches
set loose {}
foreach chain $chains {
  foreach flop $chain {
    set scan_input [[lindex $flop 0] findITerm SI]
    lappend loose [[$scan_input getNet] getName]
    $scan_input disconnect
  }
}
foreach tail $tails {
  lappend loose [[$tail getNet] getName]
  $tail disconnect
}
set old_latches [lmap inst [$block getInsts] {
  expr {[string match scan_lockup_* [$inst getName]] ? $inst : [continue]}}]
set latch_nets {}
foreach inst $old_latches {
  lappend latch_nets [[[$inst findITerm Q] getNet] getName]
  odb::dbInst_destroy $inst
}
lassign [prune_nets $latch_nets] removed_buffers removed_nets

# Stitch the chains, with a lockup latch where a chain passes from cfg_clk to clk
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set latches {}
set report_lines [list "chain\telement\tinstance\tcell\tclock"]
set index 0
foreach chain $chains head $heads tail $tails {
  set net $head
  set element 0
  set changes 0
  set previous {}
  foreach flop $chain {
    lassign $flop inst x y domain
    if {$previous ne {} && [lindex $previous 3] ne $domain} {
      set name "scan_lockup_${index}_$changes"
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]
      $latch setPlacementStatus PLACED
      lappend latches $latch
      lappend report_lines [join [list $index $element $name [$latch_master getName] [lindex $previous 3]] \t]
      incr element
      incr changes
    }
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_${element}_qn"]
      $output connect $net
    }
    lappend report_lines [join [list $index $element [$inst getName] [[$inst getMaster] getName] $domain] \t]
    set previous $flop
    incr element
  }
  $tail connect $net
  set runs [llength [lsearch -all -not [lmap from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    expr {[lindex $from 5] eq [lindex $to 5]}}] 1]]
  puts [format "Scan: chain %2d  %4d flops in %3d runs of a leaf group  ends on %s" $index [llength $chain] \
    [expr {$runs + 1}] [[lindex $chain end 0] getName]]
  incr index
}

# Remove the buffers and nets that drive nothing now
lassign [prune_nets $loose] buffers nets
puts "Scan: [llength $old_latches] old lockup latches, [expr {$removed_buffers + $buffers}] buffers and\
  [expr {$removed_nets + $nets}] nets removed"

# Power the latches and legalize them around the cells already placed
global_connect
proc set_placement_status {insts status} {
  foreach inst $insts {
    $inst setPlacementStatus $status
  }
}
set held [lmap inst [$block getInsts] {
  expr {[$inst getPlacementStatus] eq "PLACED" && $inst ni $latches ? $inst : [continue]}}]
set_placement_status $held LOCKED
detailed_placement
set_placement_status $held PLACED

# Trace the new chains back from their ports and hold them to the plan
set index 0
foreach chain $chains traced [report_chains after $chain_count $leaf_parents] {
  if {[lmap flop $chain {lindex $flop 0}] ne $traced} {
    error "Scan: chain $index does not trace back in the order it was stitched"
  }
  incr index
}

# Write the chain order for the own checks and the ECO stages
set report_file [file join $::env(REPORTS_DIR) scan_chains.txt]
set channel [open $report_file w]
puts $channel [join $report_lines \n]
close $channel
puts "Scan: chain order written to $report_file"
