# Revision bits

# Take the version field's tie cells off their nets. The floorplan's tie
# repair would split them into new cells beside each load, so the spare step
# after global placement gives each bit its own tie pair instead, and the
# nets stay undriven until then.
set block [ord::get_db_block]
set freed {}
foreach inst [$block getInsts] {
  if {![regexp {g_revision\\?\[([0-9]+)\\?\][./]u_bit[./]g_(high|low)[./]u_tie$} [$inst getName] -> bit level]} {
    continue
  }
  set output [$inst findITerm [expr {$level eq "high" ? "H" : "L"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    error "Revision: [$inst getName] drives nothing"
  }
  $output disconnect
  odb::dbInst_destroy $inst
  lappend freed [list $bit $level [$net getName] [llength [$net getITerms]]]
}
if {[llength $freed] != 8} {
  error "Revision: found [llength $freed] revision tie cells, not 8"
}
foreach bit [lsort -integer -index 0 $freed] {
  lassign $bit index level name loads
  puts "Revision: bit $index ($level) on $name, $loads loads, undriven until the spare step"
}
