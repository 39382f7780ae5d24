# Abstract and netlist views

set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Write the abstract
# Each layer that the block uses, M1 to M9, is blocked over the whole outline,
# so the top routes around the block and reaches it only at the pins.
write_abstract_lef -bloat_occupied_layers $views/munia_me.lef

# Find the placed masters that have no signal pin
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
set left_out 0
dict for {name count} $used {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical $name
    incr left_out $count
  }
}
puts "views: $left_out instances of [llength $physical] masters left out of the netlist: [lsort $physical]"

# Write the netlist without them
# Tap, fill and decap cells carry no logic, and the supply pins stay out too,
# as integration timing and equivalence expect.
write_verilog -remove_cells $physical $views/munia_me.v
puts "views: written $views/munia_me.lef and $views/munia_me.v"

# List the spare cells and the revision pairs for metal changes
# A place is the lower left corner of the cell as placed, in um, as DEF
# gives it. The drives column names the net that a revision cell drives, or
# says open.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [list [format %.3f [expr {$x / $::dbu}]] [format %.3f [expr {$y / $::dbu}]] [$inst getOrient]]
}

# Collect the spare cells and the revision cells
set spares {}
set revision_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spares [list $name [[$inst getMaster] getName] {*}[place_of $inst]]
  } elseif {[regexp {^revision_([0-9]+)_(hi|lo)$} $name -> bit side]} {
    set drives open
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set drives [string map {\\ {}} [$net getName]]
      }
    }
    lappend revision_cells [list $bit $name [[$inst getMaster] getName] {*}[place_of $inst] $drives]
  }
}

# Write both lists, one row for each cell after a header
set channel [open $views/munia_me_spares.txt w]
puts $channel [join {instance master x_um y_um orientation} \t]
foreach row [lsort -dictionary -index 0 $spares] {
  puts $channel [join $row \t]
}
close $channel

set channel [open $views/munia_me_revision.txt w]
puts $channel [join {bit instance master x_um y_um orientation drives} \t]
foreach row [lsort -integer -index 0 [lsort -index 1 $revision_cells]] {
  puts $channel [join $row \t]
}
close $channel
puts "views: [llength $spares] spare cells and [llength $revision_cells] revision cells written to\
  $views/munia_me_spares.txt and $views/munia_me_revision.txt"
