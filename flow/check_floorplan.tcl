# Floorplan and scan check

set placed_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set placed_file $::env(CHECK_ODB)
}
set floorplan_file $::env(RESULTS_DIR)/2_1_floorplan.odb
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
  set floorplan_file $::env(CHECK_FLOORPLAN_ODB)
}
puts "Floorplan check: $placed_file"
read_db $placed_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc report {ok item detail} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
}

proc area_of {box} {
  return [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($::dbu * $::dbu)}]
}

# Utilization at the floorplan, over the scan netlist and the macros
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set instance_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $instance_area / [area_of [$floorplan_block getCoreArea]]}]
report [expr {abs($utilization - 46.0) <= 1.5}] utilization \
  [format "%.1f%% of the core at the floorplan (46%% wanted)" $utilization]

# Outline
set die [$block getDieArea]
set die_area [area_of $die]
report [expr {$die_area >= 33700 && $die_area <= 33900}] outline \
  [format "die area %.1f um2 (33,700 to 33,900)" $die_area]
set aspect [expr {[$die dx] / double([$die dy])}]
report [expr {$aspect >= 1.0 && $aspect <= 1.25}] aspect \
  [format "die %.2f x %.2f um, width over height %.3f (1.0 to 1.25)" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect]
report [expr {[llength [$block getDieAreaPolygon]] == 0 || [[$block getDieAreaPolygon] isRect]}] outline "rectangular"

# Macro orientations and their pin-side keep-outs
set wanted {fakeram_256x128 {3 MX} fakeram_256x64 {2 MX} fakeregfile_64x64 {2 MY}}
set buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set buffer_area [expr {[$buffer getWidth] * double([$buffer getHeight]) / ($dbu * $dbu)}]
set core [$block getCoreArea]
set found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set kind [$master getName]
  dict incr found $kind
  if {![dict exists $wanted $kind]} {
    report 0 macro "$name is a $kind, which the floorplan does not plan"
    continue
  }
  set orient [lindex [dict get $wanted $kind] 1]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] \
    && [$box yMax] <= [$core yMax]}]
  report [expr {[$inst getOrient] eq $orient && $inside && [$inst isFixed]}] orientation \
    "$name ($kind) [$inst getOrient], [$inst getPlacementStatus], [expr {$inside ? {inside} : {outside}}] the core"

  # Find the keep-out beyond the pin edge and the room that placement left in it
  set strip ""
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL" || [[$blockage getInstance] getName] ne $name} {
      continue
    }
    set region [$blockage getBBox]
    if {($orient eq "MY" && [$region xMin] >= [$box xMax]) || ($orient ne "MY" && [$region xMax] <= [$box xMin])} {
      set strip $region
    }
  }
  if {$strip eq ""} {
    report 0 keep-out "$name has no keep-out on its pin side"
    continue
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && ![string match *clk* [$mterm getName]]} {
      incr inputs
    }
  }
  set used 0.0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    set dx [expr {min([$cell_box xMax], [$strip xMax]) - max([$cell_box xMin], [$strip xMin])}]
    set dy [expr {min([$cell_box yMax], [$strip yMax]) - max([$cell_box yMin], [$strip yMin])}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + $dx * double($dy) / ($dbu * $dbu)}]
    }
  }
  set room [expr {[area_of $strip] - $used}]
  set needed [expr {5 * $inputs * $buffer_area}]
  report [expr {$room >= $needed}] keep-out [format "%s: %.2f um wide, %.1f um2 free, %.1f um2 wanted for hold buffers" \
    $name [expr {([$strip xMax] - [$strip xMin]) / $dbu}] $room $needed]
}
dict for {kind plan} $wanted {
  set count [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
  report [expr {$count == [lindex $plan 0]}] macros "$count of [lindex $plan 0] $kind"
}

# Pin sides by prefix
set sides {cmd_ left blk_ left res_ right axi_ top reg_ bottom scan_ bottom clk bottom cfg_clk bottom
  rst_n bottom cfg_rst_n bottom}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted_side ""
  dict for {prefix side} $sides {
    if {[string match $prefix* $name]} {
      set wanted_side $side
      break
    }
  }
  set side none
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[$pin_box xMin] == [$die xMin]} { set side left }
      if {[$pin_box xMax] == [$die xMax]} { set side right }
      if {[$pin_box yMin] == [$die yMin]} { set side bottom }
      if {[$pin_box yMax] == [$die yMax]} { set side top }
    }
  }
  incr checked
  if {$wanted_side eq "" || $side ne $wanted_side} {
    incr misplaced
    puts "     $name on side $side, wanted [expr {$wanted_side eq {} ? {none known} : $wanted_side}]"
  }
}
report [expr {$misplaced == 0 && $checked > 0}] pins "$misplaced of $checked signal pins off their side"

# Routing layers: signals on M1 to M7, M8 and M9 for supplies only
set top_signal 7
set tech [ord::get_db_tech]
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  set level [[$tech findLayer $::env($setting)] getRoutingLevel]
  report [expr {$level >= 1 && $level <= $top_signal}] layers "$setting is $::env($setting)"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set level [[$pin_box getTechLayer] getRoutingLevel]
      if {([$bterm getSigType] in {POWER GROUND}) != ($level > $top_signal)} {
        incr high_pins
        puts "     [$bterm getName] has a pin on [[$pin_box getTechLayer] getName]"
      }
    }
  }
}
report [expr {$high_pins == 0}] layers "signal pins on M1 to M7 and supply pins above: $high_pins off"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      if {[$wire_box getTechLayer] ne "NULL" && [[$wire_box getTechLayer] getRoutingLevel] > $top_signal} {
        incr high_wires
      }
    }
  }
}
report [expr {$high_wires == 0}] layers "signal special wires above M7: $high_wires"

# Scan: every flop is a scan flop, and every scan flop and clock gate has
# its SE on scan_en, through buffers at most. A spare flop, which is an
# SDFHx1_ASAP7_75t_R whose name begins with spare_, is left out of both, and
# any other cell so named that holds state fails.
proc port_behind {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set enable_nets {}
set plain {}
set off_enable {}
set scan_flops {}
set open_inputs 0
set spare_flops {}
set spare_named {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match DLL* $kind]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    if {$kind eq "SDFHx1_ASAP7_75t_R"} {
      lappend spare_flops $inst
      continue
    }
    lappend spare_named "[$inst getName] ($kind)"
  }
  if {![string match SDFH* $kind] && ![string match ICG* $kind]} {
    lappend plain [$inst getName]
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    lappend off_enable [$inst getName]
    continue
  }
  if {![dict exists $enable_nets $net]} {
    dict set enable_nets $net [port_behind $net]
  }
  if {[dict get $enable_nets $net] ne "scan_en"} {
    lappend off_enable [$inst getName]
  }
  if {[string match SDFH* $kind]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
report [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] scan \
  "[llength $scan_flops] scan flops, [llength $plain] other flops [lrange $plain 0 4]"
report [expr {[llength $off_enable] == 0}] scan \
  "[llength $off_enable] scan flops and clock gates with SE off scan_en [lrange $off_enable 0 4]"
report [expr {[llength $spare_named] == 0}] spares \
  "[llength $spare_named] cells named spare_ hold state and are not SDFHx1_ASAP7_75t_R [join [lrange $spare_named 0 4] {, }]"

# Hold the exempted spare flops to their ties: CLK, D, SI and SE on a tie
# cell's net and QN open
proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]}]
}
set loose_spares {}
foreach inst $spare_flops {
  set loose [lmap pin {CLK D SI SE} {expr {[tie_driven [$inst findITerm $pin]] ? [continue] : $pin}}]
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
    lappend loose QN
  }
  if {[llength $loose]} {
    lappend loose_spares "[$inst getName] ([join $loose {, }])"
  }
}
report [expr {[llength $loose_spares] == 0}] spares \
  "[llength $spare_flops] spare flops left out of the scan checks, [llength $loose_spares] of them not tied off\
  [join [lrange $loose_spares 0 4] {, }]"

# Trace the chains back from scan_out with the scan check's own method. A
# forward trace from scan_in strays into the functional inverters on QN.
if {$open_inputs == [llength $scan_flops]} {
  puts "     scan chains are not stitched yet, so their count and lengths wait for stitching"
} else {
  set chain_script [file normalize [file join [file dirname [info script]] .. tests scan check_chains.tcl]]
  set traced [catch {apply [list {} [list source $chain_script]]} message]
  report [expr {!$traced}] chains [expr {$traced ? $message : "16 chains from scan_in to scan_out, lengths within 5%"}]
}

# Revision pairs beside the register bridge
# Bit b of the version field is the net u_reg_bridge/revision[b], which
# synthesis names after the bit's own cell (u_reg_bridge.g_revision[b].u_bit.value).
# One of revision_b_hi and revision_b_lo drives it so that the ID register
# reads 0x01 in bits 15:8, while the other one's output stays open for a
# metal change. The net must reach the D pin of the bridge's reg_rdata[8+b]
# through at most six cells. Each tie must lie within 10 um, center to center
# by Manhattan distance, of a cell named u_reg_bridge, which after synthesis
# means one of the bridge's registers.
set revision 0x01
set revision_reach 10.0
set bridge_places {}
foreach inst [$block getInsts] {
  if {[regexp {^u_reg_bridge[./]} [$inst getName]]} {
    set box [$inst getBBox]
    lappend bridge_places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
report [expr {[llength $bridge_places] > 0}] revision "[llength $bridge_places] register bridge cells"

# Find each bit's net by either name, with or without escapes
set revision_nets {}
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[regexp {^u_reg_bridge[./](?:revision\[([0-9]+)\]|g_revision\[([0-9]+)\][./]u_bit[./]value)$} $name -> bit bit_cell]} {
    dict lappend revision_nets [expr {$bit eq "" ? $bit_cell : $bit}] $net
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a net forward through gates, and return the register pins it reaches
proc registers_reached {net depth} {
  set reached {}
  set seen [dict create $net 1]
  set frontier [list $net]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend reached "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
          continue
        }
        foreach output [$inst getITerms] {
          set output_net [$output getNet]
          if {[$output isOutputSignal] && $output_net ne "NULL" && ![dict exists $seen $output_net]} {
            dict set seen $output_net 1
            lappend next $output_net
          }
        }
      }
    }
    set frontier $next
  }
  return $reached
}

proc bridge_distance {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach place $::bridge_places {
    set nearest [expr {min($nearest, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
  }
  return [expr {$nearest / $::dbu}]
}

for {set bit 0} {$bit < 8} {incr bit} {
  set problems {}
  set outputs {}
  set farthest 0.0
  foreach {side master} {hi TIEHIx1_ASAP7_75t_R lo TIELOx1_ASAP7_75t_R} {
    set name revision_${bit}_$side
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is a [[$inst getMaster] getName], not a $master"
    }
    if {![$inst isDoNotTouch]} {
      lappend problems "$name is not dont_touch"
    }
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
    } else {
      set distance [bridge_distance $inst]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $revision_reach} {
        lappend problems [format "%s is %.1f um from the nearest register bridge cell" $name $distance]
      }
    }
    dict set outputs $side [output_of $inst]
  }

  # Check the net, its one driver and its loads
  set driver_side [expr {($revision >> $bit) & 1 ? "hi" : "lo"}]
  set open_side [expr {$driver_side eq "hi" ? "lo" : "hi"}]
  set wanted revision_${bit}_$driver_side
  set nets [expr {[dict exists $revision_nets $bit] ? [dict get $revision_nets $bit] : {}}]
  set loads {}
  if {[llength $nets] != 1} {
    lappend problems "[llength $nets] nets are named u_reg_bridge/revision\[$bit\] or after its cell"
  } else {
    set net [lindex $nets 0]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {[llength [$net getBTerms]]} {
      lappend drivers "a port"
    }
    if {$drivers ne [list $wanted]} {
      lappend problems "[$net getName] is driven by [expr {[llength $drivers] ? [join $drivers { and }] : {nothing}}],\
        not $wanted alone"
    }
    set register "u_reg_bridge*reg_rdata\\\[[expr {8 + $bit}]\\\]*/D"
    if {[llength $loads] == 0} {
      lappend problems "[$net getName] has no load"
    } elseif {[lsearch -glob [registers_reached $net 6] $register] < 0} {
      lappend problems "[$net getName] does not reach u_reg_bridge reg_rdata\[[expr {8 + $bit}]\] within six cells"
    }
  }

  # Check that the other tie's output is open
  if {[dict exists $outputs $open_side] && [dict get $outputs $open_side] ne "NULL"} {
    set open_net [[dict get $outputs $open_side] getNet]
    if {$open_net ne "NULL" && [llength [$open_net getITerms]] + [llength [$open_net getBTerms]] > 1} {
      lappend problems "revision_${bit}_$open_side drives [$open_net getName], not an open output"
    }
  }
  if {[llength $problems]} {
    report 0 revision "bit $bit: [join $problems {; }]"
  } else {
    report 1 revision [format "bit %d: %s drives %s (fanout %d, reaches reg_rdata\[%d\]), %s open, %.1f um from the bridge" \
      $bit $wanted [$net getName] [llength $loads] [expr {8 + $bit}] revision_${bit}_$open_side $farthest]
  }
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: passed"
