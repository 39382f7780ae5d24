# Fixed pins

# Place every signal pin from the pin file, so that no pin moves between runs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set pin_file [file join [file dirname [info script]] pins_1_1.txt]
set in [open $pin_file]
set placed 0
foreach line [split [read $in] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer_name x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Pins: $name of $pin_file is not a port of the design"
  }
  if {[llength [$bterm getBPins]] != 0} {
    error "Pins: $name is placed twice"
  }
  set layer [$tech findLayer $layer_name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
    [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
  $bpin setPlacementStatus FIRM
  incr placed
}
close $in

# Check that every signal port has its pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "Pins: [$bterm getName] has no pin in $pin_file"
  }
}
puts "Pins: placed $placed pins from $pin_file"
