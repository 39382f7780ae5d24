# Read buffer region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the east end of the north row of macros
set row_east 0
set row_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < [$core yMax] - 2 * $dbu} {
    continue
  }
  set row_east [expr {max($row_east, [$box xMax])}]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
}
if {$row_east == 0} {
  error "Read buffer region: no macro on the north row"
}

# Collect the read buffer's flops
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[string match "u_ref_loader/u_read_buffer.*" [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {[llength $members] < 260} {
  error "Read buffer region: [llength $members] read buffer flops found, at least 260 expected"
}

# Place the region under the read-channel pins, east of the window banks and
# against the north edge of the core. The flops fill a tenth of it, which
# leaves room for their select gates, the input buffers and the hold cells of
# the pins. The global placer diverged (GPL-0305) on a region a quarter full
# and 9.5 um deep.
set left [expr {$row_east + $::env(MACRO_ROWS_HALO_X) * $dbu}]
set right [$core xMax]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set depth [expr {$member_area / (0.10 * ($right - $left))}]
set depth [expr {int(ceil($depth / $row_height)) * $row_height}]
set top [$core yMax]
set bottom [expr {$top - $depth}]
if {$bottom <= $row_bottom} {
  error "Read buffer region: [format %.1f [expr {$depth / double($dbu)}]] um is deeper than the north row"
}

set region [odb::dbRegion_create $block read_buffer]
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region read_buffer]
foreach inst $members {
  $group addInst $inst
}
puts [format "Read buffer region: %d flops (%.1f um2) in %.3f %.3f %.3f %.3f" [llength $members] \
  [expr {$member_area / $dbu / $dbu}] [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
  [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
