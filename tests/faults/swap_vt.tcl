# Deliberate test bug: cells swapped to another Vt

set database build/flow/results/asap7/munia_me/base/3_place.odb
puts "swap vt: reading $database"
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# Pick the flavors, LVT to SLVT unless the environment names others
set from L
set to SL
if {[info exists ::env(SWAP_VT_FROM)]} {
  set from $::env(SWAP_VT_FROM)
}
if {[info exists ::env(SWAP_VT_TO)]} {
  set to $::env(SWAP_VT_TO)
}

# Swap each cell of the one flavor to its twin of the other
# The spare cells are dont_touch, and odb refuses to swap them.
set swapped 0
set without_twin 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {![regsub "_ASAP7_75t_${from}\$" $name _ASAP7_75t_$to twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    incr without_twin
    continue
  }
  incr swapped
}
puts "swap vt: $swapped cells swapped from _$from to _$to, $without_twin without a twin"
if {$swapped == 0} {
  puts "swap vt: nothing swapped"
  exit 1
}

write_db $database
puts "swap vt: wrote $database"
