# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the design's cell area before any spare is added
set design_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr design_area [$master getArea]
  }
}
set design_area [expr {$design_area / double($dbu * $dbu)}]

# Tile the core on the reach of a spare (Munia-ME design plan, Spare cells)
set reach 20.0
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set columns [expr {int(ceil($core_width / $reach))}]
set rows [expr {int(ceil($core_height / $reach))}]
set tile_width [expr {($core_width / $columns) * $dbu}]
set tile_height [expr {($core_height / $rows) * $dbu}]
puts [format "Spares: %d x %d tiles of %.2f x %.2f um" $columns $rows \
  [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}]]

# Collect the keep-outs, the SRAMs and the placement blockages beside them
# The halo around each SRAM has no rows, so a group must also lie on a row.
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_boxes {}
foreach site_row [$block getRows] {
  set box [$site_row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tell whether a group placed at a point would touch a keep-out or leave the rows
# The flow sources this file inside a procedure, so the procedures here take
# what they need as arguments.
proc blocked {x y keep_outs row_boxes half_width half_height} {
  foreach box $keep_outs {
    lassign $box x_min y_min x_max y_max
    if {$x + $half_width > $x_min && $x - $half_width < $x_max
        && $y + $half_height > $y_min && $y - $half_height < $y_max} {
      return 1
    }
  }
  foreach box $row_boxes {
    lassign $box x_min y_min x_max y_max
    if {$y >= $y_min && $y < $y_max && $x - $half_width >= $x_min && $x + $half_width <= $x_max} {
      return 0
    }
  }
  return 1
}
set group_half_width [expr {3 * $dbu}]
set group_half_height [expr {round(0.6 * $dbu)}]

# Sum the placed cell area of control and datapath units in each tile
set control_pattern {^(u_sequencer|u_ref_loader[./]u_planner|u_cost_unit|u_reg_bridge|u_result_formatter|u_cmd_queue)[./]}
set datapath_pattern {^(u_sad_array|u_aligner)[./]}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
  set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
  set name [$inst getName]
  set area [$master getArea]
  set kind [expr {[regexp $control_pattern $name] ? "control" : [regexp $datapath_pattern $name] ? "datapath" : "other"}]
  set tile "$column,$row"
  if {![info exists tile_count($tile)]} {
    foreach part {control datapath other} {
      set tile_area($tile,$part) 0
    }
    set tile_count($tile) 0
    set tile_x($tile) 0
    set tile_y($tile) 0
  }
  incr tile_area($tile,$kind) $area
  incr tile_count($tile)
  incr tile_x($tile) $x
  incr tile_y($tile) $y
}

# Choose the sites, every tile of control and every other tile of datapath
set sites {}
set dense 0
set sparse 0
set skipped_sram 0
set skipped_empty 0
set skipped_checkerboard 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set tile "$column,$row"
    if {![info exists tile_count($tile)]} {
      incr skipped_empty
      continue
    }
    set is_dense [expr {$tile_area($tile,control) >= $tile_area($tile,datapath)}]
    if {!$is_dense && ($column + $row) % 2} {
      incr skipped_checkerboard
      continue
    }
    # Fall back to the centroid of the tile's cells where the centre is kept out
    set x [expr {round([$core xMin] + ($column + 0.5) * $tile_width)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $tile_height)}]
    if {[blocked $x $y $keep_outs $row_boxes $group_half_width $group_half_height]} {
      set x [expr {$tile_x($tile) / $tile_count($tile)}]
      set y [expr {$tile_y($tile) / $tile_count($tile)}]
      if {[blocked $x $y $keep_outs $row_boxes $group_half_width $group_half_height]} {
        incr skipped_sram
        continue
      }
    }
    lappend sites [list $x $y]
    if {$is_dense} {
      incr dense
    } else {
      incr sparse
    }
  }
}
puts "Spares: $dense control sites, $sparse datapath sites, $skipped_checkerboard datapath tiles between them,\
  $skipped_sram tiles on SRAMs, $skipped_empty empty tiles"

# Map each row's bottom edge to its orientation
set row_orients {}
foreach site_row [$block getRows] {
  dict set row_orients [[$site_row getBBox] yMin] [$site_row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Put a cell on the row nearest a point, for detailed placement to legalize
proc place_near {inst x y row_orients site_width} {
  set bottom ""
  foreach candidate [dict keys $row_orients] {
    if {$bottom eq "" || abs($candidate - $y) < abs($bottom - $y)} {
      set bottom $candidate
    }
  }
  set x [expr {($x / $site_width) * $site_width}]
  $inst setOrient [dict get $row_orients $bottom]
  $inst setLocation $x $bottom
  $inst setPlacementStatus PLACED
}

# Make an instance of a master, or stop if the kit has none
proc make_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  set block [ord::get_db_block]
  if {$master eq "NULL"} {
    error "Spares: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "Spares: $name exists already"
  }
  return [odb::dbInst_create $block $master $name]
}

# Make one group at each site
# Every input of a group is tied low by the group's own tie cell, which
# leaves each gate's output high and the buffer's low. The flop gets no
# clock and no scan chain until a fix connects it.
set gates {
  {INVx1_ASAP7_75t_R inv 1}
  {NAND2x1_ASAP7_75t_R nand2 2}
  {NOR2x1_ASAP7_75t_R nor2 1}
  {AOI22x1_ASAP7_75t_R aoi22 1}
  {XNOR2x2_ASAP7_75t_R xnor2 1}
  {BUFx4f_ASAP7_75t_R buf 1}
}
set flop_master SDFHx1_ASAP7_75t_R
set tie_master TIELOx1_ASAP7_75t_R
set digits [expr {[llength $sites] > 100 ? 3 : 2}]
set spare_insts {}
set group 0
foreach site $sites {
  lassign $site x y
  set prefix [format "spare_g%0${digits}d" $group]
  set tie [make_inst $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach gate $gates {
    lassign $gate master_name short count
    for {set index 1} {$index <= $count} {incr index} {
      set inst [make_inst $master_name ${prefix}_${short}_$index]
      lappend members $inst
    }
  }
  set flop [make_inst $flop_master ${prefix}_flop]
  lappend members $flop

  # Tie the inputs and leave the outputs open
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }

  # Lay the group out in one row centred on the site
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {$x - $width / 2}]
  foreach inst $members {
    place_near $inst $left $y $row_orients $site_width
    incr left [[$inst getMaster] getWidth]
  }

  lappend spare_insts {*}$members
  incr group
}

# Connect the supplies, then hold the gates and ties but not the flops
# Global connection skips a dont_touch cell (ODB-0383), so the supplies go
# first. A dont_touch flop stops the tree builder (ODB-0370), so the flops are
# held after the tree is built.
global_connect
foreach inst $spare_insts {
  if {[[$inst getMaster] getName] ne $flop_master} {
    $inst setDoNotTouch 1
  }
}

# Report the spares by master and hold them to 2% of the cell area
set spare_area 0
set by_master {}
foreach inst $spare_insts {
  set master [$inst getMaster]
  incr spare_area [$master getArea]
  dict incr by_master [$master getName]
}
set spare_area [expr {$spare_area / double($dbu * $dbu)}]
dict for {master count} $by_master {
  puts [format "Spares: %4d %s" $count $master]
}
set limit [expr {0.02 * $design_area}]
puts [format "Spares: %d groups, %d cells, %.2f um2 against %.2f um2 (2%% of %.1f um2)" \
  $group [llength $spare_insts] $spare_area $limit $design_area]
if {$spare_area > $limit} {
  error [format "Spares: %.2f um2 of spares is over 2%% of the cell area" $spare_area]
}

# Find the undriven revision nets left by the floorplan stage
set revision_nets {}
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {![string match *revision* $name] || [$net getFirstOutput] ne "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  if {![regexp {revision\[([0-9]+)\]} $name -> bit]} {
    error "Spares: undriven net $name has no bit index"
  }
  if {[dict exists $revision_nets $bit]} {
    error "Spares: two undriven nets for revision bit $bit"
  }
  dict set revision_nets $bit $net
}
if {[dict size $revision_nets] != 8 || [lsort -integer [dict keys $revision_nets]] ne {0 1 2 3 4 5 6 7}} {
  error "Spares: found [dict size $revision_nets] undriven revision nets ([dict keys $revision_nets]), not bits 0 to 7"
}

# Give each bit a tie pair beside its loads, driven for version 0x01
set revision 0x01
set revision_insts {}
for {set bit 0} {$bit < 8} {incr bit} {
  set net [dict get $revision_nets $bit]
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads == 0} {
    error "Spares: revision bit $bit has no load"
  }
  set high [make_inst TIEHIx1_ASAP7_75t_R revision_${bit}_hi]
  set low [make_inst TIELOx1_ASAP7_75t_R revision_${bit}_lo]
  set value [expr {($revision >> $bit) & 1}]
  if {$value} {
    [$high findITerm H] connect $net
  } else {
    [$low findITerm L] connect $net
  }
  # Stack the pairs a row apart, because the bits' loads lie close together
  set left [expr {$x / $loads}]
  set bottom [expr {$y / $loads + ($bit - 4) * $row_height}]
  place_near $high $left $bottom $row_orients $site_width
  place_near $low [expr {$left + [[$high getMaster] getWidth]}] $bottom $row_orients $site_width
  lappend revision_insts $high $low
  puts [format "Spares: revision bit %d = %d on %s (%d loads) by %s" $bit $value [$net getName] $loads \
    [expr {$value ? [$high getName] : [$low getName]}]]
}

# Connect the supplies and hold the pairs
global_connect
foreach inst $revision_insts {
  $inst setDoNotTouch 1
}
