# Pin file writer

# Read the source stage's pins
set source_odb $::env(PIN_SOURCE_ODB)
set source_commit $::env(PIN_SOURCE_COMMIT)
set pin_file $::env(PIN_FILE)
set die_def $::env(PIN_DEF)
read_db $source_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Pins: reading [llength [$block getBTerms]] ports from $source_odb"

# Write one line a pin: port, layer and shape in um
set lines {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "Pins: [$bterm getName] has [llength $bpins] pins, not one"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "Pins: [$bterm getName] has [llength $boxes] shapes, not one"
  }
  set box [lindex $boxes 0]
  set status [[lindex $bpins 0] getPlacementStatus]
  if {$status ni {PLACED FIXED LOCKED FIRM}} {
    error "Pins: [$bterm getName] is $status"
  }
  lappend lines [format "%-16s %-4s %10.3f %10.3f %10.3f %10.3f" [$bterm getName] \
    [[$box getTechLayer] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set out [open $pin_file w]
puts $out "# Munia-ME pins, written by flow/pin_file.tcl from 3_2_place_iop.odb"
puts $out "# of a release 1.1 build (commit $source_commit). Do not edit."
puts $out "# port layer x_min y_min x_max y_max (um)"
puts $out [join $lines \n]
close $out
puts "Pins: wrote [llength $lines] pins to $pin_file"

# Keep the die, rows, pins and SRAMs of the DEF. Sign-off's frozen check
# stops on a start that holds no cell, and the SRAMs stay fixed from the
# floorplan on.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
set full_def [file rootname $die_def].full.def
write_def $full_def
set in [open $full_def]
set text [read $in]
close $in
file delete $full_def
set kept {}
set section ""
foreach line [split $text \n] {
  if {$section eq ""} {
    if {[regexp {^(TRACKS|GCELLGRID) } $line]} {
      continue
    }
    if {[regexp {^(NETS|SPECIALNETS|VIAS|BLOCKAGES|FILLS|NONDEFAULTRULES|REGIONS|GROUPS|PROPERTYDEFINITIONS|COMPONENTMASKSHIFT) } $line -> name]} {
      set section $name
      continue
    }
    lappend kept $line
  } elseif {[regexp "^END $section" $line]} {
    set section ""
  }
}
set out [open $die_def w]
puts $out "# Munia-ME die, rows, pins and SRAMs, written by flow/pin_file.tcl from"
puts $out "# 3_2_place_iop.odb of a release 1.1 build (commit $source_commit). Do not edit."
puts $out [join $kept \n]
close $out
puts "Pins: wrote die, [llength [lsearch -all -regexp $kept {^ROW }]] rows, pins and\
  [llength [$block getInsts]] SRAMs to $die_def"
