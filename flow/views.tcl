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
