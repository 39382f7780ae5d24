# Scan connections

# Move every scan flop's SE from the tie cell that synthesis gave it to
# scan_en, and leave SI open until the chains are stitched after placement.
# The floorplan then removes the idle tie cells, instead of splitting them
# into one for each flop.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $scan_enable
  [$inst findITerm SI] disconnect
  incr moved
}

# Report flops without a scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]
      && ![string match ICG* [$master getName]]} {
    puts "Scan: no scan twin for [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "Scan: $moved scan flops on scan_en, $plain other flops"

# Free the revision bits for the spare step
source [file join [file dirname [info script]] revision.tcl]
